# First routed full device

The whole design was placed and routed twice on the LFE5U-85F, speed grade 8, CABGA756, with the project LPF and no allow-unconstrained option: run 1 on the netlist of commit 243bb21 and run 2 on that of commit e0622b1, which leaves the two sign-repeating outputs of each equalizer multiplier unconnected. proc_clk, eth_clk and some ADC clocks miss their targets in both; the misses are recorded below with their critical paths. The runs used `--timing-allow-fail` so that the routed report was written despite the misses; the release runs will not.

Run 1 netlist: commit 243bb21, `make synth` (Yosys `read_slang`, `flow/keep_copies.ys`, `synth_ecp5 -nowidelut`): 29,844 LUT4, 7,284 CCU2C, 47,978 registers, 533 TRELLIS_DPR16X4, 119 DP16KD, 101 MULT18X18D, 3 EHXPLLL, 4 CLKDIVF, 5 DCCA. (Commit cd4ca6f changes only the generate structure of the shadow data copies.)

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sweepsar.json --lpf constraints/sweepsar.lpf \
      --placer static --router router1 --seed 2 --no-tmdriv --timing-allow-fail --threads 1 \
      --report report.json --textcfg sweepsar.config --write placed.json

Run 2 netlist: commit e0622b1, the same flow: 29,859 LUT4, 7,283 CCU2C, 47,954 registers, the same memories, multipliers and clock cells.

nextpnr 0.11.1, one core each. Run 1: 23 minutes wall (annealing refinement 205 s, Router1 932 s). Run 2: 26 minutes wall with other jobs on the machine (refinement 201 s, Router1 766 s). Placement pictures: `2026-12-26-full-route1-placement.png` and `2026-12-26-full-route2-placement.png` (grey logic, red multipliers, blue EBR, green I/O).

## Utilization (nextpnr, run 1; run 2 differs by 13 logic cells and 24 registers)

| Resource | Used | Available | Fill |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 50,740 | 83,640 | 61 % |
| of which LUT4 (nextpnr count) | 47,610 | 83,640 | 57 % |
| Registers | 47,978 | 83,640 | 57 % |
| LUT-RAM write slices | 533 | 10,455 | 5 % |
| EBR (DP16KD) | 119 | 208 | 57 % |
| MULT18X18D | 101 | 156 | 65 % |
| EHXPLLL | 3 | 4 | 75 % |
| CLKDIVF | 4 | 4 | 100 % |
| ECLKSYNCB | 4 | 10 | 40 % |
| DCCA (global buffers) | 12 | 56 | 21 % |
| I/O | 65 | 365 | 18 % |

## Clocks after routing

| Clock | Target MHz | Run 1 Fmax MHz | Run 2 Fmax MHz | Result |
|---|---|---|---|---|
| proc_clk | 90.0 | 66.7 | 68.1 | MISSED |
| eth_clk | 125.0 | 87.7 | 90.8 | MISSED |
| rec_sclk | 150.0 | 94.7 | 165.7 | run 1 missed, run 2 met |
| ADC A sclk | 105.0 | 90.3 | 107.5 | run 1 missed, run 2 met |
| ADC B sclk | 105.0 | 97.4 | 79.6 | MISSED |
| ADC C sclk | 105.0 | 97.3 | 91.1 | MISSED |
| eth_rxc | 125.0 | 237.7 | 241.1 | met |
| ref_phase_clk | 30.0 | 969.0 | 1,154.7 | met |
| ref_global | 30.0 | 1,154.7 | 1,154.7 | met |

nextpnr 0.11.1 reports no hold figure; hold is unchecked. Clock-to-clock paths are listed by nextpnr for every crossing (1.2 to 7.9 ns); they are synchronizer and Gray-pointer paths whose bounds the specification gives, and they were not compared with those bounds yet.

## Critical paths

