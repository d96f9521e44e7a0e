# Quick-look decimator testbench

We check `ql_decimator` against `decimate` and `TapLine` of the quick-look model (`model/quicklook.py`). The checks are written from the Receive Image Specification (Quick-look path: Tap, Decimation, Units) and the Receive Image Interface (Line record, Gap record), not from the RTL.

## Running

```
make unit-quicklook                                     # about 17 s
python3 tb/unit/quicklook/run_tests.py --build DIR [--seed N] [--rtl FILE] [--mutants]
```

The runner lints the unit with `-Wall`, builds the bench with Verilator, runs the clean vectors and then each planted fault, and ends with an `N passed, N failed` line. A missing source, a failed build, a missing summary or a check that made no comparison counts as a failure. `--rtl` runs the same bench on another copy of the unit, and `--mutants` adds five seeded RTL faults (about 40 s more).

## Stimulus

`gen_decimator.py` writes one stimulus row per `proc_clk` cycle and the expected writes of every taken line. The bench drives the drain FIFO's write port as the record sequencer does, with a record word at most every three cycles. Most records are sent at exactly that rate, so the header word 0 of the next record can follow the last word of a line by three cycles. The others have random idle cycles between words.

On cycles without a word, `tap_data`, `tap_sop`, `tap_eop` and `tap_trig_delay` are random. `tap_trig_delay` is random on every word but header word 0, and `buffer_free` is random on every cycle but header word 0 unless a case holds it. Header words 4 to 6 carry random element masks and counts.

| Case | Lines |
|---|---|
| impulse | full-scale I and Q impulses at addresses 0 to 3, 17 to 20 and 60 to 63 of 64-sample lines and at the last four addresses of a 61-sample line, and the two impulses of the model test |
| constant | full scale (32,767 and -32,768) over 8,192 samples, and the opposite signs over 103 |
| alternating | full scale alternating every sample, and a line whose outputs 10, 30 and 90 see the coefficient signs at full scale (outputs of -95,406 and 95,404) |
| block_size | an `EMPTY` line of zeros, a constant of 20,000, and impulses on a centre address that give each `b` from 0 to 15 at both ends of its range |
| random_8192, random_8704 | uniform full-scale I and Q, back to back |
| chirp | the point-target lines of the model tests (8,192 samples with echoes at 0 and 6,992, 8,704 with an echo at 8,400) |
| short | 1, 2, 3, 5, 6, 7, 9, 10, 11, 37, 63 and 4,097 samples |
| back_to_back | lines of 5, 10, 1, 2, 300 and 31 samples with gap records between them, every header three cycles after the previous record |
| skip | `buffer_free` low at a header during the previous line's flush, twice in a row, held low except at the header, held high except at the header |
| enable | `enable` low at a header with `buffer_free` high and low, a gap record with `enable` low, `enable` high only at the header, low only at the header, and cleared just after the header of a taken line |
| gap | a gap record alone and right after a line |
| reset | `rst` for five cycles inside the payload and inside the header of taken lines, then a normal line |

The generator stops with an error if a run misses one of its listed corners: a rounding tie above and below zero, each `b` from 0 to 17, both 18-bit extremes, every length class modulo 4, and the header and enable corners above.

## Checks

Cycle `n` names the outputs after the clock edge that took stimulus row `n`.

| Check | Rule |
|---|---|
| data | every `buf_re` and `buf_im` written equals `d[buf_addr]` of the model |
| cover | every address below `L_d` is written exactly once before `line_done`, and nothing is written outside a taken line |
| info | `line_info` equals the header fields, the stamped `TRIG_DELAY`, `L_d` and `b` with `line_done` |
| done | one `line_done` per taken line, in the cycle that `decimation_schedule` of the model gives for the cycles its payload words were sent in, and none for a line cut by reset |
| skip | one `line_skipped` per line whose header word 0 met `enable` high and `buffer_free` low, at most 3 cycles after it |
| gap | one `gap_seen` per gap record, at most 3 cycles after its header word 0, whatever `enable` and `buffer_free` are |
| busy | high from the header word 0 of a taken line through its `line_done`, and low from two cycles after `line_done` or reset while no taken line is open |

