# SweepSAR Receive Image

Receive image of a spaceborne SweepSAR digital beamformer on a Lattice LFE5U-85F (speed grade 8, CABGA756), closed at 90 MHz. Twelve feed elements arrive from three octal ADCs over LVDS. Each element is conditioned, gated by a window on a host-loaded schedule, weighted and summed into range lines of up to 8,192 samples in four line accumulators. Lines leave on two 8b/10b recorder lanes, and Gigabit Ethernet carries the register bus, calibration snapshots and flash updates. The field upgrade adds a quick-look path that compresses, detects and sums the recorded lines and sends them to a host as UDP datagrams.

The design is described in the Receive Image Specification and the Receive Image Interface, and the review findings with the tests that cover them are in the Design Review. The pin and bank table (generated from the LPF), the clock and reset plan, the flash layout and programming procedure, the Release 1.0 note and the resource and timing summary of its release run are also in `doc/`.

## Build and test

The test command is

    make ci

It lints the RTL, checks the pin plan against the Trellis database, runs the model and flow unit tests (including a small place and route that must show hold violations), runs every unit testbench, runs the short scenes through the top-level testbench in Verilator (four of them over Ethernet, with fault frames, receive counters, an Ethernet-domain reset and snapshot readout, and `quicklook_short` with its datagrams compared at the PHY), runs the reset and set-up checks with planted wrong expectations, runs the flash update with power cuts, runs the golden build at top level on a production flash image made from small stand-in parts, checks in Icarus that no output of `sweepsar_top` is unknown after reset, synthesizes the whole design with Yosys, checks that every synchronizer's first flop is fed straight from a flop, a documented pad or a PLL's lock output (`scripts/check_sync_inputs.py`), packs it with nextpnr-ecp5 and runs the planted-fault checks. `.ci/run` installs the Python packages and calls it.

Full-size results are rebuilt from committed files by

    make release

which runs `scripts/release_run.py` in four chains side by side: CI (in a build folder of its own) with the alignment sweep; place and route of the slot and golden images on four seeds each, then the files made from them; the flash update; and unit timing out of context with the scenes, the netlist run and coverage. Together they run the full-length scenes, the flash update cut after every SPI command, the reference loss at both PLL lock times, the full alignment sweep, the points scene on the synthesized netlist and line coverage with its 90 % bar and its list of causes, then both packed bitstreams with their settings read back, the production flash image, the golden build on it and the resource and timing summary. Each stage's result and run time go to `build/release/stages.md`. `build/` may be a link to a cache folder; each stage is redone only when the content of its inputs changes.

Other entry points:

