# Transform engine testbench

The bench plays the decimator and the chirp spectrum store around `ql_engine` and compares every bin the engine gives with `compress` of the quick-look model, bit-exactly. The lines are those of the model tests: `gen_vectors.py` builds each one from line words with the model's `decimate` (or takes the decimated words of the model's worst-input test directly), computes its block size `b` with `block_bits`, serves the chirp tables of `host_spectrum`, and writes the expected bins, the exponent `E` and the schedule. It then checks that the schedule reaches the corners listed under Stimulus and stops if one is missing.

## Running

```
make unit-quicklook-engine                                      # lint, build, the schedule and seven planted faults
python3 tb/unit/quicklook_engine/run_tests.py --mutants          # adds 12 RTL faults, about 2 min
```

The runner (`run_tests.py`) writes under `build/unit/quicklook_engine/` and ends with an `N passed, N failed` line. A missing tool, file or summary line, a crash or a time-out counts as a failure.

## Checks

Each line of the schedule is passed or failed on every check that applies to it:

| Check | Compared |
|---|---|
| data | `out_i` and `out_q` of every bin against the model |
| exponent | `exponent` on every bin against the model's `E` |
| order | `out_bin` runs 0 to `L_d` - 1 with no gap or repeat, `out_last` comes with bin `L_d` - 1 only, no bin is given with no line started or after a reset |
| bound | the last bin comes exactly 16,538 + `L_d` cycles after the cycle the line could begin, the model's engine pass (Cycle budget and buffers), and no later than that while it runs |
| handshake | `buffer_free` low from the cycle after a held start through the last bin of the line ahead and high whenever no line waits, `busy` high from the cycle after a line begins through its last bin and low once the last bin has gone, no bin of a held line before `buffer_free` rises, `busy` low and `buffer_free` high after a reset |
| schedule | each start finds the engine busy or idle as the case intends, and no start comes while a line waits |

Outside their valid cycles `buf_addr`, `buf_re`, `buf_im`, `length`, `in_bits` and `scale_shift` carry noise. The chirp store returns the word of `spec_addr` two cycles later, like the registered EBR output, but only for an address given inside the model's product window, 6,217 to 10,312 cycles after the line could begin (`window.txt` from the model's `forward` and `product`). Every other read returns noise, so a product read outside the window changes the bins and fails the data check.

## Stimulus

| Group | Lines |
|---|---|
| point targets | 8,192-sample lines with a target at line address 0, 4,096 and 6,992, at full scale and 60 dB down (`S` = 32), and the target at bin 2,100 of an 8,704-sample line (`L_d` = 2,176) at amplitudes 32,767 and 128 |
| other shifts | `S` = 28 with I and Q saturated at the peak, `S` = 16 and `S` = 0 (scaling by a left shift, saturated), `S` = 63 (right shift of 34) |
| full-scale words | constant, alternating every sample, alternating every four samples, an impulse at samples 0 and 1, a line of one sample (`L_d` = 1) |
| worst decimated words | the five worst inputs of the model test (constant of either sign, alternating, tone, impulse, 2,176 words of up to 95,406) against stored spectra of all 32,767 and all -32,768 at `S` = 40 |
| largest `E` | a 5 MHz chirp over the whole 8,192-sample line against its own spectrum, `E` = 33 |
| product saturation | 2,048 words of -131,072 against the -32,768 table, the only input we found where `sat18` of the spectrum product acts |
| held starts | short lines written at the decimator's pace while the engine runs the line ahead, started after they are written (held), on the cycle of the last bin (held), on the cycle after it (idle), and at bin 500 of the line ahead (held), each with its own `S`, `L_d` and `b`, ending in an 8,704-sample line written during the pass of the one before |
| resets | a reset of four cycles in the inverse transform with a held line waiting, and one of a single cycle at bin 1,000 of a 2,176-bin line, each followed by a line on a fresh start |