Each failure is counted against its check and its case, and the bench prints one `FAILED check case count` line for each pair.

## Readings of the specification

The specification leaves the following open, and the bench takes the reading of the model.

- A line whose header word 0 meets `enable` low is neither taken nor skipped, so it gives no `line_skipped` even with `buffer_free` low. The port table describes `line_skipped` by `buffer_free` alone.
- `gap_seen` does not depend on `enable`, because the model closes the group on every gap record.
- `enable` and `buffer_free` are used as they are on the cycle of header word 0, with no register ahead of the decision. A line taken with `enable` high finishes if `enable` falls during it.
- The bench requires the pulses within 3 cycles of the header and `busy` from the edge that takes the header. Neither latency is given by the specification. The `line_done` cycle is the model's, which Cycle budget and buffers states for a decimator that has caught up with the tap.
- `busy` must be high on the first cycle after the edge that takes a line. If the processing idle flag is formed from `busy` and `enable` as seen in `proc_clk`, a line taken just before `enable` falls must not leave the flag high for a cycle, because the Ethernet side could sample it there and accept a spectrum write.
- A gap record right behind a line raises `gap_seen` about 30 cycles before that line's `line_done`. Whatever assigns lines to groups must therefore order them by their header, as the model does, and not by `line_done`.

## Planted faults

The runner regenerates the vectors with one fault planted and requires the named check to fail on a case that is not a listed miss.

| Plant | Fault | Check |
|---|---|---|
| coef | expected outputs from a table with `h[13]` one too large and its mirror unchanged | data |
| round | expected outputs truncated instead of rounded | data |
| centre | expected output `j` centred on address `4j - 1` | data |
| input | payload word 4,101 of the 8,192-sample random line sent with bit 30 inverted, expected from the clean word | data |
| bits | `b` of the 8,704-sample lines one too large | info |
| skip | the first skipped line expected to raise no pulse | skip |
| gap | the first gap record expected 20 cycles late | gap |
| flush | the first taken line's `line_done` expected one cycle after the model's | done |

## RTL faults

With `--mutants` the runner builds five copies of the unit, each with one changed line, and requires the clean vectors to fail a check that is not a listed miss: coefficient 2,029 as 2,028, a rounding constant of 32,767, `b` formed from I alone, the take rule without `buffer_free`, and `LINE_START` dropped from `line_info`. The texts are matched in the RTL of 42f261d, the rounding constant in the accumulator 3 register and `LINE_START` in the line store that replaced the `line_info` register, and a runner line fails if one is no longer found.

## Listed misses

None. `busy` rose one cycle late on the unit of 42f261d (29 of 101 taken lines), because the take rule works on the registered tap. The unit now ORs the take into `busy`, and the check passes.

## What was run

On 27776cc (the unit of 42f261d), `make unit-quicklook` passes 10 of 10 in 17 s: lint, build, the clean run with its listed miss (214,641 comparisons passed, 29 failed, all in the listed miss), and each of the seven planted faults caught by its check. The clean run has 199,299 cycles, 101 taken lines and 15,203 outputs. `line_done` comes 30 to 38 cycles after the last payload word, and `line_skipped` and `gap_seen` one cycle after the edge that takes header word 0. With `--mutants` the five RTL faults fail too (15 of 15 in 56 s). Seeds 2 and 3 show no failure outside the listed miss. The listed pairs hold for seed 1, the default, and on seed 2 no back_to_back line finds `busy` low, so the runner reports that pair as passing there.

After the `busy` fix, `make unit-quicklook` passes 10 of 10 in 18 s with no listed miss (214,670 comparisons).

With the done check made exact (bench commit 150d213, unit of 66cdab6), `make unit-quicklook` passes 11 of 11 in 21 s: every one of the 99 `line_done` pulses of the clean run comes in the model's cycle, including the lines sent with random idle cycles between words and those whose first words wait for the previous line's flush, and the new plant fails the done check. `--mutants` was not run again.
