Release 1.0 of the Receive Image (draft)
========================================

Release 1.0 is the first shipping receive image of the SweepSAR digital
beamformer on the LFE5U-85F (speed grade 8, CABGA756). It captures twelve feed
elements from three octal ADCs, conditions each element, gates it with a
window on a host-loaded schedule, weights it and sums it into range lines of
up to 8,192 samples in four line accumulators. Lines leave on two 8b/10b
recorder lanes at 600 Mb/s. Gigabit Ethernet carries the register bus,
calibration snapshots and flash updates, and a golden image in flash boots the
confirmed slot.

This draft quotes the runs of record named below. Every figure names its run
and commit, and the figures of the release run replace them in the final
note. The quick-look range compression and the wide-swath lines of the field
upgrade are not part of this release.

What is met
-----------

* Every unit exists at full count and width, lints clean and synthesizes
  with Yosys. On 4bf057c that gives 31,794 LUT4, 7,587 CCU2C, 51,604
  registers, 605 DPR16X4, 117 DP16KD, 101 MULT18X18D, 3 EHXPLLL, 4 CLKDIVF and
  10 DCCA, and a934717 adds one DCCA. Every port has a pin, bank and I/O standard that ``make pinplan``
  checks against the Trellis database.
* Every unit meets its out-of-context target, a third above each of its
  clocks, on 4bf057c (*Release run of 4bf057c*, 20 of 20 units).
* The twenty-three short scenes pass bit-exactly at top level in CI, and all
  twenty-three full-length scenes pass on 4bf057c (*Release run of 4bf057c*). They include resets of each of the six
  clock domains in traffic, a converter's bit clock stopping, slips, frame
  loss, reference dropout and saturation.
* Registers, snapshots and fault frames are served over RGMII. Three short
  scenes run over Ethernet bit-exactly, thirty-nine kinds of bad or odd frame are
  dropped or answered as the Receive Image Interface gives, the four receive
  counters match the testbench's count, and all twelve snapshots match the
  model.
* Flash update and boot are built: selection records in two alternating
  sectors, ``BOOT_TRIAL``, ``BOOT_CONFIRM``, ``REBOOT`` on ``reconfig_n``,
  slot guards and a golden build that applies the boot rules.
  ``make flash-update-full`` cuts power after every SPI command of an update
  and of an update into a full sector, and after each cut the boot model and
  the golden build select the previous confirmed image (777 of 777 cases on
  4bf057c, release run). ``supervisor_kick`` is checked at its
  pin.
* Design review U11 is fixed. All 316 points of the full alignment sweep pass
  (4bf057c, release run). U13 is fixed: an ADC domain leaves reset only after 2 us of live
  bit clock.
* The recorder output timing budget closes on data-sheet and assumed figures,
  with 0.253 ns of setup margin and 0.087 ns of hold margin.
* ``ADC_LATENCY`` above 19 returns ``RANGE`` (design review T1). A reference
  loss at 2.5 kHz gives the first line at pulse 3 with the testbench relock
  time and at pulse 40 with the assumed 15 ms (``make ref-lock`` on 4bf057c,
  release run).
* ``points_short`` passes on the synthesized netlist with the ECP5 cell
  models, 11 of 11 records (4bf057c, release run), and a planted
  multiplier fault fails it. No output of ``sweepsar_top`` is X or Z after
  reset in Icarus. Line coverage of ``rtl/`` is 99.1 % on 4bf057c (4,202 of
  4,242 lines, release bar 90 %), with every uncovered line classified.
* CI plants six faults and catches each, and every check of the top-level
  testbench, the crossing FIFO bench and the marker check has a planted case
  that must fail. The CI stage of the release run passed on 4bf057c.

Place and route
---------------

Every clock and the three domain resets reach their loads over ten global
networks, and the flow names the buffers so that nextpnr gives each one a
network (design review U16 and U17). The release run of 4bf057c met the release
bar for the golden image: its committed seed 4 and seed 2 pass every check of
``make pnr``, seed 4 with proc_clk at 98.4 MHz, eth_clk at 136.4, rec_sclk at
187.4 and the ADC clocks at 155.0 to 177.7 MHz. Every clock of the slot image
is met on all four seeds, but its committed seed 4 fails the reset-net check
on the recorder FIFO's read reset, 5.25 ns against 4.00 (*Release run of
4bf057c*, design review U19). a934717 puts that reset on a global network. The
release needs a release run of one commit that meets the bar for both images.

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

* No single commit has yet met the release bar for both images in one release
  run (Place and route).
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
* Router1 took up to 6,795 s on one seed of the release run of 4bf057c, and a
  seed not finished after 9,000 s counts as not clean.
