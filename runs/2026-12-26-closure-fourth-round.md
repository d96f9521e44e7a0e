# Full device, fourth round: domain resets back on global networks

Run L routes the RTL of 03fb856, slot image and golden image, four seeds each, side by side with
`make seeds-all` (router1, static placer, no allow-fail option, a four-hour limit per seed). The
machine also ran unit testbenches and scenes during the run (load 5 to 14 on 15 cores).

## Cause

Run K (8ff77cb) kept within eight global networks by giving `proc_rst` the only network that
reaches reset pins and driving every other domain reset over general routing from registered
per-unit copies. That added about 8,000 reset-pin arcs to what router1 had routed in run H, and
it showed. Router1 took 8,191 s on the committed slot seed, three of the eight seeds were still
routing after about 10,600 s, and three finished seeds failed the reset-net bound (design
review U17).

The limit was not the device but the order in which nextpnr 0.11 hands out the networks. It
meets the DCCA cells in the reverse of the order in which it read them, reads cells in name
order, and adds its own buffers for the clocks last, so they are met first. A clock-only buffer
takes the lowest free network of all sixteen, so the seven clocks took networks 0 to 6 and left
one of the eight that reach reset, EBR and multiplier pins. A small case shows it: seven clocks
and eight resets, each on a DCCA, leave seven resets unrouted as read, and route all fifteen
once the buffers are renamed (`tests/cases/global_order`, in the flow tests).

## Fix (03fb856)

- Every clock has its own DCCA in the RTL, and `proc_rst`, `eth_rst` and `rec_rst` each reach
  their whole domain from one. The registered per-unit copies of run K are gone.
- `scripts/order_globals.py` runs after synthesis and renames the buffers so that the six with
  reset, EBR or multiplier loads are met first. The log of every seed now reads:

      routing clock net rec_sclk using global 0
      routing clock net u_rec.rec_rst using global 1
      routing clock net proc_rst using global 2
      routing clock net proc_clk using global 3
      routing clock net eth_rst using global 4
      routing clock net eth_clk using global 5
      routing clock net u_frontend.g_chip[2].u_capture.sclk using global 6
      ...
      routing clock net eth_rxc_global using global 9

- Each chip's register word is an AND-OR of one-hot selects decoded into registers beside the
  chip (run K slot seed 2 missed eth_clk on chip C's nine-lane multiplexer).

## Results

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound |
|---|---|---|---|---|---|---|
| slot 1 | 106.2 | 125.7 | 201.6 | 159.1 / 118.1 / 141.0 | 2,567 s | none |
| slot 2 | 93.6 | 148.3 | 191.6 | 138.1 / 144.5 / 143.8 | 2,895 s | none |
| slot 3 | 109.6 | 125.7 | 161.2 | 163.8 / 162.3 / 147.9 | 1,842 s | none |
| slot 4 | 91.7 | **117.3** | 192.1 | 162.4 / 159.8 / 139.0 | 1,680 s | none |
| golden 1 | 102.1 | 135.9 | 166.8 | 156.5 / 151.5 / 168.6 | 1,478 s | none |
| golden 2 | 96.5 | 135.8 | 164.1 | 151.0 / 135.9 / 146.6 | 4,402 s | none |
| golden 3 | 99.7 | **114.1** | 174.4 | 163.6 / 153.3 / 156.3 | 1,576 s | none |
| golden 4 | 97.6 | **123.3** | 217.5 | 142.1 / 152.2 / 158.8 | 3,539 s | none |

Targets are proc_clk 90, eth_clk 125, rec_sclk 150 and the ADC clocks 105 MHz. Slot seeds 1, 2
and 3 and golden seeds 1 and 2 pass every check of `make pnr`. Every seed routes every net, has
no hold violation and keeps the marker spread at 0.01 to 0.88 ns against 1.5. No reset net
is over its bound. The global resets reach their farthest loads in 1.3 to 2.1 ns (`eth_rst`,
3,236 loads), and the tightest fabric reset is the control FIFO's write-side reset at 4.60 ns
against 5.00.

Router1 now takes 1,478 to 4,402 s, against 8,191 s for the one clean seed of run K, and no
seed stalled.

The committed seeds (4 and 4) miss eth_clk, both on one path: the reference monitor's
`ref_lost_event`, placed by the reference pin, crossing the die into the sequence keeper's
token logic.

    clk-to-q  0.40  0.40 Source u_clocks.ref_lost_event_TRELLIS_FF_Q.Q
    routing   5.80  6.20 Net ref_lost_event (27,85) -> (93,16)
    logic     0.18  6.38 Source u_control.u_sequence.running_LUT4_D.F
    ...
    0.94 ns logic, 7.59 ns routing          (slot seed 4, 8.53 ns)

The event now enters a register beside the keeper and acts a cycle later (9914409). The
release run routes that commit. The next eth_clk paths are thin too: slot seeds 1 and 3 meet
eth_clk by 0.04 ns, on the flash controller's `accept` register fanned out across the die
(4.64 ns of routing) and on the Ethernet reset through the control FIFO's reset into the
register hub's request logic.

Placement picture of slot seed 3 by unit: `2026-12-26-closure-runl-slot3-units.png`.

## Not checked

- nextpnr's report does not time the route from a reset synchronizer into its global buffer
  as a reset path, so `scripts/reset_tree.py` judges the global resets on the global route
  alone. The same route appears in data paths (2.18 ns for `eth_rst_src` on slot seed 3).
- The clock insertion of the global networks is not modelled by nextpnr.
