# Quick-look group testbench

The bench plays the decimator, the transform engine and the sender around `ql_group` and compares every group the unit hands over with the quick-look model, bit-exactly: the output bins read back through the `eth_clk` port, the header fields, the groups the model drops, the engine starts and the three counters. The checks are written from the Receive Image Specification (Quick-look path: Detection and multilook, Groups, Datagrams and the Ethernet share, Mode changes and resets, Units) and the Receive Image Interface (Quick-look datagrams), not from the RTL.

`group_scene.py` writes one scene of line records, gap records, register writes and processing resets in samples and runs it on `QuickLook` at both ends of every timing bound. The two runs must give the same datagrams, counter reads, takes, skips and drops, and no hand-over decision may lie within 400 samples of the sender's release, so the outcome does not depend on where the unit falls inside the bounds. `gen_group.py` turns the scene into `proc_clk` cycles, computes the bins the engine gives for each line with the S of its group, and writes the expected groups. It stops if the scene misses one of its listed corners.

The model's own figures for the decimator, the engine and the hand-over are exact cycle counts of the RTL. The stand-ins of this bench vary within wider bounds, so `group_scene.py` runs the model with the bounds it had before those figures were made exact (`STAND_IN_TIMING`: `line_done` 3 to 48 cycles after the last word, `engine_start` up to 4 cycles later, the engine pass 16,384 to 16,624 + `L_d` cycles, and the hand-over decided at output bins to output bins + 64 cycles after the later of the close and the last line's end).

## Running

```
make unit-quicklook-group                                      # lint, build, the scene and eight planted faults
python3 tb/unit/quicklook_group/run_tests.py --mutants         # adds the RTL faults
```

The runner writes under `build/unit/quicklook_group/` and ends with an `N passed, N failed` line. A missing source, tool or summary line, a crash, a time-out or a check without a comparison counts as a failure. The target is kept out of `make unit` and `make ci`. On a heavily loaded machine the generator's OpenBLAS threads slowed two plant schedules past their 300 s time-out, and the runs recorded here were made with `OPENBLAS_NUM_THREADS=1`.

## Stimulus

A line record's header word 0 at sample `t` is cycle `200 + 3t`. The bench gives `line_taken` or `line_skipped` one cycle later, `setup_valid` with the line's page, `LINE_SAMPLES`, `LINE_START` and `TRIG_DELAY` 22 cycles after it (one cycle after header word 7), and `line_done` with `line_info` 3 to 48 cycles after the last payload word, in tap order and at least 12 cycles after the previous `line_done` (one decimated output). A line that the scene marks gives its `line_done` at 48 cycles, so that the next record can be taken, and a short one followed by a gap record, before it reaches the unit. `gap_seen` follows a gap record's header by one cycle. A register write reaches `enable`, `looks`, `bins_log2`, `scale_shift` and `out_shift` after a random 0 to 768 cycles (the 256 samples of the control bound), with `settings_changed` high in the cycle the values show if a write of that sample changed `QL_MULTILOOK` or `QL_SCALE`, as `ql_regs` gives it. `line_info`, `line_setup` and the engine's bins carry noise outside their valid cycles.

The engine stand-in begins a started line at once when idle and holds one start otherwise, as `ql_engine` does, and gives the line's bins from 16,500 cycles after its begin, one a cycle. Every third line has 40 one-cycle gaps in its bins, which stays inside the engine-pass bound of 16,624 + `L_d` cycles. The sender stand-in synchronizes `handover` into `eth_clk` with two flops, reads the header and every output bin, keeps the buffer for the frame time of the model's datagrams (or longer where a case holds it), reads both again and sets `handback` to the `handover` it took.

