# Register stores of the shipping units

The upgrade image packed to 63,311 logic cells (75 %) and 59,542 registers (71 %), and neither
placement nor routing finished on the two seeds tried (design review U25). The largest register
groups of the shipping units were configuration that is written rarely and read through
multiplexers and adders. We moved two of those stores into LUT RAM and left the gate scheduler's
pointer ring and event registers as they were.

## Conditioning coefficients (6c1d447)

The shadow loader no longer holds a staging copy of the 96 conditioning words. Its words go
straight to the conditioning bank, which keeps every coefficient in LUT RAM with three banks: two
that take turns as the written and the live set, and one with the reset values. Each balance group
has one RAM of DC words and one of balance words, read by slot. Each equalizer tap has one RAM of
its three multiplier operands (re + im, re, im), read by phase straight into the multiplier's own
input register, so the tap's adder, its three-way multiplexer, its fabric register and the delayed
copies of taps 0 and 1 go. Taps 0 and 1 follow the live bank one and two samples late, as their
copies did.

`COND_APPLY` switches banks on the same sample boundary as before, because the shadow loader now
gives `cond_apply` on the cycle it decodes the apply word and the bank takes it a cycle later.
Three things had to change around it:

- An apply switches banks as they stand, so every apply must follow a write of all 96 words. The
  copy engine always sends the whole set, and the bank asserts it in simulation.
- The first version wrote each tap word as its three operands over three cycles on one path, so
  the shadow loader spaced the conditioning words. A copy then took 96 x 3 cycles, and a
  conditioning write queued behind it took 4.1 us in `tb_control` against the 64-sample bound
  (2.13 us, 1.99 us before). Taps k and k + 3 now share one of three write paths, and the copy
  engine's index order leaves three cycles between two words of one path, so the words come one a
  cycle again (longest access 2.02 us).
- Tap 0 reads the bank it leaves for two more samples, so the shadow loader holds the next word
  back for eight cycles after an apply instead of six.

Our first bank assertion forbade any write into a bank that a reader pointed at, and it fired in
every scene at the end of the first copy: the last tap word's operands were still being written
when taps 2 to 5 had moved to the new bank. The operands are written in the order the phases read
them, one cycle ahead, so the data were right, and the assertion now forbids only a write to a slot
that a reader has already read from its new bank.

A reset makes the unity bank live at once, as the old reset of the staging copy did. Two RTL
faults of the DSP bench now survive for that reason (a history reset that clears only the newest
entry, and one that leaves the first pending balance entry): the unity set reads u[n] alone, and
no other set can go live until 96 words have been written after the reset. They are listed as
survivors in `tb/unit/dsp/run_tests.py`.

## Element schedules (631818d)

`WIN_OPEN`, `WIN_CLOSE`, `WT_START` and `WT_STEP` of both pages left the shadow loader's registers.
Page words 4 to 51 go on as a word stream to the gate scheduler, where each of the eight pointer
lanes keeps its three elements in four LUT RAMs, read with the element of its stage A. The window
bounds pass one register before stage P, the `WIN_CLOSE` against `LINE_SPAN` test is made once per
lane instead of for all 24 elements, and the three-way element multiplexers go. A page is written
only while no pulse uses it, so the write a cycle later than the old registers is not seen.

## Not moved

- Pointer ring (2,000 registers). Each lane's three registers hold three elements' pointers, and
  every word is read in stages A, B and C and by the pulse query every cycle. A LUT RAM would need
  a copy per reader and would add cells, and the pointer move logic stays either way.
- Event shift registers (804) and their stage-6 copies. All 24 lanes are read at once in stage 6.
  Only the weight position could be delayed in LUT RAM instead (ev_shift, x_pos and m5_pos, 1,152
  registers), but the 72 DPR16X4 and the page select moved to stage C would add about 100 logic
  cells, so it was not done.

## Results

