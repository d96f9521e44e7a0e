Receive Image Specification
===========================

The receive image captures twelve feed elements from three octal ADCs, conditions
each element, gates it with a window that follows the echo across the feed,
weights it and sums it into range lines of up to 8,192 complex samples. Lines
leave on two 8b/10b recorder lanes. Gigabit Ethernet carries the register bus,
calibration snapshots and flash updates. The device is an LFE5U-85F, speed grade
8, CABGA756. Ports, registers and the record format are in the Receive Image
Interface note.

Figures that come from the board or from a device outside the FPGA are marked
*assumed*. Device figures are from the ECP5 and ECP5-5G Family Data Sheet unless
another document is named.

Units and resources
-------------------

All sample processing sits in one 90 MHz domain locked to the radar reference.
The configuration the host loads lives in the Ethernet domain, which keeps
running through a reference loss, so a processing reset never loses it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Placement of work
     - LUT4
     - EBR
     - MULT18X18D
   * - ADC capture
     - 3
     - Nine lanes per chip (eight data lanes and the frame lane) through DELAYF and IDDRX2F, 4-to-14 gearbox, lane delay training, word alignment, frame lock, marker timing and the sample FIFO, all in the chip's ``adc_sclk``. The timebase and the chip aligner in ``proc_clk`` are counted here.
     - 3,600
     - 3
     - 0
   * - Element conditioning
     - 12
     - DC removal, I/Q balance and the six-tap complex equalizer. Three elements share one pair of balance multipliers. The coefficients sit in 420 DPR16X4 of LUT RAM, each tap's as its three multiplier operands, read straight into the multiplier (Configuration pages).
     - 16,800
     - 4
     - 80
   * - Gate scheduler, weight interpolation, phase weighting
     - 12
     - Pulse table, two waiting pointers per element, buffer allocation and line flags, weight tables of both pages, interpolation and complex weighting. The element schedules of both pages sit in 176 DPR16X4 of LUT RAM beside the pointer lanes that read them (Configuration pages).
     - 8,400
     - 24
     - 20
   * - Pulse router and adder trees
     - 3
     - One per chip, a four-element tree per line buffer giving one 20-bit partial sum per buffer and sample
     - 3,000
     - 0
     - 0
   * - Range line accumulators
     - 4
     - 8,192 words of 36 bits each, one read-add-write per sample, clear behind the drain, record sequencer
     - 2,800
     - 72
     - 0
   * - Recorder link framer
     - 1
     - Drain FIFO into ``rec_sclk``, record framing and CRC-32, two 8b/10b lanes, forwarded clock, recorded count
     - 2,500
     - 4
     - 0
   * - Ethernet, register bus, flash update
     - 1
     - RGMII MAC, ARP, IPv4 and UDP, register protocol, configuration store and copy engine, sequence keeper, reference monitor, SPI flash through USRMCLK
     - 4,000
     - 6
     - 0
   * - Calibration snapshot
     - 12
     - 512 samples per element, written in ``proc_clk`` and read in ``eth_clk``
     - 1,500
     - 12
     - 0
   * - Total
     -
     -
     - 42,600
     - 125
     - 100

The LUT figures are the customer's estimates. The EBR total is
3 + 4 + 24 + 72 + 4 + 6 + 12 = 125. The multiplier count is derived under
Rates and the accumulator EBRs under Lines and buffers. The plan counted 64
accumulator EBRs of 512 x 36; the design uses 72 of 8,192 x 2 (Line
lifecycle), eight more, because the 16-to-1 read multiplexers of the 512 x 36
arrangement were the largest single source of routing congestion in the full
device.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Fill
   * - LUT4
     - 42,600 (estimate)
     - 83,640
     - 51 %
   * - EBR (DP16KD)
     - 125
     - 208
     - 60 %
   * - MULT18X18D
     - 100
     - 156
     - 64 %
   * - EHXPLLL
     - 3
     - 4
     - 75 %
   * - CLKDIVF
     - 4 (three ADCs, recorder)
     - 4
     - 100 %
   * - ECLKSYNCB
     - 4 (edge clocks 0 and 1 of banks 3 and 6)
     -
     -

Each side of the device has two CLKDIVF. Divider 0 takes only edge clock 0 of
a bank on its side and divider 1 only edge clock 1 (Trellis database, tile
``ECLK_L``), and nextpnr gives each bank its first free edge clock. The two
edge-clock users of a side must therefore share one bank: ADCs A and B in
bank 3, ADC C and the recorder in bank 6. Which user of a bank takes edge
clock 0 is nextpnr's choice and is not fixed. The pack-only run of the four
front ends puts ADC C on edge clock 0 and the recorder on edge clock 1, and
the routed runs of the full design (run H, seeds 2 to 4) have the reverse.
``scripts/check_eclk.py`` therefore requires of both that each user is on its
own edge clock of its bank and that all four CLKDIVF are packed. For a routed
run it also reads each CLKDIVF from the placed netlist and requires it on the
divider of its side that its edge clock reaches.

Each chip's capture is built to sit beside its bank, ADCs A and B on the
right side of the device (bank 3) and ADC C on the left (bank 6). All of its
``adc_sclk`` logic stays inside it, and the lane training runs in registered
steps of one lane a cycle, so no ``adc_sclk`` path needs to leave the side.
The signals between a capture and the middle of the device are these:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Clocking
   * - marker
     - in
     - ``proc_clk``, three flops in ``adc_sclk``
   * - sample FIFO pointers
     - both
     - Gray pointers, two flops per bit
   * - sample FIFO read address and head word
     - both
     - ``proc_clk``, within one cycle
   * - phase measurement result, request and acknowledge
     - both
     - handshake into ``proc_clk``
   * - streaming, frame-lock loss toggle, running
     - out
     - two flops into ``proc_clk``
   * - training request, auto train, pattern applied
     - in
     - handshake or two flops from ``eth_clk``
   * - frame lock, training done, test pattern wanted
     - out
     - two flops into ``eth_clk``
   * - lane taps and bit slip
     - out
     - read in ``eth_clk`` as they stand
   * - edge-clock stop, divider reset, domain reset
     - in
     - registered levels from ``eth_clk``

The sample FIFO read stays beside its capture. Each chip's read decision (the
FIFO's read pointer, the LUT RAM read, the tag check and the read enable back
to the pointer) reads only registers: the frame count due, and a copy per chip
of the read phase and of the chip's alignment state. The aligner's state, the
beat and the measurement logic in the middle take the decision from registers
beside the FIFO, so the chip's state follows a read one ``proc_clk`` cycle
later (Chip alignment). The flow does not constrain placement by side.

The field upgrade adds the quick-look path (7,500 LUT4, 22 EBR, 16 multipliers),
giving 50,100 LUT4 (60 %), 147 EBR (71 %) and 116 multipliers (74 %). The wide
swath needs 19 EBRs per accumulator instead of 18 (the words above 8,191 in one
more EBR of 512 x 36 behind a two-way multiplexer), so four more, 151 EBR
(73 %) with the quick-look. Addresses are 14 bits wide from the first release.

Clocks
------

The image has the six clocks of the requirements.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - ``adc_sclk`` A, B, C
     - 105 MHz
     - ADC bit clock (210 MHz DDR) on a PCLK pair, ECLKSYNCB, CLKDIVF divide by 2
     - IDDRX2F, gearbox, training, frame lock, marker timing, write side of the sample FIFO
   * - ``proc_clk``
     - 90 MHz
     - processing PLL from ``ref_clk``
     - timebase, aligner, conditioning, gating, weighting, adder trees, accumulators, record sequencer, shadows
   * - ``rec_sclk``
     - 150 MHz
     - recorder PLL 300 MHz output, ECLKSYNCB, CLKDIVF divide by 2
     - read side of the drain FIFO, framer, 8b/10b, ODDRX2F
   * - ``eth_clk``
     - 125 MHz
     - Ethernet PLL from ``clk_25m``
     - MAC, register hub, configuration store, sequence keeper, flash, snapshot reads, reference monitor, ADC SPI, edge-clock start-up of the ADC and recorder domains

Five more clocks never leave I/O cells or a single flop.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reaches
   * - ADC edge clocks (3)
     - 210 MHz
     - ECLK of the chip's IDDRX2F cells and its CLKDIVF
   * - recorder edge clock
     - 300 MHz
     - ECLK of the three ODDRX2F cells and the recorder CLKDIVF
   * - ``eth_rxc``
     - 125 MHz
     - IDDRX1F and the write side of the 8-entry RGMII receive FIFO
   * - ``ref_clk``
     - 30 MHz
     - two PLL inputs and one divider flop watched from ``eth_clk``
   * - ``ref_phase_clk``
     - 30 MHz
     - CLKOS2 of the processing PLL, one toggle flop on its falling edge, sampled in ``proc_clk`` (the sample-phase sampler)

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - Feedback
     - VCO
     - Outputs
   * - processing
     - ``ref_clk`` 30 MHz, CLKI_DIV 1
     - CLKOS2 internal, CLKFB_DIV 1
     - 720 MHz
     - CLKOP divide 8, 90 MHz (``proc_clk``); CLKOS2 divide 24, 30 MHz (``ref_phase_clk``)
   * - recorder
     - ``ref_clk`` 30 MHz, CLKI_DIV 1
     - CLKOP internal, CLKFB_DIV 10
     - 600 MHz
     - CLKOP divide 2, 300 MHz (recorder edge clock)
   * - Ethernet
     - ``clk_25m`` 25 MHz, CLKI_DIV 1
     - CLKOP internal, CLKFB_DIV 5
     - 625 MHz
     - CLKOP divide 5, 125 MHz (``eth_clk``)

The processing PLL feeds back from its 30 MHz output, so ``ref_phase_clk`` is
phase-aligned with the reference at the PLL input and every ``proc_clk`` edge
falls at a fixed point of every sample. The VCO must lie between 400 and
800 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing) and each
output is the VCO divided by an integer. One PLL giving both 90 and 300 MHz
would need a VCO at a common multiple of the two, and the least one is 900 MHz,
so the recorder has its own PLL. The reference enters on the lower-left PLL
input pair in bank 6, beside the recorder, because the 600 Mb/s link is the
output most sensitive to jitter. The processing PLL takes the reference over
general routing. The
Ethernet PLL runs from its own oscillator, so ``eth_clk`` survives a reference
loss. One PLL is spare.

``proc_clk`` and ``adc_sclk`` are both locked to the reference in the ratio
6:7, which the chip alignment uses, but their phase relation depends on the
board and the converters, so every path between them is treated as a crossing.
``rec_sclk`` is locked to the reference too and is also crossed as unrelated.

The design uses eleven global networks, one for each clock, for each of the
three domain resets that reach more than one unit and for the read-side reset
of the recorder FIFO. The RTL instantiates a DCCA for every one of them, so
nextpnr adds no buffer of its own.

.. list-table::
   :header-rows: 1

   * - Global network
     - Buffer
     - Loads other than flip-flop, LUT RAM and I/O logic clocks
   * - ``proc_clk``
     - ``u_clocks.u_proc_clk_global``
     - EBR and multiplier clocks
   * - ``eth_clk``
     - ``u_clocks.u_eth_clk_global``
     - EBR clocks
   * - ``rec_sclk``
     - ``u_rec.u_rec_sclk_global``
     - drain FIFO EBR read clocks
   * - ``proc_rst``
     - ``u_clocks.u_proc_rst_global``
     - reset inputs of the processing domain
   * - ``eth_rst``
     - ``u_clocks.u_eth_rst_global``
     - reset inputs of the Ethernet domain
   * - ``rec_rst``
     - ``u_rec.u_rec_rst_global``
     - reset inputs of the recorder domain
   * - recorder FIFO read reset
     - ``u_rec.u_fifo.u_rd_rst_global``
     - reset inputs of the FIFO's read side (168), from the flop that joins ``rec_rst`` with the processing reset
   * - ``adc_sclk`` A, B, C
     - ``u_frontend.g_chip[c].u_capture.u_sclk_global``
     - none
   * - ``eth_rxc``
     - ``u_eth_rxc_global``
     - none

The flow (nextpnr 0.11) puts a global network with such loads (a reset input,
an EBR or multiplier clock, a PLL input) only on networks 0 to 7 of the 16,
and a clock-only network takes the lowest free number of all 16. nextpnr
meets the buffers in the reverse of the order in which it read them, and it
reads cells in name order. A buffer that finds none of the eight free is
passed over without a message, and the router then leaves its net with no
routing at all. ``scripts/order_globals.py`` therefore renames the DCCA cells
of the synthesized netlist (``!global.clock.`` before ``!global.fabric.``),
so that the seven buffers with other loads are met first and take networks 0
to 6, and the four clock-only buffers take 7 to 10. It fails when more than eight
buffers have such loads, or when a net with five or more clock loads has no
buffer, because nextpnr would add one and meet it first. ``make pnr`` runs
``scripts/check_routed.py``, which fails on any driven net that has loads and
no routing. The field upgrade can add one buffer with such loads.

Rates
-----

* ADC lane: 14 bits x 30 MS/s = 420 Mb/s, so the bit clock is 210 MHz DDR.
  IDDRX2F delivers 4 bits per 105 MHz cycle, and the 4-to-14 gearbox makes two
  samples every seven cycles (28 bits).
* Processing: 90 MHz / 30 MS/s = 3 cycles per sample, and every multiplier is
  shared over the three cycles.
* Recorder: 2 lanes x 600 Mb/s x 8/10 = 960 Mb/s of payload, which is 30 M
  words of 32 bits per second, one word per sample period. ODDRX2F sends
  4 bits per 150 MHz cycle per lane, and a 10-to-4 gearbox sends two symbols
  every five cycles.
* Drain: the sequencer reads one accumulator word per sample period, 30 M
  words/s, which matches the link.

The multipliers are counted per sample and divided by three:

.. list-table::
   :header-rows: 1

   * - Stage
     - Products per element and sample
     - Products per sample
     - MULT18X18D
   * - I/Q balance
     - 2
     - 24
     - 8
   * - Equalizer, three-multiplier form
     - 6 taps x 3 = 18
     - 216
     - 72
   * - Weight interpolation (I and Q)
     - 2
     - 24
     - 8
   * - Weighting, three-multiplier form
     - 3
     - 36
     - 12
   * - Total
     -
     - 300
     - 100

A line record carries the payload and 11 word times of overhead on the link:
8 header words, the CRC word, the start and end pairs (a symbol pair carries
16 bits, so half a word each) and the two idle pairs between records (one
word).

.. list-table::
   :header-rows: 1

   * - Line samples
     - Payload bits
     - At 2.5 kHz
     - Drain time
     - With record overhead
   * - 8,192
     - 262,144
     - 655.4 Mb/s (68 %)
     - 273.1 us of 400 us
     - 8,203 word times, 273.4 us, 656.2 Mb/s (68.4 %)
   * - 8,704
     - 278,528
     - 696.3 Mb/s (72.5 %)
     - 290.1 us of 400 us
     - 8,715 word times, 290.5 us, 697.2 Mb/s (72.6 %)

A gap record takes 7 word times (4 header words, CRC, start and end, idles).

Recorder output timing
----------------------

The two lanes and ``rec_clk`` leave through three ODDRX2F cells on the
recorder edge clock and three true LVDS drivers in bank 6. ``rec_clk`` is
serialized from the constant pattern 1, 0, 1, 0 by the same edge clock and
divider as the lanes, so every clock transition leaves on the same edge-clock
edge as a lane transition. The link is therefore edge-aligned at the pins.
The recorder PLL has no 90 degree output and none is sent. Bit ``a`` of every
symbol starts at a rising edge of ``rec_clk``, because the gearbox places it
in the first or third slot of the ODDRX2F, where the clock pattern has its
ones.

The recorder must place its sampling point a quarter of the clock period
(0.833 ns) after every ``rec_clk`` edge, with a delay line, a DLL or trained
delays per lane, and sample on both edges. The budget assumes a fixed delay
of exactly 0.833 ns and counts the error of that delay in the recorder's
window.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - half the unit interval of 1.667 ns
     - 0.833
     - 0.833
     - 600 Mb/s
   * - lane against ``rec_clk`` at the pins, ODDRX2F on one edge clock in one bank (``tDIB``, ``tDIA`` of GDDRX2_TX.ECLK.Aligned, 0.160 ns each)
     - -0.160
     - -0.160
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, value at 400 MHz as given in ECP5 and ECP5-5G High-Speed I/O Interface, DDR Clock to Out Constraints for Transmit Interfaces
   * - recorder PLL output period jitter, 100 ps peak to peak
     - -0.050
     - -0.050
     - ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing (*assumed*, not read in the data sheet)
   * - edge-clock duty cycle 45 to 55 %
     -
     - -0.167
     - *assumed*, no data-sheet figure found
   * - board, pair-to-pair trace skew 50 ps
     - -0.050
     - -0.050
     - *assumed*
   * - recorder setup and hold, 0.320 ns each
     - -0.320
     - -0.320
     - *assumed*, the window that ECP5 and ECP5-5G High-Speed I/O Interface, Receive Centered Interface, gives for an ECP5 taking a GDDRX2 input at 400 MHz
   * - margin
     - 0.253
     - 0.087
     -

Every term is taken at its worst and added linearly. The lane skew and the
board skew can have either sign, so each is charged in full to both sides.
PLL jitter is common to the lanes and the clock and cancels at the recorder
except for its change over the 0.833 ns delay, which the period jitter
bounds, so half the peak-to-peak value goes to each side. A short half period
of the edge clock ends the bit early, while its sampling point stays 0.833 ns
after the edge that started it, so duty-cycle distortion costs only the hold
side, (0.50 - 0.45) x 3.333 ns.

The budget closes, with the smaller margin on the hold side. Put the other
way, at the 0.833 ns delay the recorder may need at most 0.573 ns of setup
and 0.407 ns of hold, its delay error included. A recorder that samples
0.083 ns earlier balances the two sides at 0.170 ns.

The open flow does not analyse clock to output timing, so nextpnr reports
nothing for these pins and the budget rests on the figures above. ``tDIB``
and ``tDIA`` are values at the 400 MHz maximum edge clock, used unchanged at
300 MHz. They and the jitter must be confirmed in the data sheet for the
temperature grade that flies before the board is laid out. The recorder
window and the board skew must be agreed with the customer.

The pin plan was checked on 53e67c6 as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Site
     - Pair
     - Bank
     - DQS group
   * - ``rec_lane[0]``
     - AB3
     - R83C0 PIOA
     - AB3, AB4
     - 6
     - LDQ89
   * - ``rec_lane[1]``
     - W2
     - R86C0 PIOA
     - W2, Y1
     - 6
     - LDQ89
   * - ``rec_clk``
     - AC3
     - R89C0 PIOA
     - AC3, AB2
     - 6
     - LDQ89 (strobe pin)
   * - ``ref_clk``
     - AD1
     - R92C0 PIOC
     - AD1, AE1
     - 6
     - LDQ89 (LLC_GPLL0T_IN)

* A true LVDS driver sits only on the A/B pair of a PIO group (ECP5 and
  ECP5-5G sysIO Usage Guide, sysIO Buffer Overview). ``make pinplan`` checks
  every pin against the Trellis I/O database of the LFE5U-85F in CABGA756: the
  three outputs are pin A of an A/B pair on a left or right bank, all in
  bank 6 at 2.5 V. ``test_lvds_output_on_cd_pair_fails`` moves ``rec_clk`` to
  a C/D pair and must fail, and it does.
* The B pins AB4, Y1 and AB2 carry no other port, which ``make pinplan``
  checks for every differential port (``test_complement_pad_in_use_fails``).
* The three ODDRX2F cells of the synthesized netlist take their ECLK from one
  net, ``u_rec.rec_eclk``. The pack of the full design promotes it to a single
  edge clock of bank 6 ("Promoted 'u_rec.rec_eclk' to bank 6 ECLK0", with
  ADC C on ECLK1) and places the recorder PLL at ``EHXPLL_LL``, the PLL
  beside ``ref_clk``. The pack-only case of ``make pack-frontends`` gives the
  two nets the other way round (recorder on ECLK1). ``check_eclk.py`` accepts
  either order (see Units and resources), in CI on the pack-only log and in
  ``make pnr`` on the routed log and placed netlist, and its failing cases are
  the ``test_eclk_*_fails`` tests in ``tests/python/test_flow_checks.py``.
* The three pairs lie on the left edge within six rows of each other in one
  DQS group, next to the reference input, and bank 6 has no single-ended
  outputs.

ADC input timing
----------------

Each converter sends eight data lanes, a frame lane and a bit clock, all LVDS
at 420 Mb/s with the bit clock at 210 MHz, so the unit interval is 2.381 ns.
Every lane goes through its own DELAYF and IDDRX2F, the generic DDR x2 input
with the edge clock. The delay cells start at tap 0 (``DEL_MODE`` is
``USER_DEFINED`` with ``DEL_VALUE`` 0) and are moved one tap at a time by the
lane training. No fixed delay is set anywhere, so the training alone places
the sampling point in every lane.

