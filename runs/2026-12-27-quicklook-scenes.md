# Quick-look scenes at top level: full scale, a flagged group and the shipping scenes

We added the two quick-look scenes that the top level still lacked, design review Q1 and a group
holding a flagged line, and a default quick-look setup that any scene can be expanded with. Every
shipping short scene then ran with the quick-look on. The RTL is that of 5bf1aab throughout; no RTL
file was changed.

## Full scale at the largest multilook (design review Q1)

`quicklook_fullscale_short` has one target of 7,000 per element whose phase puts the compressed
peak at 225 degrees. With `QL_SCALE` shift 24 the peak is 2.7 times full scale, so I and Q both
saturate at -32,768 and each look adds 2**31 at bins 56 and 57. The first group sums 31 lines of
one bin, and a `QL_MULTILOOK` write between the taps of lines 31 and 32 makes the next group 3 lines
of eight bins. After the last line, 32 x 1, 16 x 2, 8 x 4, 4 x 8 and 0 looks are each refused with
`RANGE`, and `QL_MULTILOOK` reads back 0x303.

    PASS  quicklook_fullscale_short (462 s): PASS records 36/36, datagrams 2

| Group | Looks x bins | Peak bin | Peak value | Model |
|---|---|---|---|---|
| 1 | 31 x 1 | 56 | 63,488 (31 x 2**31 >> 20) | equal |
| 2 | 3 x 8 | 7 | 14,600 | equal |

The 36-bit sum of the first group's peak is 31 x 2**31, the largest the rule allows, and the second
group's peak bin holds two saturated bins of each line.

## A group holding a flagged line

`quicklook_flag_short` writes `COND_APPLY` 2,100 samples after the trigger of line 2, while the line
holds its buffer (2,022 to 2,576 samples after the trigger), with the coefficients already in use.
Line 2 is flagged `COND_CHANGE`, so the first group of four is compared by its 82 header bytes and
its length, and the second group in full.

    PASS  quicklook_flag_short (152 s): PASS records 9/9, datagrams 2
    PASS  quicklook_flag_short planted ql_header (should fail, 156 s): seen: datagram 1 differs from byte 55

The plant clears the line flags of the expected header, which the image sends as 0x0008.

## Shipping scenes with the quick-look on

`python3 -m model.scenes expand --quicklook` writes the destination, `QL_SCALE` 0x0E1A, one look and
the enable into free bus slots after the scene's start-up commit, and runs the scene 14,000 samples
past its end with `+linger_us=491`, so the last datagrams leave. The scene's own noise is kept and
the added samples are drawn from another stream, so the expected records are those of the scene
without the quick-look (checked with `cmp` for all 22). The testbench preloads the spectrum of the
scene's chirp from `ql_spectrum.hex`, because 4,096 writes would hold the bus for about 25,000
samples.

The datagrams of these scenes cannot be predicted when the scene is expanded. The first run of
`points_short` with the expectation taken at the early and late ends of the drain bounds failed:

    FAIL  points_short_ql (68 s): PASS records 11/11, but datagram 3 differs from byte 49 (05, expected 06)

