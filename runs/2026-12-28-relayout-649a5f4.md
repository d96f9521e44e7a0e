# New layout of both shipping images: 649a5f4

Both shipping images were synthesized from the RTL of 649a5f4 and placed and routed anew on four
seeds each with `make seeds-all` (static placer, router1, no allow-fail option, 9,000 s limit),
from 21:46 UTC on 2026-12-28, with every check of `make pnr`. No ECO was made. Against the
layout of d91adaa the netlist has two RTL changes:

- `adc_train` keeps a flag, `cells_away`, that survives the ADC-domain reset as the delay cells
  do. It is set when a training loads the cells and cleared once every lane has been moved to
  its chosen tap, and a chip that leaves reset with it set trains again whatever `FE_CTRL` bit 1
  says. Before, a reset that cut a training with automatic training off let the chip rejoin
  with its data lanes on sweep taps.
- `record_seq` registers its drain decision, with an assertion that the decision still holds
  when it is taken (plant `+bad_drain` in `make unit-line`).

The commits after 649a5f4 change only benches, scenes, scripts and documents.

Yosys: slot 28,051 LUT4, 6,686 CCU2C, 42,615 TRELLIS_FF, 1,273 DPR16X4, 117 DP16KD,
101 MULT18X18D; golden 28,011 LUT4 and 42,614 flops, the rest the same. nextpnr packs the slot
image to 51,883 LUT4 of 83,640.

## Seeds

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Placement, router1 | Trigger route (ns, bound 14) | Clean |
|---|---|---|---|---|---|---|---|
| slot 1 | 97.5 | 142.8 | **138.9** | 151.8 / 167.4 / 157.0 | router1 3,887 s | not reported | no: rec_sclk |
| slot 2 (committed) | 96.3 | 136.9 | 200.8 | 161.9 / 167.9 / 150.6 | 224 s, 3,476 s | 5.50 | yes |
| slot 3 | 97.0 | 128.7 | 194.8 | 181.5 / 166.2 / 180.9 | 201 s, 2,088 s | 3.85 | yes |
| slot 4 | 90.3 | 127.4 | 163.3 | 186.5 / 172.5 / 174.3 | 238 s, 5,928 s | 6.69 | yes |
| golden 1 | 103.3 | 131.2 | 191.8 | 169.5 / 163.9 / 167.0 | 258 s, 3,509 s | 6.24 | yes |
| golden 2 | 91.7 | 148.8 | 215.4 | 182.6 / 172.8 / 153.4 | 253 s, 2,591 s | 3.83 | yes |
| golden 3 (committed) | 108.0 | 141.0 | 172.7 | 189.6 / 192.4 / 156.0 | 205 s, 2,119 s | 4.32 | yes |
| golden 4 | 109.6 | 141.8 | 156.6 | 173.9 / 156.7 / 151.1 | 198 s, 1,296 s | 3.64 | yes |

Targets are 90, 125, 150 and 105 MHz. `seed_verdict.py` with the committed seeds: slot, committed seed 2 and seeds 3 and 4 clean; golden, committed seed 3 and seeds 1, 2 and 4 clean. Router1 finished on all eight seeds (1,296 to 5,928 s). The verdict printed at the end of `make seeds-all` still named slot seed 1, the committed seed when the run started, and read not met; it was repeated by hand with the new seeds.

The committed slot seed 1 missed rec_sclk, so the Makefile now names slot seed 2 and golden
seed 3, by the rule of the last layout: of the clean seeds, the one with the widest least margin
to its targets (slot 2: proc_clk 7.0 %, slot 3: eth_clk 3.0 %; golden 3: eth_clk 12.8 %,
golden 4: rec_sclk 4.4 %, golden 1: eth_clk 5.0 %, golden 2: proc_clk 1.8 %).