Bit clock and frame lane
~~~~~~~~~~~~~~~~~~~~~~~~

The bit clock (``adc_dco``) enters on the true pin of a PCLK pair of the
chip's bank, with the 100 ohm termination of the input buffer. It drives an
ECLKSYNCB directly, with no DLL or PLL in the path, and the ECLKSYNCB output
is an edge clock of that bank. A CLKDIVF divides it by two for ``adc_sclk``,
which reaches the IDDRX2F cells and the fabric over the primary clock network.
Without an edge-clock bridge, which the image does not use, the edge clock
reaches only the I/O cells of its own bank, so every lane of a chip must sit
in the bank of its bit clock.

.. list-table::
   :header-rows: 1

   * - Chip
     - Bit clock pin
     - Bank
     - Edge clock in run H, seed 4
   * - A
     - R26, PCLKT3_0
     - 3
     - bank 3 ECLK0
   * - B
     - P28, PCLKT3_1
     - 3
     - bank 3 ECLK1
   * - C
     - R7, PCLKT6_0
     - 6
     - bank 6 ECLK1 (the recorder has ECLK0)

The edge clock runs at 210 MHz against the 400 MHz at which the generic DDR x2
input is specified (ECP5 and ECP5-5G High-Speed I/O Interface, Receive
Centered Interface). The ECLKSYNCB stop input and the CLKDIVF reset are driven
only by the clock start-up of the Resets section.

The frame lane (``adc_fco``) carries one 30 MHz period per sample, seven ones
and seven zeros. The image uses it as data only. It has its own DELAYF and
IDDRX2F like a data lane, is swept first, and its word sets the word
alignment of all nine lanes.

The clock path from the pin to the IDDRX2F (input buffer, ECLKSYNCB, edge
clock tree) is not balanced against the data path. That offset is static, and
the training absorbs it as long as the eye lies within the range of the delay
cells, which is the second half of the budget below.

Lane eye
~~~~~~~~

We assume that the converter places every data transition within 0.20 ns of
the middle between two bit-clock edges, on either edge, and that the bit clock
at the IDDRX2F has a duty cycle of 48 to 52 %. One tap serves the bits taken
on both edges, so the duty-cycle error is charged to both sides.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - half the unit interval of 2.381 ns
     - 1.190
     - 1.190
     - 420 Mb/s
   * - converter data transition against the bit clock, +-0.20 ns
     - -0.200
     - -0.200
     - *assumed*, a typical octal 14-bit converter at 420 Mb/s
   * - bit-clock duty cycle 48 to 52 % at the IDDRX2F, 0.02 x 4.762 ns
     - -0.095
     - -0.095
     - *assumed*, converter and edge-clock path together
   * - IDDRX2F setup and hold, 0.320 ns each
     - -0.320
     - -0.320
     - ECP5 and ECP5-5G High-Speed I/O Interface, Receive Centered Interface (GDDRX2_RX.ECLK.Centered at 400 MHz)
   * - subtotal, half the eye seen by the tap sweep (1.151 ns in all, 46 taps)
     - 0.575
     - 0.575
     -
   * - tap size, one tap of 25 ps
     - -0.025
     - -0.025
     - *assumed*, no data-sheet figure found
   * - eye edge found at the error rate of the sweep (84 bits a tap)
     - -0.050
     - -0.050
     - *assumed*
   * - drift of the delay cell and the clock path after training, temperature and supply
     - -0.150
     - -0.150
     - *assumed*
   * - margin, eye inside the delay range
     - 0.350
     - 0.350
     -

The IDDRX2F window is the published figure for the centred interface at
400 MHz. The cell alone needs less (0.284 ns setup and 0.098 ns hold in the
Project Trellis timing database, speed grade 8, IOLOGIC in mode IDDRX2F), and
the difference is left as margin because the published window also covers
the spread between the clock and data paths inside the device.

Training margin
~~~~~~~~~~~~~~~

``adc_train`` sweeps every lane from tap 0 to tap 127. At each tap it lets two
frames settle and checks six (84 bits of a data lane), and it keeps the longest
run of good taps per lane. The lane is then set to the start of that run plus
half its length, rounded down, which the tap-size row above covers. A run
shorter than ``MIN_EYE`` (8 taps, 0.2 ns) fails the training, which retries
after 1,024 frames. The frame lane is swept first and then the data lanes on
the converter's test pattern. A data word and the next differ in every bit, so
a data lane taken one bit off the frame lane sees a repeated bit at the word
boundary and fails. The run a data lane finds is therefore the eye of the bit
that matches the frame lane, at the frame lane's tap plus the lane's skew
against the frame lane. A failed training puts the converter back on data
output and keeps the chip out until a retry succeeds. A write of ``FE_CTRL``
bit 0 while a training runs starts one more training after it, except that a
write in the training's first 16 ``adc_sclk`` cycles joins that training. A
training asked for by ``FE_CTRL`` takes at most 6,000 samples, and the second
chance below adds about 2,000 samples for a third sweep.

The 128 taps span 3.175 ns, 1.33 unit intervals, so every lane sees at least
one whole bit, but a whole eye lies inside the range only when it is narrower
than 3.175 - 2.381 = 0.794 ns. The 1.151 ns eye above can be cut by tap 0 or
tap 127. The longest run of the frame lane is then at least
(3.175 - 2.381 + 1.151) / 2 = 0.972 ns long, and a data lane with a skew
``s`` against the frame lane finds at least 0.972 - ``s`` of its eye. Its
tap then lies (0.972 - ``s``) / 2 from the edge the sweep saw, and the real
edge on the cut side lies further away.

.. list-table::
   :header-rows: 1

   * - Case
     - Half the run found (ns)
     - Less tap, sweep and drift (ns)
     - Margin (ns)
   * - eye inside the range
     - 0.575
     - 0.225
     - 0.350
   * - eye cut by the range, frame lane
     - 0.486
     - 0.225
     - 0.261
   * - eye cut by the range, data lane with 0.20 ns skew against the frame lane (*assumed*: converter 0.10 ns, board 0.10 ns)
     - 0.386
     - 0.225
     - 0.161

The budget closes in every case, and the smallest margin is 0.161 ns on each
side. It stays positive for a skew between a data lane and the frame lane of
up to 0.52 ns. A larger skew is taken by the second chance of design review U3
(the frame lane moves to its first wide eye and the data lanes are swept
again), with less margin than this table gives. The scenes set lane offsets of
up to 100 ps.

The open flow does not analyse input timing, so nextpnr reports nothing for
these pins. The tap size, the converter figures and the drift must be
confirmed before the board is laid out. If a tap is smaller than 25 ps, the
range shrinks with it, and below 18.8 ps (2.381 ns over 127 taps) a lane may
see no whole bit.

The pin plan of 4f04d56 was checked as follows (``make pinplan``, each check
with the test in ``tests/python/test_flow_checks.py`` that must fail):

* Every lane, the frame lane and the bit clock of a chip share one bank
  (``test_adc_chip_over_two_banks_fails``).
* The bit clock sits on a PCLKT pin of that bank
  (``test_bit_clock_off_bank_pclk_fails``, ``test_clock_off_pclk_fails``).
* Every LVDS input is the true pin of a pair whose complement pad is bonded
  and carries no other port (``test_complement_pad_in_use_fails``), in a
  2.5 V bank.
* The edge-clock assignment of the four front ends is checked on the
  pack-only run by ``check_eclk.py``. That of the full design (table above)
  is read from the log of run H.

Ethernet timing
---------------

The PHY is strapped for its internal delay on transmit only (RGMII-TXID), and
its management interface is not used. On receive it launches ``eth_rx_ctl``
and ``eth_rxd`` on the edges of ``eth_rxc``, and the insertion delay of the
receive clock inside the image places the capture edge in the eye. On
transmit it adds the 2 ns to ``eth_txc`` inside its own transmit input. The
image adds no delay cell in either direction, and ``eth_txc`` leaves
edge-aligned with the transmit data. Every Ethernet pin is LVCMOS25, the
receive pins in bank 0 and the transmit pins in bank 1.

**Board requirement.** Many gigabit PHYs have separate straps for the receive
and the transmit delay. The board must strap the receive delay off and the
transmit delay on. With the receive delay on as well (RGMII-ID), the receive
hold side fails by up to 2.097 ns (design review U15).

Receive
~~~~~~~

``eth_rxc`` enters on PCLKT0_0 (C17) and clocks the five IDDRX1F cells and the
write side of the receive FIFO. nextpnr promotes it to a global network
("promoting clock net eth_rxc$TRELLIS_IO_IN to global network" in run H), so
the clock reaches the IDDRX1F cells after the primary-clock insertion delay
while the data arrives straight from the pins. The data changes within TskewT
of each ``eth_rxc`` edge at the PHY, and each edge at the cells takes the
data launched on the same edge at the pins. The rising edge therefore still
takes ``eth_rxd[3:0]`` and RX_DV, and the IDDRX1F outputs keep their meaning.

The hold side runs to the next edge of ``eth_rxc``, so it is set by the
shortest high or low time of the clock. RGMII allows 45 to 55 % (Duty_G),
which is 3.600 ns at the 8 ns period that the receive FIFO also assumes. The
7.2 ns shortest cycle of the RGMII table (Tcyc) would take a further 0.360 ns
from the hold side.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - next edge of ``eth_rxc``, high or low time at least 3.600 ns (Duty_G 45 %)
     - 0.000
     - 3.600
     - Reduced Gigabit Media Independent Interface (RGMII) Version 2.0, Timing Specifics
   * - PHY output without delay, TskewT +-0.500 ns
     - -0.500
     - -0.500
     - Reduced Gigabit Media Independent Interface (RGMII) Version 2.0, Timing Specifics
   * - board skew between ``eth_rxc`` and its data
     - -0.050
     - -0.050
     - *assumed*
   * - LVCMOS25 input buffer, 0.826 to 0.876 ns, clock against data
     - -0.050
     - -0.050
     - Project Trellis timing database, speed grade 8, PIO LVCMOS25
   * - primary-clock insertion from the PCLK pin to the I/O cells, 1.0 to 3.0 ns
     - +1.000
     - -3.000
     - *assumed*, no data-sheet figure found, and nextpnr models none
   * - IDDRX1F setup 0.305 ns, hold 0.197 ns
     - -0.305
     - -0.197
     - Project Trellis timing database, speed grade 8, IOLOGIC in mode IDDRX1F
   * - margin
     - 0.095
     - -0.197
     -

The receive budget closes for an insertion delay from 0.905 to 2.803 ns. The
setup side needs at least 0.905 ns and the hold side allows at most 2.803 ns.
That window is 1.898 ns wide, 0.102 ns narrower than the assumed range of 1.0
to 3.0 ns, so no fixed delay on the data or on the clock closes the budget
over the whole range. At the assumed 3.0 ns the hold side is 0.197 ns short,
and this is open. It closes if the insertion delay of ``eth_rxc`` is shown to
lie within 0.905 to 2.803 ns, or if the PHY holds ``eth_rxc`` within 47.5 to
52.5 % (3.800 ns high and low), which leaves 0.003 ns of hold at 3.0 ns. At an
even 50 % the hold margin at 3.0 ns is 0.203 ns.

The testbenches do not see either side, because their clocks have no
insertion delay. Their PHY models centre the data on ``eth_rxc``, which gives
the same capture at zero insertion as the strapped PHY gives through the
global network, so simulation checks the function of the receive path and
not its timing.

Transmit
~~~~~~~~

Five ODDRX1F cells on ``eth_clk`` send ``eth_tx_ctl`` and ``eth_txd``, and a
sixth sends ``eth_txc`` from the constant pattern 1, 0, so clock and data
leave on the same ``eth_clk`` edges. With the delay added in the PHY, the
image must meet the skew at the transmitter of the original RGMII timing.

.. list-table::
   :header-rows: 1

   * - Term
     - Data early (ns)
     - Data late (ns)
     - Source
   * - data against ``eth_txc`` at the transmitter, TskewT +-0.500 ns
     - 0.500
     - 0.500
     - Reduced Gigabit Media Independent Interface (RGMII) Version 2.0, Timing Specifics
   * - ``eth_clk`` skew between the six I/O cells, 0.300 ns
     - -0.300
     - -0.300
     - *assumed*, primary-clock skew across the device
   * - ODDRX1F 0.739 to 0.743 ns and LVCMOS25 driver 1.736 to 1.766 ns
     - -0.034
     - -0.034
     - Project Trellis timing database, speed grade 8, IOLOGIC ODDRX1F and PIO LVCMOS25
   * - rise and fall difference of the drivers
     - -0.100
     - -0.100
     - *assumed*
   * - board skew to the PHY
     - -0.050
     - -0.050
     - *assumed*
   * - margin
     - 0.016
     - 0.016
     -

The skew closes, by 16 ps, which leaves nothing for a worse figure in any
assumed row. ``eth_txc`` keeps the duty cycle of ``eth_clk``, because its high
half comes from the rising edge and its low half from the falling edge. The
RGMII figure for gigabit operation is 45 to 55 % (Duty_G). With the Ethernet
PLL output assumed at 45 to 55 % (the figure assumed for the recorder edge
clock) and the 0.100 ns driver rise and fall difference (1.25 % of 8 ns), the
duty cycle at the pin can reach 43.75 or 56.25 %. The duty cycle is open by
1.25 %, and it closes if the PLL output lies within 46.25 to 53.75 %.

The ODDRX1F inputs are fabric paths in ``eth_clk``, which nextpnr times.
``eth_mdc`` and ``eth_mdio`` are held and ``eth_rst_n`` is static, so they need
no budget.

The pin plan of 4f04d56 was checked as follows:

* The receive pins and ``eth_rxc`` share one bank
  (``test_rgmii_receive_over_two_banks_fails``), and so do the transmit pins.
* ``eth_rxc`` sits on a PCLKT pin of that bank
  (``test_rgmii_receive_clock_off_pclk_fails``).
* Every pin is LVCMOS25 in a 2.5 V bank.

Flash interface timing
----------------------

The configuration flash is read and written through USRMCLK, which drives the
dedicated MCLK pin, with ``flash_cs_n``, ``flash_mosi`` and ``flash_miso`` on
the dedicated SPI pins of bank 8 (CSSPIN, MOSI and MISO). ``flash_ctrl`` forms
the SPI clock in ``eth_clk``, two cycles high and two low, so it runs at
31.25 MHz with a period of 32 ns. It uses mode 0 and the plain read command
(03h). ``flash_mosi`` changes on the ``eth_clk`` edge that drives the clock
low. ``flash_miso`` is taken on that same edge, a whole clock period after the
falling edge on which the flash launched the bit, so the delay of the MCLK
path appears once in the read budget and not twice.

We assume a typical 16 MB SPI NOR flash. Every flash figure below is assumed:
clock up to 50 MHz for the plain read, clock high and low at least 9 ns, output
valid 7 ns after the falling clock edge (tCLQV), output hold 0 ns (tCLQX), data
setup 2 ns (tDVCH) and hold 3 ns (tCHDX), chip select setup and hold 5 ns
(tSLCH, tCHSH) and deselect time 50 ns (tSHSL). We also assume 2.0 to 8.0 ns
from the ``eth_clk`` flop to the MCLK pin through USRMCLK, 0.5 to 3.0 ns of
clock-to-output and route to the other pins and from ``flash_miso`` to its
flop, and 0.2 to 0.5 ns of board delay each way. The LVCMOS33 buffers
take 1.819 to 2.193 ns out and 0.921 to 0.970 ns in, and a fabric flop needs
0 ns setup and 0.232 ns hold (Project Trellis timing database, speed grade 8).

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic (ns)
     - Margin (ns)
   * - ``flash_miso`` setup at its flop
     - 32 - 8.0 - 0.5 - 7.0 - 0.5 - 0.970 - 3.0 - 0
     - 12.030
   * - ``flash_miso`` hold at its flop
     - 2.0 + 0.2 + 0 + 0.2 + 0.921 + 0.5 - 0.232
     - 3.589
   * - ``flash_mosi`` setup at the flash
     - 16 + 2.0 + 0.2 - (3.0 + 2.193) - 0.5 - 2.0
     - 10.507
   * - ``flash_mosi`` hold at the flash
     - 32 + (0.5 + 1.819) + 0.2 - 16 - 8.0 - 0.5 - 3.0
     - 7.019
   * - ``flash_cs_n`` setup before the first rising clock edge (three ``eth_clk`` cycles)
     - 24 + 2.0 + 0.2 - (3.0 + 2.193) - 0.5 - 5.0
     - 15.507
   * - ``flash_cs_n`` hold after the last rising clock edge (four cycles)
     - 32 + (0.5 + 1.819) + 0.2 - 8.0 - 0.5 - 5.0
     - 21.019
   * - deselect time between commands (17 cycles)
     - 136 - (5.193 - 2.319) - 50
     - 83.126
   * - clock rate against the plain read
     - 50 MHz - 31.25 MHz
     - 18.75 MHz
   * - clock high and low time
     - 16 - 9
     - 7.000

The budget closes with the read hold as the smallest margin, 3.589 ns, which
rests on the assumed 2.0 ns minimum of the MCLK path. The read at power-up is
timed by the configuration engine and the MCLK rate set in the bitstream, not
by the image, and is not budgeted here. The pins sit on their dedicated
functions in bank 8 at 3.3 V, which ``make pinplan`` checks.

Trigger and reference inputs
----------------------------

``ref_clk`` enters on the lower-left PLL input pair (AD1, LLC_GPLL0T_IN) as
LVDS with the 100 ohm termination. It feeds the recorder PLL directly, which
nextpnr places beside it (``EHXPLL_LL``). The processing PLL (``EHXPLL_UR``
in run H, seed 4) and the divider flop of the reference monitor take it over
general routing, across the die. Both PLLs feed back internally,
so neither removes the delay of its input path or of its output clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Needed at the PLL input
     - Reference (*assumed* board figure)
     - Margin
   * - frequency
     - 8 to 400 MHz
     - 30 MHz, CLKI_DIV 1
     - inside the range
   * - period jitter
     - at most 1,000 ps peak to peak (PFD at 20 MHz or more)
     - 100 ps peak to peak
     - 900 ps
   * - duty cycle, as high and low time
     - at least 0.5 ns each
     - 45 to 55 %, 15.0 ns each at least
     - 14.5 ns
   * - differential input voltage
     - at least 100 mV
     - 250 mV at least
     - 150 mV

The needed figures are *assumed* as the ECP5 and ECP5-5G Family Data Sheet
gives them under sysCLOCK PLL Timing and for LVDS25 inputs. Like the PLL jitter
of the recorder budget, they were not read in the data sheet. The recorder
budget's 0.100 ns of PLL output jitter assumes a reference no worse than the
100 ps above. The figures hold at the pins. The general routing to the
processing PLL adds jitter of its own, which no figure here bounds. The
recorder PLL, which clocks the link, takes the reference by its dedicated
route.

``prf_trigger`` is LVDS in bank 6 and is taken twice. In ``proc_clk`` one flop
samples it on every cycle, and only the value taken on the edge that starts
sample phase 2, two ``proc_clk`` periods after a reference edge, is used. Both
clocks come from the reference, so this is a timed path and not a
synchronizer. In ``eth_clk`` a two-flop synchronizer feeds the trigger count,
and the trigger is high for at least one reference period (33.3 ns), more
than two ``eth_clk`` periods, so no edge is missed.

The budget of the ``proc_clk`` flop counts from a reference edge at the
``ref_clk`` pin. The sampling edge lies two ``proc_clk`` periods after it, plus
the reference input buffer, the routed delay of the reference net to the
processing PLL, the PLL's static phase error and the ``proc_clk`` insertion
delay. We assume 1.0 to 5.0 ns for the reference net until its routed delay
is read from a routed run, 1.0 to 3.0 ns for the ``proc_clk`` global network
and +-0.2 ns of static phase error, so this clock offset is 2.237 to
8.637 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - reference edge to the sampling edge, two ``proc_clk`` periods
     - 22.222
     - -22.222
     - 90 MHz
   * - reference edge to the next reference edge
     -
     - 33.333
     - 30 MHz
   * - trigger launch 0 to 8 ns after the reference edge
     - -8.000
     - 0
     - *assumed*, as in the Crossings table
   * - clock offset of the sampling edge, 2.237 to 8.637 ns
     - 2.237
     - -8.637
     - LVDS input buffer 0.437 ns (Project Trellis timing database, speed grade 8), the rest *assumed*
   * - trigger input buffer, 0.437 ns
     - -0.437
     - 0.437
     - Project Trellis timing database, speed grade 8, PIO LVDS
   * - trigger route to its flop, 5.00 ns at most in run H seed 4, 0 at least
     - -5.000
     - 0
     - nextpnr, run H (ba7141d), seed 4
   * - flop setup 0 ns, hold 0.232 ns
     - 0
     - -0.232
     - Project Trellis timing database, speed grade 8
   * - margin
     - 11.022
     - 2.679
     -

