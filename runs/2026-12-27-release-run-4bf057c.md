# Release run of 4bf057c

`make release` ran on a clean clone of 4bf057c with an empty `build/` folder from 04:24 UTC
on 2026-12-27, on the 15-core machine beside unit testbench and quick-look work (load 8 to
34, about 20 in the first two hours). The commit holds the fixes of runs M and N, the crossing
resets joined in a kept flop per side (cbfbac6) and the release run in four chains side by
side (5b9625a, 4bf057c).

Stages as `scripts/release_run.py` printed them, by chain:

| Chain | Stage | Result | Run time |
|---|---|---|---|
| 1 | `make ci` (in `build/ci`) | pass | 66 min 50 s |
| 1 | `make align-full` | pass, 316 of 316 points | 28 min 22 s |
| 2 | `make seeds-all` | fail: slot committed seed 4 fails the reset-net check (below) | 141 min 48 s |
| 2 | `make bitstreams` | pass, next address, SPI mode and master clock read back from both files | 8 s |
| 2 | `make flash-image` | pass | 9 s |
| 2 | `make flash-image-sim` | pass, 4 of 4: the golden build boots slot 1 from the image without writing it, rewrites a launch sector left at the golden image, and the corrupted slot and the planted write check fail | 37 min 7 s |
| 2 | `make release-summary` | pass, `doc/resource_timing.rst` | 8 s |
| 3 | `make flash-update-full` | pass, 777 of 777 cases | 101 min 35 s |
| 4 | `make ooc` | pass, 20 of 20 units | 7 min 1 s |
| 4 | `make full-scenes` | pass, 23 of 23 | 38 min 44 s |
| 4 | `make ref-lock` | pass, 2 of 2 | 14 min 36 s |
| 4 | `make netlist-smoke` | pass, `points_short` 11 of 11 on the netlist, planted multiplier fault fails | 37 min 50 s |
| 4 | `make coverage COVERAGE_MIN=90` | pass, 4,202 of 4,242 lines of `rtl/` (99.1 %), every uncovered line classified | 25 min 5 s |

The run took 3 hours (04:24 to 07:24), and the place-and-route chain decided it. The release
run of 9914409, with its simulations one after another, had not finished after five hours.

## Place and route

Both images, four seeds each, side by side (router1, static placer, no allow-fail option,
seeds stopped after 9,000 s). The release bar is the committed seed (4 for both images) and
one other clean, each passing every check of `make pnr`.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound (ns) |
|---|---|---|---|---|---|---|
| slot 1 | 96.0 | 144.5 | 183.0 | 179.7 / 167.4 / 153.2 | 1,811 s | none |
| slot 2 | 95.1 | 139.5 | 190.4 | 158.3 / 163.4 / 161.0 | 2,723 s | none |
| slot 3 | 100.7 | 137.6 | 168.6 | 143.7 / 147.3 / 140.2 | 2,659 s | none |
| slot 4 (committed) | 98.8 | 141.6 | 180.7 | 144.0 / 167.3 / 156.0 | 6,795 s | **recorder FIFO read reset 5.25 (bound 4.00)** |
| golden 1 | 99.8 | 136.7 | 182.6 | 156.8 / 131.1 / **98.6** | 5,587 s | none |
| golden 2 | 98.3 | 154.2 | 203.0 | 149.4 / 156.1 / 109.8 | 5,309 s | none |
| golden 3 | **86.8** | 140.3 | 171.6 | 151.4 / 152.9 / 135.4 | 5,403 s | none |
| golden 4 (committed) | 98.4 | 136.4 | 187.4 | 155.0 / 177.7 / 172.0 | 6,098 s | none |

Targets are 90, 125, 150 and 105 MHz. Every seed routed every net within the 9,000 s limit,
has no hold violation, keeps every crossing below its bound and keeps the marker spread at
0.27 to 0.95 ns against 1.5. Worst figure per clock over the four seeds: slot proc_clk 95.1,
eth_clk 137.6, rec_sclk 168.6, ADC 143.7 / 147.3 / 140.2; golden proc_clk 86.8, eth_clk
136.4, rec_sclk 171.6, ADC 149.4 / 131.1 / 98.6.

