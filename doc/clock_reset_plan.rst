Clock and Reset Plan
====================

The image runs from two board clocks. The 30 MHz radar reference (``ref_clk``)
feeds the processing and recorder PLLs, and the 25 MHz oscillator
(``clk_25m``) feeds the Ethernet PLL, so ``eth_clk`` keeps running through a
reference loss. Each ADC's 210 MHz bit clock enters on a PCLK pin and drives
an edge clock and a divide-by-2 CLKDIVF, and the recorder does the same from
its PLL. Every domain reset asserts at once and releases on an edge of its own
clock, and the release of every domain except Ethernet is sequenced from
``eth_clk`` in ``rtl/ctrl/clock_reset.sv``.

The settings below come from the RTL and the LPF. Sites were read from the
log and placement of run H (ba7141d, seed 4), the run of *Full device, second
round of cuts: committed seed and one other clean*. The global networks are
those of the RTL after run K, and the routed figures of that RTL are in its
run record.

PLLs
----

Three EHXPLLL are built, all in ``u_clocks`` (``rtl/ctrl/clock_reset.sv``).
No other module builds a PLL. The VCO is the input divided by ``CLKI_DIV``,
times ``CLKFB_DIV``, times the divider of the output used as feedback.

.. list-table::
   :header-rows: 1

   * - Setting
     - Processing (``u_proc_pll``)
     - Recorder (``u_rec_pll``)
     - Ethernet (``u_eth_pll``)
   * - Input
     - ``ref_clk`` 30 MHz over general routing
     - ``ref_clk`` 30 MHz, pin AD1 (LLC_GPLL0T_IN), dedicated route
     - ``clk_25m`` 25 MHz, pin B3 (ULC_GPLL1T_IN)
   * - ``CLKI_DIV``
     - 1
     - 1
     - 1
   * - ``CLKFB_DIV``
     - 1
     - 10
     - 5
   * - Feedback path
     - ``INT_OS2`` (internal, from CLKOS2)
     - ``INT_OP`` (internal, from CLKOP)
     - ``INT_OP`` (internal, from CLKOP)
   * - CLKOP ``DIV`` / ``CPHASE`` / ``FPHASE``
     - 8 / 7 / 0
     - 2 / 1 / 0
     - 5 / 4 / 0
   * - Other outputs
     - CLKOS2 ``DIV`` 24, ``CPHASE`` 23, ``FPHASE`` 0; CLKOS and CLKOS3 disabled
     - CLKOS, CLKOS2, CLKOS3 disabled
     - CLKOS, CLKOS2, CLKOS3 disabled
   * - VCO
     - 30 / 1 x 1 x 24 = 720 MHz
     - 30 / 1 x 10 x 2 = 600 MHz
     - 25 / 1 x 5 x 5 = 625 MHz
   * - Outputs
     - CLKOP 90 MHz (``proc_clk``), CLKOS2 30 MHz (``ref_phase_clk``)
     - CLKOP 300 MHz (``rec_eclk_pll``, recorder edge clock)
     - CLKOP 125 MHz (``eth_clk``)
   * - Site in run H
     - ``EHXPLL_UR`` (X125/Y4)
     - ``EHXPLL_LL`` (X2/Y94)
     - ``EHXPLL_UL`` (X1/Y4)

All three VCOs lie in the 400 to 800 MHz range of the ECP5 and ECP5-5G
Family Data Sheet, sysCLOCK PLL Timing. ``RST``, ``STDBY`` and the dynamic
phase inputs are tied off, so a PLL is never reset from the fabric and relocks
on its own after its input returns.

The processing PLL feeds back from CLKOS2, so ``ref_phase_clk`` is aligned
with the reference at the PLL input. The recorder PLL is the only one the
reference pin reaches by its dedicated route. The processing PLL and the
reference monitor take ``ref_clk`` over general routing, because every global
network that the flow can route to a PLL input is in use (see Global
networks). The route runs across the die to the upper-right PLL, and its delay
enters the trigger budget (Receive Image Specification, Trigger and reference
inputs). The fourth PLL is spare.