The trigger budget closes. The hold side stays closed for a routed reference
delay up to 7.679 ns, and the setup side for any delay down to zero. The route
bound of the Crossings table (14 ns) is
the setup side without the clock offset. The reference and the trigger pins
are checked by ``make pinplan`` as true pins of LVDS pairs in a 2.5 V bank,
the reference on its PLL input pin.

Sample timing
-------------

All sample processing runs in ``proc_clk`` at 90 MHz, three cycles per sample.
A free-running sample phase (0, 1, 2) and a 32-bit ``sample_time`` counter set
the sample grid. Sample ``n`` is the sample converted on reference edge ``n``,
and the image presents it to conditioning at ``sample_time = n + D``, with the
constant ``D`` the same for every chip and every reset. A trigger on reference
edge ``m`` is stamped ``m + D``, so the elapsed time of sample ``n`` against
pulse ``m`` is ``n - m`` inside the image. Every rule below is written in
sample times and elapsed times.

``D`` is internal to the image and is 24 samples in this release. It is seen
nowhere at the ports. The sample phase is taken from ``ref_phase_clk``. A flop
toggles on its falling edge, half a sample after each reference edge, and the
``proc_clk`` edge two thirds of a sample after the reference edge samples it.
Both clocks come from one PLL, so this is a timed path of 5.5 ns (see
Crossings), and the cycle that starts on the next reference edge is phase 0.
The phase is set this way once after each processing reset and then runs free,
because the two clocks cannot drift apart while the PLL is locked. A jump later
would break every sample pipeline, and a lost reference resets the domain
anyway.

The origin of ``sample_time`` is set when the processing domain leaves reset,
and it counts on through the whole processing epoch. Line record word 2 is
therefore the image's own sample time, and a testbench compares it up to one
constant offset per processing epoch (Receive Image Interface, Line record).
The reference model numbers samples from the start of the scene, takes ``D``
as zero, and keeps counting through a reference loss. ``sample_time`` wraps
after 2**32 samples (143 s). Elapsed times are formed as differences, so the
wrap has no effect on them.

``TRIG_DELAY`` is added to the stamp, so a trigger on edge ``m`` is stamped
``m + D + TRIG_DELAY``. The stamp cannot precede the sample after the one in
which the trigger is seen, so values below ``1 - D`` (-23) act as -23. The
trigger pin is sampled two thirds of a sample after each reference edge, and a
rising edge starts one pulse.

Chip alignment
--------------

The three chips share one sample clock, so their samples of one reference edge
arrive within a small skew of each other, but each chip's frame boundary has
its own phase against ``proc_clk``. The aligner measures every chip's frame
phase and releases its sample FIFO so that sample ``n`` of every chip leaves at
sample time ``n + D``.

A measurement is decided every 1,024 samples, on ``sample_time[9:0] = 16``,
and its marker is sent from phase 0 of the next sample (``s_m``, sample 17 of
the 1,024). The marker toggles on six successive ``proc_clk`` cycles. Each chip
has its own marker flop in ``proc_clk``, placed beside its synchronizer, and
the aligner sends the three flops one registered toggle enable, so only local
wiring differs between the chips' marker routes. Each chip
synchronizes the marker into its ``adc_sclk`` and stamps every edge with its
stream position at bit resolution, together with the chip's frame count. A
single marker edge is quantized by one ``adc_sclk`` period (9.5 ns). Because
``proc_clk`` and ``adc_sclk`` are locked in the ratio 6:7, six successive
marker edges meet ``adc_sclk`` at phases 11.1 - 9.5 = 1.6 ns apart, and the
average of the six has a residue of 1.6 ns. The result is the time from the
reference edge to the first bit of a frame at the pins, in 1/256 sample,
modulo 256 samples (``CHIP_PHASE``).

Each chip's phase is rounded against the anchor phase ``ALIGN_ANCHOR``, never
against another chip. The read offset of chip ``c`` is

``offset_c = round((phase_c - ALIGN_ANCHOR) / 256) - ADC_LATENCY + D``

in samples, and the aligner reads the FIFO entry whose frame count is
``sample_time - offset_c``. A chip therefore aligns alone, whatever the other
chips do, and sample ``n`` reaches ``n + D`` for every chip and after every
reset, as long as every chip's frame phase lies within half a sample of the
anchor. With bit 31 of ``ALIGN_ANCHOR`` set, the first chip measured after the
register's reset sets the anchor to its own phase. The learned anchor takes
that chip to start its frame of sample ``n`` 0 to 1 sample after reference
edge ``n + ADC_LATENCY``. A chip whose frame starts just before that point
(0.07 sample early, for example) teaches an anchor that puts every chip one
sample off with no flag, so ``ADC_LATENCY`` must be chosen to make it true, or
the anchor written by hand. The anchor is held in ``eth_clk``, so it survives
every reset except the Ethernet domain's own.

The budget for the rounding is half a sample, 16.7 ns:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - board skew between chips
     - +-6.0
     - assumed
   * - vernier residue
     - 1.6
     - 11.1 - 9.5
   * - frame-lane delay trimming, one unit interval
     - 2.4
     - 1 / 420 MHz
   * - left-right clock insertion and marker routing
     - 1.5
     - bound on routed delays, checked at release
   * - Total
     - 11.5
     - 5.2 ns margin

After alignment, every read checks that the entry at the head of the chip's
FIFO carries exactly the expected frame count and a good frame word. A
mismatch takes the chip out at once: its state changes on the cycle after the
read, which is not a read cycle, and the FIFO is drained from then on.

The frame-count check cannot see a converter that loses one conversion. Its
frame for that sample is missing at the pins, with the bit clock and the frame
lane still for one sample, so its frames and its frame count run one sample
behind while every later sample arrives at its own time. Every read still
matches, and the chip gives each later sample one sample early. The
continuous re-measurement sees the frames move: a measurement of an aligned
chip whose rounded offset differs from the one in use, or that is not clean,
is a slip. The chip is taken out, ``CHIP_PHASE`` bits 31:24 count the slip,
and every line the chip fed since its last clean measurement is flagged. A
chip whose offset moved stays out for 32 samples and then realigns to the new
offset at the next clean measurement, which puts every later sample ``n``
at ``n + D`` again. The hold is longer than ``D + 1`` samples, so the
conversions that were in the converter pipeline at the slip, which still carry
the old timing, have left the FIFO before the chip returns.

A measurement is clean when all six marker edges were seen within three frames
and the chip streamed throughout.

Two other converter faults cannot be told from a lost conversion at the pins.
A converter whose samples move by one frame while its frames stay where they
were is not detected, and the chip's lines stay one sample late with no flag.
A converter that holds its output for one frame without losing a conversion
moves its frames by one sample, and the chip realigns one sample off, with
sample ``n - 1`` where ``n`` belongs.

Processing arithmetic
---------------------

All values are two's complement integers. ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s``
with an arithmetic shift, so halves round up. ``satN(v)`` limits ``v`` to
``-2**(N-1)`` .. ``2**(N-1)-1``. The stages, per element and sample, are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Result
   * - ADC
     - ``xi``, ``xq`` as received
     - 14-bit
   * - DC removal
     - ``di = xi - DC.I``, ``dq = xq - DC.Q``
     - 15-bit, exact
   * - I/Q balance
     - ``ui = di``, ``uq = sat16(rnd(BAL.G*dq + BAL.P*di, 14))``
     - 16-bit
   * - Equalizer
     - ``er = sum_k (EQ_k.re*ui[n-k] - EQ_k.im*uq[n-k])``, ``ei = sum_k (EQ_k.re*uq[n-k] + EQ_k.im*ui[n-k])``, k = 0..5; ``yi = sat16(rnd(er, 14))``, ``yq = sat16(rnd(ei, 14))``
     - 16-bit
   * - Weight interpolation
     - ``i = pos[23:15]``, ``f = pos[14:0]``, ``j = min(i+1, 511)``; for each of I and Q, ``w = W[i] + ((W[j] - W[i])*f + 2**14) >> 15``
     - 16-bit
   * - Weighting
     - ``zr = yi*wi - yq*wq``, ``zi = yi*wq + yq*wi``; ``z = sat18(rnd(zr, 14)), sat18(rnd(zi, 14))``
     - 18-bit
   * - Chip partial sum
     - sum of ``z`` over the chip's elements whose window of the line takes the sample
     - 20-bit, exact
   * - Accumulation
     - ``s = PA + PB + PC`` at full width, then ``word = sat18(old + s)`` once, at the write
     - 18-bit I and Q in a 36-bit word
   * - Link rounding
     - ``sat16(rnd(word, 2))`` for I and Q
     - 16-bit

The equalizer history ``u[n-k]`` is the element's own stream. Samples of a chip
that is out of alignment enter the stream as zero. After a ``proc_clk`` reset
the history is zero. The hardware may use the three-multiplier form of each
complex product, because the integer result is the same.

A product or sum that the table calls exact never overflows its width, so only
the listed saturations exist. An accumulator word that saturates in I or Q
counts once in the line's saturation count.

Widths
~~~~~~

Every product fits the 18 x 18 signed ports of MULT18X18D. The three-multiplier
form of ``(a + jb)(c + jd)`` forms ``k1 = c(a + b)``, ``k2 = a(d - c)`` and
``k3 = b(c + d)``, with real part ``k1 - k3`` and imaginary part ``k1 + k2``.
The sums of two operands are one bit wider than the wider operand.
Each multiplier of the conditioning and weighting units uses the MULT18X18D's
own input and output registers, so the two register stages around each
product take no fabric registers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Width
   * - ``di``, ``dq``
     - 14-bit minus 14-bit
     - 15 bits, exact
   * - balance products ``BAL.G*dq``, ``BAL.P*di``
     - 16 x 15 bits
     - fits 18 x 18, sum at most 2**30 in magnitude
   * - equalizer operands: ``ui`` (15), ``EQ.re + EQ.im`` (17), ``uq - ui`` (17), ``ui + uq`` (17)
     - largest product 16 x 17 or 17 x 15 bits
     - fits 18 x 18
   * - ``er``, ``ei``
     - 6 x (2**15 * 2**14 + 2**15 * 2**15) = 9 * 2**30
     - 35 bits, carried in 36
   * - interpolation ``(W[j] - W[i])*f``
     - 17-bit step x 15-bit unsigned fraction (16 bits signed)
     - fits 18 x 18; ``w`` lies between ``W[i]`` and ``W[j]``, so 16 bits without saturation
   * - weighting operands: ``y`` (16), ``wi + wq`` (17), ``yq - yi`` (17), ``yi + yq`` (17)
     - largest product 16 x 17 bits
     - fits 18 x 18
   * - ``zr``, ``zi`` before rounding
     - at most 2**31 - 2**15 in magnitude
     - 32 bits
   * - ``z`` after ``rnd(., 14)``
     - -131,070 .. 131,070
     - 18 bits; the ``sat18`` cannot act and stays as a guard
   * - chip partial sum
     - 4 x 131,070 = 524,280 < 2**19
     - 20 bits, exact
   * - three-chip sum ``s``
     - 3 x 524,280 = 1,572,840 < 2**21
     - 22 bits, exact
   * - ``old + s``
     - 131,072 + 1,572,840 = 1,703,912 < 2**21
     - 22 bits, then ``sat18`` at the write
   * - link word
     - ``rnd(word, 2)`` reaches 32,768 for words of 131,070 and above
     - ``sat16`` can act

Saturating after each chip's addition would corrupt sums that fit the word:
partial sums of +100,000, +60,000 and -50,000 give 81,071 that way, against
110,000 with the full-width sum and one saturation at the write.

Pulses and windows
------------------

A trigger is stamped with its sample time ``T``, its sequence number and the
current page, and enters the pulse table, which holds 32 pulses in trigger
order. Page registers named below are those of the pulse's own page. For
element ``e`` the window of pulse ``p`` is the half-open interval of elapsed
time ``[WIN_OPEN_e, min(WIN_CLOSE_e, LINE_SPAN))``. It is empty when that
interval is empty or the element is not enabled on the page.

Each element has one waiting pointer per page. The pointer of page ``g`` names
the oldest pulse of page ``g`` whose window for the element it has not yet left.
Every sample, for each element and page, in this order:

1. If the pointer names no pulse and a pulse of page ``g`` that the element has
   not left is in the table, the pointer takes the oldest such pulse.
2. If the elapsed time ``t - T`` of the named pulse has reached the end of its
   window, the element leaves that pulse. If the window was not empty and never
   opened, the line is flagged ``SKIPPED``. The pointer moves to the next pulse
   of page ``g`` in the table, if there is one, and that pulse is tested in the
   same sample. The pointer advances by at most one pulse per sample.
3. The window of the named pulse is open on this sample when
   ``WIN_OPEN <= t - T < end``. On the first open sample the weight position is
   set to ``WT_START``, and on each later open sample it grows by ``WT_STEP``,
   saturating at ``2**24 - 1``. If the first open sample has ``t - T`` greater
   than ``WIN_OPEN``, the line is flagged ``LATE_OPEN``.

If the windows of both pages are open on one sample, the element's sample goes
to the older pulse (the lower sequence number) and the younger pulse's line is
flagged ``OVERLAP``. The younger window stays open and its weight position
still advances.

A window's sample contributes to its line at address ``a = t - T - LINE_START``
when ``0 <= a < LINE_SAMPLES``. A sample with ``a < 0`` counts as dropped
before, one with ``a >= LINE_SAMPLES`` as dropped beyond.

The following points complete the rules above.

* A pulse is visible to the gate on its stamped sample, so a window with
  ``WIN_OPEN = 0`` opens on that sample.
* When step 2 moves a pointer, the new pulse is tested on the same sample for
  opening only. It can be left at the earliest one sample later.
* A disabled element's pointer still walks its pulses, with
  ``min(WIN_CLOSE, LINE_SPAN)`` as the end of each. It never flags
  ``SKIPPED``.
* Pulses of one page share one configuration, so their windows of one element
  open in trigger order. Triggers are at least 300 samples apart, a
  ``TRIG_DELAY`` change moves a stamp by at most 54 samples (-23 to 31) and a
  page is written only while no pulse uses it, so no legal input reaches
  ``SKIPPED``. The rule stays as a guard.
* The gate tests each bound as the sign of a 22-bit difference of sample
  times. The elapsed time of a named pulse lies between -2**20 and 2**21,
  which a simulation assertion checks, and every bound is below 2**20, so no
  test wraps.
* Faults do not change the schedule. Windows still open, buffers are still
  taken and weight positions still advance. The windows of a chip that is out
  only stop taking samples (see Faults and gap records).

Lines and buffers
-----------------

There are four line buffers. A pulse's line takes a buffer on the first sample
on which any of its windows opens. It can take one only if a buffer is free and
fewer than three lines are accumulating. Otherwise the line is lost, and its
windows run on without contributing. A line accumulates until ``t - T`` reaches
``LINE_SPAN``, then it is complete.

Records are sent in sequence order, exactly one per trigger. The sequencer
takes the oldest sequence number not yet recorded.

* A sequence number that never entered the table is named in a gap record with
  the reason it was lost. Consecutive such numbers with one reason share one
  gap record.
* A lost line is named in a gap record of its own, reason ``NO_BUFFER``, once
  its span has ended.
* A line that reached its span with no window opened gives a line record
  flagged ``EMPTY`` with a zero payload.
* A line in a buffer is sent once it is complete and every chip that fed it has
  completed a clean phase measurement that started after the line completed.

A buffer is free again after its last address has been drained and cleared.
After a ``proc_clk`` reset every buffer is cleared before it is free.

The following points complete the rules above.

* On one sample, a line's completion is handled before any allocation, and
  simultaneous allocations (one per page) go in sequence order.
* Consecutive ``TABLE_FULL`` or ``DISABLED`` numbers share a gap record only if
  their triggers come before the sequencer reaches the first of them. A later
  one starts a new gap record.
* A chip that goes out while a line still waits for its clean measurement
  flags that line ``CHIP_c``, and the line no longer waits for the chip. The
  realigned chip cannot vouch for what it fed before it went out.
* Word 4 of a line record counts an element only if it added at least one
  sample at an address inside the line. Word 5 counts only samples that the
  window actually took, so samples given to an older pulse on overlap and
  samples stopped by a chip fault are not counted.

Line lifecycle
~~~~~~~~~~~~~~

A line is free, accumulating, complete, then draining and clearing
(``PULSES`` bits 15:8). Each accumulator is 8,192 words of 36 bits in 18
DP16KD of 8,192 x 2, each holding two bits of every word, so 72 EBRs for four
and no read multiplexer across EBRs. The three chip partial sums of one
sample are added at full width in the pipeline and written once, so each
buffer sees one read-add-write per sample. Consecutive samples of a line sit at
consecutive addresses, so a read never meets the write still in flight on its
address and no forwarding is needed.

The drain reads one word per sample and the clear writes zero to each address
two cycles after the drain has read it, so a buffer is free when its record has
left the sequencer. Every write, sum or zero, leaves registers that sit in
front of the buffer's eighteen EBRs: one write-enable, address and data
register per buffer. A sum is written five cycles after its
read, while the next sample of the line reads the next address three cycles
after it. A line of 8,192 words drains in 8,203 word times
(273.4 us), and with the clean-measurement wait of at most 2,100 samples it
leaves its buffer within 10,303 samples, inside one pulse interval of 12,000
samples at 2.5 kHz. One draining buffer therefore keeps up, and the other three
can accumulate. A line accumulates from its first open window until
``LINE_SPAN``, so at 2.5 kHz no line is lost for want of a buffer while that
time stays below three pulse intervals (36,000 samples, 1.2 ms).

After a processing reset all four buffers are cleared before use. The budget
is 8,192 cycles (91 us) and overlaps chip alignment. This release writes zero
to every address of the four buffers in parallel, 8,192 cycles (91 us).

Pulse table
~~~~~~~~~~~

The table holds 32 pulses, which is 12.8 ms of echo delay at 2.5 kHz. A pulse
stays from its trigger until its record has been handed to the drain, which is
``LINE_SPAN`` plus the clean-measurement wait plus its turn in the drain. At
2.5 kHz the 33rd trigger after a pulse finds the table full unless that pulse
has left, so ``TABLE_FULL`` is avoided while ``LINE_SPAN`` + 2,100 + 8,203 +
64 < 32 x 12,000 samples, that is ``LINE_SPAN`` below 373,600 samples
(12.45 ms).

The order queue behind the sequencer has 128 entries, one per accepted pulse
and one per closed run of lost triggers. A trigger that finds the table full is
lost as ``TABLE_FULL`` whatever ``CONTROL`` bit 8 says, and only an accepted
pulse fills the table, so between two accepted pulses the lost triggers form at
most one ``TABLE_FULL`` run followed by one ``DISABLED`` run. A pulse leaves the
table only after the sequencer has taken its entry. With one more run flushed
while the queue is otherwise empty, the queue holds at most
32 + 2 x 33 + 1 = 99 entries.

Configuration pages
~~~~~~~~~~~~~~~~~~~

Schedules, line parameters and weight tables have two pages. The host writes
the page that is neither current nor in use, then writes ``COMMIT``. The commit
copies that page into the processing shadows and then makes it current, so
triggers stamped from then on use it. It takes effect on a sample boundary
within 256 samples, and ``STATUS`` bit 19 is set until then. A commit still
pending when the processing domain is reset completes at the reset (the page
becomes current and bit 19 clears), and the shadows reload with that page after
the release. Pulses already in flight keep the page stamped at their trigger.
The line parameters and the enables of a page are registers of the shadow
loader. Its element schedules (``WIN_OPEN``, ``WIN_CLOSE``, ``WT_START``,
``WT_STEP``) go on to the gate scheduler, which keeps them in LUT RAM, one
memory per pointer lane and field, because each lane reads one element at a
time.

A page is in use while a pulse stamped with it is in the pulse table, at most
12.8 ms at 2.5 kHz. Writes to the current page, to a page in use, and to the
inactive page while a commit is pending return ``BUSY``, and so does a commit
while one is pending or while the inactive page is in use (Receive Image
Interface, Requests that meet). Shadows loaded at start-up or after a reset
take the current register values. The current page survives a processing
reset. Page 0 is current after an Ethernet reset, so writes to page 0 return
``BUSY`` until a commit moves to page 1.

Conditioning coefficients have one set, because they act on the sample stream
and not on a pulse. ``COND_APPLY`` copies the whole set into the conditioning
unit, where it becomes live on one sample boundary within 256 samples. The
unit holds every coefficient in LUT RAM with three banks. Banks 0 and 1 take
turns. The copy writes all 96 words into the bank that is not live, and the
apply makes that bank live from the first phase-0 cycle after it. A tap word
is stored as three operands over the next three cycles, so if one arrived two
cycles before that phase-0 cycle, the bank goes live one sample later. Bank 2
holds the reset values (``BAL.G`` and ``EQ0.re`` at 1.0), is never written and
is live after a processing reset until the reload's apply. Because an apply
switches banks as they stand, every apply follows a copy of the whole set,
which the copy engine always sends. Tap 0 of the equalizer reads the bank it
leaves for two more samples, so the shadow loader reads no further
configuration word for eight cycles after an apply. Every line accumulating on
that sample is flagged ``COND_CHANGE``, and so is any line accumulating between
two applies that follow each other closely.

