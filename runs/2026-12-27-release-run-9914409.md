# Release run of 9914409

`make release` ran on a clean clone of 9914409 with an empty `build/` folder, from 23:41 UTC on
2026-12-26, on the 15-core machine beside other runs and unit testbench work (load 4 to 20).

Stages as `scripts/release_run.py` printed them:

| Stage | Result | Run time |
|---|---|---|
| `make ci` | pass | 43 min 50 s |
| `make ooc` | pass, 16 of 16 units | 6 min 19 s |
| `make full-scenes` | pass, 23 of 23 | 24 min 16 s |
| `make seeds-all` | fail: golden image below the bar (below) | 92 min 1 s |
| `make flash-update-full` | pass, 777 of 777 cases | 82 min 8 s |
| `make ref-lock` | pass, 2 of 2 | 13 min 39 s |
| `make netlist-smoke` | pass, `points_short` 11 of 11 on the netlist, planted multiplier fault fails | 41 min 36 s |
| `make coverage COVERAGE_MIN=90` | running when this record was written | |
| `make align-full` | not started when this record was written | |

The run had not finished when this record was written, because the work had to be committed
before the session's end, which stops every run. `build/release/stages.md` was
therefore not written, and the stages of the third group (`make bitstreams`,
`make flash-image`, `make flash-image-sim`, `make release-summary`) did not run. No bitstream,
flash image or SHA-256 of this run exists, and `doc/resource_timing.rst` was not generated.

## Place and route

Both images, four seeds each, side by side (`make seeds-all`, router1, static placer, no
allow-fail option). The release bar is the committed seed (4 for both images) and one other
clean.

| Image, seed | proc_clk | eth_clk | rec_sclk | ADC A / B / C | Router1 | Reset nets over bound |
|---|---|---|---|---|---|---|
| slot 1 | 106.3 | 139.0 | 184.5 | 170.8 / 162.4 / 174.8 | 1,487 s | none |
| slot 2 | 101.5 | 137.9 | 172.8 | 153.7 / 156.1 / 162.5 | 2,963 s | none |
| slot 3 | stopped at 4,207 s of router1, 171 arcs left | | | | | |
| slot 4 (committed) | 99.7 | 135.1 | 167.7 | 129.0 / 143.5 / 158.2 | 2,275 s | none |
| golden 1 | stopped at 4,260 s of router1, 651 arcs left | | | | | |
| golden 2 | stopped at 4,395 s of router1, 392 arcs left | | | | | |
| golden 3 | 112.2 | 137.0 | **148.0** | 144.2 / 148.9 / 163.5 | 3,098 s | none |
| golden 4 (committed) | 98.0 | **98.7** | 191.6 | 127.2 / 140.5 / 186.0 | 1,451 s | control FIFO write reset 6.32 ns (bound 5.00) |

Slot seed 3 and golden seeds 1 and 2 were stopped at 01:57 UTC in router1's tail, where
batches of 1,000 iterations took 80 to 313 s, once the verdict of both images was fixed (the
slot image met, the golden image could not), so that the rest of the run could go on. Every
finished seed routes every net, has no hold violation and keeps the marker spread at 0.18 to
0.91 ns against 1.5.

The slot image meets the bar: seeds 1, 2 and 4 pass every check of `make pnr`. The golden
image does not: its committed seed 4 misses eth_clk at 98.7 MHz and fails the reset-net check
on the control FIFO's write reset (6.32 ns against 5.00), and seed 3 misses rec_sclk at
148.0 MHz.

Golden seed 4's eth_clk path starts at the processing-reset synchronizer of the status
crossing, which the placer put by the status LED pads at the bottom of the die (55,93),
because `proc_running` drove `status_led[0]` through logic alone. The request logic of the
crossing then reaches back to the control unit across the die:

    clk-to-q  0.40  0.40 Source u_control.u_status.u_proc_at_eth.chain_TRELLIS_FF_DI.Q
    routing   1.04  1.44 Net u_control.u_status.u_proc_at_eth.chain_TRELLIS_FF_DI_Q[0] (55,93) -> (59,92)
    ...
    routing   4.61  6.88 Net u_control.u_status.u_request.ack_sync_LUT4_C_Z[0] (59,92) -> (113,42)
    ...
    1.29 ns logic, 8.84 ns routing          (10.13 ns)

The same spread stretched the control FIFO's write reset, a LUT of two resets with 140 loads.
Golden seed 3's rec_sclk path runs through the framer from (11,83) to (89,44), 6.0 ns of
routing, into the enable of a counter that the placer drew towards the Ethernet side's reader.

Fixes after this run (not in 9914409): the status crossing gives its far users a registered
`ready` (ebcf65e), the flash controller registers an address or length write on its bus side
before the sequencer uses it (ebcf65e), and the status LEDs come from registers (566166f).
Run M routes 566166f (*Full device, fifth round*).

Placement picture of slot seed 4 by unit: `2026-12-27-release-9914409-slot4-units.png`.

## Not checked

- The third group of stages (above), so the release bar's packed files, their SHA-256 and
  the full-size flash image simulation were not produced by this run.
- Router1's slow tail on three seeds was not analysed beyond its batch times.