Each PLL's ``LOCK`` is used twice. Synchronized into ``eth_clk`` it enters
the domain hold conditions and the status register, and the raw lock also
resets its own domain directly (see Resets), so a lock loss resets the domain
before its clock stops.

Edge clocks and dividers
------------------------

.. list-table::
   :header-rows: 1

   * - Edge clock
     - Source
     - ECLKSYNCB (site in run H)
     - Bank edge clock
     - CLKDIVF (site in run H)
     - Divided clock
   * - ADC A
     - ``adc_dco[0]``, pin R26 (PCLKT3_0), 210 MHz
     - ``u_frontend.g_chip[0].u_capture.u_eclk`` (ECLKSYNC0_BK3)
     - bank 3 ECLK0
     - right divider 0 (X126/Y46/CLKDIV0)
     - ``adc_sclk`` A, 105 MHz
   * - ADC B
     - ``adc_dco[1]``, pin P28 (PCLKT3_1), 210 MHz
     - ``u_frontend.g_chip[1].u_capture.u_eclk`` (ECLKSYNC1_BK3)
     - bank 3 ECLK1
     - right divider 1 (X126/Y46/CLKDIV1)
     - ``adc_sclk`` B, 105 MHz
   * - ADC C
     - ``adc_dco[2]``, pin R7 (PCLKT6_0), 210 MHz
     - ``u_frontend.g_chip[2].u_capture.u_eclk`` (ECLKSYNC1_BK6)
     - bank 6 ECLK1
     - left divider 1 (X0/Y46/CLKDIV1)
     - ``adc_sclk`` C, 105 MHz
   * - recorder
     - recorder PLL CLKOP, 300 MHz
     - ``u_rec.u_eclk_sync`` (ECLKSYNC0_BK6)
     - bank 6 ECLK0
     - left divider 0 (X0/Y46/CLKDIV0)
     - ``rec_sclk``, 150 MHz

Every CLKDIVF divides by 2 with ``ALIGNWD`` tied low. The edge clock reaches
the IDDRX2F cells of its chip (nine lanes) or the three ODDRX2F cells of the
recorder, and the divided clock reaches their ``SCLK`` and the domain logic
over a global network. ``STOP`` of the ECLKSYNCB and ``RST`` of the CLKDIVF
are driven from registers in ``eth_clk`` (see the start-up sequences below).

The device has two CLKDIVF per side. Divider 0 can only take edge clock 0 of
a bank on its side and divider 1 only edge clock 1, and nextpnr gives a bank
its first free edge clock. Two edge-clock users of one side in two banks
would both get edge clock 0 and collide on divider 0 (design review R9), so
the two users of each side share one bank: ADCs A and B in bank 3 on the
right, ADC C and the recorder in bank 6 on the left. All four seeds of run H
log the same assignment:

::

    Info: Promoted 'u_rec.rec_eclk' to bank 6 ECLK0.
    Info: Promoted 'u_frontend.g_chip[0].u_capture.eclk' to bank 3 ECLK0.
    Info: Promoted 'u_frontend.g_chip[1].u_capture.eclk' to bank 3 ECLK1.
    Info: Promoted 'u_frontend.g_chip[2].u_capture.eclk' to bank 6 ECLK1.

The pack-only case of ``make pack-frontends`` gives bank 6 the other way round
(ADC C on ECLK0, recorder on ECLK1), which ``scripts/check_eclk.py`` expects.
Both are legal. The full design's assignment is read from its log by hand and
is not checked in CI.

Global networks
---------------

The RTL instantiates eleven DCCAs, each with ``CE`` tied high, one for every
clock, for each domain reset that reaches more than one unit and for the
recorder FIFO's read-side reset (a934717). nextpnr then inserts none of its
own.