Slot seed 1 missed rec_sclk at 7.20 ns against 6.67. The drain FIFO's read-side state flop
(`u_rec.u_fifo`, after the write pointer's synchronizer) was placed at (18,71), 46 columns from
the framer at (64,48), and the first hop took 3.36 ns of the path's 5.72 ns of routing into the
framer's `idle`, `start_ok`, CRC and `slot_ahead` logic. This is the stretched-net pattern of
design review U18.

The proc_clk figures are lower than on d91adaa (91.7 to 109.6 MHz against 99.5 to 107.6). No
seed is limited by the drain decision, now registered. Slot seed 2's worst path is the
sequencer's last-word compare into the `lines_sent` enable (10.39 ns, 8.28 ns of it routing), as
on d91adaa. Golden seed 2's worst starts at the scheduler's `accept` flop, placed at (99,42),
whose first hop to (2,32) takes 4.61 ns on its way to a pages-in-use flop (10.91 ns). Slot seed 4 meets proc_clk by 0.3 % (11.07 ns against 11.11) on the sequencer's `issue` into the accumulator's `drain_last` and the `lines_sent` enables: one LUT of `issue` was placed at (8,86), 45 rows from its neighbours at (20,41) and (24,43), and the two hops to and from it take 5.90 ns.

Every clean seed has no hold violation, routes every net (116,272 slot, 116,229 golden), has
none of its 29 reset nets over its bound and a marker spread of 0.02 to 0.49 ns against 1.5,
and `check_eclk.py --full` found ADC A and B on bank 3 ECLK0 and ECLK1 and ADC C and the recorder
on bank 6 ECLK1 and ECLK0 with their planned dividers.

## Crossings

On the clean seeds no row of the specification's Crossings table is over its bound. The least
margin is 3.06 ns, on the sample-phase sampler (bound 4.0 ns), and the next 4.96 ns on the drain
FIFO. The trigger's pad-to-flop route into `proc_clk` is 3.64 to 6.69 ns against 14 ns. The
sample FIFO's LUT RAM write to read port is not checked, because nextpnr times the read from its
read address only. The specification's Crossings section and the README now say so.

## Before and after

| Run | proc_clk | eth_clk | rec_sclk | ADC (worst) |
|---|---|---|---|---|
| d91adaa, committed slot seed 1 | 101.4 | 149.9 | 189.0 | 151.0 |
| d91adaa, committed golden seed 2 | 99.5 | 145.8 | 183.7 | 157.9 |
| 649a5f4, committed slot seed 2 | 96.3 | 136.9 | 200.8 | 150.6 |
| 649a5f4, committed golden seed 3 | 108.0 | 141.0 | 172.7 | 156.0 |

## Tests on the mended RTL

| Check | Before the mend | After |
|---|---|---|
| `reset_adc_train_short` (three resets that cut a training: data lane sweep, frame lane sweep, moves to the chosen taps) | with `adc_train` of 4f3e43c: 13 of the line records after the first cut differ from the model in 178 to 180 of 512 payload words with no chip flag, `FE_STATUS` bit 0 stays clear, `LANE_DELAY` reads 89 while the cells hold 18 | 16 of 16 records; the three cuts found 8, 9 and 8 delay cells away from their chosen taps |
| `make sim-planted` | | 8 of 8, among them `train_cut_4f3e43c` (the earlier `adc_train` built in, fails on `(rd 000244) read`) and `training_chip` (fails with "not inside a training") |
| `make sim` | | 32 of 32 (the short scenes and the Ethernet runs) |
| `reset_adc_train_full` | | 18 of 18 records (330 s) |
| `make full-scenes` | | 26 of 26 (23 full scenes and three with the quick-look on), with the testbench of 649a5f4 |
| `make unit-frontend`, `make unit-line` | | 14 of 14, 35 of 35 (`+bad_drain` trips "drained on a decision no longer true") |
| `make model-test` | | 484 passed |
| `scripts/ooc.py --only record_seq adc_capture frontend` | | 3 of 3 units met; record_seq 161.9 MHz, frontend proc_clk 139.7 and ADC 161.8 to 193.3 against 120 and 140 |
| `make align-full` | | 316 of 316 |
| `make ref-lock` | | 2 of 2 |
| `make netlist-smoke` | | `points_short` 11 of 11 on the netlist, planted multiplier output register fails (10 errors, word 30 ffff0001 against ffff0000) |
| `make flash-image-sim` on the release flash image | | 4 of 4: the golden build boots slot 1 with no flash write, rewrites only the launch sector when it points at the golden image, and the corrupted slot and the planted write check fail (about 2,140 s) |
| `make coverage COVERAGE_MIN=90` on dfe501d | | 6,087 of 6,180 lines of `rtl/` (98.5 %), every uncovered line classified (60 not counted, 11 unreachable, 22 misses), now with `unit-cdc` and the five quick-look unit benches in the run |
| clean-clone `.ci/run`, empty HOME | | pass on f5b3e50 (about 20 min) |

## Packed files

| File | SHA-256 |
|---|---|
| `sweepsar_slot.bit` (slot seed 2, next address 0) | `1779e8fd90677ec429fa63da1f92a1b0c313daefb0ca54e92bb0833c53a09515` |
| `sweepsar_golden.bit` (golden seed 3, next address 0xC20000) | `8e0b5c4c9a602ba7d554d73ddd96737471748dba554e1346fa0c03180ad9f24d` |
| `sweepsar_flash.bin` | `afb53efaefed5a3d971e91538a76e17f68e848c30217daab87928d5436cf071d` |

`make bitstreams` read the next address, SPI mode and master clock back from both files.

Placement by unit: `2026-12-28-relayout-649a5f4-slot2-units.png`,
`2026-12-28-relayout-649a5f4-golden3-units.png`.

## Not run or not met

- The other 19 units of `make ooc` were not run again; their RTL is that of d91adaa, where all
  22 met their targets.
- `make flash-update-full` was not run again; the flash controller's RTL is that of d91adaa,
  where it passed 781 of 781.
- Slot seed 1, committed until now, misses rec_sclk (above).