Buffer sizes
------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Clocks
     - Storage
   * - sample FIFO, one per chip
     - 32 x 121 bits
     - ``adc_sclk`` to ``proc_clk``
     - distributed RAM
   * - drain FIFO
     - 2,048 x 35 bits
     - ``proc_clk`` to ``rec_sclk``
     - 4 EBR
   * - configuration copy FIFO
     - 16 x 42 bits
     - ``eth_clk`` to ``proc_clk``
     - distributed RAM
   * - RGMII receive FIFO
     - 8 x 10 bits
     - ``eth_rxc`` to ``eth_clk``
     - distributed RAM
   * - request ring
     - 1,024 x 32 bits
     - ``eth_clk``
     - 2 EBR
   * - reply buffer
     - 512 x 32 bits
     - ``eth_clk``
     - 1 EBR

**Sample FIFO.** An entry holds the eight data words of 14 bits, the 8-bit
frame count and a frame-good bit. Sample ``n`` is written once its frame has
arrived and crossed the capture pipeline, and it is read at the start of
sample time ``n + D``. Its frame starts at the pins at ``n + L + p`` samples,
with ``L`` the converter latency (``ADC_LATENCY``) and ``p`` the frame phase,
which lies within half a sample of the anchor. The frame takes one sample, and
the IDDRX2F, gearbox, FIFO write and pointer synchronizer take about 2.1
samples (four ``adc_sclk`` cycles and three ``proc_clk`` cycles). The entry is
present in time only if ``L + p + 1 + 2.1 <= D``. With ``p`` up to 0.9 sample
(0.4 sample of converter output delay, 6 ns of skew and the 11.5 ns budget),
``L`` must not exceed ``D - 5``, which is 19 samples for ``D = 24``. A chip
with a larger ``ADC_LATENCY`` never aligns. At ``L = 0`` an entry waits at most
``D - 1`` samples, 23 entries, and the two-word bursts of the gearbox and the
pointer lag add three, so 32 entries leave six spare. While a chip is out or
aligning, the reader discards entries, so the FIFO never fills.

**Drain FIFO.** The sequencer writes one word per sample and the framer reads
one word per sample during a record, both locked to the reference. The framer
starts a line record once 64 words (2.1 us) are buffered, or once the whole
record is in for a short record, so it never finds the FIFO empty in mid-record
(that would cut the record with the abort symbol). A record of ``W`` words then
leaves about ``W`` + 64 samples after its first word is written, within the
bound of the timing table. The level grows by three words per record (CRC,
start and end, idles) while records follow each other, so a burst of the 128
records the order queue can hold needs at most 64 + 3 x 128 = 448 words. 2,048 words in four EBRs of 2,048 x 9 leave the
headroom for the prefill, the pointer crossing and the wide swath. The EBRs are
read through their output registers, because the EBR clock-to-output alone
(4.3 ns) takes most of a 150 MHz cycle. A read then answers two cycles after
its address, so the read side issues reads ahead into a queue of three words
in registers, and the framer takes words from the head of the queue. The level
that starts a record counts the words behind the head, as without the queue.

**Configuration copy FIFO.** The copy engine pushes a word only while there is
room, so the depth sets throughput only. A full reload is 2 x 52 page words and
96 conditioning words, about 6.5 us at four ``eth_clk`` cycles per word.

**RGMII receive FIFO.** Both clocks run at 125 MHz within +-100 ppm (assumed),
so a 1,522-byte frame drifts by 0.3 byte and the occupancy stays within the
pointer crossing latency, about four entries. Eight entries hold that, and a
lost entry marks the frame bad.

**Request ring and reply buffer.** A request holds at most 1,400 bytes, so the
ring of 4,096 bytes holds two requests with their 7 words of metadata each
(2 x 357 words), and a second request can arrive while the first executes. A
reply is one unfragmented UDP datagram of at most 1,472 bytes (368 words), the
payload of a 1,500-byte frame, and the reply buffer of 512 words holds it. A
request whose reply would be longer is dropped without a reply.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to the domain's clock. A domain is released only when every
cause of its reset has been clear for 2 us, which rides over lock chatter while
a PLL acquires. A PLL that loses lock resets its domain at once, before its
clock is gone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
   * - ``eth_clk``
     - Ethernet PLL not locked (power-up)
   * - ``proc_clk``
     - ``CONTROL`` bit 0, reference missing for 2 us, processing PLL unlocked, recorder reset, Ethernet reset
   * - ``rec_sclk``
     - ``CONTROL`` bit 1, reference missing, recorder PLL unlocked, Ethernet reset
   * - ``adc_sclk`` c
     - ``CONTROL`` bit 2 + c, reference missing, no bit clock for 2 us, Ethernet reset

The ADC and recorder domains are started from ``eth_clk``, which runs
throughout. The CLKDIVF and the I/O gearing leave reset while the edge clock
is stopped at its ECLKSYNCB, and the edge clock then starts on all of them at
once, so every IDDRX2F or ODDRX2F starts on the same edge-clock cycle as its
divider. An ADC domain leaves reset only after its divided clock has toggled
for 2 us, and a bit clock that is still missing then restarts the sequence.

``proc_rst``, ``eth_rst`` and the recorder reset ``rec_rst`` reach their
domains over global networks (Clocks), and every unit of a domain takes the
buffered net itself. Each asserts at once and releases on an edge of its
clock, a global-network delay after its synchronizer, at every register of the
domain, so the units of a domain leave reset on the same cycle. The three ADC
domain resets (``sclk_rst``, about 370 flops each), the reset synchronizers
inside the crossings and the receive FIFO's ``eth_rxc`` reset stay on general
routing, because each of them serves one unit and not a whole domain.

Every reset net of 32 or more flops must leave, after 1.0 ns for
clock-to-output and reset setup (assumed), a quarter of its clock period unused
in the routed design, as unit timing asks of data paths.
``scripts/reset_tree.py`` reads this from the routed report. For a net on a
global network the figure is the global route to its farthest load, plus the
route from the synchronizer into the buffer where the report times it.
nextpnr 0.11 does not list the buffer input in its report, so that route (one
fabric net from a flop to the buffer) is not timed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Lost
     - Kept
     - After release
   * - ADC domain c
     - the chip's frame lock, gearbox state and sample FIFO (emptied from both ends)
     - lane delay taps and the trained flag (DELAYF is not reset), every other domain
     - Frame lock is found again. The chip is out meanwhile, as under frame-lock loss, and rejoins after a clean measurement. A reset during a training ends it, data output is restored and ``FE_STATUS`` bit 0 stays clear. Until every lane has been moved to its chosen tap the delay cells are left on load or sweep taps, so a reset before then is followed by a training whatever ``FE_CTRL`` bit 1 says and the chip rejoins only after that training. A reset after that (while data output is set back and in the 32 frames after it), or outside a training, trains again only with ``FE_CTRL`` bit 1 set. With it clear every lane keeps its tap and the chip rejoins once it finds frame lock.
   * - processing
     - pulse table, lines in the buffers, the drain FIFO and the record on the link (cut with the abort symbol), chip alignment, equalizer history, sample time origin, processing counters, a running or armed snapshot and an arm still crossing at the reset
     - configuration and both pages, the current page, ``TRIG_COUNT``, ``RECORDED_COUNT``, the anchor, lane delays
     - Shadows reload, buffers clear, chips realign. Triggers are ignored until the resume token, and the first record is the gap record of Sequence numbers after a reset (reason ``PROC_RESET``).
   * - recorder
     - the drain FIFO and the record on the link
     - ``RECORDED_COUNT`` and configuration
     - The processing domain is reset with it, so every record lost in the drain is named in the ``PROC_RESET`` gap record.
   * - Ethernet
     - every register, the four receive counters, ``TRIG_COUNT`` and ``RECORDED_COUNT`` (back to zero), the learned anchor, the MAC state
     - nothing; every other domain is held in reset with it
     - The image starts as at power-up. Page 0 is current.

Processing counters (``LINES_SENT``, ``GAPS_SENT``, ``FAULTS``, the slip
counts) restart with every processing reset, and ``GAPS_SENT`` includes the
numbers named by the ``PROC_RESET`` or ``REFERENCE_LOSS`` gap record.

No port accepts a transfer while the logic behind it is in reset. Every
crossing takes the resets of both its domains, each synchronized into its own
side, and reports ready only when both ends are out of reset and agree. A
transfer cut by a reset is dropped on both ends, and neither side sees a stale
request or acknowledge after release. A FIFO crossing is emptied from both
ends when either side resets. Register accesses to a domain in reset, or in
the first cycles after its reset ends and before its crossing reports ready,
complete with ``NOT_READY`` and change nothing. The drain FIFO reads full to
the processing side while the recorder is in reset, and the sample FIFO reads
empty while its ADC domain is in reset.

Only the processing domain and each ADC domain can be reset alone from
outside. A recorder reset always takes the processing domain with it, and the
Ethernet domain is reset only by its PLL, which holds every other domain. The
top-level scenes reach the domains as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reached by
     - Alone
   * - ``adc_sclk`` c
     - ``CONTROL`` bit 2 + c
     - yes
   * - ``proc_clk``
     - ``CONTROL`` bit 0
     - yes
   * - ``rec_sclk``
     - ``CONTROL`` bit 1
     - no, the processing domain is reset with it
   * - ``eth_clk``
     - ``clk_25m`` stopped, so the Ethernet PLL loses lock
     - no, every domain is held with it

A lone processing or recorder PLL unlock cannot be caused from outside,
because both PLLs take ``ref_clk``, and a reference loss resets both domains
and every ADC domain. The ADC reset on a missing bit clock is reached by the
scene ``sclk_stop``, which stops chip B's bit clock for 3,600 samples (9,000 in its full form).

Crossings
---------

Every crossing is a Gray-pointer FIFO, a dual-clock EBR guarded by a protocol,
a four-phase handshake on a held word, or a level synchronizer. The release
checks every bound in the last column from the routed delays except the sample
FIFO's RAM write to read port. That one is not checked, because nextpnr times a
LUT RAM read from its read address only and has no path from the write clock.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
     - Bound on routed delay
   * - sample FIFO (x3)
     - ``adc_sclk`` c, ``proc_clk``
     - Gray-pointer FIFO, two flops per pointer bit, both resets
     - pointer bit skew below one destination period (11.1 ns into ``proc_clk``, 9.5 ns into ``adc_sclk``); RAM write to read port below the same
   * - marker
     - ``proc_clk``, each ``adc_sclk``
     - three flops, edges timed in ``adc_sclk``
     - difference between chips in marker route and clock insertion within 1.5 ns (chip-alignment budget)
   * - phase measurement result
     - ``adc_sclk`` c, ``proc_clk``
     - handshake on an 18-bit held word
     - held word stable before the request is seen: word route below request route plus one ``proc_clk`` period
   * - sample-phase sampler
     - ``ref_phase_clk`` falling edge, ``proc_clk``
     - one flop, timed path inside one PLL
     - launch to capture 5.5 ns: clock-to-out plus route below 4.0 ns
   * - trigger pad into ``proc_clk``
     - pad, ``proc_clk``
     - one flop, used only at two thirds of a sample
     - pad output 0 to 8 ns after the reference edge (assumed); pad-to-flop route below 14 ns
   * - trigger pad into ``eth_clk``
     - pad, ``eth_clk``
     - two flops, edge counted
     - none (the trigger is high for at least 33 ns, more than two periods)
   * - register crossing for processing status
     - ``eth_clk``, ``proc_clk`` and back
     - handshake on a 5-bit request and a 34-bit answer, both tagged
     - held word route below request route plus one destination period
   * - front-end configuration (latency, delay, anchor)
     - ``eth_clk``, ``proc_clk``
     - handshake on a 21-bit word, resent continuously
     - as above
   * - configuration shadow copy, commit, apply, resume token
     - ``eth_clk``, ``proc_clk``
     - Gray-pointer FIFO of 16 x 42
     - pointer bit skew below one destination period
   * - weight tables (24)
     - ``eth_clk`` write, ``proc_clk`` read
     - dual-clock EBR; the page rule keeps the host off any table a pulse uses
     - none
   * - snapshots (12)
     - ``proc_clk`` write, ``eth_clk`` read
     - dual-clock EBR; arm and done cross as handshakes with a generation number
     - held word route below request route plus one destination period
   * - drain FIFO
     - ``proc_clk``, ``rec_sclk``
     - Gray-pointer FIFO in EBR, plus a Gray count of record ends
     - pointer bit skew below one destination period (6.7 ns into ``rec_sclk``, 11.1 ns into ``proc_clk``)
   * - recorded count
     - ``rec_sclk``, ``eth_clk``
     - held 32-bit word and toggle, word taken three cycles after the toggle; the word changes at most once per record
     - word route below toggle route plus two ``eth_clk`` periods (16 ns)
   * - learned anchor, training request
     - ``proc_clk`` or ``eth_clk``, the other side
     - handshake on a held word
     - held word route below request route plus one destination period
   * - status bits (PLL locks, frame lock, training done, chip aligned, pages in use, current page, recorder running and idle, streaming, frame-lock loss toggle, trigger enable, auto train, pattern applied)
     - various
     - two flops each, single bits or toggles
     - none; no two bits are used together as a word
   * - lane delay taps and bit slip to registers
     - ``adc_sclk`` c, ``eth_clk``
     - none; read as they stand (taps move only during training) and copied when frame lock is seen (bit slip)
     - none
   * - RGMII receive FIFO
     - ``eth_rxc``, ``eth_clk``
     - Gray-pointer FIFO of 8 x 10
     - pointer bit skew below 8 ns
   * - reference monitor
     - ``ref_clk`` divider, ``eth_clk``
     - three flops, edges counted
     - none
   * - edge-clock start-up (STOP, divider reset)
     - ``eth_clk``, ECLKSYNCB and CLKDIVF of each ADC and the recorder
     - registered levels that change only while the edge clock is stopped
     - none
   * - resets into crossings
     - each domain, the other side
     - reset synchronizer (asynchronous assertion, two-flop release)
     - none

Sequence numbers after a reset
------------------------------

The Ethernet domain counts every trigger at all times (``TRIG_COUNT``), and the
recorder reports the sequence number below which every record has been fully
sent (``RECORDED_COUNT``). Neither is lost when the processing or recorder
domain resets, so they are the ground truth after a reference loss.

After a ``proc_clk`` reset the processing domain ignores triggers until it
receives a resume token. The Ethernet domain sends the token once the
processing domain is running, its shadows are loaded and the recorder is idle.
It sends it right after the next trigger edge it counts, so the token names
that trigger as already counted and no trigger can fall between the count and
the token (the minimum pulse interval, 10 us, is far longer than the token's
crossing). The processing domain numbers the next trigger it sees
``TRIG_COUNT`` as carried by the token, and its first record is a gap record
naming every sequence number from ``RECORDED_COUNT`` up to that number. The
reason is ``REFERENCE_LOSS`` when the Ethernet domain saw the reference present
and then missing since the previous token, or since its own reset when there
is none, and ``PROC_RESET`` otherwise (power-up, host reset). At power-up this
gap record names at least the first trigger after the image is running.

From then on every trigger gets the next sequence number, whether it is
accepted, lost for a full pulse table (``TABLE_FULL``) or refused while
``CONTROL`` bit 8 is clear and the table has room (``DISABLED``).

The token leaves 1 us after the counted edge. The processing domain sees that
same trigger only after the stamping delay of ``D + TRIG_DELAY`` samples, so
it may see it after the token. It therefore takes a trigger that arrives within
150 samples of the token to be the counted one and ignores it.

Faults and gap records
----------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Detection
     - Response
     - Records
   * - frame-lock loss on chip c
     - four bad frame words in a row in the chip's domain, seen in ``proc_clk`` within 64 samples
     - The chip's elements contribute nothing while it is out. After frame lock returns, the chip realigns at the next clean measurement and joins every window that opens from then on. Lane delays are kept.
     - ``CHIP_c`` on every line with a window of the chip open or due during the outage, and on every line still waiting for a clean measurement of the chip
   * - slip on chip c
     - re-measurement every 1,024 samples (the offset changes or the measurement is not clean)
     - After a lost conversion each later sample is one sample early until the measurement sees it, then the chip is out for at least 32 samples and realigns at the next clean measurement
     - ``CHIP_c`` on every line the chip fed since its last clean measurement
   * - read check failure on chip c
     - wrong frame count or frame word at the head of an aligned chip's FIFO
     - The chip is out at once and realigns as after a frame-lock loss
     - as for frame-lock loss
   * - reference loss
     - no reference edge for 2 us, seen from ``eth_clk``, and PLL lock
     - ``proc_clk`` and ``rec_sclk`` are held in reset until their PLLs relock. ``eth_clk`` counts triggers meanwhile.
     - The first record after recovery is the ``REFERENCE_LOSS`` gap record of Sequence numbers after a reset, covering every pulse in flight or missed.
   * - no free buffer
     - allocation on the first open sample
     - The line is lost and its windows run on without contributing.
     - gap record of its own, ``NO_BUFFER``, once its span has ended
   * - full pulse table
     - trigger with 32 pulses in the table, whatever ``CONTROL`` bit 8 says
     - The pulse does not enter the table.
     - gap record ``TABLE_FULL``, shared by consecutive losses
   * - triggers disabled
     - ``CONTROL`` bit 8 clear while the pulse table has room
     - The trigger is counted and numbered, and nothing else happens. It still starts an armed snapshot.
     - gap record ``DISABLED``, shared by consecutive losses

A chip fault defines an interval of samples from the fault until the chip
rejoins. ``CHIP_c`` is set when the programmed window of one of the chip's
elements overlaps that interval, which is what "open or due" means, and its
samples inside the interval are not taken. A window that was open when the
chip went out stays cut off after the chip returns. The payload of a line with
a chip flag is not compared by the testbench (Receive Image Interface, Line
record), because it depends on when the hardware detected the fault.

A line is drained only after a clean measurement of every chip that fed it, so
a slip is always seen before the lines it damaged leave.

Recovery after a reference loss
-------------------------------

After the reference returns, the image must resume aligned lines within ten
pulses without the host. At 2.5 kHz ten pulses last 4.0 ms.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - In series
   * - processing and recorder PLLs relock
     - up to ``t_lock``
     - yes
   * - ADC domains restart (2 us after the reference), training and frame lock
     - under 0.2 ms
     - no, during relock
   * - domain release after lock (2 us settle), shadow reload (6.5 us)
     - under 0.01 ms
     - yes
   * - first measurement slot (up to 1,024 samples) and chip alignment
     - under 0.04 ms
     - yes, overlapped with the clear
   * - buffer clear, budget 8,192 cycles
     - 0.09 ms
     - yes, overlapped with chip alignment
   * - resume token after the next counted trigger, with its 1 us guard
     - one pulse
     - yes

So ``t_lock`` and about 0.2 ms remain in series before the processing domain
is running and aligned. ``t_lock`` is taken as 15 ms, the maximum we recall
from the ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing (*assumed*,
to be confirmed against the data sheet).

Alignment has resumed within ten pulses when ``t_lock + 0.2 ms <= 4.0 ms``,
which with 0.1 ms of margin needs ``t_lock <= 3.7 ms``. The first line record
comes later. The token takes the first trigger after the processing domain
runs, and that trigger is named in the gap record, so the first recorded line
is the pulse after the token's. If a trigger falls just after the reference
returns and is counted as pulse 1, the token takes pulse
``ceil((t_lock + 0.2 ms) / 0.4 ms) + 1`` and the first recorded line is pulse
``ceil((t_lock + 0.2 ms) / 0.4 ms) + 2``. Ten pulses hold for the first line
only when ``t_lock <= 3.0 ms``. With ``t_lock`` at 15 ms the first recorded
line is pulse 40 after the return, and the requirement cannot be guaranteed
by the device (see Known limitations).

The scenes ``ref_lock_50us`` and ``ref_lock_15000us`` (``make ref-lock``) lose
the reference for 0.1 ms at 2.5 kHz with the testbench PLL relocking in 50 us
and in 15 ms. On the testbench of 8093baf the processing domain left reset
0.054 ms and 15.004 ms after the return, and the first line record was pulse
3 and pulse 40, as the expression above gives.

Timing bounds
-------------

The hardware must meet these bounds, because the scenes and the reference
model are built on them. Times are in samples of 33.3 ns.