.. list-table::
   :header-rows: 1

   * - Net
     - Carries
     - Buffer
     - Loads
     - Loads other than flip-flop, LUT RAM and I/O logic clocks
   * - ``proc_clk``
     - processing clock
     - ``u_clocks.u_proc_clk_global``
     - every ``proc_clk`` register, RAM and multiplier
     - EBR and multiplier clocks
   * - ``eth_clk``
     - Ethernet clock
     - ``u_clocks.u_eth_clk_global``
     - every ``eth_clk`` register and RAM
     - EBR clocks
   * - ``rec_sclk``
     - recorder divided clock
     - ``u_rec.u_rec_sclk_global``
     - drain FIFO read side, framer, ODDRX2F ``SCLK``
     - EBR read clocks of the drain FIFO
   * - ``proc_rst``
     - processing domain reset
     - ``u_clocks.u_proc_rst_global``
     - every unit of the processing domain
     - reset inputs
   * - ``eth_rst``
     - Ethernet domain reset
     - ``u_clocks.u_eth_rst_global``
     - every unit of the Ethernet domain
     - reset inputs
   * - ``rec_rst``
     - recorder domain reset
     - ``u_rec.u_rec_rst_global``
     - drain FIFO read side, framer, status
     - reset inputs
   * - ``rd_rst_all``
     - drain FIFO read-side reset
     - ``u_rec.u_fifo.u_rd_rst_global``
     - the drain FIFO's read pointers, output queue control, level and synchronizers (168)
     - reset inputs
   * - ``adc_sclk`` A, B, C
     - ADC divided clocks
     - ``u_frontend.g_chip[c].u_capture.u_sclk_global``
     - capture logic, sample FIFO write side, IDDRX2F ``SCLK``
     - none
   * - ``eth_rxc``
     - RGMII receive clock
     - ``u_eth_rxc_global`` (``eth_rxc_global``)
     - IDDRX1F and the receive FIFO write side
     - none

nextpnr 0.11 puts a global network whose loads include any other pin (a reset
input, an EBR or multiplier clock, a PLL input) only on networks 0 to 7 of
the 16, and a clock-only network takes the lowest free network of all 16, in
the order the buffers are met. A buffer that finds none of networks 0 to 7
free is passed over without a message, and its net is left with no routing.
nextpnr meets the DCCA cells in the reverse of the order in which it read
them, and it reads them in name order. ``scripts/order_globals.py`` runs after
synthesis and renames the seven buffers with other loads to
``!global.fabric.<name>`` and the four clock-only buffers to
``!global.clock.<name>``, so the seven are met first and take networks 0 to 6.
It fails when more than eight buffers have other loads, or when a net with
five or more clock loads has no DCCA (nextpnr would add one and meet it
first). ``tests/cases/global_order`` routes seven clock and eight reset
buffers with and without the renaming in the flow tests, and without it
``scripts/check_routed.py`` finds seven resets unrouted.

``make pnr`` runs ``scripts/check_routed.py`` on the routed result, which
fails on any driven net that has loads and no routing. It also runs
``scripts/reset_tree.py``, which fails on a reset net of 32 or more flops
whose routed delay plus 1.0 ns (assumed, for clock-to-output and reset setup)
exceeds three quarters of its clock period. For a global net it takes the
global route to the farthest load, and the route into the buffer is not in the
report. ``scripts/release_summary.py`` fails on a buffered net that the log
does not place on a network.

