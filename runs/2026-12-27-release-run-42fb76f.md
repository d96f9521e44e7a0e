# Release run of 42fb76f: Release 1.0

`make release` ran from a clean clone of 42fb76f with an empty build folder on a link to a cache
folder, from 15:26 to 18:37 UTC on 2026-12-27, with 76 GB free at the start. The RTL is that of
be3566e, whose release run was lost to a full disk, and main after be3566e changes only scripts
and documents. Quick-look branch work (a top-level merge, unit benches, scene replays and
placements of the upgrade image, at lower priority) ran beside it.

Every stage passed, and both images meet the release bar.

| Chain | Stage | Result | Run time |
|---|---|---|---|
| 1 | `make ci` (in `build/ci`) | pass | 72 min 25 s |
| 1 | `make align-full` | pass, 316 of 316 points | 30 min 35 s |
| 1 | `make unit-quicklook-sender-long` | pass, 18 of 18 | 2 min 7 s |
| 2 | `make seeds-all` | pass: slot seeds 4 (committed), 2 and 3 clean; golden seeds 4 (committed), 1, 2 and 3 clean | 155 min 11 s |
| 2 | `make bitstreams` | pass, next address, SPI mode and clock read back from both files | 6 s |
| 2 | `make flash-image` | pass | 7 s |
| 2 | `make flash-image-sim` | pass, 4 of 4: the golden build boots slot 1 from the release flash image with no flash write, rewrites only the launch sector when it points at the golden image, and the corrupted slot and the planted write check fail | 35 min 39 s |
| 2 | `make release-summary` | pass, `doc/resource_timing.rst` | 9 s |
| 3 | `make flash-update-full` | pass, 777 of 777 cases | 110 min 21 s |
| 4 | `make ooc` | pass, 21 of 21 units | 6 min 39 s |
| 4 | `make full-scenes` | pass, 23 of 23 | 37 min 45 s |
| 4 | `make ref-lock` | pass, 2 of 2 | 19 min 10 s |
| 4 | `make netlist-smoke` | pass, `points_short` 11 of 11 on the netlist, planted multiplier fault fails | 43 min 35 s |
| 4 | `make coverage COVERAGE_MIN=90` | pass, 4,242 of 4,282 lines of `rtl/` (99.1 %), every uncovered line classified | 23 min 28 s |

## Place and route

Both images, four seeds each, static placer, router1, no allow-fail option, 9,000 s limit.
A seed is clean when every check of `make pnr` passes: every clock met, no hold violation,
every net routed, the marker spread within 1.5 ns, no reset net over its bound and the planned
edge clocks and dividers.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Placement, router1 | Marker spread (ns) | Clean |
|---|---|---|---|---|---|---|---|
| slot 1 | 109.6 | **118.8** | 195.2 | 168.3 / 149.2 / 177.3 | 681 s, 7,411 s | 0.595 | no: eth_clk |
| slot 2 | 102.6 | 145.8 | 175.8 | 153.0 / 164.4 / 155.8 | 633 s, 5,425 s | 0.060 | yes |
| slot 3 | 99.8 | 125.4 | 197.8 | 152.9 / 146.9 / 169.3 | 514 s, 3,474 s | 0.674 | yes |
| slot 4 (committed) | 97.6 | 135.7 | 189.1 | 159.5 / 169.9 / 153.6 | 515 s, 4,134 s | 0.205 | yes |
| golden 1 | 98.0 | 133.8 | 187.2 | 167.9 / 151.4 / 169.3 | 670 s, 3,605 s | 0.234 | yes |
| golden 2 | 98.2 | 135.6 | 172.6 | 160.1 / 169.9 / 143.4 | 745 s, 7,435 s | 0.501 | yes |
| golden 3 | 100.3 | 140.1 | 151.7 | 151.7 / 159.4 / 172.9 | 596 s, 3,847 s | 0.236 | yes |
| golden 4 (committed) | 104.5 | 131.2 | 152.8 | 172.2 / 171.1 / 168.1 | 781 s, 4,152 s | 0.659 | yes |

Targets are 90, 125, 150 and 105 MHz. Worst figure per clock over the eight seeds: proc_clk 97.6
(slot 4), eth_clk 118.8 (slot 1, the only miss), rec_sclk 151.7 (golden 3), ADC 143.4 (golden 2,
chip C). Every seed has no hold violation, every net routed and none of its 29 reset nets over
its bound. The edge-clock check found ADC A and B on bank 3 ECLK0 and ECLK1, ADC C and the
recorder on bank 6 ECLK1 and ECLK0, each with its planned divider, on every seed.

Slot seed 1 misses eth_clk on the status crossing's request side: the synchronizer chain that
brings the processing side's answer into eth_clk sat at (24, 55), and the `ready_now` decision
went from it through two LUTs and 3.06 ns of routing to the request logic at (79, 62) and three
more LUTs into the answer tag's enable (8.42 ns against 8.00). This is the path the quick-look's
counter crossing repeats (design review U24).

The six clean seeds that the release run of be3566e finished (slot 2, 3, 4 and golden 1, 3, 4)
have the same figures here, and the packed files have the same SHA-256, as a deterministic
tool gives for the same netlist and seed.

## Packed files

| File | SHA-256 |
|---|---|
| `sweepsar_slot.bit` (slot seed 4, next address 0) | `4fcfebd92246fa4c9ca0239f1b881eea9700ba4bb6bb0832f8f054c7f7f663db` |
| `sweepsar_golden.bit` (golden seed 4, next address 0xC20000) | `91e3ab523b36fcdfa6be05eab179cddb27a0fde2337f9f99aafc10d02b258fb6` |
| `sweepsar_flash.bin` (golden at 0, slot 1, selection records, launch sector) | `d5fad8f1abc2985c4b16ae4c704fd27c911e26a8a8450895e83759c1a69e318e` |

Both bitstreams are packed with compression, fast read and a 38.8 MHz master clock, and
`scripts/check_bitstream.py` read those settings and the next address back from each file.

Placement picture of golden seed 4 by unit: `2026-12-27-release-42fb76f-golden4-units.png`.
Slot seed 4's is byte-identical to `2026-12-27-release-be3566e-slot4-units.png`.

## Not checked

- The clock insertion delays, the recorder output budget and the left-right insertion part of the
  alignment budget are not read from the routed design (nextpnr models no insertion and no
  clock-to-output timing).
- The configuration engine, the launch-sector jump and the real 0.54 s supervisor period are not
  simulated.
