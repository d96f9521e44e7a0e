# Conditioning, weighting and routing units

We check `cond_bank`, `weight_bank` and `router_bank` against our own reference model of the arithmetic in the Receive Image Specification, Processing arithmetic. The model (`dsp_model.py`) uses the four-multiplier complex products, so the three-multiplier hardware is compared with a different factoring.

## Running

```
python3 tb/unit/dsp/run_tests.py             # lint, simulation and fault runs, about 2 min
python3 tb/unit/dsp/run_tests.py --mutants   # adds 17 RTL faults, about 3 min
bash tb/unit/dsp/flow.sh                      # synthesis and out-of-context place and route, about 20 min
```

All three write under `/var/cache/sweepsar/dsp/` (set `DSP_BUILD` to move it) and end with a `N passed, N failed` line. A missing tool, file or summary counts as a failure.

## Checks

`gen_vectors.py` writes the stimulus and the expected beats for one unit. Each testbench drives one beat per sample on phase 0 and compares every output beat field by field:

| Check | cond_bank | weight_bank | router_bank |
|---|---|---|---|
| data | `y` of each element, I and Q | `z` of each element | `sum` of each chip and buffer |
| routing | | `take` and `buffer` | `has` |
| meta | `time_`, `chip_ok` | `time_`, `buffer_info` | `time_`, `buffer_info` |
| timing | exact latency, phase 0 | exact latency, phase 0 | exact latency |
| count | no beat missing or extra | no beat missing or extra | no beat missing or extra |

The stimulus covers full-scale and minimum inputs, rounding ties and saturation in each stage, chips out of alignment, invalid beats, and resets of one cycle in each phase as well as longer ones. For `cond_bank` a new coefficient set goes live every 112 samples or more: its 96 words are written either in index order at up to one a cycle, as the copy engine sends them, or in random order three or four cycles apart, with random index and data on the idle cycles of the write port, and the apply comes in a random phase of the sample before. A reset makes the unity set live. The generator stops with an error when a run misses one of these corners. Weighting can only saturate high (zi = 2^31 when y and w are both -32768 - j32768), so the low limit is never reached.

A second `cond_bank` run (`gen_vectors.py cond_apply`) loads twelve full sets and applies each right behind the last word, 1 to 4 cycles after word 95 on each of the three sample phases, and three more as the reload after a reset, 1 cycle behind on each phase. The words come in index order at one a cycle, and every coefficient of elements 10 and 11 takes a value that no earlier set had, so an operand left in the bank just left shows up in the output. The Receive Image Specification makes a set live on one sample boundary, which the unit may hold back until its write paths are idle. Each expected beat is therefore written for a switch on the first phase-0 cycle after the apply and for each of the three samples after it. The testbench keeps the switch samples that every beat of one apply fits, so from one sample on every beat must follow the new set and before it the old one, and a beat that mixes the two fits none. It prints, for each apply, the switch samples that fit and the beats that fit none.

`run_tests.py` then spoils one expected beat per check and requires that exactly that check fails. It also spoils the stimulus (a beat off phase 0, a break in the sample phase, for `cond_bank` a set applied with one word missing, a word written into the bank that tap 0 still reads and two words of one tap write path on neighbouring cycles, and for `weight_bank` a gate beat a sample late) and requires the unit's own assertion to fire. In the apply run it gives the first beat after one apply the switch on the first sample and a later beat the switch three samples late, and requires the data check to fail. With `--mutants` it builds each unit with one seeded RTL fault at a time (rounding, saturation, coefficient banks and operands, history reset, chip gating, table clamp and page, buffer select) and requires the clean vectors to fail, by a check or by one of the unit's assertions. Two faults of `cond_bank` must survive: a reset that clears only the newest history entry, and one that leaves the first pending balance entry. A reset makes the unity set live, which reads u[n] alone, and no other set can go live before 96 words have been written after the reset, so the old entries never reach an output.

`flow.sh` counts the `$mul` cells before DSP mapping and requires each to be at most 18 x 18 signed, requires the MULT18X18D, DP16KD and LUT RAM counts below, and requires 120 MHz after routing.

## Latency and resources

| Unit | Latency | MULT18X18D | DP16KD | DPR16X4 |
|---|---|---|---|---|
| `cond_bank` | 6 samples (18 cycles), phase 0 in, phase 0 out | 80 | 0 | 420 |
| `weight_bank` | 6 samples (18 cycles), phase 0 in, phase 0 out | 20 | 24 | 0 |
| `router_bank` | 3 cycles | 0 | 0 | 0 |

Output data are held for the whole sample and `valid` is high on the phase-0 cycle only.
