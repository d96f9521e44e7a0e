# New layout of both shipping images: d91adaa

Both shipping images (slot and golden, `QUICKLOOK` 0) were synthesized from the RTL of d91adaa
and placed and routed anew on four seeds each with `make seeds-all` (static placer, router1, no
allow-fail option, 9,000 s limit), from 16:08 to 18:43 UTC on 2026-12-28, with every check of
`make pnr`, now including the crossing judgement of `scripts/pnr_report.py`. No ECO was made:
the mends of the order queue, the pages-in-use and front-end crossings, the flash scan and the
failed trial boot, and the conditioning apply hold are all in this netlist. The commits after
d91adaa change only benches, scripts and documents.

Yosys: slot 28,043 LUT4, 6,687 CCU2C, 42,608 TRELLIS_FF, 1,273 DPR16X4, 117 DP16KD,
101 MULT18X18D; golden 28,015 LUT4 and 42,607 flops, the rest the same. nextpnr packs the slot
image to 51,877 LUT4 of 83,640.

## Seeds

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Placement, router1 | Trigger route (ns, bound 14) | Clean |
|---|---|---|---|---|---|---|---|
| slot 1 (committed) | 101.4 | 149.9 | 189.0 | 165.5 / 151.0 / 172.6 | 332 s, 3,665 s | 4.61 | yes |
| slot 2 | 103.4 | **123.8** | 193.5 | 175.1 / 179.5 / 154.5 | 2,748 s of router1 | not reported | no: eth_clk |
| slot 3 | 107.6 | 128.9 | 161.7 | 185.1 / 169.5 / 156.8 | 292 s, 2,701 s | 5.08 | yes |
| slot 4 | | | | | stopped, 6,451 arcs left after 8,370 s of router1 | | no |
| golden 1 | 106.5 | 131.0 | 173.7 | 187.0 / 166.7 / 176.3 | 301 s, 3,737 s | 4.68 | yes |
| golden 2 (committed) | 99.5 | 145.8 | 183.7 | 157.9 / 163.0 / 168.8 | 244 s, 2,866 s | 4.94 | yes |
| golden 3 | | | | | stopped, 73,118 arcs left after 8,405 s of router1 | | no |
| golden 4 | | | | | stopped, 4,461 arcs left after 8,404 s of router1 | | no |

Targets are 90, 125, 150 and 105 MHz. `seed_verdict.py`: slot, committed seed 1 and seed 3
clean; golden, committed seed 2 and seed 1 clean. Seed 4 had been the committed seed of both
images; it did not finish on either, so the Makefile now names slot seed 1 and golden seed 2
(`SLOT_SEED`, `GOLDEN_SEED`), the seeds with the widest least margin to their targets of the
clean ones (slot 1: proc_clk 12.7 %, golden 2: proc_clk 10.6 %).

Slot seed 2 misses eth_clk by 0.08 ns in the register hub (`slave_of` through four LUTs and
2.03 and 1.86 ns hops into the `hub_req` enables, 8.08 ns against 8.00), the thin eth_clk margin
of design review U18. The post-placement estimates of all eight seeds lay between 67 and 81 MHz
for proc_clk (slot seed 4 of 8781f63 estimated 75.2 and routed at 101.5).

Every clean seed has no hold violation, routes every net (116,260 slot, 116,241 golden), has
none of its 29 reset nets over its bound and a marker spread of 0.35 to 1.13 ns against 1.5,
and `check_eclk.py --full` found ADC A and B on bank 3 ECLK0 and ECLK1 and ADC C and the recorder
on bank 6 ECLK1 and ECLK0 with their planned dividers.

## Crossings

`scripts/pnr_report.py` judges every row of the specification's Crossings table on each seed. On
the four clean seeds no row is over its bound; the least margin is 3.09 ns, on the sample-phase
sampler (bound 4.0 ns), and the next 4.63 ns on the drain FIFO. The trigger's pad-to-flop route
into `proc_clk` is 4.61 to 5.08 ns against 14 ns. Rows without a bound in the table (status bits,
lane taps and bit slip, reference monitor, resets into crossings, the trigger into `eth_clk`,
weight tables and three quick-look rows) are listed as such. The sample FIFO's LUT RAM write to
read port is not judged: nextpnr times the read from its read address only.

## Before the mends

| Run | proc_clk | eth_clk | rec_sclk | ADC (worst) | Note |
|---|---|---|---|---|---|
| Release 1.0 (42fb76f), committed slot seed 4 | 97.6 | 135.7 | 189.1 | 153.6 | crossings printed, not judged |
| Release 1.0 (42fb76f), committed golden seed 4 | 104.5 | 131.2 | 152.8 | 168.1 | |
| 8781f63 (main before the mends), slot seed 4 | 101.5 | 141.2 | 200.4 | 163.7 | clean; judged afterwards with the new pnr_report: every row within, trigger 4.51 ns |
| 8781f63, golden seed 4 | **77.8** | 158.7 | 202.1 | 149.4 | proc_clk missed on the record sequencer's drain decision (below) |
| d91adaa, committed slot seed 1 | 101.4 | 149.9 | 189.0 | 151.0 | this run |
| d91adaa, committed golden seed 2 | 99.5 | 145.8 | 183.7 | 157.9 | this run |