| Command | What it does |
|---|---|
| `python3 -m model.scenes make --form all` | regenerates the scene descriptions in `tests/cases/` |
| `python3 -m model.scenes expand tests/cases/points_short.json build/scenes/points_short` | writes a scene's samples, events and expected records |
| `python3 scripts/run_scene.py --build build/sim build/scenes/points_short` | runs expanded scenes in the top-level testbench (`--coverage`, `--trace`, `--bus eth`, `--cases`, `--parallel`); it builds with `SIMULATION`, which shortens the PHY reset and the `supervisor_kick` period |
| `make unit-<unit>` | one unit's own testbench (link, eth, dsp, ctrl, align, line, frontend); ctrl also runs the SBY proof of the status crossing's answer tag and its planted case (`tb/unit/ctrl/README.md`) |
| `make unit-cdc` | the crossing FIFO at its three sizes on drawn clocks, with resets of either side in traffic and while full, and six planted faults that must fail |
| `make unit-quicklook`, `make unit-quicklook-engine`, `make unit-quicklook-group`, `make unit-quicklook-regs`, `make unit-quicklook-sender` | the quick-look decimator, transform engine, group unit, register block and datagram sender of the field upgrade against the model (`decimate`, `compress`, the groups, headers, drops and counters of `QuickLook`, and its register outcomes with the spectrum `BUSY` rule of design review Q3 on drifting clocks), bit-exactly, with planted faults that must fail and `--mutants` for one-line RTL faults (README of each bench under `tb/unit/`); all five run in `make unit`, and `make unit-quicklook-sender-long` (release only) adds 66,000 sender groups past the group number wrap |
| `make align-full` | the full chip-alignment sweep (316 points, about 25 minutes) |
| `make sim-planted` | the reset, eye, converter set-up and bit-clock stop checks on scenes with planted wrong expectations, the receive counters after the Ethernet reset (over Ethernet), and the bit-clock stop scene on the clock start-up of c81d779 (`tests/cases/plants`), which must fail |
| `make sim-quicklook` | the quick-look scenes of design review Q1 (full scale at 31 x 1 and 3 x 8, about eight minutes), Q2 (a commit inside a group of four), Q3 (a spectrum write refused after a disable, then a reload with another chirp) and Q4 (a processing reset cutting a group of four) and a group holding a `COND_CHANGE` line, about three minutes each, `points_short` and `slip_short` with the quick-look on, and four plants that must fail (a wrong flag in a header-only datagram, another spectrum preloaded, an engine pass and a hand-over one cycle longer than the RTL's); `quicklook_short` runs in `make sim` |
| `python3 -m model.scenes expand --quicklook tests/cases/points_short.json build/scenes/points_short_ql` | a scene with the quick-look on in its default setup (one look, the spectrum of its chirp preloaded by the testbench); its datagrams are predicted after the run from the tap times in `ql_taps.txt`, and each `line_done`, `engine_start`, `out_last` and hand-over in `ql_timeline.txt` must come in the model's cycle |
| `make sim-quicklook-on` | every shipping short scene with the quick-look on, and the Ethernet reset of `reset_eth_short` planted away from the expectation, which must fail (release only, about 18 minutes) |
| `make flash-update`, `make flash-update-full` | the flash update at top level, cut after one SPI command of each kind or after every one, with the boot model and the golden build on each cut and `supervisor_kick` checked at its pin (`--bus eth` on `scripts/flash_update.py` for the Ethernet path) |
| `make ref-lock` | a reference loss at 2.5 kHz with the testbench and the assumed data-sheet PLL relock time (about 10 minutes) |
| `make four-state` | Icarus run of `sweepsar_top` from reset that fails on an unknown output, `supervisor_kick` included, with two planted faults (`eth_rst_n` and `supervisor_kick` left out of reset) that must fail on their output |
| `make sync-inputs` | reads the synthesized netlist and fails when the first flop of a level, marker or reset synchronizer takes its D input from anything but a flop, the trigger pad, a constant or a PLL's lock output (`scripts/check_sync_inputs.py`; its flow tests include netlists that must fail). The asynchronous clear of a reset synchronizer is not checked: it may be an OR of reset requests, whose glitch can only assert the reset early or release it for less than a cycle, which the chain's synchronous release covers |
| `make netlist-smoke` | `points_short` on the synthesized netlist with the ECP5 cell models, with a planted multiplier fault |
| `make coverage` | line coverage of `rtl/` over the unit testbenches and short scenes, uncovered lines by file in `build/coverage/report.txt` (`COVERAGE_MIN=90` fails below the bar) |
| `make pnr SEED=n [IMAGE=golden\|upgrade]`, `make seeds`, `make seeds-golden`, `make seeds-all`, `make seeds-upgrade`, `make ooc` | full place and route of the slot, golden or upgrade image on one seed or four (each with `scripts/pnr_report.py`, which also fails a crossing over its bound in the specification's Crossings table, a bounded crossing or trigger route missing from the report and a clock pair in no row of the table, `scripts/check_routed.py`, which fails a driven net left without routing, the routed marker check `scripts/marker_skew.py`, the reset-net check `scripts/reset_tree.py` and the edge-clock and divider check `scripts/check_eclk.py --full`; a seed passes only if all of them do, and the four seeds pass when the committed seed and one other do, `scripts/seed_verdict.py`; the committed seeds are `SLOT_SEED` 2, `GOLDEN_SEED` 3 and `UPGRADE_SEED` 4), unit timing out of context |
| `make bitstreams`, `make flash-image` | pack the routed slot and golden configurations with compression, fast read at 38.8 MHz and next addresses 0 and 0xC20000 into `build/release/`, read those settings back (`scripts/check_bitstream.py`), write the production flash image and its manifest, and print each file's SHA-256 |
| `make flash-image-sim`, `make flash-image-standin` | the golden build at top level on the full-size production image (about 40 minutes) or on an image of small stand-in parts (in CI): slot 1 boots with no flash write, only the launch sector is rewritten when it points at the golden image, and a corrupted slot 1 must fail |
| `make release-summary` | writes `doc/resource_timing.rst` from the four seeds of both images |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one folder per unit; `rtl/pkg` holds the shared types and crossing cells |
| `constraints/` | LPF, generated by `scripts/pinplan.py` |
| `model/` | bit-exact reference model, scene generator, boot model and the quick-look model of the field upgrade (Python, NumPy) |
| `tb/` | top-level testbench, behavioural models, ECP5 cell models (`tb/prims`), unit testbenches; the five quick-look runners share the lint, build, log and RTL fault steps of `tb/unit/bench_runner.py` |
| `tests/cases/` | scene descriptions and other test inputs written by the project |
| `runs/` | short records of runs that decided something |
| `scripts/` | flow and check scripts |

## Status

The shipping slot image and the golden image are `sweepsar_top` with the parameter `QUICKLOOK` at 0, and the field upgrade is the slot image with `QUICKLOOK` at 1 (`make synth-upgrade`, `make pnr IMAGE=upgrade`, `make seeds-upgrade`, with the quick-look's fixed block sites). Without the quick-look its register window answers `DECODE`, which `snapshot_short` checks in CI (the same scene fails on the upgrade build). Scenes with the quick-look on run on an upgrade build of the testbench, every other scene on the shipping build. Main's shipping images differ from Release 1.0 by the register stores in LUT RAM (design review U25), the U23 fix, the `QUICKLOOK` parameter and the mends listed under Met (conditioning apply hold, order queue, pages-in-use and front-end crossings, flash scan after a reset, failed trial boot, training after a reset that cuts one, registered drain decision). Both were synthesized from the RTL of 649a5f4 and placed and routed anew on four seeds each with every check of `make pnr` (`runs/2026-12-28-relayout-649a5f4.md`); no ECO was made, and no ECO script or patch exists. Yosys gives the slot image 28,051 LUT4, 117 DP16KD and 101 MULT18X18D. The upgrade gave 32,535 LUT4, 149 DP16KD and 118 MULT18X18D with all 49 block sites found (synthesis of 8781f63). The upgrade's figures below name their commits; it has not had a release run.

Release 1.0 is commit 42fb76f. Its release run (`runs/2026-12-27-release-run-42fb76f.md`, `make release` from a clean clone with an empty build folder, 2026-12-27) passed every stage, and both images meet the release bar: slot seeds 4 (committed), 2 and 3 and golden seeds 4 (committed), 1, 2 and 3 pass every check of `make pnr`. The release note is `doc/release_note.rst`; `doc/resource_timing.rst` now holds the resource and timing summary of the new layout of 649a5f4. Figures of the shipping images below come from the new layout of 649a5f4 unless another commit is named; the release note and its run record describe Release 1.0.

Met:

- Every unit of the shipping image exists at full count and width, lint clean, and synthesizes with Yosys (slot image of 649a5f4: 28,051 LUT4, 6,686 CCU2C, 42,615 registers, 1,273 DPR16X4, 117 DP16KD, 101 MULT18X18D, 3 EHXPLLL, 4 CLKDIVF, 11 DCCA). Every port has its pin, bank and I/O standard, and `make pinplan` checks the plan against the Trellis database, with a failing case for each rule, and keeps the generated pin and bank table `doc/pin_plan.rst` current.
- Every clock and the three domain resets (`proc_rst`, `eth_rst`, `rec_rst`) reach their loads over ten global networks from DCCAs in the RTL, and `scripts/order_globals.py` names the buffers so that nextpnr 0.11 gives each one a network (design review U16, U17; `tests/cases/global_order` shows seven resets unrouted without it). Router1 now finishes in 1,405 to 5,076 s where run K took 8,191 s on its one clean seed and stalled on three. Every finished seed of runs L, M and N and of the release run routes every net, has no hold violation and keeps the marker spread within 0.01 to 0.91 ns of the 1.5 ns bound.
- Both shipping images meet the release bar on the new layout of 649a5f4 (`make seeds-all`, 2026-12-28): slot seeds 2 (committed), 3 and 4 and golden seeds 3 (committed), 1, 2 and 4 pass every check of `make pnr`, and router1 finished on all eight seeds (1,296 to 5,928 s). Committed slot seed 2: proc_clk 96.3 MHz against 90, eth_clk 136.9 against 125, rec_sclk 200.8 against 150, ADC A, B and C 161.9, 167.9 and 150.6 against 105; committed golden seed 3: 108.0, 141.0, 172.7 and 189.6 / 192.4 / 156.0 MHz. Worst figures over the clean seeds: proc_clk 90.3 (slot seed 4), eth_clk 127.4, rec_sclk 156.6, ADC 150.6 MHz. Every clean seed holds, routes every net, has no reset net over its bound and a marker spread of 0.02 to 0.49 ns. Slot seed 1, committed until now, misses rec_sclk (below), so the Makefile now commits slot seed 2 and golden seed 3 (`SLOT_SEED`, `GOLDEN_SEED`), the clean seeds with the widest least margin to their targets. Both bitstreams and the production flash image are packed from the committed seeds with their SHA-256 in the run record, and `doc/resource_timing.rst` is written from this run.
- Every routed crossing is judged except the sample FIFO's RAM write to read port, which is not checked from the routed delays because nextpnr has no timing path from a LUT RAM's write clock to its read output. `scripts/pnr_report.py` fails a seed on a row of the specification's Crossings table over its bound, on a bounded crossing or the trigger route missing from the report and on a clock pair in no row, and `seed_verdict.py` counts a seed clean only when its summary reads clean; a planted crossing over its bound fails in the flow tests. On the seven clean seeds of 649a5f4 no row is over its bound (least margin 3.06 ns, on the sample-phase sampler against 4.0), and the trigger's pad-to-flop route is 3.64 to 6.69 ns against 14.
- Every unit meets its out-of-context target, a third above each of its clocks (`make ooc` on d91adaa, 22 of 22 units, the quick-look units among them; gate_sched 152.2 MHz, record_seq 151.3 and cond_bank 188.0 against 120, flash_ctrl 195.8 against 167). On 649a5f4 the three units whose RTL changed were timed again and met: record_seq 161.9 MHz against 120, and adc_capture and the front end on every clock, the least margin being the front end's proc_clk at 139.7 MHz against 120.
- The twenty-four short scenes and the Ethernet runs pass bit-exactly at top level (`make sim`, 32 of 32 on bd68561, and in CI), and the twenty-four full-length scenes pass (`make full-scenes`, 26 of 26 with three quick-look runs, on 649a5f4, and `reset_adc_train_full` on bd68561). They cover points at several angles, overlapping pulses, a close and open on one sample, windows straddling the line edge, three ADC start phases, a reference dropout, frame loss, a slip and a slip with a frame-lane failure, page commits, no free buffer, saturation, converter set-up with lane offsets over +-100 ps, calibration snapshots, a converter's bit clock stopping in mid-traffic, a reset of each of the six clock domains in mid-traffic with accesses in the first cycle after it, and ADC-domain resets that cut a lane training.
- Registers, snapshots and fault frames over RGMII: four short scenes run over Ethernet through the PHY model with ARP, IPv4 and UDP at a clock offset, bit-exact; thirty-nine kinds of bad or odd frame are dropped or answered as the interface says, and the four receive counters match the count the testbench makes from the interface's rules, before and after the Ethernet-domain reset of `reset_eth` (a planted case that expects the counts to survive the reset fails).
- Flash update and boot: selection records in two alternating sectors, `BOOT_TRIAL`, `BOOT_CONFIRM`, `REBOOT` on `reconfig_n`, slot guards and a golden build that applies the boot rules. `make flash-update` cuts power after one SPI command of each kind (in CI); `make flash-update-full` passed 781 of 781 cases on d91adaa. Both images are packed for fast read at 38.8 MHz with next addresses 0 and 0xC20000, and `scripts/check_bitstream.py` reads the next address, SPI mode and master clock back from the packed file, with a planted wrong address that fails. The golden build at top level boots slot 1 from a production flash image without writing it (`make flash-image-standin` in CI; the full-size image packed from the committed seeds of 649a5f4 passed 4 of 4 in `make flash-image-sim`, with a corrupted slot and a planted write check failing).
- `points_short` passes on the synthesized netlist with the ECP5 cell models (11 of 11 records), and its planted multiplier fault fails (`make netlist-smoke` on 649a5f4). Line coverage of `rtl/` over every unit bench of `make unit`, the short scenes and the flash update is 98.5 % (`make coverage COVERAGE_MIN=90` on dfe501d, 6,087 of 6,180 lines, bar 90 %), and every uncovered line has a cause row. Of the 93 uncovered lines 22 are misses that no test drives yet, six of them in the quick-look counters (a counter read cut by a processing reset, which no bench places in flight).
- A reference loss at 2.5 kHz gives the first line at pulse 3 with the testbench relock time and at pulse 40 with the assumed 15 ms (`make ref-lock`, 2 of 2 on bd68561), and all 316 points of the full alignment sweep pass (`make align-full` on 649a5f4).
- The crossing FIFO takes a write on its first ready cycle (no listed miss in `make unit-cdc`). Each chip has its own marker flop beside its synchronizer. The measurement is decided on sample 16 of every 1,024 and its marker sent from sample 17, as the specification now says and the alignment bench sees.
- A `COND_APPLY` that reaches the conditioning unit on its third tap phase right behind the last coefficient word now waits one sample, until every tap operand of the set is written, so the live bank never keeps an operand of the set before. The unit bench applies right behind word 95 and 1 to 3 cycles later on every phase, at run time and after a reset, and fails on the earlier unit (element 11 I wrong on two of fifteen applies); `make unit-dsp` 33 of 33.
- The order queue has 128 entries with wrap bits, and a trigger that finds the pulse table full is lost as `TABLE_FULL` whatever `CONTROL` bit 8 says, so the queue holds at most 99 entries (specification, Pulse table). The line bench's `order_queue` (32 pulses each followed by a `DISABLED` trigger, then two on the full table) and `order_queue_long` (200 triggers alternating bit 8 on a full table) get every record in sequence order and a drained table, `table_full` follows the new rule, and `bad_order` (queue write forced on) and `bad_run` (the old loss rule forced) trip their assertions; on the earlier scheduler the first three fail (`make unit-line`, 34 of 34).
- An ADC-domain reset that cuts a lane training before every lane has been moved to its chosen tap leaves the delay cells on load or sweep taps, so the chip then trains again whatever `FE_CTRL` bit 1 says and rejoins only after that training. A reset later in the training (while data output is set back and in the 32 frames after it) trains again only with `FE_CTRL` bit 1 set; with it clear the lanes keep the chosen taps and the chip rejoins once it finds frame lock (specification, Resets). `reset_adc_train` cuts a training of chip B in its data-lane sweep, its frame-lane sweep and its moves to the chosen taps, checks that each reset lands inside the training, and compares every line, `FE_STATUS` and `LANE_DELAY` against the delay cells; the lane training of 4f3e43c, kept as a planted RTL case in `make sim-planted`, fails it (13 line records wrong in 178 to 180 of 512 words with no chip flag, `FE_STATUS` bit 0 clear).
- The record sequencer registers its drain decision, and an assertion in the line bench checks that the decision still holds when taken (`+bad_drain` trips it, `make unit-line` 35 of 35). No seed of 649a5f4 is limited by it; slot seed 2's worst proc_clk path is the sequencer's last-word compare into its line count (10.39 ns against 11.11).
- Pages in use, streaming and the aligned flags leave a flop before their synchronizers, and `make sync-inputs` (in CI) checks the first flop of all 208 synchronizers of the netlist: none is fed through logic (8 were on the earlier RTL).
- After an Ethernet-domain reset the flash controller polls the flash's status until it is idle before the selection scan, and a trial slot that fails its check is appended as rejected and the golden image boots the last confirmed slot after checking it. `tb_flash_boot` (in `make unit-link`) resets the Ethernet domain 4 to 38 us into an erase and boots failed trials in the golden build: no instruction but a status read reaches the busy part, and the record in force and the boot follow; it fails 36 checks on the slot build and 69 on the golden build of the earlier controller. `make flash-update` 52 of 52.
- The four-state run connects and checks `supervisor_kick`, and a plant that leaves it out of reset fails on that output (`make four-state`).
- The status crossing's answer tag never decides a read in any sequence the design allows: SBY proves it with the Ethernet reset holding the processing side, for any clocks, in `make unit-ctrl`, and a planted stall case fails (`tb/unit/ctrl/README.md`).
- External timing budgets are in the specification in one form: recorder output, ADC lanes at 420 Mb/s, bit and frame clocks, RGMII transmit, flash through `USRMCLK`, trigger and reference. Each closes on data-sheet and assumed figures except the two listed under Open.
- The quick-look path of the field upgrade is specified and modelled bit-exactly with a floating-point reference (`model/quicklook.py`, design review Q1 to Q5 and R7), and its five units (decimator, transform engine, group unit, register block with the chirp spectrum store, datagram sender) each pass their own bench bit-exactly against the model with planted faults and one-line RTL faults that fail (`make unit-quicklook`, `-engine`, `-group`, `-regs`, `-sender`, all in `make unit`). At top level the quick-look taps the drain FIFO's write port, answers the register window 0x300000 to 0x30BFFF and shares the transmitter with the register replies. The specification and the model give every proc_clk pass of the quick-look to the cycle, and the testbench checks each `line_done`, engine start, `out_last` and hand-over against the model. The scenes of design review Q1 to Q4 and a flagged group match every record, register outcome and datagram (`make sim-quicklook`, 11 of 11 with its plants, on 140a9b6), and so does every shipping short scene with the quick-look on, `commit_short` and `reset_eth_short` among them (`make sim-quicklook-on`, 24 of 24 with its plant, on 4d901ca; `runs/2026-12-27-quicklook-scenes.md`).
- The upgrade image places and routes with the LPF of Release 1.0 unchanged. With the quick-look's 32 EBRs and 17 multipliers at fixed sites (`constraints/quicklook_blocks.txt`, design review U26), both seeds run of 9ab4ad0's netlist pass every check of `make pnr`: committed seed 4 at proc_clk 100.3 MHz, eth_clk 129.3 and rec_sclk 215.5, seed 1 at 97.5, 127.7 and 157.4, ADC clocks 146.9 to 168.2 (`runs/2026-12-27-upgrade-place-route.md`). It packs to 59,652 logic cells (71 %), 149 DP16KD and 118 MULT18X18D. The shipping units' conditioning coefficients and element schedules and the quick-look's histories, accumulators and rings sit in LUT RAM (design review U25).
- CI plants six faults (two in constraints, four in RTL) and catches each, and every check the project writes has a failing case in the flow tests or a planted run. `make sim-planted` also builds in the lane training of 4f3e43c and sees the cut-training scene fail. The CI stage of the release run of 42fb76f passed (72 min 25 s beside place and route and the long simulations); a clean-clone `.ci/run` with an empty HOME passed on f5b3e50, with every mend of the new layout, in about 20 minutes (later commits change only the README and the run record).

Open:

- Slot seed 1 of 649a5f4 misses rec_sclk at 138.9 MHz: the drain FIFO's read-side flop was placed 46 columns from the framer and its first hop took 3.36 ns (7.20 ns against 6.67, design review U18). Slot seed 4 meets proc_clk by 0.3 % (90.3 MHz) on the sequencer's `issue` into its line-count enables, with one LUT placed 45 rows from its neighbours, and golden seed 2 by 1.8 % (91.7 MHz), on a 4.61 ns hop from the scheduler's `accept` flop. Slot seed 2 of d91adaa missed eth_clk at 123.8 MHz in the register hub's request enables (8.08 ns against 8.00). Slot seed 1 of the Release 1.0 run missed eth_clk at 118.8 MHz: the status crossing decides its request from the processing reset's synchronizer and a settle count through three to five LUTs in one cycle, and that seed placed the synchronizer 55 columns from the request logic (design review U24). The clock start-up's reset synchronizer can be drawn to its set's driver (U23, 5.45 ns against 5.00 on a seed of facee4f; no seed of 42fb76f is over its bound). The U23 fix is in main since Release 1.0 (with the upgrade); U24 is open. Router1 took up to 7,435 s.
- eth_clk and rec_sclk margins are thin on some seeds: a single net stretched towards a pad or a reader decides them (design review U18), and the field upgrade will add logic to the same die.
- Router1's tail is slow: on 649a5f4 every seed finished, in 1,296 to 5,928 s, but on d91adaa three of the eight seeds were stopped at the 9,000 s limit with 4,461 to 73,118 arcs left (both seeds 4 and golden seed 3) while the five that finished took 2,701 to 3,737 s; in the release run of 42fb76f router1 took 3,474 to 7,435 s, and in that of 4bf057c seven of the eight seeds spent their last hour on a few thousand arcs at 10 to 80 s per thousand iterations. The packer's single constant driver (about 3,000 loads, most of them carry-chain inputs) is the likely cause (`runs/2026-12-26-router-stall.md`) and is not split. A seed not finished after 9,000 s counts as not clean.
- RGMII receive timing closes only for an `eth_rxc` insertion delay of 0.905 to 2.803 ns with the PHY strapped without receive delay; at the assumed 3.0 ns hold is 0.197 ns short (design review U15). The `eth_txc` duty cycle can leave the RGMII 45 to 55 % by 1.25 % on assumed PLL and driver figures. nextpnr models no clock insertion.
- The reference reaches the processing PLL over general routing, so the jitter it adds is not bounded, and the trigger budget assumes 1.0 to 5.0 ns for that route. nextpnr does not report the route from a reset synchronizer into its global buffer as a reset path.
- The boot scheme rests on an assumed configuration-engine jump and launch-sector layout (design review T5), the configuration engine is not simulated, and the 0.54 s supervisor period of the real build is not simulated.
- The ECP5 PLL lock time is assumed (15 ms); ten-pulse recovery holds only for a lock time up to 3.0 ms. The specification gives the arithmetic.
- The marker check covers the marker route only; the left-right clock insertion in the same budget term is not read from the routed design.
- Floorplanning by pre-place regions did not place in two attempts; no floorplan is committed.
- Upgrade closure: on 0556f23, whose register block registers its address decode (the worst eth_clk path of every earlier routed seed), seed 3 routed with eth_clk at 130.4 MHz but missed proc_clk at 79.4 on the record sequencer (buffer flag, accumulator buffer state, settle logic and a header reset, 12.60 ns with hops of 1.6 to 3.4 ns), and seeds 1, 2 and 4 were stopped unfinished (4,573 arcs left on seed 4) when the work was landed, so the bar is met only on 9ab4ad0's netlist. The next change is to register the tap by the sequencer and take the sequencer's header and settle decisions from registers. The cell names of the quick-look now carry `g_quicklook.` (the block list follows), so the upgrade needs a new place and route. The field update of the upgrade bitstream into slot 2 with the golden build at top level is not in the tree. No release run of the upgrade has run, and the wide-swath lines are not built. The worst proc_clk path of both upgrade seeds runs through the record sequencer's line acknowledge (9.97 and 10.26 ns against 11.11), whose logic the quick-look's tap draws away from the sequencer. `ql_counters` repeats the request logic of the status crossing, which U24 is to change, so they are to share it.
- nextpnr uses 51,883 of 83,640 logic cells (62 %) in the slot image of 649a5f4, above the customer's 42,600-LUT estimate.
- Simulation uses the behavioural branches of the registered multiplier and the drain FIFO's DP16KD; their primitive settings are exercised only by the netlist smoke test. Icarus 13 does not read the RTL as written, so the four-state run uses the Yosys elaboration. Verilator line coverage counts procedural statements only.
- A byte lost in the receive crossing is not reached, and the testbench does not predict which request finds the ring full. The MDIO line is held in tristate; the PHY is strapped.
- `reset_adc_train` sends no trigger for chip B's lines from each training request to the bound by which the chip rejoins, so the chip flag during a training is not checked, and it cuts no training after the last lane has been moved to its chosen tap (while data output is set back and in the 32 frames after it); that part is read from `adc_train`, not simulated. The model predicts `FE_STATUS` bit 0 = 1 in the first cycle after an ADC-domain reset, which is wrong after a cut training; no scene reads it then.
- The mutation that drops the reference term of the recorder hold survives `tb_clock_reset`, because the PLL model drops its lock before the reference is declared lost.