.. list-table::
   :header-rows: 1

   * - Bound
     - Samples
   * - first trigger that can resume processing, from the start of the reference at power-up, with the testbench PLL lock time
     - 8,000
   * - resume after the reference returns, with the testbench PLL lock time
     - no earlier than 1,500, certain by 12,000
   * - frame-lock loss seen and the chip out
     - 64
   * - chip back in after its frame lane recovers or a slip is seen
     - 2,400
   * - slip seen after the measurement that sees it
     - 64
   * - look-back of a slip, lines fed this long before it are flagged
     - 1,100 (one measurement period and its result)
   * - resume after a ``CONTROL`` reset of the processing or recorder domain is cleared
     - no earlier than 100, certain by 1,200
   * - every buffer cleared and every chip aligned after that
     - 3,200
   * - ADC domain released to its frame lane back, training included
     - 6,000 (200 without training)
   * - ``COMMIT``, ``COND_APPLY``, ``CONTROL`` and ``TRIG_DELAY`` take effect
     - 256
   * - line complete to clean measurement of every chip that fed it
     - 2,100 (two measurement periods and one result)
   * - register access completes
     - 64
   * - record of ``W`` words on the link after it is ready
     - 1.05 ``W`` + 64

Register access
~~~~~~~~~~~~~~~

The register bus reaches units all over the die, so every request and answer
to a far unit passes a register stage on its way and no path has to cross the
die in one ``eth_clk`` cycle. The hub decodes an address in two registered
steps. Requests to the front end and the flash controller pass a
stage register, which drops the request on the cycle after the unit's
acknowledge, and the answer comes back through a second stage register. Far
register fields and weight-table writes leave through output registers, and a
write to them is acknowledged once its output register holds the new value.
The twelve snapshot memories are read through a request register per group of
four (one group per chip), two registers after each memory, a registered
multiplexer per group and a registered OR at the root. The EBR's data leave
4.3 ns after the clock, so the first register must stay beside its memory,
and the second lets the placer keep it there when the multiplexer is far.

The hub's latency in ``eth_clk`` cycles, from the cycle the request is raised
to the acknowledge, is:

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles
   * - global register read
     - 4
   * - global register write, weight-table write
     - 5
   * - conditioning or page word, write / read
     - 5 / 6
   * - snapshot read
     - 11
   * - front-end or flash register
     - 7 plus the unit's own answer time (8 for a front-end register)
   * - processing status
     - 4 plus the crossing handshake (16 or 17 in the control testbench)

An access can also wait for the other master's access. Every one of them is
far inside the bound of 64 samples (266 cycles), but two accesses wait for
other work and can exceed it (see Known limitations). The control testbench
(``tb_control``) checks the bound on every access it makes.

Flash and boot
--------------

The image is configured from an SPI flash in master SPI mode. The map is:

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Content
   * - 0x000000
     - 4 MB
     - golden image, written once on the ground
   * - 0x400000
     - 4 MB
     - slot 1
   * - 0x800000
     - 4 MB
     - slot 2
   * - 0xC00000
     - 64 KB
     - selection sector A
   * - 0xC10000
     - 64 KB
     - selection sector B
   * - 0xC20000
     - 64 KB
     - launch sector

The golden image and the slot images are built from the same RTL. The golden
image is built with the parameter ``GOLDEN`` of ``sweepsar_top`` set to 1 and
packed with the launch sector as its next address. Slot images are built with
``GOLDEN`` at 0 and packed with next address 0. The parameter ``QUICKLOOK`` is 0
in the shipping slot image and in the golden image, and 1 in the field upgrade.

The scheme rests on these features of the configuration engine (*assumed*, to
be confirmed against the ECP5 and ECP5-5G sysCONFIG Usage Guide, sections
Master SPI, Dual Boot and Multi-Boot):

* Configuration at power-up starts at flash address 0, so the golden image
  always runs first.
* A low pulse on PROGRAMN reconfigures the device from the next address held
  in the running bitstream (multi-boot, ``ecppack --bootaddr`` sets it).
* A load that fails (no preamble, CRC error) falls back to the golden image.
* The launch sector can hold a jump to either slot or to address 0, and the
  configuration engine follows it (see Launch sector below).

The board must provide (*assumed*):

* a 16 MB SPI NOR flash with 64 KB sector erase and 256-byte page program, in
  which programming ones leaves a bit unchanged;
* PROGRAMN driven by ``reconfig_n`` (open drain) and by a supervisor that pulls
  it low unless ``supervisor_kick`` toggles at least every ``T_wd`` (for
  example 60 s), independent of the image.

Selection records
~~~~~~~~~~~~~~~~~

A record is 32 bytes and carries the complete state: a serial number, the
last confirmed slot with its length and CRC-32, a trial slot with its length
and CRC-32 (or none), the state of the trial (written, attempted, rejected)
and a CRC-32 over the rest. The byte layout and the rule for a valid record
are in the Receive Image Interface, Selection records.

Records are appended with page programs of 32 bytes, 2,048 to a sector. The
record in force is the valid record with the highest serial number in either
sector, and the sector that holds it is the sector in force. An interrupted
append leaves a record with a bad CRC, which is ignored, so the last good
record stays in force.

At every Ethernet-domain reset the flash controller scans sector A and then
sector B. It reads one 32-byte position at a time from the start of the sector
and stops at the first position that is all 0xFF, which is the sector's free
position, or after the last position. A scan takes 10.3 us per position read,
21 us for two empty sectors and 42 ms for two full ones. The controller is
busy until the scan is done (Receive Image Interface, Flash).

Before the scan the controller reads the flash status register until the
flash reports idle. A reset can cut a program or erase, which the flash then
finishes on its own, and until it is done the flash ignores every instruction
but a status read. A 64 KB erase takes up to 2 s on the W25Q128JV (W25Q128JV
data sheet, AC Electrical Characteristics). On an idle flash the first scan
read starts 1.0 us after the reset is released. After every program or erase
of its own the controller polls in the same way, so every later command finds
the flash idle.

An append works as follows:

1. If the sector in force is full, the controller erases the other sector and
   takes its start as the free position. With no record in force, sector A is
   the sector in force.
2. It builds the new record with the serial number one above the record in
   force (1 with no record in force) and programs it at the free position
   after a write enable.
3. It reads the position back. If the record read is valid and newer than the
   record in force, it becomes the record in force. Otherwise the append has
   failed (``FLASH_STATUS`` bit 1) and the record in force is unchanged. The
   free position moves on unless the position still reads all 0xFF.

An interrupted erase touches only the sector that does not hold the record in
force, and the next append that needs that sector erases it again. With no
record in force, sector A is used as it is found, so an append into a position
that holds old bytes fails and the next append moves one position on.

Running slot and guard
~~~~~~~~~~~~~~~~~~~~~~

The running slot follows from the record in force:

* in the golden image it is the golden image (0);
* in a slot image it is the trial slot when the record in force holds a trial
  in state attempted, and the last confirmed slot otherwise;
* a slot image with no record in force, or with no last confirmed slot and no
  attempted trial, does not know its slot and reports 0.

Only the golden image boots a slot, and it marks a trial attempted before it
reboots into it, so every append that can follow leaves the running slot where
it was.

Host program and erase commands are refused (``FLASH_STATUS`` bit 1, the flash
is not accessed) in the golden image, the running slot, the last confirmed
slot, selection sectors A and B and the launch sector. A slot image that does
not know its slot refuses both slots. The last confirmed slot is never erased,
because only the host erases and the guard holds it. Reads and CRC commands are
allowed everywhere. The flash above the launch sector is free for the host.

Update
~~~~~~

The host writes the slot that is neither running nor last confirmed, checks
it, appends a trial record and requests a reboot. Over the register bus the
steps are:

1. Wait until ``FLASH_STATUS`` bit 2 is set and bit 0 is clear. The target slot
   is the slot that is neither bits 5:4 nor bits 7:6.
2. For every 64 KB sector that the image covers, write the sector address to
   ``FLASH_ADDR`` and 3 to ``FLASH_CMD``, then poll until bit 0 is clear and
   check that bit 1 is clear.
3. For every 256-byte page, write the 64 words of ``FLASH_BUF``, write the page
   address to ``FLASH_ADDR`` and 2 to ``FLASH_CMD``, then poll and check as in
   step 2.
4. Write the slot base to ``FLASH_ADDR``, the image length (1 byte to 4 MB) to
   ``FLASH_LEN`` and 5 to ``FLASH_CMD``, poll, and compare ``FLASH_CRC`` with
   the CRC-32 of the image sent. On a mismatch go back to step 2.
5. Write 1 to ``BOOT_TRIAL`` with ``FLASH_ADDR`` and ``FLASH_LEN`` unchanged,
   poll, and check that bit 1 is clear and that bits 9:8 name the target slot
   with state written in bits 11:10.
6. Write ``0x5EB00700`` to ``REBOOT``.
7. When the new image answers, check that bits 5:4 name the target slot with
   state attempted, then write 1 to ``BOOT_CONFIRM`` within ``T_wd`` of the
   reboot, poll, and check that bit 1 is clear and bits 7:6 name the new slot.

``BOOT_TRIAL`` takes the length from ``FLASH_LEN`` and the CRC from
``FLASH_CRC``, so the record always describes what the flash held when it was
checked. A slot that changes after its trial record (the guard still allows
writes to it) fails the golden image's check and is rejected. The host must
wait for bit 0 to clear before ``REBOOT``, because a reconfiguration during a
program or erase reads a busy flash.

Boot
~~~~

After its scan the golden image applies these rules to the record in force:

* With a trial in state written, the golden image checks the trial slot,
  appends the same record marked attempted, points the launch sector at the
  trial slot and reboots. A trial slot that fails its check is appended as
  rejected instead, and the rules are applied again, so the golden image boots
  the last confirmed slot.
* A trial in state attempted failed to confirm. The golden image appends it as
  rejected and applies the rules again, so it boots the last confirmed slot. A
  trial is never booted twice.
* Otherwise it checks the last confirmed slot, points the launch sector at it
  and reboots.
* With no record in force, or no last confirmed slot and no trial to boot, it
  stays running.

The check of a slot is the CRC-32 over the length in the record from the slot
base, compared with the record's CRC. It takes 35 ``eth_clk`` cycles a byte,
1.2 s for 4 MB. A length of 0 or above 4 MB fails. A slot that fails its check
is not booted, and ``FLASH_STATUS`` bits 1 and 13 are set with the computed
CRC in ``FLASH_CRC``. A failed trial is rejected as above. When the last
confirmed slot fails, or a trial fails with no last confirmed slot, the golden
image stays running, so the host can repair the flash. A failed append leaves
it running in the same way with bit 1 set.

The golden image reads the launch sector first and rewrites it only when it
does not already hold the jump to the slot to boot. A rewrite is an erase, a
program of the jump and a read back. The reboot is the same pulse on
``reconfig_n`` that a ``REBOOT`` write gives. The launch sector carries no state
of its own, so an interrupted rewrite is repaired by the golden image on its
next run.

A golden image that stays running points the launch sector at address 0 in the
same way, so that a ``REBOOT`` from it loads the golden image again, which then
applies the rules to the record in force. This is how an update made from a
golden image is booted. A launch read back that differs leaves the golden
image running with bit 1 set, after one attempt to point the launch sector at
address 0.

Launch sector
~~~~~~~~~~~~~

The launch sector holds a bitstream fragment of 50 bytes at 0xC20000 that
makes the configuration engine read on from a target address. The rest of the
sector is erased.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 17
     - 0xFF (dummy)
   * - 18, 19
     - 0xBD, 0xB3 (preamble, with bytes 16 and 17)
   * - 20 to 23
     - 0xFF (dummy)
   * - 24
     - 0x7E (jump command)
   * - 25 to 27
     - 0x00 (command information)
   * - 28
     - 0x03 (SPI read opcode used for the jump)
   * - 29 to 31
     - target address, big-endian (0x400000 or 0x800000 for a slot, 0 for the golden image)
   * - 32 to 49
     - 0xFF (dummy)

This layout is *assumed* (ECP5 and ECP5-5G sysCONFIG Usage Guide, sections
Dual Boot and Multi-Boot). The preamble 0xFFFFBDB3 is the start of every ECP5
bitstream. The jump opcode is given as 0xFE in one Lattice note, while
dual-boot images reported to work carry 0x7E, so the opcode must be checked
against the usage guide and against an image written by the vendor tool before
flight (design review T5).

Confirmation
~~~~~~~~~~~~

A slot counts as good only after it has booted and the host has written
``BOOT_CONFIRM``, which appends a record with that slot as the last confirmed
slot, its length and CRC taken from the trial, and no trial.

The image services the supervisor (``FLASH_STATUS`` bit 12) when its scan is
done and either it is the golden image or the record in force names a last
confirmed slot and no attempted trial. A confirmed image therefore services
it from the end of its scan, the golden image also through its checks and
while it stays running, and a trial image only after a successful
``BOOT_CONFIRM``. A trial that configures but hangs, or that the host cannot
reach, is reset by the supervisor within ``T_wd``, and the golden image then
finds its attempted record. ``T_wd`` must be longer than the toggle period of
``supervisor_kick``.

**Case.** Slot 1 is confirmed. The host writes slot 2, checks it and appends a
trial record. The golden image checks slot 2, appends the attempted record and
boots slot 2, which configures but hangs. The supervisor pulls PROGRAMN, slot
2's next address is 0, and the golden image finds the attempted record,
appends it as rejected and boots slot 1 after checking it. The host sends a
repaired image. Slot 1 is running and last confirmed, so the host writes slot
2 again, and power fails during that write. At power-up the golden image finds
the rejected record in force (no new trial record was written, because that
comes only after the check) and boots slot 1. Had power failed during the
trial record's append, that record would have a bad CRC and the same record
would be in force.

Packing
~~~~~~~

Both images are packed with compression, in fast-read mode (opcode 0x0B on one
data line each way) and with a 38.8 MHz master clock. They differ only in the
``GOLDEN`` parameter and the next address.

.. list-table::
   :header-rows: 1

   * - Setting
     - Golden image
     - Slot image
   * - ``GOLDEN``
     - 1
     - 0
   * - next address (multi-boot on)
     - 0xC20000
     - 0
   * - SPI mode
     - fast read
     - fast read
   * - master clock
     - 38.8 MHz
     - 38.8 MHz
   * - compression
     - on
     - on

The board's flash is taken to be a part like the W25Q128JV, whose JEDEC ID the
testbench flash model returns (*assumed*). Its plain read (0x03) runs to 50 MHz
and every other read to 133 MHz (W25Q128JV data sheet, AC Electrical
Characteristics). The launch sector's jump reads with 0x03, so the master clock
must stay below 50 MHz even when the internal oscillator runs fast. Of the
clocks the packer offers (2.4 to 62 MHz) we take 38.8 MHz, which stays below
50 MHz up to 25 % fast (oscillator tolerance *assumed*). The next step, 62 MHz,
would overrun the plain read. Fast read on one line uses only D0 and D1, the
data pins of the Receive Image Interface. The compressed slot image of run H
(ba7141d) is 1,567,773 bytes and loads in 0.32 s at 38.8 MHz.

``ecppack --bootaddr`` writes no command of its own. It sets the multi-boot
flag (bit 20) of control register 0 and puts address bits 23:16 into the
8-bit ``BOOTADDR`` word of the ``EFB1_PICB1`` tile, so a next address must lie
on a 64 KB boundary. Packing one configuration with next addresses 0x400000 and
0xC20000 changes only frames 516 and 530 at bit 1135, the two bits in which
0x40 and 0xC2 differ. The frequency code sits in bits 7:0 of control register
0 and the SPI mode in a command (0x79) ahead of the CRC reset. The release flow
reads every setting in the table back from the packed file and fails on a
difference (``scripts/check_bitstream.py``).

Production image
~~~~~~~~~~~~~~~~

The flash is delivered with slot 1 confirmed and the launch sector already
pointing at it. Every byte not listed is erased (0xFF), including slot 2 and
selection sector B.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x000000
     - golden image, the packed file as written by the packer
   * - 0x400000
     - slot 1, the packed slot image
   * - 0xC00000
     - selection record with serial number 1, last confirmed slot 1 with the length and CRC-32 of the slot 1 file, and no trial
   * - 0xC20000
     - launch sector holding the jump to 0x400000

The length and CRC-32 cover the whole packed file, header included, because
the host's update and the golden image's check both work on the bytes as
stored. The configuration engine skips the header up to the preamble
(*assumed*, as for the other engine features above). At the first power-up the
golden image checks slot 1, finds the launch sector already holding its jump
and reboots without writing the flash.

Quick-look path
---------------

The field upgrade adds a quick-look path to the shipping image. It is a slot
image loaded through the flash update and keeps every pin, I/O standard, clock
and frequency, so the LPF is unchanged. Each line record is taken from the
record sequencer, decimated by four, correlated with the stored chirp spectrum,
detected and summed over ``N`` lines and optionally over adjacent range bins.
The sums are scaled to 16 bits and sent to the host as UDP datagrams. The
processing runs in ``proc_clk`` and the sender in ``eth_clk``. The upgrade is
``sweepsar_top`` built with ``QUICKLOOK`` set to 1. With it at 0 the quick-look
is left out, its register window answers ``DECODE`` and the transmitter never
sends a datagram.

The bit-exact model is ``model/quicklook.py``. It takes the line and gap records
at the tap with the register writes and resets of a scene, and gives the
datagrams and the register outcomes. Every datagram of the upgrade must match
it, except the payload of a group that holds a line flagged ``CHIP_A`` to
``CHIP_C`` or ``COND_CHANGE``, whose header alone is compared, for the reason
given under Line record in the Receive Image Interface. The registers and the
datagram format are in the Receive Image Interface, Quick-look.

Tap
~~~

The quick-look reads the words that the record sequencer writes into the drain
FIFO, beside the FIFO's write port. It never drives the FIFO, never holds the
sequencer and has no path into ``rec_sclk``, so the recorded lines are the same
with the upgrade as without it. The quick-look result is a function of the
recorded line, which the host can check against the recording.

A line record occupies the tap for 8 + ``LINE_SAMPLES`` sample periods, one word
per sample (three ``proc_clk`` cycles). From the header the quick-look keeps
the sequence number (word 1), the trigger time (word 2), the flags and page
(word 3), ``LINE_SAMPLES`` (word 4) and ``LINE_START`` (word 7). The upgrade
also stamps each pulse with the ``TRIG_DELAY`` in force at its trigger and
hands it to the tap with the record, because a ``TRIG_DELAY`` change moves the
range bins just as a ``LINE_START`` change does. Payload word ``n`` gives
``x[n]``, with I in bits 31:16 and Q in bits 15:0. A gap record at the tap
carries no payload and only closes the open group (see Groups).

The decision to take a line is made on the cycle its header word 0 reaches the
tap. The line is taken if no earlier line waits for the engine, or if the
engine is idle. Otherwise it is skipped, counted in ``QL_LINES_SKIPPED`` and in
the next group's header, and nothing of it is kept. A skipped line costs the
recorder nothing.

Decimation
~~~~~~~~~~

The decimator is a 31-tap linear-phase low-pass filter, evaluated once per four
input samples. Output ``j`` is centred on line address ``4j``:

``d[j] = rnd(sum_k h[k] * x[4j + k - 15], 16)`` for k = 0..30, separately for
I and Q,

with ``x[n] = 0`` for ``n < 0`` and ``n >= LINE_SAMPLES``. The first output
lands on input sample 0, and a line gives ``ceil(LINE_SAMPLES / 4)`` outputs
(``L_d``), 2,048 at 8,192 samples and 2,176 at 8,704. Range bin ``b`` of every
later stage is therefore line address ``4b``. At the start of the line the
first four outputs see the zeros before address 0, and at its end the last
three or four see the zeros after the last address, so nothing is taken from
the neighbouring records.

The coefficients are symmetric, ``h[k] = h[30 - k]``:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``h[k]``
     - -267
     - -581
     - -592
     - 0
     - 1,095
     - 2,029
     - 1,852
     - 0
   * - k
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``h[k]``
     - -3,022
     - -5,467
     - -5,006
     - 0
     - 9,294
     - 20,378
     - 29,393
     - 32,860

They are a sinc cut at one eighth of the input rate (3.75 MHz) under a Kaiser
window with beta 3.5, scaled to sum to 2**17 and rounded to the nearest
integer, with the centre tap set to make the sum exact (``fir_design`` in the
model regenerates the table). The table, not the rule, is the definition. The
gain is within -0.007 dB and +0.075 dB up to 2.5 MHz, -6.0 dB at 3.75 MHz, and
at least 43.5 dB down from 5 MHz, where the first alias into the decimated band
begins. A chirp of up to 5 MHz therefore passes with 0.08 dB of ripple.

The sum of the coefficients is 2**17 and the shift is 16, so a decimated sample
is twice the link word in the passband and carries one fraction bit. The widths
are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Width
   * - pre-added pair ``x[a] + x[b]``
     - 2 x 32,768
     - 17 bits
   * - coefficient
     - 32,860
     - 17 bits
   * - sum of products
     - 32,768 x sum of ``abs(h[k])`` = 32,768 x 190,812 = 6,252,527,616 < 2**33
     - 34 bits
   * - ``d[j]``
     - 6,252,527,616 / 2**16 = 95,406 < 2**17
     - 18 bits, no saturation needed