Run H (ba7141d) had twelve buffered nets: the seven clocks, ``proc_rst``,
``eth_rst``, ``rst_cond``, ``rst_line`` and the reference
(``u_clocks.ref_global``). nextpnr met the seven clock buffers it had inserted
first, and they took networks 0 to 6. It placed ``eth_rst`` on network 7 and
passed over the rest. On seed 4 ``scripts/check_routed.py`` finds
``proc_rst`` (6,826 loads), ``rst_cond`` (2,792), ``rst_line`` (2,432) and
``u_clocks.ref_global`` (2) without routing, and the timing report shows them
at 0.00 ns from one corner of the die to the other. That routed design gives
the processing PLL no input and leaves 12,050 reset loads unconnected,
although nextpnr exits without error, so run H does not stand as a closure
result (design review U16). Run K (8ff77cb) kept to eight networks, with
``proc_rst`` the only reset among them, and made every other reset a fabric
net with registered copies per unit. Router1 then took 8,191 s on its only
clean seed, three of its eight seeds were still routing after about 10,600 s
(1,466 to 111,233 arcs left), and three finished seeds failed the reset-net
bound, so the domain resets moved back onto global networks with the renaming
above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Source
     - Constraint
   * - ``ref_clk``
     - 30
     - pin AD1, LVDS, which also clocks the monitor divider flop over general routing
     - LPF ``FREQUENCY PORT``
   * - ``clk_25m``
     - 25
     - pin B3, LVCMOS25
     - LPF
   * - ``proc_clk``
     - 90
     - processing PLL CLKOP
     - derived by nextpnr
   * - ``ref_phase_clk``
     - 30
     - processing PLL CLKOS2, one toggle flop on its falling edge
     - derived
   * - ``eth_clk``
     - 125
     - Ethernet PLL CLKOP
     - derived
   * - recorder edge clock
     - 300
     - recorder PLL CLKOP through ECLKSYNCB
     - derived
   * - ``rec_sclk``
     - 150
     - recorder CLKDIVF
     - derived
   * - ADC edge clocks (3)
     - 210
     - ``adc_dco[c]`` through ECLKSYNCB
     - LPF
   * - ``adc_sclk`` A, B, C
     - 105
     - ADC CLKDIVF
     - derived
   * - ``eth_rxc``
     - 125
     - pin C17 (PCLKT0_0), from the PHY
     - LPF

Outputs that carry a clock are made from these: ``rec_clk`` (300 MHz, the
pattern 1, 0, 1, 0 through an ODDRX2F on the recorder edge clock),
``eth_txc`` (125 MHz, an ODDRX1F on ``eth_clk``), and the flash clock through
``USRMCLK``, ``adc_spi_sclk`` and ``eth_mdc``, which are register outputs in
``eth_clk``.

Resets
------

Every reset is active high, asserts asynchronously and releases through a
two-flop ``cdc_reset`` in the clock it resets. A domain's release waits until
every cause has been clear for 256 ``eth_clk`` cycles (2.05 us), counted per
domain in ``clock_reset``. The causes are registered in ``eth_clk`` first,
because the reference monitor and the ADC holds sit far apart on the die.

.. list-table::
   :header-rows: 1

   * - Domain
     - Hold causes (in ``eth_clk``)
     - Released by
     - Reset net
   * - Ethernet
     - Ethernet PLL not locked
     - ``u_eth_rst`` in ``eth_clk``, two cycles after lock
     - ``eth_rst`` (global network)
   * - ``eth_rxc``
     - ``eth_rst``
     - registered copy ``fifo_rst``, then ``u_rx_reset`` in ``eth_rxc``
     - ``rx_rst``
   * - recorder
     - recorder PLL not locked, reference missing, ``CONTROL`` bit 1, Ethernet reset; raw recorder lock ORed after the settle
     - edge-clock start-up in ``rec_link`` (``eth_clk``), then ``u_rec_rst`` in ``rec_sclk``
     - ``rec_rst`` (global network)
   * - processing
     - processing PLL not locked, reference missing, ``CONTROL`` bit 0, recorder hold, Ethernet reset; raw processing lock ORed after the settle
     - ``u_proc_rst`` in ``proc_clk``
     - ``proc_rst`` (global network)
   * - ADC c
     - reference missing, ``CONTROL`` bit 2 + c, Ethernet reset; no bit clock for 2.05 us in the start-up block
     - edge-clock start-up ``adc_clock_start`` (``eth_clk``), then ``u_sclk_rst`` in ``adc_sclk`` c
     - ``sclk_rst``

"Reference missing" is set when the monitor, which counts ``ref_clk`` divided
by two in ``eth_clk`` through three flops, sees no edge for 250 cycles
(2.0 us). The Ethernet domain is reset only by its PLL. Every hold register
is set by ``eth_rst``, so an Ethernet reset holds every other domain, and the
``CONTROL`` bits return to zero with it.

Power-up order
~~~~~~~~~~~~~~

1. The Ethernet PLL locks and ``eth_rst`` releases. The flash controller starts its selection scan, and
   ``eth_rst_n`` holds the PHY in reset for 1,250,000 cycles (10 ms).
