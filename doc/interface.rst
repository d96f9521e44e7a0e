Receive Image Interface
=======================

This note defines what is seen at the pins, on the register bus, in the Ethernet
register protocol and on the recorder link. The pin and bank assignment is in
``constraints/sweepsar.lpf``, which is generated from ``scripts/pinplan.py``.
The arithmetic and the line rules behind the register fields are in the
Receive Image Specification.

Time is counted in samples of the 30 MHz radar reference. Sample ``n`` is the
sample that every ADC converts on reference edge ``n``. A trigger asserted on
reference edge ``m`` starts pulse ``m``, and the elapsed time of sample ``n``
against that pulse is ``n - m``.

Top-level ports
---------------

The top level is ``sweepsar_top``. Differential inputs and outputs appear as
their true (P) pin only. The complement pin is implied by the LVDS I/O type.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bank
     - I/O type
     - Function
   * - ``ref_clk``
     - in
     - 1
     - 6
     - LVDS
     - 30 MHz radar reference, lower-left PLL input
   * - ``prf_trigger``
     - in
     - 1
     - 6
     - LVDS
     - transmit trigger, synchronous to ``ref_clk``, high for at least one reference period
   * - ``adc_dco[2:0]``
     - in
     - 3
     - 3, 3, 6
     - LVDS
     - ADC bit clocks, 210 MHz DDR, on PCLK pairs (A: PCLKT3_0, B: PCLKT3_1, C: PCLKT6_0)
   * - ``adc_fco[2:0]``
     - in
     - 3
     - 3, 3, 6
     - LVDS
     - ADC frame clock lanes
   * - ``adc_lane[23:0]``
     - in
     - 24
     - 3, 3, 6
     - LVDS
     - ADC data lanes, ``8*chip + lane``
   * - ``adc_spi_sclk``
     - out
     - 1
     - 4
     - LVCMOS33
     - ADC SPI clock, shared
   * - ``adc_spi_mosi``
     - out
     - 1
     - 4
     - LVCMOS33
     - ADC SPI data out, shared
   * - ``adc_spi_miso``
     - in
     - 1
     - 4
     - LVCMOS33
     - ADC SPI data in, shared
   * - ``adc_spi_cs_n[2:0]``
     - out
     - 3
     - 4
     - LVCMOS33
     - ADC SPI chip selects
   * - ``rec_lane[1:0]``
     - out
     - 2
     - 6
     - LVDS
     - recorder lanes, 600 Mb/s 8b/10b, A/B pairs
   * - ``rec_clk``
     - out
     - 1
     - 6
     - LVDS
     - recorder forwarded clock, 300 MHz, one bit per edge, A/B pair
   * - ``clk_25m``
     - in
     - 1
     - 0
     - LVCMOS25
     - board oscillator for the Ethernet PLL
   * - ``eth_rxc``
     - in
     - 1
     - 0
     - LVCMOS25
     - RGMII receive clock
   * - ``eth_rx_ctl``
     - in
     - 1
     - 0
     - LVCMOS25
     - RGMII receive control
   * - ``eth_rxd[3:0]``
     - in
     - 4
     - 0
     - LVCMOS25
     - RGMII receive data
   * - ``eth_txc``
     - out
     - 1
     - 1
     - LVCMOS25
     - RGMII transmit clock
   * - ``eth_tx_ctl``
     - out
     - 1
     - 1
     - LVCMOS25
     - RGMII transmit control
   * - ``eth_txd[3:0]``
     - out
     - 4
     - 1
     - LVCMOS25
     - RGMII transmit data
   * - ``eth_mdc``
     - out
     - 1
     - 1
     - LVCMOS25
     - PHY management clock
   * - ``eth_mdio``
     - inout
     - 1
     - 1
     - LVCMOS25
     - PHY management data
   * - ``eth_rst_n``
     - out
     - 1
     - 1
     - LVCMOS25
     - PHY reset
   * - ``flash_cs_n``
     - out
     - 1
     - 8
     - LVCMOS33
     - configuration flash select; the flash clock leaves through ``USRMCLK``
   * - ``flash_mosi``
     - out
     - 1
     - 8
     - LVCMOS33
     - flash data out (D0)
   * - ``flash_miso``
     - in
     - 1
     - 8
     - LVCMOS33
     - flash data in (D1)
   * - ``reconfig_n``
     - out
     - 1
     - 4
     - LVCMOS33
     - open-drain request to the board's PROGRAMN line (assumed board feature)
   * - ``supervisor_kick``
     - out
     - 1
     - 4
     - LVCMOS33
     - service output to the board's supervisor, low after reset. It toggles every 2\ :sup:`26` ``eth_clk`` cycles (0.54 s) while the image services the supervisor (``FLASH_STATUS`` bit 12). A build with ``SIMULATION`` defined toggles it every 2\ :sup:`12` cycles instead
   * - ``status_led[3:0]``
     - out
     - 4
     - 4
     - LVCMOS33
     - bit 0 processing running, bit 1 recorder running, bit 2 all chips aligned, bit 3 Ethernet link, lit for 0.5 s after each accepted frame (40 us in a ``SIMULATION`` build)

The ADCs are 14-bit octal converters with serial LVDS outputs. The figures
below are assumed and are the ones the testbench ADC model uses.

* Lane ``2e`` of a chip carries the I sample of local element ``e`` and lane
  ``2e+1`` its Q sample. Global element ``4*chip + e`` (A = 0, B = 1, C = 2).
* Samples are two's complement, sent MSB first, one bit per bit-clock edge,
  14 bits per sample period.
* The frame lane carries ``11111110000000`` in every sample period, its first
  bit with the MSB of the data lanes.
* The bit clock is centred in the data eye at the pins, within +-100 ps.
* SPI frames are 24 bits, MSB first: a read flag, a 15-bit address and 8 data
  bits. MOSI changes on the falling edge of ``adc_spi_sclk`` and is sampled on
  the rising edge. Register ``0x0D`` selects the output: ``0x00`` converted
  data, ``0x04`` alternating ``10101010101010`` and ``01010101010101`` words
  on every data lane.
