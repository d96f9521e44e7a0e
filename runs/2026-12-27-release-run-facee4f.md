# Release run of facee4f

`make release` ran on a clean clone of facee4f with an empty `build/` folder from 10:24 UTC on
2026-12-27, beside unit and testbench work on two branches (load 15 to 30). The commit adds the
aligner's read decision from registers beside each sample FIFO (design review U21), the sample
FIFO's write stage and the framer's two-register count load to the fixes of a934717, 5b5ead2 and
69db135. The run was stopped by hand at 12:47, after the slot image's committed seed had failed,
the fix was in be3566e and the release run of be3566e had started, so that the two runs would not
share the memory. It is not a release.

| Chain | Stage | Result | Run time |
|---|---|---|---|
| 1 | `make ci` (in `build/ci`) | pass | 71 min 46 s |
| 1 | `make align-full` | pass, 316 of 316 points | 42 min 47 s |
| 1 | `make unit-quicklook-sender-long` | pass, 18 of 18 | 19 min 28 s |
| 2 | `make seeds-all` | fail: slot committed seed 4 misses eth_clk (below); stopped at 12:47 | - |
| 3 | `make flash-update-full` | fail: the runner was killed by the kernel for memory after 764 cases had passed, two cases before it had timed out (below) | 128 min 20 s |
| 4 | `make ooc` | pass, 21 of 21 units | 7 min 56 s |
| 4 | `make full-scenes` | pass, 23 of 23 | 38 min 47 s |
| 4 | `make ref-lock` | pass, 2 of 2 | 18 min 27 s |
| 4 | `make netlist-smoke` | pass, `points_short` 11 of 11 on the netlist, planted multiplier fault fails | 75 min 28 s |
| 4 | `make coverage COVERAGE_MIN=90` | stopped at 12:47 (the same RTL gave 99.1 %, 4,237 of 4,277 lines, every uncovered line classified, on 91408bb) | - |

## Place and route

Both images, four seeds each, static placer, router1, no allow-fail option.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound (ns) |
|---|---|---|---|---|---|---|
| slot 1 | 94.3 | 137.5 | 191.8 | 145.1 / 167.7 / 148.3 | 3,155 s | ADC A clock start-up `rst_sync` 5.45 (bound 5.00) |
| slot 2 | not finished: 3,724 arcs left after 6,975 s, stopped | | | | | |
| slot 3 | 101.5 | 154.6 | 203.7 | 150.7 / 159.9 / 168.9 | 3,393 s | none |
| slot 4 (committed) | 102.8 | **115.8** | 182.4 | 167.3 / 150.9 / 151.2 | 2,641 s | none |
| golden 1 | not finished: no router batch after iteration 16,000 (22.5 s) for 59 minutes, stopped | | | | | |
| golden 2 | not finished: 6,596 arcs left after 6,952 s, stopped | | | | | |
| golden 3 | 95.9 | 136.5 | 204.5 | 164.9 / 166.0 / 150.5 | 1,609 s | none |
| golden 4 (committed) | 105.4 | 142.2 | 188.0 | 146.8 / 166.4 / 150.3 | 3,057 s | none |

Targets are 90, 125, 150 and 105 MHz. The finished seeds have no hold violation and a marker
spread of 0.04 to 0.34 ns against 1.5. The golden image meets the bar (committed seed 4 and
seed 3 clean). The read decision of U21 did what it was for: proc_clk is 94.3 to 105.4 MHz on
the five finished seeds, and the worst proc_clk path of none of them runs through a sample FIFO.

The slot image misses the bar on its committed seed. eth_clk fails at 115.8 MHz on a snapshot
memory's output register, which the placer put 50 columns from its EBR:

    clk-to-q  4.26  4.26 Source u_snap.g_group[0].g_elem[1].ram.0.0.DOB8
    routing   4.38  8.64 Net u_snap.g_group[0].g_elem[1].read_word[26] (46,22) -> (96,62)
    setup     0.00  8.64 Source u_snap.g_group[0].read_q_TRELLIS_FF_Q_12.M

nextpnr 0.11.1 times every DP16KD output with the clock-to-output of the unregistered mode, so
the EBR's own output register would not show in the report. be3566e puts two registers after
each memory, so the first can stay beside the EBR (design review U22). Slot seed 1 fails the
reset-net check on the eth_clk reset of chip A's clock start-up: the synchronizer sits at X9/Y91
by the reset controller that drives its set, and its 33 loads sit at X118 to X124 by the
converter's pins. A registered copy among the loads is the fix (design review U23, after
be3566e). Golden seed 1's router made no progress after its first 16,000 iterations, which no
earlier run has shown; the cause was not found.

Placement picture of slot seed 4 by unit: `2026-12-27-release-facee4f-slot4-units.png`.

## The flash update and the memory

`scripts/flash_update.py` kept every case it had run, with the 16 MB flash images that the
golden run after each cut starts from and checks against. After 764 cases it held 12.6 GB, and
with the release run of be3566e starting beside it the kernel stopped it:

    Out of memory: Killed process 12997 (python3) total-vm:16065508kB, anon-rss:12618564kB

Two cut cases before it (`cut_full_2372`, `cut_full_2373`) had already run past their 900 s
limit while the machine was short of memory. The release run of 4bf057c, on a machine with one
release run, passed all 777 cases. The runner now drops a case's images once the case is
finished (after be3566e).

## Not checked

- Coverage of this run (stopped); the figure above is from `make coverage` on 91408bb, the same RTL.
- Bitstreams, flash image and its simulation, and the resource summary, which follow the seeds.