Coefficients 3, 7 and 11 and their mirrors are zero, so an output needs 13
products for I and 13 for Q. Three multipliers give 36 products in the 12
cycles between outputs. After the last payload word the outputs that wait for
samples beyond the line end are formed from zeros, and ``line_done`` follows
the last payload word by the cycles of Cycle budget and buffers (at most 38,
12.7 sample periods).
The next record cannot give the 16 samples of its own first output sooner
than 24 sample periods after its header word 0, so the two lines never compete
for the multipliers.

Correlation
~~~~~~~~~~~

The decimated line is zero-padded to 4,096 points, transformed, multiplied by
the conjugate of the stored chirp spectrum and transformed back. The
correlation holds a chirp of ``L_c`` decimated samples without wrap while
``L_d + L_c - 1 <= 4,096``, so ``L_c`` may be up to 2,049 samples (273 us at
7.5 MS/s) at 8,192 line samples and 1,921 (256 us) at 8,704. Range bins 0 to
``L_d - 1`` are kept. A target whose echo runs past the end of the line is
compressed on the part that was recorded.

Both transforms are radix 4 with six stages of 1,024 butterflies, on complex
words of 18-bit I and Q. Twiddle ``W[k]`` is ``c[k] - j s[k]`` with
``c[k] = round(2**16 cos(2 pi k / 4096))`` and
``s[k] = round(2**16 sin(2 pi k / 4096))``, 18-bit signed (``c[0]`` is 65,536).
No value lies halfway between two integers (the closest, at ``k = 1,219``, is
0.0006 away), so any careful evaluation gives the same table. A twiddle product of ``u`` and
``w`` is ``rnd(re(u w), 16)``, ``rnd(im(u w), 16)``, so the unit twiddle leaves
a word unchanged. The hardware may fold the table from one octant, and the
model tests that the fold gives the same integers.

The forward transform is decimation in frequency, natural order in and base-4
digit-reversed order out. Stage ``s`` (0 to 5) has quarter span
``Q = 4**(5 - s)``. For each block start ``g`` (a multiple of ``4Q``) and each
``j < Q`` it reads ``a_m = v[g + j + mQ]``, m = 0..3, and writes

* ``y0 = a0 + a1 + a2 + a3``
* ``y1 = a0 - j a1 - a2 + j a3``
* ``y2 = a0 - a1 + a2 - a3``
* ``y3 = a0 + j a1 - a2 - j a3``

as ``v[g + j + mQ] = rnd(y_m, sigma) x W[m j 4**s]``, the shift ``sigma`` taken
before the twiddle product. The inverse transform is decimation in time,
digit-reversed in and natural out. Its stage ``s`` has ``Q = 4**s``, twists
each input first, ``a_m = v[g + j + mQ] x conj(W[m j 4**(5 - s)])``, forms
``y0`` to ``y3`` with the signs of ``j`` reversed, and writes
``rnd(y_m, sigma)``. ``rnd(v, 0)`` is ``v``.

The shift of a stage is a block exponent. Before each stage the engine knows
the size ``b`` of the words it is about to read, the smallest ``b`` with every
I and Q in ``-2**b`` to ``2**b - 1``, tracked while the previous stage (or the
decimator, or the spectrum product) wrote them, and it uses
``sigma = max(0, b - 14)``. A twiddle has a magnitude of at most
``2**16 + 0.71``, and the bound follows in both directions:

* Forward, the four terms of ``y_m`` add at most ``4 x 2**b`` to each part,
  at most ``4 x 2**14 = 65,536`` after ``sigma``. The word then has a
  magnitude of at most 92,682, and the parts of its twiddle product stay
  below 92,690.
* Inverse, each twisted input has a magnitude of at most
  ``sqrt(2) x 2**b + 3``, so a part of ``y_m`` is at most
  ``4 sqrt(2) x 2**b + 12``, which ``sigma`` brings below 92,690.
* 92,690 is below 131,071, so no stage of any input overflows its 18 bits, and
  every later stage sees ``b <= 17`` and ``sigma <= 3``.

The model checks every stage word against 18 bits, and its tests run
full-scale constant, alternating, tone and impulse lines and a butterfly
whose four inputs add in phase at the 45 degree twiddle.

The spectrum product is ``P = sat18(rnd(X conj(C), 15))`` per part, where ``X``
is the forward result and ``C`` the stored value of the same bin. The last
forward stage uses only the unit twiddle, so the parts of ``X`` are at most
``2**16``, a part of ``X conj(C)`` at most ``2 x 2**16 x 2**15 = 2**32``, and
after the shift ``2**17``. The saturation can therefore act only on that one
value, with a stored part of -32,768.

The compressed output of bin ``k`` is

``I_k = sat16(scale(re z_k, S - E))``, ``Q_k = sat16(scale(im z_k, S - E))``,

where ``z`` is the inverse result, ``E`` the sum of the twelve stage shifts
plus 15, ``S`` the compression shift in ``QL_SCALE``, and ``scale(v, n)`` is
``rnd(v, n)`` for ``n > 0`` and ``v x 2**-n`` otherwise. The block exponent is
thus undone, and whatever the line holds the output is
``2**-S sum_f X_f conj(C_f) exp(2 pi j f k / 4096)`` with ``X`` the exact
transform of the decimated line. Lines compressed at one ``S`` can be summed.

We work the point target through this with a reference chirp of 40 us and
5 MHz (1,200 input samples, 300 decimated), whose stored spectrum is the
transform of its decimated replica ``r`` scaled by ``kappa = 1,293.7`` so that
the largest part is 32,767. An echo of amplitude ``A`` link counts decimates
to ``2A`` and compresses to a peak of
``4,096 x 2A x kappa x 300 / 2**S``. At ``S = 32`` a full-scale echo
(``A = 32,767``) peaks at 24,256 by this formula, 2.6 dB below the 16-bit
limit. The model of 1a1c323 gives the following, against a floating-point
correlation of the same decimated line and spectrum (the echoes of
``test_point_target_8192`` at a phase of 0.3 rad, and the last row with the
two echoes at line addresses 1,000 and 6,000):

.. list-table::
   :header-rows: 1

   * - Echo amplitude
     - Peak, model
     - Peak, floating point
     - Difference
     - ``E``
     - RMS difference over the line
   * - 32,767 (full scale)
     - 24,290
     - 24,289.4
     - 0.0002 dB
     - 31 (forward 3, 0, 1, 1, 1, 1, inverse 0, 1, 2, 2, 2, 2)
     - 0.47 LSB
   * - 32 (60 dB down)
     - 24
     - 23.7
     - 0.12 dB
     - 21 (forward no shift, inverse 0, 0, 0, 2, 2, 2)
     - 0.08 LSB
   * - 32 beside a full-scale echo
     - 24
     - 23.7
     - 0.12 dB
     - 31
     - 0.45 LSB

The full-scale peak stays below the 16-bit limit with every stage inside the
18-bit bound above, and the small peak lies 34 dB above the rounding floor of a line that also holds a
full-scale echo. The small echo alone is not shifted at all in the forward
transform, so its samples are kept exactly until the spectrum product. The
host chooses ``S`` for its chirp and scene. A brighter echo saturates I and Q
at 16 bits, which detection expects.

Chirp spectrum store
~~~~~~~~~~~~~~~~~~~~

The store holds 4,096 complex values of 16-bit I and Q, one per bin of the
4,096-point transform in natural order, in eight DP16KD of 4,096 x 4. It is
written from ``eth_clk`` through ``QL_SPECTRUM`` and read from ``proc_clk``
during the spectrum product, in digit-reversed order to meet the forward
result. The host writes the transform of its decimated-rate replica, zero
padded to 4,096, scaled so that the largest part is at most 32,767 and rounded
(``host_spectrum`` in the model).

The store is not double-buffered. A write returns ``BUSY`` and changes nothing
while ``QL_CONTROL`` bit 0 is set, and after the bit is cleared until the
processing domain has seen the clear and has no line in decimation, in the
engine or waiting to be scaled (``QL_STATUS`` bit 0). The Ethernet side
accepts a write only once the handshake that carries ``QL_CONTROL`` has been
acknowledged with the value now in the register and the idle flag has been
sampled after that acknowledgement. An enable set and cleared in quick
succession therefore cannot leave a stale idle flag in force. The host clears
the enable, polls ``QL_STATUS`` bit 0, writes the table and sets the enable
again. Lines taken after that use the new table. While the processing domain
is in reset nothing reads the store, and writes are accepted. The store keeps
its content through every reset and is zero after configuration.

Detection and multilook
~~~~~~~~~~~~~~~~~~~~~~~

``I_k`` and ``Q_k`` are already rounded and saturated to 16 bits, so the power
``p_k = I_k**2 + Q_k**2`` is at most ``2 x 32,768**2 = 2**31``. Powers of
``B`` adjacent bins (1, 2, 4 or 8, ``QL_MULTILOOK`` bits 9:8) are added into
output bin ``m = floor(k / B)``, which gives ``ceil(L_d / B)`` output bins, the
last one short if ``B`` does not divide ``L_d``. The output bins of ``N`` lines
(``QL_MULTILOOK`` bits 7:0) are summed in a 36-bit RAM word per bin. A sum is
at most ``N x B x 2**31``, and 36 bits hold it only while
``N x B <= (2**36 - 1) / 2**31``, that is ``N x B <= 31``. At 32 the brightest
bin would read zero. A ``QL_MULTILOOK`` write with ``N = 0`` or ``N x B > 31``
returns ``RANGE`` and leaves the register unchanged, so the largest legal
settings are 31 looks of one bin, 15 of two, 7 of four and 3 of eight.

The first line of a group writes its powers into the sums RAM and every later
line adds to them, so nothing of an earlier group, or of a group cut by a
reset, survives. When the group closes, each sum is scaled to
``min(65,535, rnd(sum, OS))`` with the output shift ``OS`` (0 to 35,
``QL_SCALE`` bits 13:8) and written to the output buffer. With one look a
full-scale peak of 24,290 gives a power of about 5.9 x 10**8, which
``OS = 14`` brings to about 36,000.

Groups
~~~~~~

A group is the run of consecutive line records that is summed into one set of
datagrams. Its settings (``N``, ``B``, ``S``, ``OS``) are those in force when
its first line was taken. It closes when it holds ``N`` lines, or earlier on
the events below. The reason is sent in the header (Receive Image Interface,
Quick-look datagrams).

.. list-table::
   :header-rows: 1

   * - Event
     - Reason
     - The group
   * - the ``N``-th line is taken
     - 0 complete
     - closes with this line
   * - a line whose page, ``LINE_START``, ``LINE_SAMPLES`` or ``TRIG_DELAY`` differs from the group's first line
     - 1 line setup
     - closes before this line, which opens the next group
   * - a gap record at the tap
     - 2 gap
     - closes, so the lines of a group always have consecutive sequence numbers
   * - a skipped line
     - 3 skipped
     - closes, and the next group's header counts the line
   * - a write that changes ``QL_MULTILOOK`` or ``QL_SCALE``, on reaching ``proc_clk``
     - 4 settings
     - closes, and lines taken afterwards use the new values
   * - ``QL_CONTROL`` bit 0 cleared, on reaching ``proc_clk``
     - 5 disabled
     - closes, and its lines in flight are finished

A closed group is scaled once its last line has been detected, and it is then
handed to the sender with its header. A group with fewer than ``N`` lines is
sent like any other, with its line count in the header. A group whose lines
stop arriving stays open until one of the events above (see Known
limitations).

Because the group ends on a change of page, ``LINE_START``, ``LINE_SAMPLES``
or ``TRIG_DELAY``, no datagram sums lines whose range bins are registered
differently. The header names the page, ``LINE_START``, ``LINE_SAMPLES`` and
``TRIG_DELAY`` of its lines.

Datagrams and the Ethernet share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is sent as ``ceil(bins / 512)`` UDP datagrams, each with a 40-byte
header and up to 512 output bins of two bytes, at most 1,064 bytes of payload
against the 1,472 of an unfragmented datagram. The sender owns the output
buffer from the hand-over until its last frame has left. A group whose
hand-over falls while the sender still owns the buffer is dropped and counted
in ``QL_GROUPS_DROPPED``. The sender waits for no one beyond the transmit path,
so a host that does not read its socket loses datagrams at the host only,
which the group numbers and sequence numbers show.

The transmitter takes whole frames from the register replies (ARP replies
included) and from the quick-look. Between frames a waiting reply goes first,
and a frame is never cut. Snapshots are read with register requests, so their
traffic is reply traffic. A reply waits for at most one quick-look frame,
1,064 + 66 = 1,130 byte times (9.0 us), where 66 counts the preamble, the
Ethernet, IPv4 and UDP headers, the FCS and the gap.

At ``N = 1`` and 2.5 kHz:

.. list-table::
   :header-rows: 1

   * - Line samples
     - Datagrams per line (payload bytes)
     - Byte times per line
     - Load
   * - 8,192
     - 4 (1,064)
     - 4 x 1,130 = 4,520
     - 4,520 x 8 x 2,500 = 90.4 Mb/s (9.0 %)
   * - 8,704
     - 4 (1,064) and 1 (296)
     - 4,520 + 362 = 4,882
     - 97.6 Mb/s (9.8 %)

The load falls as ``1 / (N x B)`` apart from the headers. A group of 2,176 bins
leaves in 4,882 byte times (39 us), a tenth of a pulse interval, so a group is
dropped only if register replies hold the transmitter for most of the time
between two groups.

Cycle budget and buffers
~~~~~~~~~~~~~~~~~~~~~~~~

At 2.5 kHz a pulse interval is 36,000 ``proc_clk`` cycles. The engine does one
radix-4 butterfly per cycle from four banks of working memory, with three
complex twiddle products, and one complex spectrum product per cycle. Word
``n`` sits in bank (sum of the base-4 digits of ``n``) mod 4, so the four words
of every butterfly lie in four banks.