* The pipeline latency of the converter is written by the host into
  ``ADC_LATENCY`` in samples.

Register bus
------------

Registers are 32 bits wide at byte addresses that are multiples of four, in a
24-bit address space. Reset values apply at the reset of the domain that holds
the register. Registers held in the Ethernet domain survive every reset except
the Ethernet domain's own, so the configuration the host loaded is kept through
a processing or recorder reset and copied again into the processing shadows.

Every access completes with a status.

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - Meaning
   * - ``OK``
     - 0
     - completed
   * - ``BUSY``
     - 1
     - write to a page that is current or in use, or a commit while one is pending; nothing was written
   * - ``NOT_READY``
     - 2
     - the domain behind the register is in reset or its crossing is not ready; nothing was written, read data is zero
   * - ``DECODE``
     - 3
     - no register at this address; nothing was written, read data is zero
   * - ``RANGE``
     - 4
     - write value outside the field's legal range; nothing was written

Access types: RO read only (writes give ``DECODE``, also while the domain
behind the register is in reset), RW read and write, WO write only (reads
return zero with ``OK``), W1P write one to act (reads return zero with
``OK``).

Global registers
~~~~~~~~~~~~~~~~

All are in ``eth_clk`` unless the domain column says otherwise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Reset
     - Access
     - Description
   * - 0x000000
     - ``ID``
     - 31:0
     - 0x53415231
     - RO
     - image identifier
   * - 0x000004
     - ``VERSION``
     - 31:0
     - 0x00010000
     - RO
     - major 31:16, minor 15:0
   * - 0x000008
     - ``STATUS``
     - 0
     - 0
     - RO
     - Ethernet PLL locked
   * -
     -
     - 1
     - 0
     - RO
     - reference present (edges seen within the last 2 us)
   * -
     -
     - 2
     - 0
     - RO
     - processing PLL locked
   * -
     -
     - 3
     - 0
     - RO
     - recorder PLL locked
   * -
     -
     - 4
     - 0
     - RO
     - processing domain running (out of reset, crossings ready, shadows loaded)
   * -
     -
     - 5
     - 0
     - RO
     - recorder domain running
   * -
     -
     - 10:8
     - 0
     - RO
     - frame lock per chip (A in bit 8)
   * -
     -
     - 14:12
     - 0
     - RO
     - chip aligned per chip
   * -
     -
     - 17:16
     - 0
     - RO
     - page in use (page 0 in bit 16), a pulse stamped with that page is in the pulse table
   * -
     -
     - 18
     - 0
     - RO
     - current page, stamped on new triggers
   * -
     -
     - 19
     - 0
     - RO
     - commit pending
   * -
     -
     - 20
     - 0
     - RO
     - shadow copy in progress
   * - 0x00000C
     - ``CONTROL``
     - 0
     - 0
     - RW
     - hold the processing domain in reset
   * -
     -
     - 1
     - 0
     - RW
     - hold the recorder domain in reset
   * -
     -
     - 4:2
     - 0
     - RW
     - hold ADC domain A, B, C in reset
   * -
     -
     - 8
     - 0
     - RW
     - accept triggers; while clear, every trigger is counted and lost with reason ``DISABLED``, or ``TABLE_FULL`` if the pulse table is full
   * - 0x000010
     - ``COMMIT``
     - 0
     - 0
     - W1P
     - copy the inactive page to the processing shadows, then stamp it on new triggers
   * - 0x000014
     - ``TRIG_COUNT``
     - 31:0
     - 0
     - RO
     - triggers seen since the Ethernet domain reset; the next trigger gets this sequence number
   * - 0x000018
     - ``RECORDED_COUNT``
     - 31:0
     - 0
     - RO
     - every sequence number below this value has been fully sent in a line or gap record
   * - 0x00001C
     - ``ALIGN_ANCHOR``
     - 7:0
     - 0x40
     - RW
     - anchor phase in 1/256 sample for rounding each chip's measured frame phase
   * -
     -
     - 31
     - 1
     - RW
     - auto: the first chip measured after this register's reset sets bits 7:0 and clears this bit. The learned anchor is right only for the phase given in Receive Image Specification, Chip alignment
   * - 0x000020
     - ``ADC_LATENCY``
     - 5:0
     - 0
     - RW
     - converter pipeline latency in samples, 0 to 19; a write above 19 returns ``RANGE`` and leaves the field unchanged
   * - 0x000024
     - ``COND_APPLY``
     - 0
     - 0
     - W1P
     - copy the conditioning coefficients to the processing shadows
   * - 0x000028
     - ``TRIG_DELAY``
     - 5:0
     - 0
     - RW
     - signed board delay correction of the trigger in samples, added to the stamped time
   * - 0x000030
     - ``SNAP_CTRL``
     - 0
     - 0
     - W1P
     - arm the calibration snapshot; it starts at the stamp of the next trigger plus ``SNAP_OFFSET``, and a trigger refused while ``CONTROL`` bit 8 is clear starts it too
   * -
     -
     - 1
     - 0
     - RW
     - source: 0 raw aligned samples, 1 conditioned samples
   * - 0x000034
     - ``SNAP_OFFSET``
     - 19:0
     - 0
     - RW
     - snapshot start in samples after the trigger
   * - 0x000038
     - ``SNAP_STATUS``
     - 0
     - 0
     - RO
     - snapshot complete
   * - 0x000040
     - ``MAC_HI``
     - 15:0
     - 0x0200
     - RW
     - station MAC address bits 47:32
   * - 0x000044
     - ``MAC_LO``
     - 31:0
     - 0x5A520001
     - RW
     - station MAC address bits 31:0
   * - 0x000048
     - ``IP_ADDR``
     - 31:0
     - 0xC0A80164
     - RW
     - station IPv4 address
   * - 0x00004C
     - ``UDP_PORT``
     - 15:0
     - 0x5A52
     - RW
     - register protocol port
   * - 0x000050
     - ``FRAMES_ACCEPTED``
     - 31:0
     - 0
     - RO
     - received frames taken as an ARP request or a register request (see Ethernet register protocol)
   * - 0x000054
     - ``FRAMES_DAMAGED``
     - 31:0
     - 0
     - RO
     - received frames dropped as damaged
   * - 0x000058
     - ``FRAMES_IGNORED``
     - 31:0
     - 0
     - RO
     - intact received frames dropped as not addressed to the image or not a valid request
   * - 0x00005C
     - ``FRAMES_RING_FULL``
     - 31:0
     - 0
     - RO
     - register requests dropped because the request ring had no room