Lines started on an idle engine are written at one word per cycle, after noise words at `L_d` to 2,175 that must read as zero. A line written while the engine runs follows the decimator: word `j` in cycle 24 + 12`j` after the line ahead began on an idle start, or 72 + 12`j` after a held line began (its `buffer_free` rise). These offsets follow from Decimation and Tap. The next record's first output needs its sample 15, which comes at least 24 sample periods after its header word 0, and the last output of the line ahead is written at most 16 sample periods after its last payload word, so the engine has 8 sample periods (24 cycles) before the first write. After a held line begins, a new record's header can only arrive once `buffer_free` is high, which gives 24 sample periods (72 cycles).

## Readings of the specification

We take the following where the specification leaves the cycle open:

* A held line begins after the cycle of the last bin, so `buffer_free` stays low in that cycle too. A start in the cycle after the last bin finds the engine idle and is begun at once.
* The pass counts from the start cycle on an idle engine and from the cycle of the last bin of the line ahead for a held line, to the cycle of the line's last bin. The product window counts from the same cycle.
* `busy` covers the cycle of the last bin and is low in the next one unless a held line is begun.

## Planted faults

`run_tests.py` runs each on a short schedule (an idle line and a held line) and requires that exactly its check fails:

| Plant | Check |
|---|---|
| one chirp-store word served 3,000 off, chosen so that the bins change and `E` does not | data |
| one input word written one count off, chosen the same way | data |
| the expected `E` of a line one too high | exponent |
| one more bin expected than the line has | order |
| a pass bound of 10,000 cycles | bound |
| a pass expected one cycle longer than the model's | bound |
| the product window starting one cycle after the model's | data |
| the product window ending one cycle before the model's | data |
| `buffer_free` expected high while a line is held | handshake |
| an idle start expected to be held | schedule |

With `--mutants` the runner builds the engine once with each of twelve seeded RTL faults and requires the clean schedule to fail: no upper limit in the spectrum product's saturation, a truncating butterfly shift, a held line's `b` or `S` taken from the inputs at its begin instead of its start, a truncating or unsaturated output scaling, stale words above `L_d` read back, a pass gap too short for the bank writes, a shift counted after the last forward stage, `buffer_free` tied high, `busy` low with the last bin, and the chirp store read in natural order.

## Results

On the RTL of 40500df and again on that of 6f1cfec (merged for the bench as 287545b and c41e801), `make unit-quicklook-engine` passes 10 of 10: lint with `-Wall` is clean, all 42 entries of the schedule pass every check that applies to them (38 lines bit-exact in bins and `E`, 4 cut by the two resets), and each of the seven plants fails exactly its own check. It takes 15 s from an empty build folder, of which the Verilator build is about 10 s and the schedule (789,000 cycles) under 1 s. Every pass takes 16,538 + `L_d` cycles, 86 below the bound:

| `L_d` | Pass, cycles | Bound |
|---|---|---|
| 1 | 16,539 | 16,625 |
| 250 | 16,788 | 16,874 |
| 512 | 17,050 | 17,136 |
| 1,001 | 17,539 | 17,625 |
| 2,048 | 18,586 | 18,672 |
| 2,176 | 18,714 | 18,800 |

With `--mutants` all twelve RTL faults fail the clean schedule on both (22 of 22 with the checks above, 127 s on 40500df). The saturation fault of the spectrum product is caught by `extreme_constant_low` alone, and the held line's `b` and `S` faults by the held starts alone.

The bound check became exact and the chirp store gained the product window on the RTL of 66cdab6 (bench commit 150d213). `make unit-quicklook-engine` then passes 13 of 13 in 19 s: all 42 entries pass every check, each of the 37 finished passes equals 16,538 + `L_d`, and each of the ten plants fails exactly its own check. The two window plants show that the engine reads the store for the product in exactly the 4,096 cycles of the window, no sooner and no later. `--mutants` was not run again.

## Not covered

The aligned butterfly of the model tests needs words at addresses 2,560 and 3,584, which the 2,176-word input buffer cannot hold, so only the model's forward transform sees it. No line of the model tests drives the spectrum product into saturation, and the only input we found that does lies beyond the decimator's 95,406. A start during a reset and the chirp store's `eth_clk` write side are outside this bench.