Golden seed 4 of 8781f63 missed proc_clk at 77.8 MHz on one path: a buffer state flop in the
gate scheduler, its settle count, the accumulator's in-flight flags and the record sequencer's
drain decision into the header enables, 12.86 ns with 11.20 ns of routing over hops of 1.1 to
2.6 ns. Seed 3 of the upgrade at 0556f23 missed proc_clk on the same decision (README, Open). No
seed of this run is limited by it; golden seed 2's worst proc_clk path is the sequencer's last
word compare into the line acknowledge (10.05 ns against 11.11). Registering the drain decision
raised `line_core` alone out of context at 120 MHz from 105.0 to 125.8 MHz on seed 1 and from
128.7 to 143.3 on seed 2 in a trial; it is not in this netlist.

## Tests on the mended RTL

| Check | Before the mend (main's unit in the same bench) | After |
|---|---|---|
| `make unit-line` | `table_full` fails (the full-table triggers with bit 8 clear come out `DISABLED`), `order_queue` and `order_queue_long` trip "order queue overflow", the new `bad_run` plant does not trip | 34 passed, 0 failed |
| `tb_flash_boot` (in `make unit-link`) | slot build 36 checks failed, golden build 69 (five instructions reach the busy flash, `FLASH_STATUS` 0x1004, no record in force, no boot of slot 1; the failed trial not rejected) | 15 passed, 0 failed |
| `make sync-inputs` | 8 synchronizers fed through logic: pages in use (2), streaming (3), chip aligned (3) | 0 offenders of 208 synchronizers |
| `make four-state` | `supervisor_kick` not connected | pass, and both plants (`eth_rst_n`, `supervisor_kick` left out of reset) fail on their output |
| `make flash-update` | | 52 of 52 |
| `make ooc` | | 22 of 22 units, gate_sched 152.2 MHz, record_seq 151.3, flash_ctrl 195.8 against 120, 120 and 167 |
| `make full-scenes` | | 23 of 23 (2,396 s) |
| `make align-full` | | pass (2,151 s) |
| `make ref-lock` | | 2 of 2 (1,105 s) |
| `make flash-update-full` (`--jobs 6`) | | 781 of 781 cases, cut after every SPI command (3,433 s) |
| `make netlist-smoke` | | `points_short` 11 of 11 on the netlist, planted multiplier fault fails (2,379 s) |
| `make flash-image-sim` on the release flash image | | 4 of 4 on 4e13375: the golden build boots slot 1 with no flash write, rewrites only the launch sector when it points at the golden image, and the corrupted slot and the planted write check fail (2,456 s) |
| clean-clone `.ci/run`, empty HOME | | pass on 575d4de, acfb7c6 and 4e13375 (about 27 min each beside the long runs) |

## Packed files

| File | SHA-256 |
|---|---|
| `sweepsar_slot.bit` (slot seed 1, next address 0) | `3d92de520bbf0163cd77204781ee8600afe778e8388eba37f3785667c998701a` |
| `sweepsar_golden.bit` (golden seed 2, next address 0xC20000) | `1788651fadd27fc63b58506bfa254e658649ee3c59530069341e52ddc89b472a` |
| `sweepsar_flash.bin` | `e4a834e2b0564b5fd0e9bff01d83c3728033949e8ad256aedfa21405fcb06df3` |

`make bitstreams` read the next address, SPI mode and master clock back from both files.

Placement by unit: `2026-12-28-relayout-d91adaa-slot1-units.png`,
`2026-12-28-relayout-d91adaa-golden2-units.png`.

## Not run or not met

- The first `make flash-image-sim` on these bitstreams failed its planted case
  `image_check_catches_corrupt_slot`: the plant cleared bit 0 of the byte in the middle of slot 1,
  which is 0x22 in this slot bitstream, so the image was unchanged and slot 1 booted as it
  should. The plant now inverts the bit and fails when the image is unchanged (4e13375), and the
  run above is the repeat.

- `make coverage` fails: 73 uncovered lines are not classified, 69 of them in the quick-look
  units, whose lines no cause row has covered since the quick-look joined the tree, and four
  rows named flash_ctrl text that the failed-trial change removed (those four rows are now
  dropped; the coverage run was not repeated). Line coverage of `rtl/` read 6,059 of 6,172
  (98.2 %).
- Three of the eight seeds did not finish router1 within the limit (router1 tail, README Open).
