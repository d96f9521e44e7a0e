# Upgrade image: placement after the register stores moved to LUT RAM

The upgrade image (the shipping image with the quick-look path in its top level) did not place
and route in its first attempt: after packing nextpnr counted 63,311 logic cells (75 %) and
59,542 registers, seed 4's static placement had not legalised after 110 minutes, and seed 1's
router1 had 147,941 arcs left after 5,883 s. The quick-look units held their sample history,
accumulators, late stage fields, header rings and group fields in registers. On the branch
`qlslim` (f7188a6) these moved to LUT RAM or were removed (the sender's ring keeps only the
station bytes, and the header words shift out of one register). Every quick-look unit bench
passes bit-exactly with its planted faults and `--mutants`, `quicklook_short` matches at the PHY,
and every unit meets its out-of-context target (the group unit now at 143.1 MHz, 114.5 before).

| Netlist | LUT4 | CCU2C | Registers | DPR16X4 | Logic cells after packing | Registers after packing |
|---|---|---|---|---|---|---|
| 9b3138d (the upgrade merged onto facee4f) | 37,700 | 8,700 | 60,022 | 735 | 63,212 (76 %) | 60,022 (72 %) |
| f7188a6 (`qlslim`) | 36,805 | 8,653 | 57,536 | 796 | 62,587 (75 %) | 57,536 (69 %) |

Placement alone (`--no-route`, static placer, seeds 1 and 4 side by side, 13:18 to 13:39 UTC):

| Run | Legalised | HPWL after legalise | Final wirelength | proc_clk / eth_clk / rec_sclk estimate (MHz) |
|---|---|---|---|---|
| 5bf1aab, seed 1 | yes | 1,012,315 | 899,526 | 70.5 / 86.7 / 113.4 |
| 5bf1aab, seed 4 | not after 110 min | - | - | - |
| f7188a6, seed 1 | yes | 920,800 | 830,266 | 59.7 / 63.6 / 132.3 |
| f7188a6, seed 4 | yes | 864,109 | 767,052 | 65.1 / 83.0 / 123.3 |
| be3566e shipping image, slot seed 4 | yes | 699,249 | 628,616 | 73.3 / 111.1 / - |

Both seeds now legalise, and the wirelength fell by 8 % on seed 1. The upgrade still needs
22 to 32 % more wire than the shipping image, and the placer's estimates are well below those of
the shipping image, which routes to 97.6 / 135.7 / 189.1 MHz from its estimate. No routing has
run on f7188a6.

The registers that remain are mostly in the shipping units: the shadow load's conditioning stage
(2,784), the gate scheduler's ring, event shift register and pointer lanes (about 4,000) and the
equalizer and tap-0 coefficients (3,072). A change that holds those in LUT RAM is on the
branch `shipslim`, not yet measured in a placement.

Placement picture of seed 4 by unit: `2026-12-27-upgrade-qlslim-seed4-units.png`.

## Not checked

- Routing, timing and hold of the upgrade image on any seed.
- The two seeds were run with `--no-route` by hand, with the options of `make pnr` otherwise.
