# Release run of be3566e

`make release` ran on a clean clone of be3566e with an empty `build/` folder from 11:49 UTC on
2026-12-27. be3566e adds two registers after each snapshot memory (design review U22) to
facee4f. The release run of facee4f was still finishing beside it until 12:47, and unit and
testbench work on three branches ran beside both.

At about 12:55 the disk filled. The two release runs, three branches' build folders and old run
folders had taken the 38 GB that were free in the morning. Every stage that was running then
failed: `make ci`, `make flash-update-full` and `make full-scenes`, and the stages queued behind
them in their chains failed at once. The eight nextpnr processes went on, but their logs lost
every line after the failed write, so the checks of `make pnr` that read the log (hold, router
time, edge clocks) could not run and failed each seed. This is not a release.

| Chain | Stage | Result | Run time |
|---|---|---|---|
| 1 | `make ci` (in `build/ci`) | fail, disk full | 70 min 22 s |
| 1 | `make align-full`, `make unit-quicklook-sender-long` | fail, not started (disk full) | 0 s |
| 2 | `make seeds-all` | fail: clocks read from the timing report, the log-based checks cannot run (below) | 161 min 46 s |
| 2 | `make bitstreams`, `make flash-image` | pass (from the committed seeds, which are not clean, so not release files) | 17 s |
| 2 | `make flash-image-sim` | pass, 4 of 4 on the full-size image (not a release file) | 36 min 44 s |
| 2 | `make release-summary` | fail: it reads hold from the cut logs (`build/pnr/seed2/nextpnr.log: no routed timing report`) | 0 s |
| 3 | `make flash-update-full` | fail, disk full | 71 min 26 s |
| 4 | `make ooc` | pass, 21 of 21 units | 9 min 59 s |
| 4 | `make full-scenes` | fail, disk full | 63 min 38 s |
| 4 | `make ref-lock`, `make netlist-smoke`, `make coverage COVERAGE_MIN=90` | fail, not started (disk full) | 0 s |

## Place and route

The clocks below are the timing report's (`report.json`, written at the end of each run), which
the full disk did not cut. Reset nets (`scripts/reset_tree.py`), unrouted nets
(`scripts/check_routed.py`) and the marker spread (`scripts/marker_skew.py`) read the routed
design and ran. Hold and the edge-clock check read the log and could not run, so no seed is
clean.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Report written | Reset nets over bound | Marker spread (ns) |
|---|---|---|---|---|---|---|---|
| slot 1 | not finished: stopped by the 9,000 s limit | | | | | | |
| slot 2 | 102.6 | 145.8 | 175.8 | 153.0 / 164.4 / 155.8 | 14:09 | none | 0.060 |
| slot 3 | 99.8 | 125.4 | 197.8 | 152.9 / 146.9 / 169.3 | 13:37 | none | 0.674 |
| slot 4 (committed) | 97.6 | 135.7 | 189.1 | 159.5 / 169.9 / 153.6 | 13:45 | none | 0.205 |
| golden 1 | 98.0 | 133.8 | 187.2 | 167.9 / 151.4 / 169.3 | 13:39 | none | 0.234 |
| golden 2 | not finished: stopped by the 9,000 s limit | | | | | | |
| golden 3 | 100.3 | 140.1 | 151.7 | 151.7 / 159.4 / 172.9 | 13:41 | none | 0.236 |
| golden 4 (committed) | 104.5 | 131.2 | 152.8 | 172.2 / 171.1 / 168.1 | 13:49 | none | 0.659 |

Targets are 90, 125, 150 and 105 MHz. On the committed seeds of both images every clock is met
in the timing report, and so is every clock of slot seeds 2 and 3 and golden seeds 1 and 3. The
snapshot path of U22 is gone from the slot image's worst eth_clk paths (135.7 MHz on seed 4,
115.8 in the release run of facee4f). The margins that decide the next runs are eth_clk on slot
seed 3 (125.4 MHz) and rec_sclk on golden seeds 3 and 4 (151.7 and 152.8 MHz).

nextpnr is deterministic for a given netlist, seed and version, so a release run of a commit
whose RTL equals be3566e's routes these same placements. Main after be3566e changes only
scripts and documents for that reason; the clock start-up reset of U23, which changes the
netlist, waits on its branch until Release 1.0 is recorded.

Placement picture of slot seed 4 by unit: `2026-12-27-release-be3566e-slot4-units.png`.

## Stages repeated after the disk was cleared

From 13:06 the stages that the full disk had failed ran again in the same clone, each in a new
folder under `build/rerun`, with the same make targets. They are a check of be3566e's RTL, not
part of a release run.

| Stage | Result | Finished (UTC) |
|---|---|---|
| `make ci` (in `build/rerun/ci`) | pass | 14:05 |
| `make align-full` | pass, 316 of 316 points | 14:34 |
| `make flash-update-full` | pass, 777 of 777 cases | 14:38 |
| `make full-scenes` | pass, 23 of 23 | 13:40 |
| `make ref-lock` | pass, 2 of 2 | 13:53 |
| `make coverage COVERAGE_MIN=90` | pass, 4,242 of 4,282 lines of `rtl/` (99.1 %), every uncovered line classified | 14:18 |
| `make netlist-smoke` | pass, `points_short` 11 of 11 on the netlist, planted multiplier fault fails | 15:09 |
| `make unit-quicklook-sender-long` | not repeated | |

## Changes after this run

- `scripts/release_run.py` refuses to start with less than 30 GB free (exit 2), with a flow test
  that asks for an impossible amount.
- `scripts/flash_update.py` drops a finished case's 16 MB flash images (12.6 GB after 764 cases
  in the release run of facee4f, where the kernel stopped it for memory).

Packed files of this run (from the committed seeds, not release files):

| File | SHA-256 |
|---|---|
| `sweepsar_slot.bit` | `4fcfebd92246fa4c9ca0239f1b881eea9700ba4bb6bb0832f8f054c7f7f663db` |
| `sweepsar_golden.bit` | `91e3ab523b36fcdfa6be05eab179cddb27a0fde2337f9f99aafc10d02b258fb6` |
| `sweepsar_flash.bin` | `d5fad8f1abc2985c4b16ae4c704fd27c911e26a8a8450895e83759c1a69e318e` |

## Not checked

- Hold and the edge-clock check on any seed of this run.
