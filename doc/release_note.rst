Release 1.0 of the Receive Image
================================

Release 1.0 is the first shipping receive image of the SweepSAR digital
beamformer on the LFE5U-85F (speed grade 8, CABGA756). It captures twelve feed
elements from three octal ADCs, conditions each element, gates it with a
window on a host-loaded schedule, weights it and sums it into range lines of
up to 8,192 samples in four line accumulators. Lines leave on two 8b/10b
recorder lanes at 600 Mb/s. Gigabit Ethernet carries the register bus,
calibration snapshots and flash updates, and a golden image in flash boots the
confirmed slot.

Release 1.0 is commit 42fb76f. Its figures come from the release run of
that commit (run record *Release run of 42fb76f: Release 1.0*), which rebuilt
every result from committed files in a clean clone. The quick-look range
compression and the wide-swath lines of the field upgrade are not part of
this release.

What is met
-----------

* Every unit exists at full count and width, lints clean and synthesizes
  with Yosys (31,732 LUT4, 7,586 CCU2C, 52,478 registers, 605 DPR16X4, 117
  DP16KD, 101 MULT18X18D, 3 EHXPLLL, 4 CLKDIVF and 11 DCCA). Every port has a
  pin, bank and I/O standard that ``make pinplan`` checks against the Trellis
  database.
* Both images meet the release bar: the committed seed 4 and at least one
  other seed of each pass every check of ``make pnr`` (every clock, hold,
  every net routed, marker spread, reset nets, edge clocks). Slot seeds 4, 2
  and 3 and golden seeds 4, 1, 2 and 3 are clean.

  .. list-table::
     :header-rows: 1

     * - Clock
       - Target (MHz)
       - Slot seed 4
       - Golden seed 4
       - Worst clean seed
     * - ``proc_clk``
       - 90
       - 97.6
       - 104.5
       - 97.6
     * - ``eth_clk``
       - 125
       - 135.7
       - 131.2
       - 125.4
     * - ``rec_sclk``
       - 150
       - 189.1
       - 152.8
       - 151.7
     * - ADC A, B, C
       - 105
       - 159.5, 169.9, 153.6
       - 172.2, 171.1, 168.1
       - 143.4

* Every unit meets its out-of-context target, a third above each of its
  clocks (21 of 21 units).
* The twenty-three short scenes pass bit-exactly at top level in CI, and all
  twenty-three full-length scenes pass. They include resets of each of the six
  clock domains in traffic, a converter's bit clock stopping, slips, frame
  loss, reference dropout and saturation.
* Registers, snapshots and fault frames are served over RGMII. Four short
  scenes run over Ethernet bit-exactly, thirty-nine kinds of bad or odd frame are
  dropped or answered as the Receive Image Interface gives, the four receive
  counters match the testbench's count before and after an Ethernet-domain
  reset, and all twelve snapshots match the model.
* Flash update and boot are built: selection records in two alternating
  sectors, ``BOOT_TRIAL``, ``BOOT_CONFIRM``, ``REBOOT`` on ``reconfig_n``,
  slot guards and a golden build that applies the boot rules.
  ``make flash-update-full`` cuts power after every SPI command of an update
  and of an update into a full sector, and after each cut the boot model and
  the golden build select the previous confirmed image (777 of 777 cases).
  The golden build at top level boots slot 1 from the production flash image
  of this release without writing it, and a corrupted slot 1 is caught (4 of
  4).
* All 316 points of the full alignment sweep pass (design review U11). An ADC
  domain leaves reset only after 2 us of live bit clock (U13).
* The recorder output timing budget closes on data-sheet and assumed figures,
  with 0.253 ns of setup margin and 0.087 ns of hold margin.
* ``ADC_LATENCY`` above 19 returns ``RANGE`` (design review T1). A reference
  loss at 2.5 kHz gives the first line at pulse 3 with the testbench relock
  time and at pulse 40 with the assumed 15 ms (2 of 2).
* ``points_short`` passes on the synthesized netlist with the ECP5 cell
  models, 11 of 11 records, and a planted multiplier fault fails it. No output
  of ``sweepsar_top`` is X or Z after reset in Icarus. Line coverage of
  ``rtl/`` is 99.1 % (4,242 of 4,282 lines, release bar 90 %), with every
  uncovered line classified.
* CI plants six faults and catches each, and every check of the top-level
  testbench, the crossing FIFO bench and the marker check has a planted case
  that must fail.

Packed files
------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - SHA-256
   * - ``sweepsar_golden.bit``
     - golden seed 4, next address 0xC20000
     - ``91e3ab523b36fcdfa6be05eab179cddb27a0fde2337f9f99aafc10d02b258fb6``
   * - ``sweepsar_slot.bit``
     - slot seed 4, next address 0
     - ``4fcfebd92246fa4c9ca0239f1b881eea9700ba4bb6bb0832f8f054c7f7f663db``
   * - ``sweepsar_flash.bin``
     - golden image, slot 1, selection records, launch sector
     - ``d5fad8f1abc2985c4b16ae4c704fd27c911e26a8a8450895e83759c1a69e318e``