| Case | Lines and events |
|---|---|
| `looks_1_bins_1` to `looks_1_bins_8` | `N` = 1 at each `B`, on lines of 8,704, 8,192 and 8,700 samples (2,176 output bins at `B` = 1, a short last bin at `B` = 8) and a line of 3 samples |
| `full_scale_31x1` to `full_scale_3x8` | design review Q1: the largest legal `N` at each `B`, back-to-back lines whose peak saturates I and Q at -32,768 (`S` = 28, `OS` = 20), so the sum reaches 31 x 2**31 |
| `out_shift_0`, `out_shift_1`, `out_shift_35`, `out_shift_clamp` | `OS` of 0 (raw sums and the 65,535 limit), 1 (rounding ties), 35 and a clamped full-scale peak at `OS` = 14 |
| `single_bin` | lines of 3 and 5 samples at `B` = 8, one output bin |
| `commit_page` | design review Q2: `N` = 4, a commit after line 2 moves `LINE_START` and the target 1,200 samples, two groups (reasons 1 and 0) |
| `setup_changes` | `TRIG_DELAY`, `LINE_START` and `LINE_SAMPLES` change in turn every two lines (reason 1 three times, then a gap) |
| `reset_in_group` | design review Q4: `N` = 4, a processing reset after both lines of a group are summed, the PROC_RESET gap record, then a group of four that must carry its own sums only |
| `gap` | a gap after a line, a gap that reaches the unit before its line's `line_done`, a gap with no group open |
| `skip` | lines of 2,048 samples drained back to back: three skipped, reason 3 and the skipped counts in the next headers |
| `settings` | `N` and `OS` changed inside groups (reason 4), `QL_SCALE` rewritten with its own value, and `S` changed while the group's only line is in decimation, so that line keeps the old `S` |
| `settings_undone` | `N` changed from 4 to 3 and back by two writes of one sample, which reach the unit as one word with the old values and `settings_changed`: the group of two lines closes (reason 4) and the next four lines make their own |
| `settings_in_engine` | `B`, `N` and `OS` changed after a group has closed complete, while its last line is in the engine, so that line is summed and the group scaled with its own values |
| `disable` | the enable cleared while line 2 is in decimation (reason 5), lines not taken while disabled, a new group after the enable |
| `drop` | the sender keeps a buffer 22,000 samples, so two groups are dropped and the next is sent with its own line alone |
| `release_timing` | groups of 2,176 output bins whose buffer comes back 100 samples after the next group is ready, so that group waits and is sent, and 600 samples after the next is decided, so that one is dropped |
| `disable_waiting` | the enable cleared while a group's line is in decimation, after which the group waits for the sender with the enable clear |
| `reset_sender_busy` | a processing reset while the sender owns the buffer, then a group dropped because the sender still owns it and one sent |
| `reset_in_flight` | a processing reset with a line in decimation and one with a line in the engine |
| `queue_reasons` | `N` = 4, three times a line of 8,192 samples followed at once by a line of one sample and a gap record, all before the long line's `line_done`: after the long line comes an `OS` change (reason 4), the enable cleared and set again (reason 5), or nothing but the short line's setup (reason 1), and after the short line the gap (reason 2) |
| `queue_boundaries` | `N` = 4, two lines of one sample waiting at once: nothing after the first and a gap after the second (one group of two), then a gap after the first and nothing after the second (a group of one, then a group of four); a line of 8,192 samples with an `OS` change after it and the next one waiting with nothing after it (a group of one, then a group of two) |
| `header_fields` | flags ORed over three lines, an `EMPTY` line of zeros, page 0, `LINE_START` 0x89ABCDEF, `TRIG_DELAY` -3, sequence numbers that wrap |

The 30 cases take 6.1 million `proc_clk` cycles. 166 lines reach `line_done` and 74 groups close, of which the model sends 68, drops 4 and loses 2 to resets, and the reset of `reset_in_group` cuts an open group of two summed lines. The resets fall with `handover` at 0 and at 1.

## Checks

Each case passes or fails each check that made a comparison in it.

