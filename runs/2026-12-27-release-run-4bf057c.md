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