Every pass from the tap to the hand-over runs in ``proc_clk`` without a
crossing, so it takes an exact number of cycles for a given line. The engine
issues one item a cycle and waits 11 cycles after each of its 13 passes before
the 14th, the output of the bins, so that the first read of a pass comes after
the last write of the one before (``GAP`` in ``ql_engine``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles
     - At 2,048 bins
     - At 2,176 bins
   * - forward transform, 6 x (1,024 butterflies + 11)
     - 6,210
     - 6,210
     - 6,210
   * - spectrum product, 4,096 bins + 11
     - 4,107
     - 4,107
     - 4,107
   * - inverse transform, 6 x (1,024 butterflies + 11)
     - 6,210
     - 6,210
     - 6,210
   * - output of the bins, one per cycle
     - ``L_d``
     - 2,048
     - 2,176
   * - issue and pipeline, launch to ``out_last``
     - 11
     - 11
     - 11
   * - engine pass, launch to ``out_last``
     - 16,538 + ``L_d``
     - 18,586 (52 %)
     - 18,714 (52 %)
   * - detection and sum, after ``out_last``
     - 9
     - 9
     - 9
   * - scaling and hand-over, group ready to ``handover``
     - output bins + 11
     - 2,059
     - 2,187

The figures below are counted in ``proc_clk`` cycles between the cycles in
which the signals named are high, and a word is counted in the cycle it is on
the tap (``tap_valid``). The engine launches a line in the cycle of
``engine_start`` when it is idle, and otherwise in the cycle of the
``out_last`` of the line ahead. They are read from the RTL and measured in the
decimator and engine benches on 150d213 and in the top-level scenes on 4d901ca
(What was run).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - last payload word
     - ``line_done``
     - 31, 38, 37 or 34 for ``LINE_SAMPLES`` mod 4 of 0, 1, 2 or 3
   * - ``line_done``
     - ``engine_start``
     - 2
   * - launch
     - first read of the chirp spectrum store for the product (``spec_addr``)
     - 6,217, then one read a cycle for 4,096 cycles
   * - launch
     - ``out_last``
     - 16,538 + ``L_d``
   * - ``out_last`` of the group's last line
     - group ready
     - 9
   * - header word 0 of a gap record or of a skipped line, closing the group
     - group ready
     - 4
   * - header word 0 of the line whose setup closes the group (reason 1)
     - group ready
     - 27
   * - ``QL_MULTILOOK``, ``QL_SCALE`` or ``QL_CONTROL`` changed at ``ql_group``
     - group ready
     - 4
   * - group ready, sender not owning the buffer
     - ``handover`` flips
     - output bins + 11

A group is ready at the later of its two points, so a group of one look whose
line finishes in the engine is handed over output bins + 20 cycles after the
``out_last``. The decimator can still be flushing the line before when the
first samples of a line arrive, but a sample of phase 0 takes one cycle against
the three of its arrival, so it catches up within five samples. The flush
figure therefore holds for every line of six or more samples, and a shorter
line that follows another at once can end up to 4 cycles later, as the
decimator's schedule in the model (``decimation_schedule``) gives.

A line record is taken when its header word 0 is on the tap 2 or more cycles
after the ``out_last`` of the line in the engine, or whenever no taken line
waits to begin. A line that waits behind the engine begins in the cycle of
that ``out_last``. Because ``buffer_free`` and the decimator's input are both
registered, the decision in the cycle after the header sees the engine as it
was in the cycle before the header.

The decimator writes line ``k + 1`` into the input buffer while the engine works
on line ``k`` in working memory, so the input is double-buffered across the
two memories. The first forward stage reads the input buffer (words from
``L_d`` on read as zero) and writes working memory, and the input buffer is
free from the cycle the engine starts the line. A line record of 8,192 samples
occupies the tap for 8,200 sample periods (24,600 cycles), more than an engine
pass, so the engine is idle whenever a full-length line has been decimated,
even when records follow each other at once. Shorter lines can be skipped.
Lines of one length begin one engine pass apart at the closest, so every line
is taken when their header words come at least (16,538 + ``L_d``) / 3 sample
periods apart, 6,196 at 8,192 samples and 6,238 at 8,704. A line that follows
closer finds the input buffer still full.

The model carries these figures, and the bounds below where a crossing or the
register traffic leaves the instant open, and runs each scene at both ends of
the bounds. A scene whose datagrams or register outcomes differ between the
ends is rejected. The last row is an assumption about the scene's register
traffic, not a property of the image.

.. list-table::
   :header-rows: 1

   * - Bound
     - Early
     - Late
   * - ``handback`` seen after the group is ready, latest to still send it, cycles
     - output bins + 16
     - output bins + 48
   * - ``QL_CONTROL``, ``QL_MULTILOOK`` and ``QL_SCALE`` to ``proc_clk``, samples
     - 0
     - 256
   * - processing idle seen in ``eth_clk``, samples
     - 0
     - 4
   * - register reply sent ahead of each quick-look frame, byte times
     - 0
     - 1,538

A group that finds the sender owning the buffer is handed over output bins +
11 cycles after the sender returns it, if that return lies within the wait,
and dropped otherwise.

Resources
~~~~~~~~~

We count from the built shipping image (117 DP16KD, 101 MULT18X18D and 53,797
logic cells in run H of ba7141d) and add the four accumulator EBRs of the
wide swath, since the upgrade must hold 8,704-sample lines.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - DP16KD
   * - input buffer
     - 2,176 x 36 (512 x 36)
     - 5
   * - working memory, four banks
     - 4 x 1,024 x 36 (512 x 36)
     - 8
   * - twiddles, one octant (513 values, the 45 degree value held as a constant), three copies for three reads a cycle
     - 3 x 512 x 36
     - 3
   * - chirp spectrum
     - 4,096 x 32 (4,096 x 4)
     - 8
   * - multilook sums
     - 2,176 x 36 (512 x 36)
     - 5
   * - output buffer, ``proc_clk`` write, ``eth_clk`` read
     - 2,176 x 16 (1,024 x 18)
     - 3
   * - Total
     -
     - 32

The multipliers are three for the decimator, twelve for the three twiddle
products of a butterfly and two for detection. Each twiddle product takes the
four-multiplier form because the 18-bit parts would need 19-bit sums in the
three-multiplier form, and the spectrum product uses four of the twelve.
Detection squares I and Q in the group unit beside the sums, with two
multipliers of its own, so the quick-look needs 17 (synthesis of the upgrade
image counts 118 against 101 for the shipping image).

.. list-table::
   :header-rows: 1

   * - Resource
     - Shipping image
     - Wide swath
     - Quick-look
     - Upgrade
     - Device
     - Fill
   * - DP16KD
     - 117
     - 4
     - 32
     - 153
     - 208
     - 74 %
   * - MULT18X18D
     - 101
     - 0
     - 17
     - 118
     - 156
     - 76 %
   * - logic cells
     - 53,797
     -
     - about 9,450 (estimate)
     - about 63,250
     - 83,640
     - 76 %

The quick-look's 32 EBRs and 17 multipliers are placed at fixed sites
(``constraints/quicklook_blocks.txt``). The engine takes one block of four
multipliers a rotation in multiplier row Y58, columns 4 to 27, and its working
memory, input buffer and twiddle tables the first sixteen EBRs of row Y70,
twelve rows away. The decimator and detection multipliers follow in Y58 and
the multilook sums in Y70. The chirp spectrum store sits in Y70 by the
register block, and the output buffer in Y46 towards the sender. The sites
are in the slot image's netlist only, and the LPF is unchanged.

The logic figure scales the customer's 7,500-LUT estimate by 1.26, the ratio
of the shipping image's logic cells to its estimate, and is no more than an
estimate. The EBR count is above the customer's 22, because the input buffer,
the working memory of the 4,096-point transform and the full-length chirp
spectrum take 21 EBRs between them. These figures replace, for the upgrade,
the ones given under Units and resources from the estimates.

Mode changes and resets
~~~~~~~~~~~~~~~~~~~~~~~

Every change acts at a line boundary, and nothing of the quick-look can hold
the drain.

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour
   * - enable set
     - Line records whose header word 0 reaches the tap after the enable has reached ``proc_clk`` (within 256 samples) are taken. The first opens a group.
   * - enable cleared
     - No line is taken once the clear has reached ``proc_clk``. Lines already taken are finished, the open group is closed (reason 5) and sent. Spectrum writes return ``BUSY`` until the quick-look is idle.
   * - ``N``, ``B``, ``S`` or ``OS`` changed
     - Accepted at any time within the ``RANGE`` rule. The open group closes (reason 4), lines in flight finish with their group's values, and the next line taken opens a group with the new ones.
   * - chirp reload
     - Only while disabled and idle, as under Chirp spectrum store. Lines taken after the next enable use the new table.
   * - gap record at the tap
     - The open group closes (reason 2). A ``PROC_RESET`` or ``REFERENCE_LOSS`` gap record finds no group open, because the reset before it has dropped the group.
   * - skipped line
     - Counted in ``QL_LINES_SKIPPED`` and in the next group's header. The open group closes (reason 3).
   * - flagged line
     - Taken like any line. Its flags are ORed into the group's header. An ``EMPTY`` line adds zero power.
   * - commit of a page inside a group, ``TRIG_DELAY`` or ``LINE_SAMPLES`` change
     - The first line on the new setup closes the group (reason 1) and opens the next. The header names the page.
   * - processing reset (``CONTROL`` bit 0, reference loss, processing PLL)
     - The open group, the lines in decimation or in the engine and any closed group not yet handed to the sender are dropped without a datagram. The sums RAM keeps stale powers, which the next group's first line overwrites. A group already handed over is sent in full, because the sender is in ``eth_clk``. Counters in ``proc_clk`` restart. The next line taken after the reset opens a new group, and the sequence numbers of the next header show the loss.
   * - recorder reset
     - The processing domain is reset with it, as above.
   * - Ethernet reset
     - Every domain is held, so the open group, the lines in decimation or in the engine and the closed groups not handed over are dropped, as in a processing reset. The quick-look registers return to their reset values, so the quick-look is disabled. The sender stops, a frame in progress is cut (the host drops it on its FCS) and the rest of its group is not sent. ``QL_GROUPS_SENT``, ``QL_DATAGRAMS_SENT`` and the group numbers start again from zero. The spectrum store keeps its content.
   * - ADC domain reset
     - None beyond the flags it sets on the lines.
   * - host not reading
     - Nothing changes in the image.
   * - sender still busy when a group is to be handed over
     - The group is dropped and counted in ``QL_GROUPS_DROPPED``. The sums are overwritten by the next group.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
     - Bound on routed delay
   * - ``QL_CONTROL``, ``QL_MULTILOOK``, ``QL_SCALE``
     - ``eth_clk``, ``proc_clk``
     - handshake on a 24-bit held word, resent continuously, as the front-end configuration
     - held word route below request route plus one destination period
   * - idle flag
     - ``proc_clk``, ``eth_clk``
     - two flops
     - none
   * - chirp spectrum store
     - ``eth_clk`` write, ``proc_clk`` read
     - dual-clock EBR, guarded by the ``BUSY`` rule
     - none
   * - output buffer and group header
     - ``proc_clk`` write, ``eth_clk`` read
     - dual-clock EBR and a 10-word header held with a toggle request, ownership returned by the sender with a toggle
     - held word route below request route plus one destination period
   * - quick-look counters
     - ``proc_clk``, ``eth_clk``
     - the register crossing for processing status
     - as that crossing

Units
~~~~~

The quick-look is built as the units below, in ``rtl/quicklook/``, each timed
alone a third above its clock (120 MHz for ``proc_clk``, 167 MHz for
``eth_clk``). Every port is in the clock named, and every unit resets
synchronously on ``rst`` (``proc_rst`` or ``eth_rst``), as the sample path
does.

``ql_decimator`` (``proc_clk``) watches the drain FIFO's write port, takes or
skips each line record, decimates it and writes the engine's input buffer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``tap_valid``
     - 1
     - in
     - a word enters the drain FIFO this cycle (``drain_valid`` and ``drain_ready``)
   * - ``tap_sop``, ``tap_eop``
     - 1, 1
     - in
     - first and last word of a record
   * - ``tap_data``
     - 32
     - in
     - the word
   * - ``tap_trig_delay``
     - 6
     - in
     - ``TRIG_DELAY`` in force at the record's trigger, valid with ``tap_sop``
   * - ``enable``
     - 1
     - in
     - ``QL_CONTROL`` bit 0 as seen in ``proc_clk``
   * - ``buffer_free``
     - 1
     - in
     - a line record arriving now is taken (no decimated line waits for the engine, or the engine is idle)
   * - ``buf_we``, ``buf_addr``, ``buf_re``, ``buf_im``
     - 1, 12, 18, 18
     - out
     - input buffer write, ``d[j]`` at address ``j``
   * - ``line_done``
     - 1
     - out
     - pulse: the last ``d[j]`` of a taken line has been written
   * - ``line_info``
     - ``ql_line_t``
     - out
     - sequence number, trigger time, flags, page, ``LINE_SAMPLES``, ``LINE_START``, ``TRIG_DELAY``, ``L_d`` and the block size ``b`` of the written words, valid with ``line_done``
   * - ``line_taken``
     - 1
     - out
     - pulse: a line record was taken (header word 0 at the tap while ``buffer_free`` was high), in the cycle ``line_skipped`` would have been given
   * - ``setup_valid``, ``line_setup``
     - 1, ``ql_setup_t``
     - out
     - pulse: header word 7 of a taken line has been kept, with the line's page, ``LINE_SAMPLES``, ``LINE_START`` and ``TRIG_DELAY``
   * - ``line_skipped``
     - 1
     - out
     - pulse: a line record was skipped (header word 0 at the tap while ``buffer_free`` was low)
   * - ``gap_seen``
     - 1
     - out
     - pulse: header word 0 of a gap record reached the tap
   * - ``busy``
     - 1
     - out
     - a taken line is in decimation

``ql_engine`` (``proc_clk``) holds the input buffer and the working memory,
runs the forward transform, the spectrum product and the inverse transform,
and gives the compressed bins in natural order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``buf_we``, ``buf_addr``, ``buf_re``, ``buf_im``
     - 1, 12, 18, 18
     - in
     - input buffer write from the decimator
   * - ``start``
     - 1
     - in
     - pulse: the line in the input buffer is complete. The engine begins it at once when idle, and otherwise holds it and begins it after the last bin of the current line
   * - ``length``, ``in_bits``
     - 12, 5
     - in
     - ``L_d`` and ``b`` of that line, valid with ``start``
   * - ``scale_shift``
     - 6
     - in
     - ``S`` of ``QL_SCALE``, valid with ``start``
   * - ``buffer_free``
     - 1
     - out
     - no decimated line waits for the engine, or the engine is idle (Tap)
   * - ``spec_addr``, ``spec_re``, ``spec_im``
     - 12, 16, 16
     - out, in, in
     - chirp spectrum read, natural bin order, data two cycles after the address
   * - ``out_valid``, ``out_bin``, ``out_i``, ``out_q``
     - 1, 12, 16, 16
     - out
     - compressed bin ``out_bin`` (0 to ``L_d`` - 1 in order), ``I_k`` and ``Q_k``
   * - ``out_last``
     - 1
     - out
     - with the bin ``L_d`` - 1
   * - ``exponent``
     - 6
     - out
     - ``E`` of the line, valid with ``out_valid``
   * - ``busy``
     - 1
     - out
     - a line is in the engine or its bins are being given out

``ql_line_t`` and ``ql_setup_t`` are declared in ``rtl/quicklook/ql_pkg.sv``.
The engine may stall nothing: once started it gives every bin of the line, one
per cycle, in the engine pass of Cycle budget and buffers.

``ql_group`` (``proc_clk``, with the read port of the output buffer in
``eth_clk``) places every taken line in its group, starts the engine on it,
detects and sums its bins, scales a finished group into the output buffer and
hands it to the sender.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``enable``
     - 1
     - in
     - ``QL_CONTROL`` bit 0 as seen in ``proc_clk``, the decimator's ``enable``
   * - ``looks``, ``bins_log2``
     - 8, 2
     - in
     - ``N`` and ``QL_MULTILOOK`` bits 9:8 as seen in ``proc_clk``
   * - ``scale_shift``, ``out_shift``
     - 6, 6
     - in
     - ``S`` and ``OS`` of ``QL_SCALE`` as seen in ``proc_clk``
   * - ``settings_changed``
     - 1
     - in
     - ``ql_regs``' pulse, with the values it comes with
   * - ``line_taken``, ``line_skipped``, ``gap_seen``
     - 1, 1, 1
     - in
     - the decimator's pulses
   * - ``setup_valid``, ``line_setup``
     - 1, ``ql_setup_t``
     - in
     - the decimator's setup of the line taken last
   * - ``line_done``, ``line_info``
     - 1, ``ql_line_t``
     - in
     - the decimator's end of line and its information
   * - ``dec_busy``
     - 1
     - in
     - the decimator's ``busy``
   * - ``buffer_free``
     - 1
     - out
     - to the decimator: the engine is idle, or no line has been taken that the engine has not begun
   * - ``engine_start``
     - 1
     - out
     - pulse: the engine's ``start``, at most four cycles after ``line_done``
   * - ``engine_length``, ``engine_bits``, ``engine_shift``
     - 12, 5, 6
     - out
     - the engine's ``length``, ``in_bits`` and ``scale_shift``: ``L_d`` and ``b`` of the line and ``S`` of its group, valid with ``engine_start``
   * - ``engine_free``, ``engine_busy``
     - 1, 1
     - in
     - the engine's ``buffer_free`` and ``busy``
   * - ``out_valid``, ``out_bin``, ``out_i``, ``out_q``, ``out_last``
     - 1, 12, 16, 16, 1
     - in
     - the engine's compressed bins
   * - ``header``
     - ``ql_header_t``
     - out
     - fields of the group's datagram header, held from a flip of ``handover`` to the next
   * - ``handover``
     - 1
     - out
     - toggle: a group is handed to the sender, which owns the output buffer from here
   * - ``handback``
     - 1
     - in, ``eth_clk``
     - toggle: the sender returns the output buffer after the last frame of the group
   * - ``eth_clk``
     - 1
     - in
     - clock of the output buffer's read port and of ``handback``
   * - ``read_addr``, ``read_data``
     - 12, 16
     - in, out, ``eth_clk``
     - output buffer read, output bin ``read_addr``, data three cycles after the address
   * - ``lines_taken``, ``lines_skipped``, ``groups_dropped``
     - 32, 32, 32
     - out
     - ``QL_LINES_TAKEN``, ``QL_LINES_SKIPPED`` and ``QL_GROUPS_DROPPED``, saturating
   * - ``idle``
     - 1
     - out
     - the enable is clear and has acted, no line is in decimation, waits for the engine, is in the engine or waits to be summed, and no group is open or waits for the sender

The unit keeps the lines and the group events in tap order. A line is placed in
a group when its ``line_done`` arrives, and a skip, gap, settings change or
enable clear that came after its ``line_taken`` acts after it, so a group
closed by such an event still holds the line. The setup of a line is compared
with the open group's when ``setup_valid`` arrives, so a group closed by the
next line's setup (reason 1) does not wait for that line's decimation. A line
whose ``line_done`` comes first is compared on ``line_info``. ``enable`` and
the four settings pass two registers before they are compared with their
previous values, so a change on the inputs in cycle ``c`` acts in cycle
``c + 2``, after a ``line_taken`` of the same cycle. A line that opens a group
takes the settings in force before that change. A change of ``looks``,
``bins_log2``, ``scale_shift`` or ``out_shift``, or ``settings_changed`` with
the values unchanged, closes the open group (reason 4), and a fall of
``enable`` closes it with reason 5.

The power of bin ``out_bin`` is added into output bin ``out_bin / B`` of the
sums RAM, written by the group's first line and added to by the others, with
``B`` of the line's group. A group is ready once it is closed and its last line
has been summed. We count from the later of the ``out_last`` of its last line
and the cycle its close acts, which for reason 1 is the ``setup_valid`` of the
next line. If the sender does not own the buffer, the unit writes
``min(65,535, rnd(sum, OS))`` of every output bin into the output buffer, sets
``header`` and then flips ``handover``, at most output bins + 24 cycles after
that point. The sender owns the buffer from a flip of ``handover`` until it
flips ``handback``. A group that becomes ready while the sender owns the buffer
waits for ``handback``. It is scaled and handed over if ``handback`` flips
within output bins + 16 cycles of that point, and dropped and counted in
``groups_dropped`` if it has not flipped within output bins + 48 cycles
(``proc_clk`` cycles, the synchronizer included). The model decides between
sending and dropping at the hand-over, and this wait puts the decision inside
the hand-over bound of Cycle budget and buffers.

``rst`` drops the open group, every line not yet summed and every group not
handed over, and clears the counters. It leaves ``handover``, ``header`` and
the synchronizer of ``handback`` alone, so a group handed over before a
processing reset stays the sender's until it flips ``handback``. The sender
sets ``handback`` to ``handover`` as it sees it on its own reset. Both toggles
are zero after configuration. The sums RAM and the output buffer hold 2,176
output bins, so lines of up to 8,704 samples.

``ql_header_t`` in ``rtl/quicklook/ql_pkg.sv`` holds the header fields of
Receive Image Interface, Quick-look datagrams, that the processing side knows.
The sender adds word 0, the group number and the segment fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Header word, bits
   * - ``seq``
     - 32
     - 1, 31:0
   * - ``trig_time``
     - 32
     - 2, 31:0
   * - ``flags``
     - 16
     - 3, 31:16
   * - ``reason``
     - 3
     - 3, 11:8
   * - ``page``
     - 1
     - 3, 0
   * - ``lines``
     - 8
     - 4, 31:16
   * - ``skipped``
     - 16
     - 4, 15:0
   * - ``line_start``
     - 32
     - 6, 31:0
   * - ``line_samples``
     - 14
     - 7, 29:16
   * - ``trig_delay``
     - 6
     - 7, 5:0
   * - ``bin_count``
     - 12
     - 8, 31:16
   * - ``looks``
     - 8
     - 8, 15:8
   * - ``bins_log2``
     - 2
     - 8, 7:0 as ``B = 2**bins_log2``
   * - ``shift``
     - 6
     - 9, 21:16
   * - ``out_shift``
     - 6
     - 9, 5:0

Each unit's bench compares its outputs with the model, bit-exactly, on the
lines of the model tests: ``decimate`` and ``compress`` for the decimator and
the engine, and ``detect``, ``accumulate_powers``, ``scale_sums`` and
``header_words`` with the group rules of ``QuickLook`` for ``ql_group``.

``ql_regs`` (``eth_clk`` and ``proc_clk``) answers the quick-look window of the
register bus, holds the registers of the Receive Image Interface, Quick-look
registers, sends the settings to ``proc_clk``, counts the processing events and
holds the chirp spectrum store. Its ``eth_clk`` side resets on ``eth_rst`` and
its ``proc_clk`` side on ``proc_rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``eth_clk``, ``eth_rst``
     - 1, 1
     - in
     -
     - Ethernet clock and its reset
   * - ``proc_clk``, ``proc_rst``
     - 1, 1
     - in
     -
     - processing clock and its reset
   * - ``rb_req``
     - ``rb_req_t``
     - in
     - ``eth_clk``
     - register bus request, held until the acknowledge and dropped on the cycle after it, which the unit ignores
   * - ``rb_rsp``
     - ``rb_rsp_t``
     - out
     - ``eth_clk``
     - acknowledge for one cycle, with the status and the read data
   * - ``dest_mac``, ``dest_ip``, ``dest_port``
     - 48, 32, 16
     - out
     - ``eth_clk``
     - ``QL_DEST_MAC_HI`` and ``QL_DEST_MAC_LO`` (bits 47:32 and 31:0), ``QL_DEST_IP``, ``QL_DEST_PORT``
   * - ``groups_sent``, ``datagrams_sent``
     - 32, 32
     - in
     - ``eth_clk``
     - the sender's counts, read as ``QL_GROUPS_SENT`` and ``QL_DATAGRAMS_SENT``
   * - ``sender_busy``
     - 1
     - in
     - ``eth_clk``
     - the sender owns the output buffer, read as ``QL_STATUS`` bit 1
   * - ``enable``
     - 1
     - out
     - ``proc_clk``
     - ``QL_CONTROL`` bit 0
   * - ``looks``, ``bins_log2``
     - 8, 2
     - out
     - ``proc_clk``
     - ``N`` and the bin field of ``QL_MULTILOOK`` (bits 7:0 and 9:8)
   * - ``scale_shift``, ``out_shift``
     - 6, 6
     - out
     - ``proc_clk``
     - ``S`` and ``OS`` of ``QL_SCALE`` (bits 5:0 and 13:8)
   * - ``settings_changed``
     - 1
     - out
     - ``proc_clk``
     - pulse on the cycle that ``looks`` to ``out_shift`` take a received word that follows a write changing ``QL_MULTILOOK`` or ``QL_SCALE``
   * - ``idle``
     - 1
     - in
     - ``proc_clk``
     - no line in decimation, in the engine or waiting to be scaled, low at the latest one cycle after the edge that takes a line
   * - ``line_taken``, ``line_skipped``, ``group_dropped``
     - 1, 1, 1
     - in
     - ``proc_clk``
     - pulses counted into ``QL_LINES_TAKEN``, ``QL_LINES_SKIPPED`` and ``QL_GROUPS_DROPPED``
   * - ``spec_addr``
     - 12
     - in
     - ``proc_clk``
     - chirp spectrum read address, the bin in natural order
   * - ``spec_re``, ``spec_im``
     - 16, 16
     - out
     - ``proc_clk``
     - I and Q of the bin, two cycles after the address

The unit decodes the whole 24-bit address. An address that holds no register
of the window, an address with bits 1:0 set, a write to a read-only register
and a read of ``QL_SPECTRUM`` are answered with ``DECODE`` and zero read data.
An ``eth_clk`` register is answered within four cycles of the request, and a
``proc_clk`` counter within 64 ``eth_clk`` cycles while the processing domain
runs. The counters answer ``NOT_READY`` while ``proc_rst`` is seen in
``eth_clk`` and for 16 ``eth_clk`` cycles after its release, as the processing
status reads do. They restart with ``proc_rst`` and stop at 2\ :sup:`32` - 1.
Reserved bits read as zero, and a write that is refused changes nothing.

The settings cross as one 24-bit word (a change bit, ``QL_CONTROL`` bit 0,
``QL_MULTILOOK`` bits 9:0 and ``QL_SCALE`` bits 13:8 and 5:0), sent again as
soon as a transfer completes, so a write reaches the ``proc_clk`` outputs
within 64 ``eth_clk`` cycles. Writes closer together than one transfer can
reach ``proc_clk`` as their last value alone. The change bit is set by a write
that changes ``QL_MULTILOOK`` or ``QL_SCALE`` and cleared when a word leaves,
so a change that a later write undoes still raises ``settings_changed`` once,
as the write closes the open group (Groups). A write of the value already held
raises nothing. After ``proc_rst`` the outputs hold the reset values of the
registers, with ``enable`` low, until the first word arrives, and that word
raises no ``settings_changed``.

A spectrum write is accepted, and ``QL_STATUS`` bit 0 reads one, while
``QL_CONTROL`` bit 0 is clear and either ``proc_rst`` is seen in ``eth_clk`` or
both of the following hold since the last ``QL_CONTROL`` write:

* a transfer that left after that write has completed its handshake, and
* the ``idle`` flag, taken through two flops starting three cycles after that
  completion, has read one.

A write of ``QL_CONTROL`` with any value starts the rule again. A processing
reset that ends while bit 0 stays clear leaves writes accepted, because
``enable`` stays low until a word carrying the clear arrives. An accepted
write lands in the store on the cycle of its acknowledge. The store holds zero
after configuration and keeps its content through both resets.

``ql_sender`` (``eth_clk``) takes a group from the output buffer when
``ql_group`` hands it over, sends it as the datagrams of Receive Image
Interface, Quick-look datagrams, through the transmit share, and returns the
buffer. It resets synchronously on ``eth_rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``handover``
     - 1
     - in, ``proc_clk``
     - ``ql_group``'s toggle, taken through two flops
   * - ``header``
     - ``ql_header_t``
     - in, ``proc_clk``
     - the group's header fields, held by ``ql_group`` from a flip of ``handover`` to the next
   * - ``handback``
     - 1
     - out
     - toggle: the output buffer is returned
   * - ``read_addr``, ``read_data``
     - 12, 16
     - out, in
     - output buffer read, output bin ``read_addr``, data three cycles after the address
   * - ``src_mac``, ``src_ip``, ``src_port``
     - 48, 32, 16
     - in
     - ``MAC_HI`` and ``MAC_LO``, ``IP_ADDR`` and ``UDP_PORT`` of the register hub
   * - ``dest_mac``, ``dest_ip``, ``dest_port``
     - 48, 32, 16
     - in
     - ``ql_regs``' destination
   * - ``tx_want``
     - 1
     - out
     - a datagram is ready to start
   * - ``tx_go``
     - 1
     - in
     - pulse from the transmit share: start the datagram; given only while ``tx_want`` is high
   * - ``tx_en``, ``tx_data``
     - 1, 8
     - out
     - the frame, from the first preamble byte to the last FCS byte, one byte a cycle without a break, the first on the cycle after ``tx_go``
   * - ``tx_busy``
     - 1
     - out
     - high from the cycle after ``tx_go`` to the twelfth cycle after the last FCS byte (the interframe gap)
   * - ``groups_sent``, ``datagrams_sent``
     - 32, 32
     - out
     - ``QL_GROUPS_SENT`` and ``QL_DATAGRAMS_SENT``, saturating
   * - ``sender_busy``
     - 1
     - out
     - the sender owns the output buffer (``QL_STATUS`` bit 1)

The sender owns the buffer while ``handback`` differs from ``handover`` as
it sees it. On seeing a flip it takes the destination and the station fields
(held while it owns the buffer, so a register write during a group acts on
the next one) and the group number, ``groups_sent`` modulo 2\ :sup:`16`. It
reads the header words from ``header`` itself while each frame goes out, and
keeps no copy. ``ql_group`` holds the header from before the flip until the
next flip, which cannot come before ``handback``, so the header is stable
from two cycles after the flip reaches ``eth_clk`` until the sender returns
the buffer, and every read falls in that window.

Segment ``s`` of a group of ``bins`` output bins (1 to 2,176) carries
``n = min(512, bins - 512s)`` bins, and the group has
``ceil(bins / 512)`` segments. Its frame is, byte by byte:

* seven bytes 0x55 and the SFD 0xD5,
* ``dest_mac``, ``src_mac`` and the type 0x0800, most significant byte
  first,
* the IPv4 header: 0x45, 0x00, total length ``68 + 2n``, identification 0,
  0x4000 (don't fragment), TTL 64, protocol 17, the header checksum (the
  ones' complement of the ones' complement sum of the header's ten 16-bit
  words with the checksum field zero), ``src_ip`` and ``dest_ip``,
* the UDP header: ``src_port``, ``dest_port``, length ``48 + 2n`` and
  checksum 0,
* the ten header words of the interface, each most significant byte first,
  with word 0 0x514C010A, word 5 the group number, ``s`` and the segment
  count, and the other words from ``header`` as the table of ``ql_header_t``
  gives,
* bins ``512s`` to ``512s + n - 1`` of the buffer, each most significant
  byte first,
* the FCS, the CRC-32 of the frame from the first MAC byte, least
  significant byte first, as in the register replies.

No frame is shorter than 60 bytes before the FCS (``n`` is at least 1, so 84
bytes), so none is padded. ``tx_want`` rises when the next frame of the owned
group can start. That is a few cycles after the take, once the first segment's
checksum is in place, and after a frame the last cycle of ``tx_busy``, because
the next segment is prepared while the FCS and the gap go out. A ``tx_go``
given at once then leaves exactly twelve idle byte times between two
quick-look frames, the gap that the 66 byte times of Datagrams and the
Ethernet share count. ``tx_want`` is low from the cycle after ``tx_go``, and
``tx_data`` is zero while ``tx_en`` is low. ``groups_sent`` counts the
groups handed to the sender, as ``QL_GROUPS_SENT`` does: it is one higher
from the cycle after the take, which numbers the group with the count before
it, so the group numbers follow one another. ``datagrams_sent`` is one higher
from the cycle after the last FCS byte of a segment, and ``handback`` flips on
the cycle after the last FCS byte of the last segment. A header with no
output bins sends nothing, and the group is counted and returned at once, as
in the model. The sender does not wait for a host, and it never holds
a frame once started.

``rst`` cuts a frame in progress (``tx_en`` falls on the next cycle, and the
host drops the frame on its FCS), drops the rest of the group, clears the
counters and ``tx_want``, and sets ``handback`` to ``handover`` as the
synchronizer sees it, so that a group handed over before or during the reset
is returned unsent and ``ql_group`` can hand over the next. The synchronizer
of ``handover`` is not reset, because it must follow ``handover`` through the
reset for this.

The transmit share (``eth_tx_share`` in ``rtl/eth/``, in the shipping image
once the quick-look enters it) gives ``tx_go`` only while the register reply
framer is between frames, has no ARP or register reply waiting and has passed
its interframe gap, and holds the framer from starting while ``tx_busy`` is
high. So a reply waits for at most one datagram, and ``tx_en`` and
``tx_data`` reach the RGMII transmitter through a two-way multiplexer chosen
by ``tx_busy``.

Top level
~~~~~~~~~

``quicklook`` in ``rtl/quicklook/`` holds the five units and wires them as
the port tables give. The decimator's ``buffer_free`` comes from ``ql_group``,
which starts the engine and takes the engine's ``buffer_free`` and ``busy``.
The sender reads the output buffer and returns it with ``handback``, and
``ql_regs`` takes ``idle`` from ``ql_group``, the destination to the sender,
and the sender's counts and ``sender_busy`` back. ``ql_regs`` counts the
decimator's ``line_taken`` and ``line_skipped`` pulses, and a drop is passed to
it as a pulse on each step of ``ql_group``'s ``groups_dropped``, so the group
unit's own take and skip counts are left unused. ``ql_group`` takes
``settings_changed`` as well as comparing the values, so a change that a later
write undid before the word crossed still closes the group.

``sweepsar_top`` connects the tap to the record sequencer's output as it
enters the drain FIFO: ``tap_valid`` is ``drain_valid`` and ``drain_ready``,
and ``tap_sop``, ``tap_eop`` and ``tap_data`` are the fields of ``drain``.
The ``TRIG_DELAY`` stamp takes this path:

* ``fe_timebase`` keeps the ``TRIG_DELAY`` of each waiting trigger beside its
  count and gives it with ``trig`` (``trig_t.delay``),
* ``gate_sched`` stores it per pulse in a small memory beside the pulse table
  and returns it with the pulse state the record sequencer queries,
* ``record_seq`` keeps it with each word in its four-word output FIFO and
  gives it as ``drain_trig_delay``, valid with the first word of a record.

No record word changes, and the recorder FIFO and link see the same words as
before.

The register hub passes every access from 0x300000 to 0x30BFFF to
``ql_regs`` as its third unit slave, through the same stage registers as the
front end and the flash controller, and answers ``DECODE`` from 0x30C000 up.

``eth_tx_share`` registers ``tx_go``. It sets it one cycle after it sees the
framer idle, nothing waiting in it, the sender wanting and ``tx_busy`` low, and
it holds the framer from that cycle until ``tx_busy`` falls. The framer's
bytes leave two cycles after its state, so the registered ``tx_go`` keeps the
gap after a reply at twelve bytes (the framer reads as idle when eleven idle
bytes have left). The bytes are chosen by ``tx_busy`` into a register,
so the RGMII output cells are fed from flops as before and every frame leaves
one cycle later than without the share. ``eth_tx_frame`` gains a ``hold`` input
and an ``idle`` output for this.

What was run
~~~~~~~~~~~~

On 1a1c323 the 56 model tests of ``model/tests/test_quicklook.py`` pass in
about 4 s, within ``make model-test``. They cover:

* point targets at the start, middle and end of an 8,192-sample line and in
  the last 128 bins of an 8,704-sample line, at full scale and 60 dB down,
  against the floating-point correlation (bin, level, RMS difference and bias),
* the full-scale target with I and Q saturated at each largest legal product
  of looks and bins (31 x 1, 15 x 2, 7 x 4, 3 x 8) against sums in unlimited
  integers, and the ``RANGE`` refusal of each next product,
* a commit after the second line of a group of four, which gives two groups,
  and a ``TRIG_DELAY``, ``LINE_START`` or ``LINE_SAMPLES`` change inside a
  group,
* a processing reset after the second line of a group of four, with no
  datagram for that group and the next group equal to the model of its own
  lines,
* spectrum writes at once after a disable, ``BUSY`` until the last line is
  handed over and accepted after it, with the old table on that line and the
  new one on the next,
* the decimator's impulse response, the twiddle fold, the transforms against
  NumPy, the worst inputs for overflow, skipped lines, a dropped group, flags,
  resets and counters, a line inside the control bound, the datagram layout
  and the Ethernet load of the table above.

Each of these checks fails on its own planted fault in the model, 24 in all
(``test_planted_fault_is_caught``), for example a truncating rounding, a lost
saturation, a missing ``RANGE`` refusal, a first line that adds, a group
across pages and an enable-only ``BUSY`` rule.

Each unit has been timed alone, seed 1:

.. list-table::
   :header-rows: 1

   * - Unit (RTL)
     - ``proc_clk`` (target 120 MHz)
     - ``eth_clk`` (target 167 MHz)
     - Logic cells
     - DP16KD
     - MULT18X18D
   * - ``ql_decimator`` (4cc2f7e)
     - 134.8
     -
     - 1,720
     - 0
     - 3
   * - ``ql_engine`` (6f1cfec)
     - 148.8
     -
     - 4,153
     - 16
     - 12
   * - ``ql_group`` (f3fbb65, heap placer)
     - 131.6
     - 197.0
     - 1,860
     - 8
     - 2
   * - ``ql_regs`` (23ca560)
     - 194.1
     - 182.3
     - 609 LUTs
     - 8
     - 0
   * - ``ql_sender`` (40e4342)
     -
     - 213.0
     - 1,023
     - 0
     - 0

The unit benches of the decimator and the engine (``make unit-quicklook``,
``make unit-quicklook-engine``) compare every output with the model bit-exactly
and catch their planted faults. On 150d213 they also hold the RTL to the cycle
counts of Cycle budget and buffers: each of the decimator's 99 ``line_done``
pulses comes in the model's cycle for the cycles its words were sent in, every
one of the 37 lines the engine finishes takes 16,538 + ``L_d`` cycles, and it
reads the chirp spectrum store for the product in exactly its 4,096-cycle
window, because the bench answers reads outside it with noise and a window
moved by one cycle either way fails the bins. The bench of ``ql_group`` (``make
unit-quicklook-group``) found ``idle`` falling for one cycle after a settings
change while the enable was clear and no group was open, which the model does
not do. ``idle`` now ignores a close with no group open. The unit also ignored
``settings_changed`` until 053d467, where the bench passes all 28 cases,
``settings_undone`` included, and catches 18 RTL faults. The bench of ``ql_regs`` (``make unit-quicklook-regs``) passes
on the RTL of 23ca560 at 90 and 120 MHz ``proc_clk`` against 125 MHz
``eth_clk``, with eight planted faults and eighteen RTL faults that fail it.

With the five units in the top level (3836b55, with ``ql_sender`` of
4b2b3fc), the whole image synthesizes with Yosys to the figures below, against
the same flow on 41a7ecd, the shipping image just before the upgrade. The
difference holds the five units, the stamp path, the hub slave and the share.

.. list-table::
   :header-rows: 1

   * - Cell
     - 41a7ecd
     - 3836b55
     - Difference
   * - LUT4
     - 31,794
     - 37,758
     - 5,964
   * - CCU2C
     - 7,587
     - 8,690
     - 1,103
   * - TRELLIS_FF
     - 51,604
     - 59,527
     - 7,923
   * - TRELLIS_DPR16X4
     - 605
     - 735
     - 130
   * - DP16KD
     - 117
     - 149
     - 32
   * - MULT18X18D
     - 101
     - 118
     - 17

The quick-look takes the 32 DP16KD and 17 MULT18X18D of Resources. With the four EBRs of the wide
swath the upgrade needs 153 DP16KD (74 %) and 118 MULT18X18D (76 %). No
place and route of the upgrade image has run, so its logic cells and timing
are not known.

At top level ``quicklook_short`` loads the spectrum of a 128-sample chirp,
sets ``TRIG_DELAY`` to 5, reads a hole, a spectrum word, 0x30C000 and writes a
read-only register (all ``DECODE``), and sends two point targets as two groups
of one look and one of four. ``quicklook_commit_short`` commits a page with a
``LINE_START`` 16 samples earlier inside a group of four (design review Q2),
``quicklook_reload_short`` has a spectrum write refused after a disable and
reloads the table with another chirp once idle (Q3), and
``quicklook_reset_short`` resets the processing domain in the third line of a
group of four (Q4). ``quicklook_fullscale_short`` sums a target saturated at
I = Q = -32,768 over 31 x 1 and then 3 x 8 and has the next larger products
refused (Q1), and ``quicklook_flag_short`` flags the second line of a group of
four ``COND_CHANGE``, so that group is compared by its header alone. Every
record, register outcome and datagram matches, 3, 3, 4, 1, 2 and 2 datagrams,
compared byte for byte at the PHY model with header word 2 taken from the
recorded line, and a wrong flag in the expected header fails. The other short
scenes pass with the quick-look off, over the internal bus and over Ethernet.

Every shipping short scene has also run with the quick-look on in a default
setup (one look, its own chirp's spectrum preloaded, ``make
sim-quicklook-on``). Its records are those of the scene without the
quick-look. Its datagrams are predicted after the run from the samples at
which the records reached the tap, because records that follow triggers 1,500
samples apart reach the tap up to 2,048 samples apart, which the early and late
ends of the drain bounds do not cover. The quick-look scenes above must match
that replay of their own runs as well. Every ``line_done``, ``engine_start``,
``out_last`` and hand-over of a run must also come in the cycle that the model
gives from the figures of Cycle budget and buffers. On 4d901ca all 23 scenes
match every record and datagram, six of them with a flagged line in a group,
and all 328 of their pulses come in the model's cycle. ``commit_short``, whose
line 9 reached the tap inside the engine-pass bound that the model carried
before, is decided and passes, and ``reset_eth_short`` sends nothing, because
the Ethernet reset drops the line in the engine and clears the enable. The run
record *Quick-look scenes at top level* gives the runs. The
Ethernet unit bench sends six datagrams through the transmit share between
replies and checks every frame at the PHY (``make unit-eth``).

``ql_sender`` of 40e4342 meets 167 MHz alone at 213.0 MHz with seed 1 and
237.2 MHz with seed 2, in 1,023 logic cells and 965 flip-flops. The worst path
of seed 1 runs from the ``handover`` synchronizer through the take to the
clock enable of the segment registers, and the byte path with the CRC has more
slack.

The bench of ``ql_sender`` (``make unit-quicklook-sender``, in ``make unit``)
was written from this section and the model before the RTL was read. It
compares every frame byte for byte with one built around ``datagram_payloads``
with its own IPv4 checksum and CRC, and checks ``tx_busy``, ``tx_want``,
``handback``, both counters, the group number, ``sender_busy``, idle
``tx_data`` and the read addresses. Its 23 cases cover 1 to 2,176 bins, odd
counts at ``B`` of 2, 4 and 8, groups back to back, ``tx_go`` in the first
cycle of ``tx_want`` and held off up to 8,000 cycles, station and destination
changed inside a group, a header checksum of zero, a header sum that carries
again on its first fold, a group of no bins and
``eth_rst`` in a frame, at ``tx_go``, while a segment waits, with no group and
across a flip. On the RTL of 22d71e5 the 85 frames of 52 groups matched at
90 and 120 MHz ``proc_clk`` against 125 MHz ``eth_clk``, and the read check
failed in every case, because the sender read the two output bins after each
segment's last bin (2,176 and 2,177, outside the buffer, for 2,176 bins).
78dafba stops the address at the segment's last bin, and on it the bench
passes every check with no listed miss (14 runs). Ten planted faults each fail
their own check, and so do sixteen one-line faults of the RTL (``--mutants``,
30 of 30 runs). The release-only ``make unit-quicklook-sender-long`` adds 400
random groups and 65,540 one-bin groups past the wrap of the group number, at
40, 90, 120 and 150 MHz ``proc_clk``, and passes on 78dafba (18 of 18 runs,
162 s). The counters' limit of 2\ :sup:`32` - 1 is not reached.

Known limitations
-----------------

* PLL lock time. With ``t_lock`` at 15 ms (assumed), 15.2 ms pass before the
  processing domain runs again, 38 pulse intervals at 2.5 kHz, the token takes
  pulse 39 and the first recorded line is pulse 40 (``(t_lock + 0.2 ms) / 0.4 ms``
  is 38, and two pulses follow). No design change removes the lock time while
  ``proc_clk`` must be locked to the reference. The ten-pulse requirement holds
  only for ``t_lock <= 3.0 ms`` (first line) or 3.7 ms (alignment resumed).
* ``ADC_LATENCY`` above 19 samples cannot be aligned with ``D = 24``. The hub
  refuses a larger write with ``RANGE``, so a converter with a longer pipeline
  cannot be used.
* Two register accesses can take longer than the 64-sample bound. A
  conditioning write waits while a copy of the set is queued or running, up
  to about 3.1 us for the 96 words of a copy, and an ``SPI_CMD`` write
  completes only when its 24-bit frame has been sent (384 cycles, 3.1 us).
* ``TRIG_DELAY`` values from -32 to -24 act as -23.
* RGMII receive timing closes only for a receive clock insertion delay from
  0.905 to 2.803 ns, with the PHY strapped without receive delay (a board
  requirement). At the assumed 3.0 ns the hold side is 0.197 ns short,
  because the eye left by the 45 % duty cycle of RGMII, TskewT, board skew,
  buffers and the IDDRX1F is 1.898 ns wide against an assumed insertion range
  of 2.0 ns (Ethernet timing, Receive). nextpnr models no clock insertion, so
  the range is not read from the routed design.
* The duty cycle of ``eth_txc`` can leave the 45 to 55 % of RGMII by 1.25 %
  with the Ethernet PLL output assumed at 45 to 55 % and a 0.100 ns rise and
  fall difference of the drivers. The transmit skew closes by 16 ps only, on
  assumed clock skew and driver figures (Ethernet timing, Transmit).
* A chip whose frame phase lies more than half a sample from the anchor (board
  skew beyond the assumed +-6 ns) aligns one sample off without any flag. Only
  the budget protects against this.
* The boot scheme depends on the device features listed under Flash and boot
  and on the launch sector layout, none of which we have checked against the
  ECP5 and ECP5-5G sysCONFIG Usage Guide. If the device can only reload a fixed
  address, the golden image cannot choose between two slots.
* A flash that never clears its busy bit holds the controller busy, because
  the status poll has no time limit. After an Ethernet reset the selection scan
  then never starts, so neither image services the supervisor, and the
  supervisor reconfigures the device every ``T_wd``. ``REBOOT`` still acts.
* A register request whose reply would exceed 1,472 bytes is dropped without a
  reply.
* A runt or oversize frame, a request over 1,400 bytes and an unknown op are
  dropped without a reply. The host sees a time-out and can tell the cause only
  from the receive counters (``FRAMES_DAMAGED``, ``FRAMES_IGNORED``).
* A quick-look group that is still short of ``N`` lines when the triggers stop
  is sent only when another event closes it, for example clearing
  ``QL_CONTROL`` bit 0. Groups have no time-out.
* Register replies keep priority on the transmit path, so register traffic
  that holds the transmitter, a snapshot readout for example, can delay
  quick-look frames until groups are dropped (``QL_GROUPS_DROPPED``).
* The image does not check the chirp length against the transform. A replica
  longer than ``4,097 - L_d`` decimated samples (2,049 at 8,192 line samples,
  1,921 at 8,704) wraps its correlation, and only the host can prevent it.
* Line records that start less than one engine pass apart, (16,538 + ``L_d``) / 3
  samples (6,238 at most), can be skipped by the quick-look, which counts them
  but cannot recover them.
* Quick-look datagrams carry a zero UDP checksum and are neither acknowledged
  nor repeated.
* The quick-look is in the top level and synthesized, but the upgrade image has
  not been placed and routed, so its logic cells and timing are not known.