Processing status (``proc_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads go through the register crossing and return ``NOT_READY`` while the
processing domain is in reset. All counters reset with ``proc_clk`` and
saturate.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Description
   * - 0x000100
     - ``SAMPLE_TIME``
     - 31:0
     - current sample time
   * - 0x000104
     - ``PULSES``
     - 5:0
     - pulses in the pulse table
   * -
     -
     - 15:8
     - buffer states, two bits a buffer: 0 free, 1 accumulating, 2 complete, 3 draining or clearing
   * - 0x000108
     - ``LINES_SENT``
     - 31:0
     - line records handed to the recorder
   * - 0x00010C
     - ``GAPS_SENT``
     - 31:0
     - sequence numbers named in gap records
   * - 0x000110 + 4c
     - ``CHIP_PHASE`` c
     - 15:0
     - last measured frame phase of chip c: the time from reference edge n to the first bit at the pins of the frame the chip counts as n, in 1/256 sample, modulo 256 samples. The chip counts its frames from the start of its ADC domain
   * -
     -
     - 23:16
     - read offset applied to chip c in samples
   * -
     -
     - 31:24
     - slips detected on chip c
   * - 0x000120
     - ``FAULTS``
     - 7:0
     - frame-lock losses, all chips
   * -
     -
     - 15:8
     - triggers lost to a full pulse table (``TABLE_FULL``), whatever ``CONTROL`` bit 8 says
   * -
     -
     - 23:16
     - lines lost for want of a buffer

Front end (``eth_clk`` control, ADC domain status)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base ``0x000200 + 0x40*c`` for chip c.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Reset
     - Access
     - Description
   * - 0x00
     - ``FE_CTRL``
     - 0
     - 0
     - W1P
     - train lane delays (sets the converter's test pattern over SPI, restores data output after)
   * -
     -
     - 1
     - 1
     - RW
     - train automatically after the ADC domain leaves reset (a reset that cuts a training before every lane has been moved to its chosen tap is followed by a training whatever this bit says)
   * - 0x04
     - ``FE_STATUS``
     - 0
     - 0
     - RO
     - training done
   * -
     -
     - 1
     - 0
     - RO
     - frame lock
   * -
     -
     - 11:8
     - 0
     - RO
     - bit slip chosen by word alignment (0 to 13)
   * - 0x08 + 4l
     - ``LANE_DELAY`` l
     - 6:0
     - 0 at configuration, kept through every reset
     - RO
     - delay taps chosen for lane l (0 to 7 data, 8 frame). The delay cell holds this tap whenever the chip is not training. During a training the cells are loaded and swept while this reads the last chosen tap.
   * - 0x30
     - ``SPI_CMD``
     - 23:0
     - 0
     - W1P
     - raw SPI frame to this chip's converter
   * - 0x34
     - ``SPI_RDATA``
     - 7:0
     - 0
     - RO
     - data byte of the last SPI read

Conditioning coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~

Base ``0x001000 + 0x40*e`` for element e (0 to 11), in ``eth_clk``. They act
after ``COND_APPLY``. All are RW with the reset value given.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
     - Reset
     - Format
   * - 0x00
     - ``DC``
     - I 29:16, Q 13:0
     - 0
     - signed 14-bit, ADC counts
   * - 0x04
     - ``BAL``
     - G 31:16, P 15:0
     - G 0x4000, P 0
     - signed 16-bit, 14 fraction bits
   * - 0x08 + 4k
     - ``EQ`` k (k = 0 to 5)
     - real 31:16, imaginary 15:0
     - tap 0 0x40000000, others 0
     - signed 16-bit, 14 fraction bits

Pages
~~~~~

Base ``0x002000 + 0x400*g`` for page g (0 or 1), in ``eth_clk``. A write to a
page that is current or in use returns ``BUSY``. All are RW, reset 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Description
   * - 0x000
     - ``LINE_START``
     - 19:0
     - elapsed time of line address 0, in samples
   * - 0x004
     - ``LINE_SAMPLES``
     - 13:0
     - line length in samples, 1 to 8,192
   * - 0x008
     - ``LINE_SPAN``
     - 19:0
     - elapsed time at which every window of the pulse closes by force
   * - 0x00C
     - ``ELEM_ENABLE``
     - 11:0
     - elements that take part; a disabled element has no window
   * - 0x100 + 0x10*e
     - ``WIN_OPEN`` e
     - 19:0
     - elapsed time at which element e's window opens
   * - 0x104 + 0x10*e
     - ``WIN_CLOSE`` e
     - 19:0
     - elapsed time at which it closes (the window is half-open)
   * - 0x108 + 0x10*e
     - ``WT_START`` e
     - 23:0
     - weight position at the opening sample
   * - 0x10C + 0x10*e
     - ``WT_STEP`` e
     - 23:0
     - weight position increment per sample

Weight tables
~~~~~~~~~~~~~

Table of element e, page g at ``0x010000 + 0x800*(2*e + g)``, 512 words,
written in ``eth_clk`` into a dual-clock EBR and read in ``proc_clk``. Each
word holds I in 31:16 and Q in 15:0, signed 16-bit with 14 fraction bits.
The page rule above applies. Reads return ``DECODE``, because the EBR's
``eth_clk`` port only writes.

Snapshots
~~~~~~~~~

Snapshot of element e at ``0x100000 + 0x800*e``, 512 words, RO, read in
``eth_clk``. Each word holds I in 29:16 and Q in 13:0 (raw source) or I in
31:16 and Q in 15:0 (conditioned source).

Flash
~~~~~

Base ``0x200000``, in ``eth_clk``. The flash map, the guard and the boot rules
are in the Receive Image Specification, Flash and boot.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Access
     - Description
   * - 0x000
     - ``FLASH_CMD``
     - 7:0
     - W1P
     - 1 read the page that holds ``FLASH_ADDR`` into ``FLASH_BUF``, 2 program that page from ``FLASH_BUF``, 3 erase the 64 KB sector that holds ``FLASH_ADDR``, 4 read the flash status register, 5 compute CRC-32 over ``FLASH_LEN`` bytes from ``FLASH_ADDR``. Zero does nothing, and other values fail.
   * - 0x004
     - ``FLASH_ADDR``
     - 23:0
     - RW
     - flash byte address
   * - 0x008
     - ``FLASH_LEN``
     - 23:0
     - RW
     - byte count for the CRC command
   * - 0x00C
     - ``FLASH_STATUS``
     - 0
     - RO
     - busy: a command, the selection scan, an append or a boot step runs
   * -
     -
     - 1
     - RO
     - last command failed: program or erase refused by the guard, unknown command, ``BOOT_CONFIRM`` or ``BOOT_TRIAL`` refused, append not read back, or a boot step of the golden image failed
   * -
     -
     - 2
     - RO
     - selection records read since the Ethernet reset
   * -
     -
     - 3
     - RO
     - a valid selection record is in force
   * -
     -
     - 5:4
     - RO
     - running slot (0 golden image or not known, 1 or 2)
   * -
     -
     - 7:6
     - RO
     - last confirmed slot of the record in force (0 none)
   * -
     -
     - 9:8
     - RO
     - trial slot of the record in force (0 none)
   * -
     -
     - 11:10
     - RO
     - trial state (0 none, 1 written, 2 attempted, 3 rejected)
   * -
     -
     - 12
     - RO
     - supervisor serviced (``supervisor_kick`` toggling)
   * -
     -
     - 13
     - RO
     - golden image only: a slot to boot failed its check. The image stays running unless the slot was a trial and the last confirmed slot boots instead.
   * -
     -
     - 23:16
     - RO
     - flash status register from the last read status command or status poll
   * - 0x010
     - ``FLASH_CRC``
     - 31:0
     - RO
     - result of the last CRC command (0 for a length of 0), or of the golden image's slot check
   * - 0x014
     - ``BOOT_CONFIRM``
     - 0
     - W1P
     - append the record that confirms the running slot. It fails unless the image is a slot image and the record in force holds a trial in state attempted.
   * - 0x018
     - ``BOOT_TRIAL``
     - 0
     - W1P
     - append a trial record in state written for the slot that holds ``FLASH_ADDR``, with ``FLASH_LEN`` and ``FLASH_CRC``. The conditions are listed below the table.
   * - 0x01C
     - ``REBOOT``
     - 31:0
     - WO
     - writing ``0x5EB00700`` drives ``reconfig_n`` low for 2\ :sup:`10` ``eth_clk`` cycles (8.2 us) at any time, busy or not. Other values are ignored.
   * - 0x040
     - ``BOOT_RECORD``
     - 8 words
     - RO
     - the selection record in force (zero without one), byte 0 in bits 31:24 of the first word
   * - 0x100
     - ``FLASH_BUF``
     - 64 words
     - RW
     - 256-byte page buffer, byte 0 in bits 31:24 of the first word

Writes to ``FLASH_CMD``, ``FLASH_ADDR``, ``FLASH_LEN``, ``FLASH_BUF``,
``BOOT_CONFIRM`` and ``BOOT_TRIAL`` while bit 0 is set return ``BUSY`` and
change nothing. Bit 0 is set from the Ethernet reset until the selection scan
is done, and in the golden image until its boot steps are done. The scan starts
only when the flash reports idle, so a reset that cuts an erase delays it until
the erase is done. Reads complete at any time. A write of 0 to ``BOOT_CONFIRM``
or ``BOOT_TRIAL`` does nothing. Bit 1 is cleared when the next command starts.

``BOOT_TRIAL`` fails unless all of these hold:

* the last command was a CRC command with ``FLASH_ADDR`` at the base of slot 1
  (0x400000) or slot 2 (0x800000) and ``FLASH_LEN`` from 1 to 0x400000;
* ``FLASH_ADDR`` and ``FLASH_LEN`` have not been written since;
* the slot is neither the last confirmed slot nor the running slot.

Selection records
~~~~~~~~~~~~~~~~~

A selection record is 32 bytes, written to flash with byte 0 first. Multi-byte
fields are big-endian. The rules for appending and choosing the record in force
are in the Receive Image Specification, Flash and boot.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - serial number, one more than the record in force when it was appended (1 without one)
   * - 4
     - format, 0xA5
   * - 5
     - last confirmed slot (0 none, 1 or 2)
   * - 6
     - trial slot (0 none, 1 or 2)
   * - 7
     - trial state (0 none, 1 written, 2 attempted, 3 rejected)
   * - 8 to 11
     - length of the last confirmed slot's image in bytes
   * - 12 to 15
     - CRC-32 of the last confirmed slot's image over that length
   * - 16 to 19
     - length of the trial image in bytes (0 without a trial)
   * - 20 to 23
     - CRC-32 of the trial image over that length (0 without a trial)
   * - 24 to 27
     - 0xFFFFFFFF
   * - 28 to 31
     - CRC-32 of bytes 0 to 27 (IEEE 802.3, as zlib computes it)

A record is valid when its format byte is 0xA5, bytes 5 and 6 are at most 2,
byte 7 is at most 3 and its CRC matches. Records sit at 32-byte positions from
the start of selection sector A (0xC00000) or B (0xC10000). The free position
of a sector is its first position that is all 0xFF bytes. Sector scanning
stops there, so a sector is read only as far as it is written, and a position
written after an all-0xFF position is never read.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Three partial sums (chips A, B, C) for one accumulator address in one sample
     - added at full width in the order A, B, C and saturated once, at the write; the result does not depend on the order
   * - Consecutive samples of one line
     - consecutive addresses, so no two read-add-write operations of one buffer meet on one address
   * - Drain read and clear of a buffer
     - the clear writes zero to an address after the drain has read it; the buffer is free only when the last address is cleared
   * - Host write to a page that is current or in use, including a weight table
     - ``BUSY``, nothing written
   * - Host write to the inactive page while a commit is pending
     - ``BUSY``
   * - Commit while a commit is pending
     - ``BUSY``, the pending commit completes
   * - Commit while the inactive page is still in use by pulses in flight
     - ``BUSY``
   * - Trigger on the cycle a commit takes effect
     - the trigger is stamped with the page current on the sample it is stamped at; the commit takes effect on a sample boundary
   * - Host access to a domain in reset, or during the first cycle after its reset ends and before its crossing reports ready
     - ``NOT_READY``, nothing written
   * - ``COND_APPLY`` while lines accumulate
     - the new coefficients act from one sample onwards; every line accumulating at that sample is flagged ``COND_CHANGE``
   * - Two windows of one element open on one sample (different pulses)
     - the older pulse takes the sample; the younger pulse's line is flagged ``OVERLAP``
   * - One window closing on the sample another opens, one element or two
     - windows are half-open, so the closing window does not take the sample and the opening one does
   * - Trigger while the pulse table is full
     - the pulse is lost and named in a gap record with reason ``TABLE_FULL``, whatever ``CONTROL`` bit 8 says
   * - Window opening while three lines accumulate or no buffer is free
     - the pulse's line is lost and named in a gap record with reason ``NO_BUFFER``
   * - Snapshot armed while one is running
     - the running snapshot restarts at the next trigger
   * - Two Ethernet requests in flight
     - served in arrival order, one at a time

Ethernet register protocol
--------------------------

The image answers ARP requests for ``IP_ADDR`` and IPv4 UDP datagrams sent to
``IP_ADDR`` on ``UDP_PORT``. It replies to the sender's MAC, IP address and
port. Frames with a bad FCS, a bad IPv4 header checksum or another destination
are dropped. The UDP checksum of a request is not checked and is sent as zero.
All fields are big-endian.

A request is a 4-byte header followed by commands. A reply has the same header
and one reply per command, in order.

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Request
     - Reply
   * - magic
     - 2
     - 0x5A52
     - 0x5A52
   * - tag
     - 2
     - chosen by the host
     - copied
   * - per command: op
     - 1
     - 1 read, 2 write, 3 read incrementing, 4 write incrementing
     - copied
   * - per command: count
     - 1
     - words, 1 to 255 (1 for ops 1 and 2)
     - copied
   * - per command: status
     - 1
     - zero
     - status of the first failing word, or ``OK``
   * - per command: done
     - 1
     - zero
     - words completed before the first failure
   * - per command: address
     - 4
     - byte address
     - copied
   * - per command: data
     - 4 x count
     - write data (ops 2 and 4)
     - read data (ops 1 and 3), zero after a failure

A request holds at most 1,400 bytes. A command stops at its first failing word.
A request with a bad magic is dropped without a reply.

Every frame that the PHY delivers is counted once, when it ends, in exactly
one of the four receive counters. The counters reset only with the Ethernet
domain and wrap at 2\ :sup:`32`. After an Ethernet reset they start again from
zero, so a read counts only the frames received since the domain left reset. A
request is counted before its commands run, so a read of ``FRAMES_ACCEPTED``
includes the frame that carries it.

.. list-table::
   :header-rows: 1

   * - Counter
     - Frames
   * - ``FRAMES_DAMAGED``
     - a receive error (``RX_ER`` with ``RX_DV``), a preamble byte other than 0x55 before the SFD, no SFD, a bad FCS, fewer than 64 bytes from destination MAC to FCS, more than 1,522 bytes, or a byte lost in the receive crossing
   * - ``FRAMES_RING_FULL``
     - an intact IPv4 UDP datagram to ``IP_ADDR`` and ``UDP_PORT`` with a good header checksum and a legal UDP length that found too little room in the request ring (1,024 words, of which a request takes its UDP length in words plus five), whatever its payload
   * - ``FRAMES_ACCEPTED``
     - an ARP request for ``IP_ADDR`` (broadcast or to the station MAC), or a register request that is answered
   * - ``FRAMES_IGNORED``
     - every other intact frame: another destination MAC, EtherType, IP address or port, an ARP frame that is not an Ethernet and IPv4 request, an IPv4 version other than 4 or a header below five words, a fragment, a protocol other than UDP, a bad IPv4 header checksum, a frame shorter than its IPv4 total length, a UDP length below 12, not a multiple of four, above 1,408 or beyond the IPv4 payload, a bad magic, an unknown op, an illegal count, a command cut short by the datagram end, or a reply that would exceed 1,472 bytes

Quick-look
----------

The upgrade image adds the quick-look registers and sends quick-look
datagrams. An image without the quick-look decodes none of these addresses and
answers them with ``DECODE``. The processing behind them is in the Receive
Image Specification, Quick-look path.

Quick-look registers
~~~~~~~~~~~~~~~~~~~~

The block takes 0x300000 to 0x30BFFF, above the flash controller's range
(0x200000 to 0x2FFFFF). The hub passes every access in the block to the
quick-look, which answers a hole with ``DECODE``, and answers ``DECODE`` itself
from 0x30C000 up. The registers are in ``eth_clk`` unless the table says otherwise.
``BUSY`` and ``RANGE`` have their meaning of Register bus, and ``BUSY`` also
answers a spectrum write while the quick-look is not idle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Reset
     - Access
     - Description
   * - 0x300000
     - ``QL_CONTROL``
     - 0
     - 0
     - RW
     - take line records into the quick-look
   * - 0x300004
     - ``QL_MULTILOOK``
     - 7:0
     - 1
     - RW
     - looks ``N``, lines summed into one group
   * -
     -
     - 9:8
     - 0
     - RW
     - adjacent range bins summed, ``B = 2**field`` (1, 2, 4 or 8). A write with ``N = 0`` or ``N x B > 31`` returns ``RANGE`` and leaves the register unchanged.
   * - 0x300008
     - ``QL_SCALE``
     - 5:0
     - 32
     - RW
     - compression shift ``S``
   * -
     -
     - 13:8
     - 14
     - RW
     - output shift ``OS``, 0 to 35. A write above 35 returns ``RANGE`` and leaves the register unchanged.
   * - 0x30000C
     - ``QL_STATUS``
     - 0
     - 0
     - RO
     - idle: the enable is clear, the processing domain has seen it, and no line is in decimation, in the engine or waiting to be scaled. It is also set while the enable is clear and the processing domain is in reset. Spectrum writes are accepted while it is set.
   * -
     -
     - 1
     - 0
     - RO
     - the sender owns the output buffer
   * - 0x300010
     - ``QL_DEST_MAC_HI``
     - 15:0
     - 0
     - RW
     - host MAC address bits 47:32
   * - 0x300014
     - ``QL_DEST_MAC_LO``
     - 31:0
     - 0
     - RW
     - host MAC address bits 31:0
   * - 0x300018
     - ``QL_DEST_IP``
     - 31:0
     - 0
     - RW
     - host IPv4 address
   * - 0x30001C
     - ``QL_DEST_PORT``
     - 15:0
     - 0x514C
     - RW
     - host UDP port
   * - 0x300020
     - ``QL_GROUPS_SENT``
     - 31:0
     - 0
     - RO
     - groups handed to the sender since the Ethernet reset
   * - 0x300024
     - ``QL_DATAGRAMS_SENT``
     - 31:0
     - 0
     - RO
     - datagrams sent since the Ethernet reset
   * - 0x300100
     - ``QL_LINES_TAKEN``
     - 31:0
     - 0
     - RO
     - ``proc_clk``: line records taken into the quick-look
   * - 0x300104
     - ``QL_LINES_SKIPPED``
     - 31:0
     - 0
     - RO
     - ``proc_clk``: line records skipped because the input buffer was full
   * - 0x300108
     - ``QL_GROUPS_DROPPED``
     - 31:0
     - 0
     - RO
     - ``proc_clk``: groups dropped because the sender still owned the output buffer
   * - 0x308000 + 4f
     - ``QL_SPECTRUM`` f
     - 31:0
     - none
     - WO
     - chirp spectrum of bin f (0 to 4,095), I in 31:16 and Q in 15:0, signed 16-bit

The three ``proc_clk`` counters are read through the register crossing, return
``NOT_READY`` while the processing domain is in reset, restart with it and
saturate. The two ``eth_clk`` counters wrap at 2\ :sup:`32`. ``QL_SPECTRUM`` is
written into a dual-clock EBR whose ``eth_clk`` port only writes, so a read
returns ``DECODE``. A write returns ``BUSY`` and changes nothing unless
``QL_STATUS`` bit 0 is set (Receive Image Specification, Chirp spectrum store).

Quick-look datagrams
~~~~~~~~~~~~~~~~~~~~

Each group leaves as ``ceil(bins / 512)`` IPv4 UDP datagrams to
``QL_DEST_MAC``, ``QL_DEST_IP`` and ``QL_DEST_PORT``, from ``MAC_HI`` and
``MAC_LO``, ``IP_ADDR`` and ``UDP_PORT``. The destination is read once, when
the group is handed to the sender. The image does not send ARP requests for
the host. The IPv4 header is that of a register reply (version 4, header
length 5, identification 0, don't fragment, TTL 64, protocol 17) and the UDP
checksum is zero. Segment ``s`` carries output bins ``512s`` to
``min(512s + 511, bins - 1)``, so its UDP payload is 40 bytes of header and
two bytes per bin, at most 1,064 bytes.

Every field is big-endian. The header is ten 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - magic, 0x514C
   * -
     - 15:8
     - format, 0x01
   * -
     - 7:0
     - header length in words, 10
   * - 1
     - 31:0
     - sequence number of the group's first line
   * - 2
     - 31:0
     - trigger time of the first line (its line record word 2)
   * - 3
     - 31:16
     - OR of the flags of the group's lines (line record word 3 bits 31:16)
   * -
     - 11:8
     - reason the group closed (below)
   * -
     - 0
     - page of the group's lines
   * - 4
     - 31:16
     - lines summed, 1 to ``N``
   * -
     - 15:0
     - lines skipped between the previous group's last line and this group's first (saturating)
   * - 5
     - 31:16
     - group number, ``QL_GROUPS_SENT`` before the group was handed over, modulo 2\ :sup:`16`, so the first group after an Ethernet reset is 0
   * -
     - 15:8
     - segment index, from 0
   * -
     - 7:0
     - segment count
   * - 6
     - 31:0
     - ``LINE_START`` of the group's lines (line record word 7)
   * - 7
     - 29:16
     - ``LINE_SAMPLES`` of the group's lines (8,192 is 0x2000)
   * -
     - 5:0
     - ``TRIG_DELAY`` in force at the group's triggers
   * - 8
     - 31:16
     - output bins of the group, ``ceil(ceil(LINE_SAMPLES / 4) / B)``
   * -
     - 15:8
     - looks ``N``
   * -
     - 7:0
     - bins summed ``B``
   * - 9
     - 21:16
     - compression shift ``S``
   * -
     - 5:0
     - output shift ``OS``

Byte ``40 + 2i`` and the byte after it hold output bin ``512s + i`` as an
unsigned 16-bit value, ``min(65,535, rnd(sum, OS))`` of the group's sum.
Output bin ``m`` covers range bins ``mB`` to ``mB + B - 1``, and range bin
``b`` is line address ``4b``.

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - The group closed because
   * - 0
     - ``COMPLETE``
     - it holds ``N`` lines
   * - 1
     - ``LINE_SETUP``
     - the next line has another page, ``LINE_START``, ``LINE_SAMPLES`` or ``TRIG_DELAY``
   * - 2
     - ``GAP``
     - a gap record followed
   * - 3
     - ``SKIPPED``
     - the next line was skipped
   * - 4
     - ``SETTINGS``
     - ``QL_MULTILOOK`` or ``QL_SCALE`` was changed
   * - 5
     - ``DISABLED``
     - ``QL_CONTROL`` bit 0 was cleared

A group has consecutive sequence numbers, from word 1 to word 1 plus word 4
bits 31:16 less one. A host that keeps the last sequence number of each group
sees every line the quick-look did not report as a gap before the next group.
Such a line was lost to a gap record, skipped, taken while the group was cut
by a processing reset, in a dropped group, or recorded while the quick-look
was disabled. A missing group number shows a datagram lost after the image.

Quick-look requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Spectrum write while ``QL_CONTROL`` bit 0 is set, or before ``QL_STATUS`` bit 0 is set after it was cleared
     - ``BUSY``, nothing written
   * - ``QL_MULTILOOK`` or ``QL_SCALE`` changed while a group is open
     - the group closes when the change reaches ``proc_clk`` (reason 4), and lines taken before it keep the group's values
   * - ``QL_CONTROL`` bit 0 cleared while a line is in decimation or in the engine
     - the line is finished and its group sent (reason 5)
   * - Line record at the tap while a line waits for the busy engine
     - skipped, counted in ``QL_LINES_SKIPPED``
   * - Group ready while the sender owns the output buffer
     - dropped, counted in ``QL_GROUPS_DROPPED``
   * - Register reply and quick-look frame ready together
     - the reply is sent first, and neither frame is cut
   * - Destination registers written while a group is being sent
     - every datagram of the group uses the values read at its hand-over

Recorder link
-------------

Two lanes carry 8b/10b symbols (IEEE 802.3 clause 36 code, running disparity
negative after reset, bit ``a`` first) at 600 Mb/s. ``rec_clk`` is a 300 MHz
forwarded clock with one lane bit per edge, edge-aligned with the lanes, and
bit ``a`` of every symbol starts at a rising edge of ``rec_clk``. The recorder
samples a quarter clock period after each edge (Receive Image Specification,
Recorder output timing). The lanes are striped by byte: each 32-bit word is
sent as two symbol pairs, bits 31:24 on lane 0 and 23:16 on lane 1 first, then
15:8 on lane 0 and 7:0 on lane 1.

.. list-table::
   :header-rows: 1

   * - Symbol pair
     - Code on both lanes
     - Meaning
   * - idle
     - K28.5
     - between records, at least two pairs between records
   * - start
     - K27.7
     - first pair of a record, followed by header word 0
   * - end
     - K29.7
     - follows the CRC word
   * - abort
     - K30.7
     - the record is cut off (drain flushed by a reset); the receiver discards it. While the recorder domain is held in reset, ``rec_clk`` and the lanes carry no valid code. After each release the link sends two idle pairs and then one abort pair, whether or not a record was cut

The code of one symbol is formed by ``enc_8b10b`` (``rtl/link/``), which is
combinational:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``data``
     - 8
     - in
     - byte, bits HGFEDCBA in 7:0
   * - ``k``
     - 1
     - in
     - 1 for a control symbol
   * - ``rd_in``
     - 1
     - in
     - running disparity before the symbol, 0 negative, 1 positive
   * - ``code``
     - 10
     - out
     - symbol abcdei fghj, bit ``a`` in ``code[9]`` and sent first
   * - ``rd_out``
     - 1
     - out
     - running disparity after the symbol, coded as ``rd_in``

A record is a header, a payload for line records, and a CRC-32 word. The CRC is
the IEEE 802.3 CRC-32 (reflected, initial value 0xFFFFFFFF, final inversion,
as computed by zlib) over every byte of the record from header word 0 through
the last payload word, in link order. The CRC value is sent as a word, bits
31:24 first.

Line record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - type, 0x4C
   * -
     - 23:16
     - format, 0x01
   * -
     - 15:0
     - header length in words, 8
   * - 1
     - 31:0
     - sequence number
   * - 2
     - 31:0
     - trigger time, the pulse's stamp including ``TRIG_DELAY`` (Receive Image Specification, Sample timing), low 32 bits
   * - 3
     - 31:16
     - flags (below)
   * -
     - 0
     - page
   * - 4
     - 27:16
     - elements that contributed at least one sample
   * -
     - 13:0
     - payload length in words (``LINE_SAMPLES``; 8,192 is sent as 0x2000)
   * - 5
     - 31:16
     - window samples dropped before address 0 (saturating)
   * -
     - 15:0
     - window samples dropped at or beyond ``LINE_SAMPLES`` (saturating)
   * - 6
     - 15:0
     - words saturated in the accumulator (saturating)
   * - 7
     - 31:0
     - line start (``LINE_START`` of the page)
   * - 8 onward
     - 31:16, 15:0
     - I and Q of address 0, 1, and so on, signed 16-bit

.. list-table::
   :header-rows: 1

   * - Flag bit (word 3)
     - Name
     - Set when
   * - 16, 17, 18
     - ``CHIP_A``, ``CHIP_B``, ``CHIP_C``
     - a window of one of the chip's elements was open or due while the chip was out of alignment, or while a slip on it went undetected
   * - 19
     - ``COND_CHANGE``
     - conditioning coefficients changed while the line accumulated
   * - 20
     - ``SATURATED``
     - word 6 is not zero
   * - 21
     - ``LATE_OPEN``
     - a window opened after its programmed time
   * - 22
     - ``OVERLAP``
     - an element served an older pulse while this pulse's window was open
   * - 23
     - ``SKIPPED``
     - an element's window never opened before it closed
   * - 24
     - ``EMPTY``
     - no window opened; the payload is zero and no buffer was used

The payload of a line with any of ``CHIP_A``, ``CHIP_B``, ``CHIP_C`` or
``COND_CHANGE`` set is not compared by the testbench, because its content
depends on when the hardware detected the event. For the same reason words
4 to 6 of its header (contributing elements, dropped and saturated counts) are
not compared either. Its other header words are compared.

Word 2 carries the image's own sample time, whose origin is set when the
processing domain leaves reset. The testbench therefore compares word 2 up
to one constant offset per processing epoch (from one resume token to the
next): the first line record of the epoch sets the offset and every later
line record of the epoch must match the model's value plus that offset. The
CRC of a line record is checked for validity rather than compared, because
it covers word 2.

Gap record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - type, 0x47
   * -
     - 23:16
     - format, 0x01
   * -
     - 15:0
     - header length in words, 4
   * - 1
     - 31:0
     - first lost sequence number
   * - 2
     - 31:0
     - number of lost sequence numbers
   * - 3
     - 7:0
     - reason: 1 ``NO_BUFFER``, 2 ``TABLE_FULL``, 3 ``REFERENCE_LOSS``, 4 ``PROC_RESET``, 5 ``DISABLED``

Scene files
-----------

A scene is described by ``tests/cases/<scene>.json``, written by the scene
generator. The model expands it into a folder of plain files that the
testbench reads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``samples.hex``
     - one line per sample ``n`` from 0: 84 hex digits, the 24 14-bit values of element 0 I, element 0 Q, element 1 I, and so on to element 11 Q, most significant first
   * - ``events.txt``
     - one event per line, ``<sample> <kind> <arguments>``, in sample order (below)
   * - ``expected.txt``
     - one record per line: ``L`` or ``G``, then ``full`` or ``header``, then every word of the record including the CRC as 8 hex digits
   * - ``snapshots.txt``
     - one line per element of every snapshot that completes: the arm number (arms of ``SNAP_CTRL`` bit 0 counted from 0), the source, the element, then the 512 words as 8 hex digits
   * - ``adc.txt``
     - ``key value`` lines for the ADC model: ``latency``, ``skew_ps_a``, ``skew_ps_b``, ``skew_ps_c``, ``start_phase_a`` to ``_c`` (bit-clock edges before the first frame), ``drift_ps`` (peak slow drift), ``seed``, and optionally ``lane_spread_ps`` (lane offsets are drawn within this, 80 if absent) and ``lane_extremes`` (1 puts one data lane of each chip at each end of the spread)
   * - ``plusargs.txt``
     - simulator plusargs the scene needs, one a line (for example ``+pll_relock_us=15000``)

.. list-table::
   :header-rows: 1

   * - Event
     - Arguments
     - Action at reference edge ``sample``
   * - ``trig``
     -
     - assert the trigger for one reference period
   * - ``wr``
     - address, data, expected status (hex)
     - register write, status compared; the testbench waits for it to complete before the next bus event
   * - ``rd``
     - address, expected data, expected status, and optionally a mask (hex)
     - register read, compared under the mask (all ones if absent). A ``LANE_DELAY`` read is also compared with the tap its delay cell holds, so a scene reads it only while the chip is not training
   * - ``ref_loss``
     - duration in samples
     - stop the reference and with it the sample clocks of the ADCs
   * - ``fco_loss``
     - chip (``a``, ``b`` or ``c``), duration in samples
     - corrupt the chip's frame lane
   * - ``sclk_stop``
     - chip (``a``, ``b`` or ``c``), duration in samples, bit-clock edges before the first frame after it (0 to 13)
     - stop the chip's bit clock and with it the frame and data lanes, which hold their levels, for every frame due at the pins within the duration. The clock comes back the given number of edges before the next frame, so the divider and the word boundary start at a new phase
   * - ``slip``
     - chip (``a``, ``b`` or ``c``)
     - the chip's converter misses the sample-clock edge ``sample``: that conversion is lost, the frames still in its pipeline leave one period late, and later conversions leave on time
   * - ``reset``
     - domain (``proc``, ``rec``, ``adc_a``, ``adc_b``, ``adc_c``, ``eth``), duration in samples, and optionally a record place and a wait in samples
     - hold that domain in reset through ``CONTROL`` for the duration; ``eth`` stops ``clk_25m`` instead, because only the Ethernet PLL resets that domain. With a record place ``k``, the reset is made the wait after the ``k``-th record (from 0) has started at the recorder, and ``sample`` is the earliest time that can be
   * - ``training``
     - chip (``a``, ``b`` or ``c``)
     - check that the chip is inside a training, with at least one delay cell away from the tap its ``LANE_DELAY`` reads. A scene puts it beside a ``reset`` meant to cut a training, so that a change of the training's timing cannot move the reset out of it unnoticed
   * - ``first``
     - domain, ``rd`` or ``wr``, address, data, mask, expected status (hex)
     - a register access driven on the edge that ends the domain's own reset after the last ``reset`` event of that domain; read data is compared under the mask. The accesses of one reset follow each other in file order, and ``sample`` only orders them
   * - ``cut``
     - as ``first``
     - the same on the edge that starts the domain's reset, or as soon as the ``CONTROL`` write has left the register port
   * - ``end``
     -
     - stop after the expected records have arrived or this sample passes