2. The monitor sees the reference, and the synchronized locks of the
   processing and recorder PLLs come up. The recorder hold and the three ADC
   holds release 2.05 us after their causes clear.
3. The recorder start-up runs (below) and ``rec_rst`` releases about 0.4 us
   later. Each ADC's start-up runs and its domain leaves reset after 2.05 us
   of live bit clock.
4. The processing hold includes the recorder hold, so it releases 2.05 us
   after it. ``proc_rst`` releases two ``proc_clk`` cycles later at every
   unit of the domain. The shadows then reload and the
   resume token follows (Receive Image Specification, Sequence numbers after
   a reset).

The order of the ADC and processing releases is not fixed, and nothing
depends on it, because every crossing takes the resets of both its sides.

Fabric resets
~~~~~~~~~~~~~

The domain resets ``proc_rst``, ``eth_rst`` and ``rec_rst`` reach every unit
over their global networks, and no unit makes a copy of its own. The resets
left on general routing each serve one unit: ``sclk_rst`` of each ADC domain
(about 370 flops beside its bank), the receive FIFO's ``rx_rst`` and the
synchronized resets inside the crossings, which reset one side of one
crossing. ``scripts/reset_tree.py`` judges all of them in the routed design.

Recorder start-up
~~~~~~~~~~~~~~~~~

The request ``rec_rst_req | eth_rst`` passes ``u_seq_rst`` into ``eth_clk``
and restarts a counter. ECLKSYNCB ``STOP`` and CLKDIVF ``RST`` are high while
it is held.

.. list-table::
   :header-rows: 1

   * - Count (``eth_clk``)
     - Step
   * - 16
     - divider and ODDRX2F reset released, edge clock still stopped
   * - 32
     - edge clock started on the divider and the three ODDRX2F at once
   * - 48
     - ``rec_ready`` set, ``rec_rst`` releases two ``rec_sclk`` cycles later

The recorded count and its toggle in ``rec_sclk`` reset only with the
Ethernet domain (``u_eth_at_rec``), so a count published just before a
recorder reset still reaches ``RECORDED_COUNT``.

ADC start-up
~~~~~~~~~~~~

``adc_clock_start`` sequences each ADC from ``eth_clk`` in steps of 17
cycles. Its outputs are registered, so no state change glitches ``STOP`` or
the divider reset.

.. list-table::
   :header-rows: 1

   * - State
     - ECLKSYNCB ``STOP``
     - CLKDIVF and IDDRX2F ``RST``
     - Domain reset
     - Leaves when
   * - hold
     - 0
     - 1
     - 1
     - one step after the request clears
   * - stop
     - 1
     - 1
     - 1
     - one step
   * - release
     - 1
     - 0
     - 1
     - one step
   * - start
     - 0
     - 0
     - 1
     - 256 cycles (2.05 us) of divided-clock toggles, each seen within 8 cycles; back to hold after 256 cycles without a toggle
   * - run
     - 0
     - 0
     - 0
     - back to hold after 256 cycles without a toggle

The divided clock's toggle flop is reset by the divider reset and watched
through two flops in ``eth_clk``. A bit clock that stops in traffic thus
resets its domain 2.05 us later, and the domain leaves reset only after the
clock has run for 2.05 us again (design review U13). DELAYF taps are not
reset, so the trained lane delays survive an ADC reset.

Crossings
~~~~~~~~~

The handshake and FIFO cells of ``rtl/pkg/cdc_lib.sv`` (``cdc_word``,
``cdc_fifo``) and the drain FIFO (``rec_fifo``) take the reset of each side
through a ``cdc_reset`` into the other side's clock and OR it with that
side's own reset in ``cdc_reset_join``. The OR sets a flop at once, and the
flop releases on the first edge after both resets have fallen, so a register
kept for each crossing drives the side's reset loads, one cycle after the
later reset (cbfbac6). The drain FIFO's read side takes that flop through a
global network. A FIFO is emptied from both ends when either
side resets, and a handshake reports ready only when both sides are out of
reset. The status crossing takes ``proc_rst`` into ``eth_clk`` the same way
(``u_proc_at_eth``). The reset of each domain and what it clears are given in
the Receive Image Specification, Resets.