Synthesis of the upgrade image (`make synth`, Yosys 0.69). The counts are by unit, with each
register named after the signal it drives, so on 9b3138d the page shadows of the shadow loader
count under `gate_sched`.

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| u_cond, 9b3138d | 5,791 | 2,632 | 15,389 | 0 | 0 | 80 |
| u_cond, 631818d | 3,108 | 1,899 | 10,265 | 420 | 0 | 80 |
| u_control.u_shadow, 9b3138d | 232 | 0 | 3,319 | 0 | 0 | 0 |
| u_control.u_shadow, 631818d | 25 | 0 | 206 | 0 | 0 | 0 |
| u_line.gate_sched, 9b3138d | 9,534 | 1,467 | 11,189 | 216 | 0 | 0 |
| u_line.gate_sched, 631818d | 8,121 | 1,271 | 9,450 | 392 | 0 | 0 |
| total, 9b3138d | 37,700 | 8,700 | 60,022 | 735 | 149 | 118 |
| total, 6c1d447 | 34,983 | 7,961 | 51,903 | 1,155 | 149 | 118 |
| total, 631818d | 33,499 | 7,791 | 50,035 | 1,331 | 149 | 118 |

nextpnr-ecp5 `--pack-only` on the same netlists:

| Commit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| 9b3138d | 63,212 (75 %) | 60,022 (71 %) | 735 |
| 6c1d447 | 61,201 (73 %) | 51,903 (62 %) | 1,155 |
| 631818d | 60,369 (72 %) | 50,035 (59 %) | 1,331 |

Out of context (`scripts/ooc.py`, seed 1, target a third above each clock), Fmax in MHz:

| Unit | Clock | Target | 9b3138d | 6c1d447 | 631818d | Logic cells | FF |
|---|---|---|---|---|---|---|---|
| cond_bank | clk | 120 | 131.5 | 175.8 | as 6c1d447 | 11,879 -> 9,878 | 15,150 -> 10,296 |
| gate_sched | clk | 120 | 156.8 | as 9b3138d | 163.3 | 14,491 -> 13,787 | 9,054 -> 9,416 |
| control | eth_clk | 167 | 189.3 | 183.5 | 168.9 | 1,755 -> 1,550 | 7,481 -> 2,018 |
| control | proc_clk | 120 | 239.0 | 266.3 | 240.3 | | |

No eth_clk path of `control` was changed, but its margin on seed 1 fell from 22 to 2 MHz as the
placement moved. It is met, and no other seed was tried.

## What was run

On 631818d, all passing:

| Run | Result |
|---|---|
| `make lint` | clean |
| `make unit-dsp` | 31 of 31, with three new stimulus faults for the bank contract failing on their assertions |
| `tb/unit/dsp/run_tests.py --units cond --mutants` | 12 faults fail, the 2 listed survivors pass (on 6c1d447, `cond_bank` unchanged since) |
| `make unit-ctrl`, and `tb/unit/ctrl/run_tests.py --faults --mutants` | every run as expected, with 511e56a's two anchors |
| `make unit-line` | 31 of 31 |
| `make sim` | 31 of 31 runs bit-exact |
| `make mutants` | 6 of 6 caught |
| `make netlist-smoke` | `points_short` 11 of 11 on the netlist, the planted multiplier fault fails |
| `make four-state` | outputs known after reset, the plant fails |
| `make synth`, `nextpnr-ecp5 --pack-only`, `scripts/ooc.py` | the tables above |
| `scripts/line_coverage.py --min 90 --parallel 2` | 98.2 % of `rtl/` (5,976 of 6,083 lines) |

The coverage run is `make coverage COVERAGE_MIN=90` with two scenes at a time instead of three.
Every uncovered line of the units changed here is classified. It lists 67 uncovered lines that
`tests/cases/coverage_causes.csv` does not classify, all in `rtl/quicklook/`, which the coverage
run reaches only through `quicklook_short`, so the run does not pass as a whole. They are left to
the quick-look units.

The first `make mutants` stopped when `unit-link` passed its 900 s limit on the loaded machine, and
the second run caught all six. One `--faults --mutants` run of the control bench was cut when the
shared disk filled (its 34 mutant builds take 160 MB each) and was repeated.

Not run: place and route of either image, the full-length scenes, the quick-look scenes and
`make ci` as a whole.