Both bitstreams are compressed and set for fast read at a 38.8 MHz master
clock, and ``scripts/check_bitstream.py`` reads these settings and the next
address back from each file. ``make release`` on 42fb76f rebuilds the same
files, because nextpnr is deterministic for a given netlist, seed and version.

Building and programming
------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - lint, pin plan, model and flow tests, unit testbenches, short scenes, reset and flash checks, synthesis, pack and planted faults
   * - ``make release``
     - ``make ci`` plus place and route on four seeds, unit timing, full scenes, every flash cut, the reference-loss scenes, the netlist smoke test and line coverage with its 90 % bar
   * - ``make bitstreams``
     - ``build/release/sweepsar_golden.bit`` and ``build/release/sweepsar_slot.bit``
   * - ``make flash-image``
     - ``build/release/sweepsar_flash.bin``, the production flash image
   * - ``python3 scripts/release_summary.py``
     - ``doc/resource_timing.rst`` from the release seeds of both images

The flash image holds the golden image at 0, the slot image as slot 1 at
0x400000, initial selection records naming slot 1 confirmed, and the launch
sector. On the ground it is written from address 0 with any SPI programmer
after a full erase. In the field, ``sweepsar_slot.bit`` is sent over Ethernet
into the free slot, checked, booted as a trial and confirmed by the host. The
steps, the checks and the behaviour on power loss are in Flash Layout and
Programming, and the clocks and resets in the Clock and Reset Plan.

Known limitations
-----------------

* Slot seed 1 misses eth_clk at 118.8 MHz on the status crossing's request
  decision (design review U24). The clock start-up's reset synchronizer can
  be drawn to the driver of its set, which put one reset net over its bound
  on a seed of an earlier netlist (U23); no seed of this release has one.
  Both fixes change the netlist and follow this release.
* RGMII receive timing closes only for an ``eth_rxc`` insertion delay of
  0.905 to 2.803 ns with the PHY strapped without receive delay. At the
  assumed 3.0 ns, hold is 0.197 ns short (design review U15). The
  ``eth_txc`` duty cycle can leave the RGMII 45 to 55 % window by 1.25 % on
  assumed PLL and driver figures.
* The image uses seven of the eight global networks that the flow can route
  with loads other than clocks (a934717), so the field upgrade can add one
  (Receive Image Specification, Clocks).
* The reference reaches the processing PLL over general routing. The trigger
  budget assumes 1.0 to 5.0 ns for that route until it is read from a routed
  run, and the jitter the route adds at the PLL input is not bounded.
* eth_clk and rec_sclk margins are thin on some seeds, where a single net is
  drawn across the die by a pad or a far reader (design review U18).
* nextpnr models no clock insertion delay and no clock-to-output timing. The
  left-right insertion part of the alignment budget and the recorder output
  budget are not read from the routed design, and the recorder budget rests on
  assumed figures for the recorder's window, board skew, duty cycle and PLL
  jitter.
* No floorplan is committed. In run H 36 % of the logic cells, 44 % of the
  EBR and 35 % of the multipliers were free for the quick-look path. The design uses
  more than the customer's 42,600-LUT estimate.
* The boot scheme rests on assumed configuration-engine features and an
  assumed launch-sector jump (design review T5), and the 0.54 s supervisor
  period of the real build is not simulated.
* The PLL lock time is assumed to be 15 ms. Recovery within ten pulses holds
  only for a lock time up to 3.0 ms (first line) or 3.7 ms (alignment
  resumed), and with 15 ms the first line after a reference loss is pulse 40.
* A recorder reset also resets the processing domain, and the Ethernet domain
  is reset only by its PLL.
* An ``ADC_LATENCY`` above 19 cannot be aligned. ``TRIG_DELAY`` values from
  -32 to -24 act as -23. A chip more than half a sample from the anchor aligns
  one sample off without a flag.
* A conditioning write during a copy and an ``SPI_CMD`` write can take about
  3.1 us, beyond the 64-sample access bound. A register reply over 1,472
  bytes, a runt or oversize frame, a request over 1,400 bytes and an unknown
  op are dropped without a reply, and no register counts dropped frames.
* A flash that never clears its busy bit holds the flash controller busy.
* Simulation uses the behavioural branches of the registered multiplier and
  the drain FIFO's DP16KD, which only the netlist smoke test exercises as
  primitives. The four-state run uses the Yosys elaboration, and line coverage
  counts procedural statements only.
* A byte lost in the receive crossing is not reached, and the testbench does
  not predict which request finds the ring full. MDIO is held in tristate,
  because the PHYs are strapped.
* Router1 took up to 7,435 s on a seed of this release, and a seed not
  finished after 9,000 s counts as not clean.