| Clock | Run | Path | Delay | Of which routing | Cause |
|---|---|---|---|---|---|
| proc_clk | 1 | `gate_sched` stage B: `el_cur` (elapsed time) through the window-end compare and the advance decision into `t_fault` | 14.99 ns | 12.43 ns, 17 cells | The decision logic of the twelve pointers' lanes is spread across the die (hops from column 5 to 87 and back to 27). Both runs placed without timing weights (`--no-tmdriv`). |
| proc_clk | 2 | the same stage-B decision, into `t_chip` | 14.69 ns | 11.85 ns | as run 1 |
| eth_clk | 1 | flash controller lane LUT RAM read through nine LUT levels into another lane's LUT RAM write | 11.41 ns | 9.12 ns | Long unregistered path in `flash_ctrl` between lane buffers. |
| eth_clk | 2 | snapshot EBR read through the twelve-way element multiplexer into `rd_data` | 11.01 ns | 6.03 ns | The twelve snapshot EBRs lie far apart; the multiplexer needs a register per element or a tree. |
| rec_sclk | 1 | recorder FIFO EBR read into `out_word` | 10.56 ns | 6.30 ns | The inferred EBR has no output register (4.26 ns clock-to-output); the unit run already named this. |
| rec_sclk | 2 | framer `start_ok` into `publish_next` | 6.04 ns | 4.92 ns | met |
| ADC sclk | both | word-alignment training: `lane_index` through the run-length memory and compare | 9.3 to 12.6 ns | 7.5 to 10.7 ns | Training logic of each chip spread far from its pins. |

## Run 3: timing-driven placement

The same e0622b1 netlist with timing-driven placement (the command above without `--no-tmdriv`, seed 1) also routed: annealing refinement 478 s, Router1 2,548 s, 60 minutes wall with other jobs on the machine. Placement picture: `2026-12-26-full-route3-placement.png`.

| Clock | Target MHz | Run 3 Fmax MHz | Result |
|---|---|---|---|
| proc_clk | 90.0 | 81.6 | MISSED |
| eth_clk | 125.0 | 98.4 | MISSED |
| rec_sclk | 150.0 | 158.5 | met |
| ADC A sclk | 105.0 | 82.9 | MISSED |
| ADC B sclk | 105.0 | 104.3 | MISSED |
| ADC C sclk | 105.0 | 75.4 | MISSED |
| eth_rxc | 125.0 | 260.0 | met |

Its proc_clk path is now the pulse table's `head` register into the pulse `count` (12.26 ns, 10.03 ns routing), and its eth_clk path runs inside the register hub's store index logic (10.16 ns, 8.33 ns routing). The same placement on seed 2 was still routing (19,579 arcs left after 2,782 s) when this record was written. The make target keeps `--no-tmdriv`, which routed on both seeds tried in about 15 minutes of routing; timing-driven placement gives the better proc_clk and takes three times as long to route.

## What made routing possible

Earlier full runs placed but never routed (`2026-12-25-full-place-route.md`). nextpnr's router2 congestion maps (`--router2-heatmap`) showed which nets carried the overuse; each change below removed a cause, and the router2 overuse after four iterations fell accordingly (same placer, different seeds):

| Netlist change | Registers | router2 overused wires at iteration 4 |
|---|---|---|
| Session start (conditioning coefficients carried per sample, fabric multiplier registers) | 63,001 | 53,609 (earlier record) |
| Multipliers keep their own input and output registers; live conditioning set in the bank | 54,459 | 42,767 |
| Per-element phase copies kept apart (Yosys had merged twelve copies into nets of 7,154 and 5,067 loads) | 52,371 | 38,124 |
| Accumulators in EBRs of 8,192 x 2 (no 16-way read multiplexers) | 50,110 | 24,625 |
| Scheduler and weighting sample delays in LUT RAM | 47,834 | 19,178 (with `--no-tmdriv`) |
| Domain and unit resets on global networks, shadow data copies | 47,978 | 17,133 |

With the last two netlists router1 finished in 932 s and 766 s (seed 2 both times). On the e0622b1 netlist seed 4 routed too (router1 967 s): proc_clk 65.9 MHz, eth_clk 68.3, rec_sclk 134.4, ADC A 109.1, B 94.7, C 101.0, eth_rxc 210.8; so the rec_sclk and ADC A passes of run 2 depend on the seed. router2 did not finish on any netlist: on this one its best was 6,129 overused wires (seed 2, iteration 12), and on the next commit's netlist (e0622b1, two multiplier outputs fewer per product) 2,306 (iteration 17); both then rose again or stalled, with and without `--router2-alt-weights`. The project's place-and-route target therefore uses router1 with `--no-tmdriv`, and its default seed is 2.

## What failed or is open

- proc_clk, eth_clk and two or three of the ADC clocks miss their targets (table above). The proc_clk miss is the gate scheduler's stage-B decision path; the unit alone reaches 122.4 MHz out of context on e0622b1 against its 120 MHz target, so the loss is in the spread of the full device.
- The routed design was not checked for hold, and the crossing delays were not compared with the specification's bounds.
- `ecppack --compress` packs run 2's configuration into a 1,525,325-byte bitstream in 2 s. It is not committed and not meant for hardware: the design misses its clocks.
