# Quick-look in the top level: synthesis, scenes and the four-state run

We put the five quick-look units into `sweepsar_top` behind the drain tap, the hub and the transmit share, synthesized the image, and ran the CI parts that the change touches, with the quick-look scenes added. Place and route of the upgrade image was not run.

## Synthesis

    make synth        # 3836b55, 4 min 52 s, 1.65 GB
    make synth        # the same flow on 41a7ecd, for the figures before the upgrade

| Cell | 41a7ecd | 3836b55 | Difference |
|---|---|---|---|
| LUT4 | 31,794 | 37,758 | 5,964 |
| CCU2C | 7,587 | 8,690 | 1,103 |
| TRELLIS_FF | 51,604 | 59,527 | 7,923 |
| TRELLIS_DPR16X4 | 605 | 735 | 130 |
| DP16KD | 117 | 149 | 32 |
| MULT18X18D | 101 | 118 | 17 |

The RTL of 7b26f51 (the group unit's `settings_changed` and the initial `hand`) synthesizes to 37,708 LUT4, 8,691 CCU2C and 59,532 TRELLIS_FF, the memories and multipliers unchanged.

The 17 multipliers are the decimator's three, the engine's twelve and the two of `ql_group`'s detection, two more than the resource table of the specification counts. `make fanout` finds no net above 2,000 loads (the decimator's `take_word` drives 1,007, `continuing` 976), and `make pack` finishes, on both commits. Out of context on seed 1, `eth_tx_share` reaches 1,073 MHz and `eth_tx_frame` with its hold and idle 253.9 MHz, against 167.

## Scenes

`quicklook_short` runs in `make sim`; the commit, reload and reset scenes (design review Q2 to Q4) take about three minutes each and run in `make sim-quicklook`.

| Scene | Samples | Records | Datagrams | Run |
|---|---|---|---|---|
| `quicklook_short` | 83,082 | 7/7 | 3/3 | 165 s |
| `quicklook_commit_short` | 96,909 | 8/8 | 3/3 | 173 s |
| `quicklook_reload_short` | 102,301 | 5/5 | 4/4 | 180 s |
| `quicklook_reset_short` | 96,149 | 8/8 | 1/1 | 168 s |

The first run of `quicklook_short` matched every bin of every datagram and failed on header word 2 alone:

    FAIL  quicklook_short (123 s): PASS records 7/7, but datagram 1 differs from byte 52 (a5, expected ab)

The image counts trigger time from its own start, and the recorder check applies an epoch offset taken from the first line (1,594 samples here). The datagram check now takes the expected word 2 from the recorded line of the same sequence number, which is what a host can do.

With the quick-look off, the other 23 short scenes and the seven Ethernet cases pass at `--parallel 2`: 31 of 31 with `quicklook_short` on the RTL of 3836b55, and 34 of 34 with all four quick-look scenes on 06c2593 (30 s to 166 s each). `make sim-planted` passes 6 of 6 on the RTL of 053d467.

## Four-state run

`make four-state` first failed on 3836b55 plus the settings change of 053d467:

    [9368800 ps] ERROR eth_tx_ctl is 000x after reset
    [9368800 ps] ERROR eth_txd is 0x0x after reset
    RESULT FAIL 51054 unknown output values after reset

`ql_group`'s `handover` is never reset, and on the first `proc_clk` edges, before the processing reset had set `hand`, the elaborated netlist took `handover` from an unknown select. The unknown reached the sender's `handback` at its reset, then `tx_want`, the share's `tx_go` and the byte multiplexer. In hardware every flop starts at zero, so the silicon is not affected. `hand` now has an initial value beside `handover`'s (7b26f51), and the run passes with its plant:

    PASS  sweepsar_top outputs after reset (159 s): PASS outputs known from 9368800 ps to 40000000 ps
    PASS  eth_rst_n left out of reset, should fail (213 s): FAIL 25527 unknown output values after reset

## Not run

Place and route of the upgrade image, the netlist smoke test, line coverage and the full-length scenes were not run. No quick-look scene has a flagged line, so the header-only comparison of the datagram check has run only in the flow tests. The run record *Quick-look scenes at top level* adds such a scene, design review Q1 and the shipping scenes with the quick-look on.
