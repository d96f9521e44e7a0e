# Upgrade image: place and route with the quick-look's memories and multipliers at fixed sites

The upgrade image is the shipping image of Release 1.0 with the quick-look at top level, the
register stores of the shipping units and of the quick-look in LUT RAM, and the clock start-up's
local reset register (design review U23). It synthesizes to 32,538 LUT4, 7,733 CCU2C, 47,946
registers, 1,392 DPR16X4, 149 DP16KD and 118 MULT18X18D, and nextpnr packs it into 59,652 logic
cells (71 %). The LPF is the one of Release 1.0, unchanged.

## Placement without constraints

On the netlist of the merge (c4433e5's RTL), the static placer left the quick-look's hard
blocks wherever the shipping units had left room. The engine's twelve multipliers went to all
three multiplier rows (Y10, Y34, Y58), each rotation's four over two or three rows, and its
twiddle tables to three of the four EBR rows, while the group unit sat at the opposite corner.
The longest quick-look nets ran 100 to 143 tiles (engine outputs into the detection
multipliers, the decimator's `line_done` with 160 loads, the engine's own write metadata into
its LUT RAM). The placer estimated proc_clk at 54.2 and 49.1 MHz (the shipping image's
placements estimate 73 to 77 MHz and route to 97 to 104), and router1 still had 100,231 and
120,016 arcs left after 3,450 s and 3,380 s. Both seeds were stopped.

## Fixed sites

`constraints/quicklook_blocks.txt` places the 32 EBRs and 17 multipliers of the quick-look, and
`scripts/place_blocks.py` writes them as fixed sites into the slot image's netlist before
place and route (the golden image has no quick-look). Both are in `make pnr`. The engine takes
one block of four multipliers a rotation in row Y58 (columns 4 to 27), the decimator and
detection multipliers beside them, and its working memory, input buffer and twiddle tables in
the first sixteen EBRs of row Y70, twelve rows away. The multilook sums follow in Y70. The
shipping image's closed placements leave EBR row Y82 and much of Y70 empty and have 43 free
multipliers in Y10, so the conditioning unit's multipliers move up, not the other way.

Two layouts were tried on seeds 1 and 4 side by side, the second after the first's estimates
showed eth_clk short:

| Layout | Seed | HPWL after legalise | Estimate proc / eth (MHz) | Routed proc / eth / rec (MHz) | Router1 |
|---|---|---|---|---|---|
| none | 1 | 847,701 | 54.2 / 102.0 | stopped, 100,231 arcs left | 3,450 s |
| none | 4 | 857,548 | 49.1 / 93.1 | stopped, 120,016 arcs left | 3,380 s |
| spectrum in Y82 left, output buffer in Y70 right | 1 | n/a | 67.2 / 75.8 | stopped | |
| spectrum in Y82 left, output buffer in Y70 right | 4 | 652,000 | 75.4 / 79.9 | 103.3 / **118.8** / 216.7 | 3,767 s |
| committed: spectrum in Y70 right, output buffer in Y46 | 1 | 690,742 | 69.1 / 93.9 | 97.5 / 127.7 / 157.4 | 2,783 s |
| committed | 4 | 695,205 | 71.5 / 88.2 | 100.3 / 129.3 / 215.5 | 6,320 s |

Fixing the sites cut the placed wirelength by a fifth, and router1 finished in 2,783 to 6,320 s
(3,474 to 7,435 s for the shipping image in the release run of 42fb76f). Both seeds of the
committed layout (9ab4ad0's netlist) pass every check of `make pnr`, so the slot image of the
upgrade met the release bar on that netlist (the committed seed 4 and seed 1 clean, the only
two seeds run):

| Seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Hold | Marker spread | Reset nets over bound |
|---|---|---|---|---|---|---|---|
| 1 | 97.5 | 127.7 | 157.4 | 154.9 / 155.3 / 154.2 | none | 0.199 ns | none of 30 |
| 4 (committed) | 100.3 | 129.3 | 215.5 | 153.4 / 168.2 / 146.9 | none | 0.637 ns | none of 30 |

Every net is routed and the edge clocks and dividers are the planned ones on both.

Every routed seed has the same eth_clk worst path: the quick-look register block decoded the
hub's address through range compares and selected the read word in the same cycle, five to
seven LUT levels (7.83 and 7.74 ns of 8.00 on the committed layout, 8.42 ns on the first layout's seed 4). 0556f23
registers the decode and selects the read word a cycle later; an `eth_clk` register still
answers within four cycles, and a counter read still leaves on the request's second cycle, so
its `NOT_READY` window is unchanged (`make unit-quicklook-regs` 12 of 12 and `--mutants` 30 of
30, `ql_regs` alone 195.6 MHz eth_clk against 167).

On both seeds the worst proc_clk path runs from the record sequencer's state into its line
acknowledge through the line accumulator's drain (10.26 and 9.97 ns against 11.11). On seed 1
the sequencer's issue logic sat 52 rows below the sequencer, drawn towards the quick-look's tap.
A register stage on the tap would keep that logic by the sequencer. It moves every quick-look
time by a cycle against the model and is not made.

## Four seeds of 0556f23

`make seeds` on 0556f23's netlist (the register block's decode registered), four seeds side by
side from 18:50 UTC, beside a clean-clone CI run and the quick-look scenes:

| Seed | HPWL after legalise | Estimate proc / eth (MHz) | Routed proc / eth / rec (MHz) | Router1 | Result |
|---|---|---|---|---|---|
| 1 | 753,870 | 86.3 / 85.5 | not finished | 88,822 arcs left after 7,133 s | stopped at 20:51 to land |
| 2 | 742,112 | 58.5 / 97.1 | not finished | 39,557 arcs left after 7,239 s | stopped at 20:51 to land |
| 3 | 705,766 | 57.7 / 96.0 | **79.4** / 130.4 / 208.3 | 5,194 s | proc_clk missed |
| 4 (committed) | 728,080 | 56.0 / 92.1 | not finished | 4,573 arcs left after 7,167 s | stopped at 20:51 to land |

The register block's path is gone from the worst eth_clk paths (130.4 MHz on seed 3). Seed 3
misses proc_clk on the record sequencer: from its buffer flag at (106, 43) through the line
accumulator's buffer state at (106, 19), the settle logic at (65, 19) and back to a header
register's reset at (51, 8), 12.60 ns with hops of 1.6 to 3.4 ns. It is the sequencer path that
limits both clean seeds of 9ab4ad0 as well, stretched further here. The sequencer's logic sits
between the drain FIFO, the line accumulators, the recorder and now the quick-look's tap, and
the next change is to register the tap by the sequencer and to take the sequencer's header and
settle decisions from registers.

Placement picture of the committed layout, seed 4, by unit (quick-look in dark grey):
`2026-12-27-upgrade-blocks-seed4-units.png`.

No seed of 0556f23 is clean. Router1 ran slower than on 9ab4ad0's two seeds with three other
long jobs beside it, and three seeds were stopped unfinished when the work was landed.

## Not checked

- The golden image was not placed or routed on this branch.
- The hand-placed sites are not searched or compared with other layouts beyond the two above.
- Seeds 2 and 3 of 9ab4ad0's netlist were not run, so its bar is met on the only two seeds run.