The records of `points_short` follow triggers 1,500 samples apart, but reach the tap 2,048 and
1,024 samples apart (15,984, 18,032, 19,056, 21,104, 22,128 with `+ql_log`). Line 5 came 6,144
samples after line 1 and found the engine free (line 1's pass ended at 22,070), while both ends of
the bounds put it 6,000 samples after line 1 and 24 samples before the pass could end. The early and
late ends move every record together, which does not bound records that move apart, so the
expectation of these scenes is made after the run from the tap samples that the testbench writes to
`ql_taps.txt` (the replay), with the quick-look's own bounds at both ends as before. The
quick-look scenes keep their expectation from the expansion, and since 6bb9143 the replay from the
tap times of the same run must equal it as well. Their lines are 6,600 samples apart, and a replay
of the five of `make sim-quicklook` from their runs on 252bafd gave the same datagrams and register
outcomes as the expansion, as `quicklook_short` does on 6bb9143:

    PASS  quicklook_short (143 s): PASS records 7/7, datagrams 3, equal to the replay

The 22 scenes ran two at a time on 1e2ee67 (the command of `make sim-quicklook-on`), 1,704 s of
runs in about 15 minutes. The first pass gave 18 of 22, and two causes were in the expectation:

    FAIL  ref_dropout_short_ql (91 s): PASS records 5/5, but datagram 1 differs from byte 49 (06, expected 01)
    FAIL  reset_proc_short_ql (71 s): PASS records 6/6, but replay: 7 records reached the tap, the model has 6
    FAIL  reset_rec_short_ql (64 s): PASS records 6/6, but replay: 7 records reached the tap, the model has 6

- The reference loss holds the processing domain until the PLL relocks, which drops line 1's group
  as the specification's table of quick-look events says. The expectation ignored the loss and sent
  the group. It now enters the model as a processing reset (15c10d3).
- A reset 64 words into a record cuts it at the tap, so the tap sees its start but the model has no
  unit for it. The replay drops the tap at the model's cut place and takes the reset instant from it
  (252bafd).

The three scenes and `commit_short_ql` were run again on 252bafd, and the three pass:

    PASS  ref_dropout_short_ql (91 s): PASS records 5/5, datagrams 2 on replay (0 header only)
    PASS  reset_proc_short_ql (64 s): PASS records 6/6, datagrams 2 on replay (0 header only)
    PASS  reset_rec_short_ql (61 s): PASS records 6/6, datagrams 2 on replay (0 header only)
    FAIL  commit_short_ql (81 s): PASS records 16/16, but replay: quick-look: datagrams depend on timing inside a bound

With them, 21 of 22 pass, every record of all 22 matches, and `commit_short_ql` is the one miss.
The simulations of the other 18 are those of the first pass, on the same testbench and RTL, and
their replay passes again with the expectation of 000e750.

| Scene | Records | Datagrams | Header only | Run | Commit |
|---|---|---|---|---|---|
| `adc_setup_short` | 5/5 | 2 | 0 | 57 s | 1e2ee67 |
| `close_open_short` | 9/9 | 4 | 0 | 81 s | 1e2ee67 |
| `commit_short` | 16/16 | undecided | | 81 s | 252bafd, listed miss |
| `frame_loss_short` | 12/12 | 4 | 0 | 84 s | 1e2ee67 |
| `no_buffer_short` | 41/41 | 5 | 0 | 82 s | 1e2ee67 |
| `overlap_short` | 7/7 | 4 | 0 | 86 s | 1e2ee67 |
| `points_short` | 11/11 | 4 | 0 | 71 s | 1e2ee67 |
| `random_phase_m6_short` | 5/5 | 2 | 0 | 59 s | 1e2ee67 |
| `random_phase_p6_short` | 5/5 | 2 | 0 | 64 s | 1e2ee67 |
| `random_phase_z_short` | 5/5 | 2 | 0 | 63 s | 1e2ee67 |
| `ref_dropout_short` | 5/5 | 2 | 0 | 91 s | 252bafd |
| `reset_adc_a_short` | 10/10 | 5 | 1 | 79 s | 1e2ee67 |
| `reset_adc_b_short` | 11/11 | 6 | 1 | 88 s | 1e2ee67 |
| `reset_adc_c_short` | 11/11 | 6 | 1 | 86 s | 1e2ee67 |
| `reset_proc_short` | 6/6 | 2 | 0 | 64 s | 252bafd |
| `reset_rec_short` | 6/6 | 2 | 0 | 61 s | 252bafd |
| `saturation_short` | 6/6 | 3 | 0 | 52 s | 1e2ee67 |
| `sclk_stop_short` | 9/9 | 5 | 1 | 95 s | 1e2ee67 |
| `slip_glitch_short` | 5/5 | 4 | 1 | 69 s | 1e2ee67 |
| `slip_short` | 5/5 | 4 | 1 | 88 s | 1e2ee67 |
| `snapshot_short` | 7/7 | 4 | 0 | 115 s | 1e2ee67 |
| `straddle_short` | 7/7 | 3 | 0 | 65 s | 1e2ee67 |

Six scenes put a flagged line into a group (the three ADC resets, `sclk_stop`, `slip` and
`slip_glitch`), so the header-only comparison ran in each.

`commit_short_ql` was a listed miss on 252bafd. Its records passed, but line 9 reached the tap at
32,369, between the early end (32,334) and the late end (32,509) of line 2's engine pass, which
followed line 1's without a pause, so the model could not say whether it is taken. `reset_eth_short`
was left out of the sweep, because the expectation did not follow the image through an Ethernet
reset (the model kept no tap times of the records before it). Both are settled in the next section.

## Exact engine timing and the Ethernet reset

`commit_short_ql` was undecided because the model bounded passes that the RTL runs in `proc_clk`
alone, from the tap to the hand-over. Line 2 waited behind line 1, and the flush (1 to 16 samples)
and the engine pass (16,384 to 16,624 + `L_d` cycles) of both lines put line 2's release between
32,334 and 32,509, with line 9 at the tap at 32,368.67. We read the cycle counts from
`ql_decimator`, `ql_group` and `ql_engine`, made the model use them (b7b856f) and left the
crossings bounded: the settings, the idle flag, the sender's return and the register replies.
The testbench now writes `ql_timeline.txt` with the `proc_clk` edge of each record's first and
last word at the tap and of each `line_done`, `engine_start`, `out_last` and `handover`, and the
replay requires every pulse in the model's cycle (4d901ca). The first line of `commit_short_ql`
(256 samples, 64 bins) in cycles:

    63314 tap 4c   64103 eop   64134 decimated   64136 start   80738 done   80822 handover

That is 31 cycles from the last word to `line_done`, 2 more to `engine_start`, 16,602 = 16,538 +
64 to `out_last` and 84 = 64 + 20 to the hand-over.

| Figure | Before, early to late | Now, exact |
|---|---|---|
| last payload word to the engine's start | 3 to 48 cycles | 33, 40, 39 or 36 cycles for `LINE_SAMPLES` mod 4 of 0 to 3 |
| launch to `out_last` | 16,384 to 16,624 + `L_d` | 16,538 + `L_d` |
| launch to the first spectrum read of the product | 6,144 to 6,240, then 4,096 to 4,112 | 6,217, then 4,096 |
| last `out_last` of a group to `handover` | output bins to output bins + 64 | output bins + 20 |
| take rule | the engine as the header reaches the tap | the engine in the cycle before the header, so a line is taken 2 or more cycles after an `out_last` |

The decimator bench now expects each `line_done` in the cycle of the model's schedule for the
cycles its words were sent in, and the engine bench requires the pass to equal the model's and
answers chirp-store reads with noise outside the model's product window (150d213). Every new plant
fails its own check:

    PASS   plant flush caught by done         (failing: done impulse x1)
    PASS   plant pass_long fails bound        (failing checks: bound)
    PASS   plant product_early fails data     (failing checks: data)
    PASS   plant product_late fails data      (failing checks: data)
    PASS  points_short_ql planted ql_engine_pass (should fail, 72 s): seen: out_last of line
    PASS  slip_short_ql planted ql_handover (should fail, 88 s): seen: hand-over of line

The two scene plants predict with an engine pass or a hand-over one cycle long, and their runs
report `out_last of line 1 at 22070.00, the model has 22070.33 (-1 cycles)` and `hand-over of
line 1 at 27418.33, the model has 27418.67 (-1 cycles)`.

With the exact pass, line 2's `out_last` comes at 32,446.67 samples in the model and in the run,
so line 9 is skipped 78 samples (234 cycles) before the engine comes free, and `commit_short_ql`
passes with its five datagrams.

The expectation now follows an Ethernet reset. The model keeps the units of the records before
the reset, so the replay has their tap times, and the quick-look takes the reset as the
specification's table of events gives it: every domain is held, so the lines and groups in
flight are dropped, the registers return to their reset values, which disables the quick-look,
and the sender stops, cutting a frame on the wire and dropping the rest of its group. In
`reset_eth_short_ql` the first line is in the engine and the second in decimation when the reset
cuts the second line's record at the tap, so nothing is sent and no line is taken afterwards. A
plant that leaves the reset out of the expectation predicts three datagrams and fails:

    PASS  reset_eth_short_ql (81 s): PASS records 6/6, datagrams 0 on replay (0 header only)
    PASS  reset_eth_short_ql planted ql_eth_reset (should fail, 88 s): seen: 0 datagrams received

Sequence numbers start again after an Ethernet reset, so the datagram check now takes the trigger
time of each group from the first recorded line of its number after the previous group's line.

`make sim-quicklook-on` on 4d901ca passed 24 of 24 (the 23 scenes and the plant) in 18 min 26 s,
1,966 s of runs, and all 328 pulses of the 23 runs (84 `line_done`, 84 `engine_start`, 80
`out_last` and 80 hand-overs) came in the model's cycle.

| Scene | Records | Datagrams | Header only | Run |
|---|---|---|---|---|
| `commit_short` | 16/16 | 5 | 0 | 114 s |
| `reset_eth_short` | 6/6 | 0 | 0 | 81 s |
| the other 21 | as in the table above | as above | as above | 47 to 147 s each |

`make sim-quicklook` on 4d901ca passed 11 of 11 in 16 min 34 s, the four plants among them, with
every pulse of its seven runs in the model's cycle as well. The close of a group on the next line's
setup decides a hand-over in `quicklook_commit_short` (27 cycles after that line's header, 194
cycles after the last line's ready point). The disable that closes its last group leaves that
hand-over open by the control bound, and the run falls between the two ends.

Not checked to the cycle:

- The take rule's two cycles are read from the RTL. The closest header to an `out_last` in these
  runs is 176 cycles away, so no run decides a take to the cycle.
- No run hands over a group whose close came after its last line for a gap, a skip or a settings
  change (4 cycles), and no group waited for the sender's return.
- No scene cuts a frame with the Ethernet reset. The PHY model fails a cut frame on its FCS, so the
  replay rejects a scene in which a frame may be on the wire at the reset.
- A line without payload is modelled but not run, and `--mutants` of the three benches was not run
  again.

## Full-length scenes

The four quick-look scene builders have short forms only. Instead, three full-length shipping
scenes run with the default setup in `make full-scenes`. A line of 8,192 samples gives 2,048 bins
and four datagram segments a group, which no short scene reaches, and it holds the tap longer than
an engine pass, so every line is taken.

| Scene | Records | Datagrams | Header only | Run | Commit |
|---|---|---|---|---|---|
| `points_full_ql` | 9/9 | 32 | 0 | 257 s | 11ab18a |
| `slip_full_ql` | 5/5 | 16 | 4 | 139 s | 252bafd |
| `commit_full_ql` | 16/16 | 60 | 0 | 386 s | 252bafd |

They add about 13 minutes of runs to the stage, a few minutes of its time at four at a time. The
whole `make full-scenes` was not run with them.

## Upgrade image place and route

Place and route of the upgrade image (the log names no commit) was running on seeds 1 and 4 beside
this work, and its logs were only read. Both seeds report the same packed design:

| Cell | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 63,311 | 83,640 | 75 % |
| TRELLIS_FF | 59,542 | 83,640 | 71 % |
| TRELLIS_RAMW | 735 | 10,455 | 7 % |
| DP16KD | 149 | 208 | 71 % |
| MULT18X18D | 118 | 156 | 75 % |
| DCCA | 11 | 56 | 19 % |

The 63,311 logic cells are close to the 63,000 (76 %) that design review Q5 projected from the
shipping image. At 07:52 UTC seed 1 was in router1 with 177,608 of 294,898 arcs left after 1,673 s,
and seed 4 had written nothing since it began strict legalisation of 73,563 cells at 07:13. Seed 1's
estimate after placement, before routing, misses every main clock:

    Info: Max frequency for clock                            'rec_sclk': 113.37 MHz (FAIL at 150.01 MHz)
    Info: Max frequency for clock                            'proc_clk': 70.50 MHz (FAIL at 90.00 MHz)
    Info: Max frequency for clock                             'eth_clk': 86.68 MHz (FAIL at 125.00 MHz)

These are placement estimates, not routed results, and no routed figure of the upgrade image exists.
The shipping image's seed 1 in the release build of 4bf057c (53,816 TRELLIS_COMB) was estimated at
66.90 MHz for proc_clk and 111.10 MHz for eth_clk after placement and routed at 95.97 and 144.53 MHz,
so the proc_clk estimate is no worse than before, and the eth_clk estimate is 24.4 MHz lower.

## The sim-quicklook target

    make sim-quicklook        # 252bafd, 14 min 23 s, 9 passed, 0 failed
    make sim-quicklook        # 6bb9143, 15 min 44 s, 9 passed, 0 failed

Every scene of the target passes on both commits, `quicklook_fullscale_short` in 398 and 465 s. On
6bb9143 each of the five quick-look scenes is also equal to the replay of its run:

    PASS  quicklook_fullscale_short (465 s): PASS records 36/36, datagrams 2, equal to the replay
    PASS  quicklook_flag_short (178 s): PASS records 9/9, datagrams 2, equal to the replay

Both plants fail as they must:

    PASS  quicklook_flag_short planted ql_header (should fail, 168 s): seen: datagram 1 differs from byte 55
    PASS  points_short_ql planted ql_spectrum (should fail, 67 s): seen: datagram 1 differs from byte

`make sim` passes 31 of 31 on 000e750 (11 min 17 s), with the testbench that writes the tap times
and preloads a spectrum when a scene brings one, and `make model-test` passes 426 tests (81 s).
`make sim` was not run again on 6bb9143, which adds the replay to `quicklook_short`.

    make sim-quicklook        # 4d901ca, 16 min 34 s, 11 passed, 0 failed

With the timeline check and the exact figures, the scenes and runner of `make sim` passed 31 of 31
on 4d901ca, run two at a time instead of three (16 min 46 s), `quicklook_short` equal to the replay
with its pulses in the model's cycle. On 34e4ebd, whose code is that of 4d901ca, `make sim-planted`
passed 6 of 6 (6 min 14 s), `make model-test` 448 tests (104 s), and `make unit-quicklook`,
`unit-quicklook-engine`, `unit-quicklook-group`, `unit-quicklook-regs` and `unit-quicklook-sender`
11, 13, 11, 12 and 14 of their steps with no failure.

## Not run

Full-length forms of the quick-look scene builders were not built, and the whole `make full-scenes`
did not run with the three added runs, nor did those three run with the timeline check. Coverage, the netlist smoke test (whose build now leaves out
the preload and the tap times) and the four-state run were not run with these changes, nor was the
whole `make ci`. The counters are not read in
the default setup, because their values depend on the instants the lines reach the tap.
