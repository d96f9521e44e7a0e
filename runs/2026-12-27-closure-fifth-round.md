# Full device, fifth round: logic drawn by pads and far readers

Run M routes the RTL of 566166f, slot and golden image, four seeds each, side by side with
`make seeds-all` (router1, static placer, no allow-fail option, four-hour limit per seed), while
the release run of 9914409 and CI runs loaded the same machine (load 13 to 20 on 15 cores).

## Cause

The release run of 9914409 met the bar for the slot image but missed it for the golden image.
Its committed golden seed 4 missed eth_clk at 98.7 MHz: the status crossing's
processing-reset synchronizer and its `ready` logic sat by the status LED pads at the bottom of
the die, because `proc_running`, formed from that `ready`, drove `status_led[0]` through logic
alone, and the crossing's request logic then crossed 4.6 ns of routing back to the control
unit (*Release run of 9914409*). Run L had shown the same structure on golden seed 4
(123.3 MHz), and two seeds meeting eth_clk by 0.04 ns on the flash controller's `accept`.

## Fixes

- The status crossing keeps its direct `ready` for its own access logic and gives the running
  flag and the hub a registered copy (ebcf65e).
- The flash controller registers an address or length write on its bus side before the
  sequencer clears `crc_checked` with it (ebcf65e).
- The status LEDs come from registers in eth_clk (566166f).

## Results

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound |
|---|---|---|---|---|---|---|
| slot 1 | 96.2 | 138.7 | 165.0 | 160.2 / 160.8 / 131.9 | 4,031 s | none |
| slot 2 | 100.4 | 135.6 | 169.5 | 162.0 / 158.3 / 165.9 | 4,873 s | control FIFO write reset 5.16 ns (bound 5.00) |
| slot 3 | 104.8 | 133.2 | 171.2 | 145.8 / 159.6 / 152.1 | 2,412 s | none |
| slot 4 (committed) | 97.6 | 132.9 | **135.2** | 160.5 / 143.3 / 175.0 | 1,405 s | none |
| golden 1 | 108.5 | 137.3 | 162.8 | 139.4 / 160.3 / 167.9 | 5,076 s | recorder FIFO read reset 4.61 ns (bound 4.00) |
| golden 2 | 100.9 | 138.8 | 183.8 | 149.9 / 163.1 / 157.8 | 4,563 s | none |
| golden 3 | 96.8 | 137.9 | 177.6 | 148.7 / 158.3 / 148.7 | 1,922 s | none |
| golden 4 (committed) | 95.0 | 146.5 | 181.8 | 140.4 / 175.1 / 162.7 | 2,800 s | none |

Targets are proc_clk 90, eth_clk 125, rec_sclk 150 and the ADC clocks 105 MHz. The golden image
meets the release bar on 566166f: the committed seed 4 and seeds 2 and 3 pass every check of
`make pnr`, and golden seed 4 now reaches eth_clk at 146.5 MHz where the release run's seed 4
reached 98.7. Its worst eth_clk path stays inside the control unit, from the hub's held
address into the hold fields (the pads no longer draw it).

The slot image misses the bar: its committed seed 4 misses rec_sclk at 135.2 MHz on the
framer, where the slot decision crosses the die into the enables of the record fields, which
the placer keeps by the published count near the Ethernet side:

    clk-to-q  0.40  0.40 Source u_rec.u_framer.dup_slot_state_TRELLIS_FF_Q.Q
    routing   2.05  2.45 Net ... (11,75) -> (46,74)
    routing   2.13  4.76 Net ... (46,74) -> (66,59)
    routing   2.45  7.39 Net ... (66,59) -> (64,20)
    0.75 ns logic, 6.64 ns routing

Release golden seed 3 missed rec_sclk at 148.0 MHz on the same path. The framer now takes its
record fields a cycle later from registered copies of the word, its index and the take
(30f125f, design review U18). That commit passes `make unit-link` and the short scenes, and
run N places and routes its committed seeds only (below).

Slot seeds 1 and 3 pass every check as well. Slot seed 2 meets every clock but fails the
reset-net check on the control FIFO's write reset, a LUT of the two sides' resets with 140
loads (5.16 ns against 5.00); the release run's golden seed 4 failed on the same net (6.32 ns).
Golden seed 1 fails it on the recorder FIFO's read reset, the same kind of combined
crossing-FIFO reset (4.61 ns against 4.00). Registering these resets inside the crossing FIFO
is the next fix and is not built. Every
finished seed routes every net, has no hold violation and keeps the marker spread within 0.03
to 0.54 ns of the 1.5 ns bound.

## Run N: the committed seeds of 30f125f

Run N places and routes only the committed seed of each image (4 and 4) on 30f125f, with the
framer change, beside the end of run M.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound |
|---|---|---|---|---|---|---|
| slot 4 | 111.2 | 140.3 | 162.8 | 151.7 / 158.8 / 160.7 | 3,448 s | none |
| golden 4 | 94.5 | 130.3 | 167.7 | 164.1 / 148.9 / 175.0 | 3,297 s | control FIFO write reset 5.44 ns (bound 5.00) |

The slot seed passes every check of `make pnr`, and its rec_sclk is 162.8 MHz on the path that
missed at 135.2 in run M. The golden seed meets every clock and hold but fails the reset-net
check on the same control FIFO write reset as run M slot seed 2. Both route every net, have no
hold violation and keep the marker spread at 0.47 ns. No other seed of 30f125f was routed, so
the release bar (the committed seed and one other) is not shown for it.

## Not checked

- The crossing FIFO's combined resets (a LUT of the two sides' resets) fail the reset-net
  bound on golden seed 1 (recorder FIFO read reset) and slot seed 2 and run N's golden seed
  (control FIFO write reset); registering them inside the FIFO is not built.
- Placement picture: `2026-12-27-closure-runm-golden4-units.png` (golden seed 4 by unit).