The golden image meets the bar: its committed seed 4 and seed 2 pass every check. The slot
image does not. Its committed seed 4 meets every clock, but the recorder FIFO's read reset,
the joined flop of cbfbac6 driving 168 loads of the read side between the block RAMs and the
framer, took 5.25 ns of routing against the 4.00 ns that the reset-net check allows at
150 MHz (three quarters of the period less 1.0 ns):

    rec_sclk    168 loads   5.25 ns  bound 4.00  EXCEEDS fabric u_rec.u_fifo.rd_rst_all
    release seeds: not met (committed seed not clean, 3 other clean)

The joined flops removed the misses of runs M and N (control FIFO write reset 5.16 to 6.32 ns,
recorder FIFO read reset 4.61): no other reset net of the eight seeds is over its bound. A
single register still cannot reach 168 loads spread over the read side within 4 ns on every
placement, so a934717 puts the recorder FIFO's read reset on a global network, the seventh
buffer with fabric loads of the eight networks that reach them. The packed slot bitstream of
this run comes from seed 4 and is therefore not a release file.

The two other misses are on seeds that the bar does not need, and both run through a
converter's capture FIFO, a 121-bit LUT-RAM that the placer spreads between the converter's
pins and the aligner. On golden seed 1 chip C's write enable fans out to the LUT-RAM across
the die (8.94 ns of routing, 98.6 MHz):

    routing   2.55  5.92 Net u_frontend.g_chip[2].u_capture.u_fifo.wr_take (75,73) -> (29,69)
    routing   3.78  9.88 Net u_frontend.g_chip[2].u_capture.u_fifo.wr_take_LUT4_D_Z[0] (29,69) -> (112,74)

On golden seed 3 the aligner's read of chip B's FIFO decides the read enable in the same cycle
as the LUT-RAM read (9.86 ns of routing, 86.8 MHz), as on run B seed 2:

    routing   2.48  2.87 Net u_frontend.g_chip[1].u_capture.u_fifo.rd_bin[1] (123,78) -> (94,69)
    routing   2.44 10.05 Net u_frontend.u_aligner.sample_ok_LUT4_Z_C[1] (77,63) -> (109,79)

Neither is changed yet. Router1 took 1,811 to 6,795 s, longer than in the release run of
9914409 (1,451 to 3,098 s on its finished seeds); seven of the eight seeds spent their last
hour on a few thousand arcs at 10 to 80 s per thousand iterations, the tail that the packer's
constant net caused in the router-stall record.

Placement picture of slot seed 4 by unit: `2026-12-27-release-4bf057c-slot4-units.png`.

## Four seeds of a934717

`make seeds-all` on a934717 (the recorder FIFO's read reset on a global network) ran from 07:03
UTC in the main checkout, beside two seeds of the upgrade image, two golden seeds of a capture
FIFO change and testbench work. It is not a release run.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound (ns) |
|---|---|---|---|---|---|---|
| slot 1 | 102.5 | 136.9 | **149.1** | 158.9 / 165.5 / 162.6 | 4,159 s | none |
| slot 2 | 105.1 | 132.0 | 164.0 | 164.8 / 153.6 / 158.3 | 2,671 s | none |
| slot 3 | **86.9** | 131.1 | 167.9 | 172.9 / 156.3 / 158.2 | 5,321 s | none |
| slot 4 (committed) | **85.8** | 134.8 | 160.1 | 141.8 / 178.6 / 151.8 | 2,617 s | none |
| golden 1 | 109.2 | 139.8 | 178.7 | 144.3 / 149.4 / 171.5 | 2,638 s | none |
| golden 2 | 98.4 | 140.8 | 169.3 | 162.3 / 155.3 / 151.1 | 3,326 s | none |
| golden 3 | **89.2** | 146.5 | **147.4** | 165.3 / 154.4 / 165.1 | 5,327 s | none |
| golden 4 (committed) | 106.1 | 132.5 | **148.4** | 169.2 / 150.8 / 158.5 | 3,907 s | none |

The recorder FIFO's read reset now reaches its 168 loads in 2.12 ns on slot seed 4 (5.25 ns
in the release run), and no reset net of a finished seed is over its bound. The committed
seeds miss other paths, each a single hop that the placer stretched:

- Slot seed 4, proc_clk 85.8 MHz: the gate scheduler's order queue head. Yosys had moved the
  head register of the order LUT RAM to its read address (memory_dff), so the RAM read, its
  bank multiplexer and the write bypass sat in front of the record sequencer:

      routing   1.93  2.33 Net u_line.gate_sched.order_rd_next_TRELLIS_FF_DI_Q[1] (21,47) -> (27,65)
      routing   2.23  6.47 Net u_line.gate_sched.order_mem.0.0_DO_LUT4_C_Z[3] (28,61) -> (45,40)
      routing   1.42 11.37 Net ...record_seq.issue_..._LUT4_D_Z (56,13) -> (56,31)
      1.94 ns logic, 9.72 ns routing

  5b5ead2 keeps the register on the data: `flow/keep_copies.ys` marks registers named
  `kept_` keep, and the head is `kept_order_head` (71 flops; `tests/cases/kept_read` and a
  flow test show them kept, and moved when the register is renamed).
- Golden seed 4, rec_sclk 148.4 MHz: the framer's published count, placed by the Ethernet
  side's reader, took its load enable from the slot logic by the output pins (6.16 ns of
  routing). The enable is now a register (`publish_early`), and `publish` follows it a cycle
  later, with the count loaded.
- Slot seed 1, rec_sclk 149.1 MHz: the framer's end-of-record flag into `publish_load`,
  which the placer drew towards the same count registers (5.59 ns of routing). Not changed.
- Slot seed 3 (86.9 MHz) and golden seed 3 (89.2 MHz), proc_clk: the aligner's read of chip
  B's sample FIFO, as on golden seed 3 of the release run. The aligner decides the read enable
  in the cycle of the LUT RAM read and its tag subtraction (9.9 to 10.6 ns of routing). Golden
  seed 3 also misses rec_sclk at 147.4 MHz on the framer into the drain FIFO's read logic.

The sample FIFO's read side is now the most frequent miss: three of the sixteen seeds of 4bf057c
and a934717 and one of the two golden seeds of the write-stage change below. A read stage (the
head word offered from a register, with a fetch pointer of its own) passed the crossing FIFO
bench with a planted fault for it, but made two slip cases of the alignment bench drop a chip
(`slip_a_at_slot_auto`, `slip_a_4_before_slot_auto`), so it is not in the design.

A write stage for the sample FIFO (the LUT RAM written from registers a cycle after the take,
with the read side's pointer moving on that same edge) is on the branch `capfifo` (fa32275),
for the write-enable fan-out of golden seed 1 of the release run. It passes `make unit-cdc`
with a seventh planted fault, `make unit-frontend`, `make unit-align`, `make align-full`
(316 of 316) and the 30 short runs of `make sim`. Golden seeds 1 and 3 of it were routed: seed 3
passes every check (proc_clk 96.2, ADC C 149.3 MHz), and seed 1 misses proc_clk at 85.5 MHz on
the sample FIFO's read side, with ADC C at 171.2 MHz. It is not merged, because the read side
decides these seeds and the change has had no release run.


## Packed files

| File | SHA-256 |
|---|---|
| `sweepsar_slot.bit` (slot seed 4, not a release file) | `771afc80386c6610cee4a8798603718cdf81ec8833bf3b4bd8c44f50d7da33fb` |
| `sweepsar_golden.bit` (golden seed 4) | `6c0c4dfbdf4e7273cd3c2ba87db4ab8e0b6f498817426aef454663c643a54429` |
| `sweepsar_flash.bin` | `d0385fc00c8cf03537241128fb87f94e7cbd942baa402150504d759d391b9b9e` |

## Not checked

- The release bar for the slot image, so 4bf057c is not Release 1.0. a934717 has passed
  `make ci` and has not had a release run.
- Router1's tails were read from their batch times only.