| Check | Compared |
|---|---|
| data | every output bin read through `read_addr` and `read_data` (three `eth_clk` cycles) against `scale_sums` of the model's sums |
| header | every field of `header` at the hand-over against `header_words` of the model |
| groups | the hand-overs in the model's order, none missing and none extra |
| start | one `engine_start` per `line_done`, at most four cycles after it, with `L_d`, `b` and the `S` of the line's group, and none while a start is held |
| free | `buffer_free` at every header word 0 of a line the model takes (high) or skips (low) |
| counters | `lines_taken`, `lines_skipped` and `groups_dropped` at the model's reads at the end of each case and around the resets |
| bound | `handover` flips at most output bins + 24 cycles after the latest of the group's last `out_last`, two cycles after the event that closed it and three cycles after a `handback` flip it waited for, and no sooner than output bins cycles after its last bin (the early end of the model's bound) |
| idle | low while `enable` has been high for five cycles, a line is in decimation, waits for or is in the engine, or a closed group waits for the sender, and high after eight quiet cycles |
| owner | no flip of `handover` while the sender owns the buffer, and the header and every output bin unchanged from the hand-over to the return |

## Readings of the specification

* The model closes a group for reason 1 at the next line's header word 0, and the unit at that line's `setup_valid`, which the bench gives 22 cycles after the header. The specification does not say how long after header word 7 the decimator gives `setup_valid`.
* The specification gives the cycle in which a close acts only for the settings (two cycles after the input changes). The bench allows the same two cycles after a gap, skip or `setup_valid` pulse.
* The specification bounds the hand-over of a group that waits for `handback` only through the drop rule. The bench counts output bins + 24 cycles from three cycles after the `handback` flip (the unit's synchronizer), and requires no hand-over sooner than output bins after the last bin, the early end of the model's bound, because the scene's sender timing assumes it.
* The model tests the sender at the hand-over, while the unit waits up to output bins + 48 cycles for `handback`. The scene keeps every release at least 400 samples from the model's decision at both ends of the bounds, widened by how late the unit may hand over a group that waited, so the two agree.
* A settings change and a `line_taken` of the same cycle are ordered differently by the model (change first) and the unit (take first). The scene keeps every change hundreds of cycles from a take.
* The counters of `proc_clk` are read only outside a processing reset, where the model answers `NOT_READY` and the unit's ports are not specified.
* A group that the model drops may hold `idle` low until its decision, output bins + 48 cycles after it is ready.
* The specification gives no least spacing between two `line_done` pulses. The bench keeps them 12 cycles apart, the decimator's output period (Decimation), and the model's flush bound of 1 to 16 samples would otherwise allow the second to come in the same cycle or even first. With a spacing of 2 cycles in the two `queue_` cases the unit missed the four-cycle `engine_start` bound once, and with 1 cycle its own assertion (`line_done before the previous line was placed`) stopped the simulation. From 3 cycles both cases passed.

## Planted faults

`run_tests.py` regenerates the four cases `out_shift_clamp`, `settings`, `drop` and `reset_in_group` with one fault and requires that the named check fails in some case and no other check fails beyond the listed misses.

| Plant | Fault | Check |
|---|---|---|
| `first_line_adds` | expected sums of a group's first line added to the stale sums | data |
| `no_clamp` | expected values wrapped to 16 bits instead of limited to 65,535 | data |
| `served_bin` | one bin of one line served one count off where that changes an output value, expected from the clean bin | data |
| `reason` | one group closed by a settings change expected with reason 5 | header |
| `engine_shift` | `S` of one line expected one too high | start |
| `dropped` | one more dropped group expected at the last counter read | counters |
| `bound` | hand-over expected in the cycle the group is ready | bound |
| `free` | the first taken line expected to meet `buffer_free` low | free |

## RTL faults

With `--mutants` the runner builds the unit 21 times, each with one changed line of `ql_group.sv` or `ql_multilook.sv`, and requires the clean scene to fail a check that is not a listed miss: ownership ignored, `handover` reset by `rst`, a wait of 3,000 cycles for `handback`, skips not counted into the header, flags of the last line only, no close on a disable, `settings_changed` ignored, setups compared on the page alone, every line adding to the sums, `S` of the engine and of the header taken from the current settings, `lines_taken` kept through a reset, `buffer_free` tied high, `idle` blind to closed groups, no clamp at 65,535, a truncating output shift, no sum over adjacent bins, sums cut to 32 bits, and the line at the head of the take queue closing on the events after the newest taken line, either those gathering in the register or those of the newest queue entry, and a hand-over that starts while the sender still owns the buffer. The last is caught by the unit's assertion that the header is never loaded while the sender owns the buffer, which stops the run before its summary and counts as a catch. The texts are matched in the RTL of fbb7585, the rounding half and the sums write in the lines that replaced the half register and the two update stages, the header's `S` in the opening write of the closed-group store, and the take queue's events in the RTL of f7188a6, and a fault whose text is no longer found fails its line.

## Results

On the RTL of fbb7585 with the output buffer of f3fbb65, with the bench of 070a504, `make unit-quicklook-group` passes 11 of 11 in 31 s from an empty build folder: lint with `-Wall` is clean, 26 of the 27 cases passed every check, the one failing pair was the listed miss below, and each plant failed its own check. The scene is generated in under 2 s and simulated in about 10 s. Every hand-over comes 20 cycles after the output bins (10 and 11 for the groups counted from a `handback`), 4 cycles inside the bound. With `--mutants` all 17 RTL faults fail the clean scene (28 of 28, about 5 minutes), on fbb7585 alone (4436e65) and again with the new output buffer (ec98b1c).

The unit then showed one miss: in the `disable` case `idle` fell for one cycle, four cycles after `looks` changed from 4 to 2 with the enable clear and no group open, because the change was taken as a close with no group to close. `idle` now ignores such a loose close, and the bench passes 27 of 27 cases with no listed miss (11 of 11 steps, 35 s).

Before `queue_reasons` and `queue_boundaries`, no scene had two taken lines waiting for the unit at once with events after each, and both take-queue faults passed the bench. We ran the scene of f7188a6 and the new scene on the unchanged RTL and on each fault.

| RTL | Scene of f7188a6 (28 cases) | With the two `queue_` cases (30 cases) |
|---|---|---|
| unchanged | 28 passed | 30 passed |
| head reads the events after the newest line | 28 passed | 28 passed, 2 failed |
| head reads the newest queue entry | 28 passed | 28 passed, 2 failed |

With either fault, `queue_reasons` fails its header check (the three long lines' groups close with reason 2 or 1 instead of 4, 5 and 1), and `queue_boundaries` fails the data, header, groups and bound checks (the group of two closes after its first line, and the settings change is lost, so the next line joins the old group). On the RTL of f7188a6, `make unit-quicklook-group` then passes 11 of 11 in 37 s (30 of 30 cases, each plant failing its own check), and `run_tests.py --mutants` passes 31 of 31 in 352 s with all 20 RTL faults caught. Both take-queue faults fail `queue_reasons` and `queue_boundaries` only, and the disable and setup faults now also fail `queue_reasons`.

With the stand-in bounds carried by the scene (150d213), `make unit-quicklook-group` passes 11 of 11 in 31 s, with the same 30 cases and plants as before. `--mutants` was not run again.

## Not covered

The counters and the skipped count in the header are not driven to saturation, and an Ethernet reset of the sender is outside the bench. A line whose `line_done` comes before its `setup_valid` cannot occur with the decimator's timing and is not driven. The decimator and the engine are stand-ins driven from the model, so their own timing is covered by their benches only.

`ql_group` compared the settings it received and ignored `settings_changed`, so a change that a second write undid before the word crossed closed no group, while the model closes it. It now takes `settings_changed` two cycles later, with the values. On the RTL of this change, `run_tests.py --mutants` passes 29 of 29 in 340 s: 28 of 28 cases, each plant failing its own check, and all 18 RTL faults caught, the new one (`settings_changed` ignored) by `settings_undone` alone among the cases.

The sender reads the header words from `header` while it sends, so `ql_group` must not load the header while the sender owns the buffer. An assertion in `ql_group` checks it. A mutant that starts the hand-over without waiting for `handback` fires it, and on the RTL of this change `run_tests.py --mutants` passes 32 of 32 in 232 s with all 21 RTL faults caught (the new one by the assertion).
