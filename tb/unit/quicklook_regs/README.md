# Quick-look register block testbench

The bench drives `ql_regs` as the register hub does, plays the processing side around it (lines taken while `enable` is high, the `idle` flag, the event pulses and the chirp store reads), and checks every answer, every `proc_clk` output and every store word. The register outcomes come from the quick-look model (`model/quicklook.py`) where they do not depend on timing, and from the rules of the Receive Image Specification (Quick-look path: Chirp spectrum store, Crossings, Units) and the Receive Image Interface (Quick-look registers) where they do. The checks were written from the port table before the RTL was read.

## Running

```
make unit-quicklook-regs                                              # about 25 s, not in make unit or ci
python3 tb/unit/quicklook_regs/run_tests.py --build DIR [--seed N] [--proc-half PS ...] [--rtl FILE] [--mutants]
```

The runner lints the unit with `-Wall`, builds the bench, writes the model vectors with `gen_regs.py`, runs the clean bench with `proc_clk` at 90 MHz and at 120 MHz, then runs each planted fault, and ends with an `N passed, N failed` line. A missing source, a failed build, a generator error, a missing summary line, a check that made no comparison, a crash or a time-out counts as a failure. `--mutants` adds fifteen RTL faults (about 3 min).

## Clocks and resets

`eth_clk` runs at 125 MHz. Each half period of `proc_clk` is its nominal value plus a drift that sweeps from -150 to +150 ps and back, one picosecond per edge, plus up to 20 ps of jitter, so the phase between the clocks takes every value. An Ethernet reset always holds the processing side too, as the clock and reset unit does, and the processing side is released later. `proc_rst` is asserted at any time and released on a `proc_clk` edge.

The processing side takes a line on an edge where `enable` is high, raises `line_taken` after it and drops `idle` on that edge or one cycle later, at random. The line ends after a drawn number of cycles. In the quick phase a line is taken on the first edge that shows the enable. `line_skipped` and `group_dropped` carry random pulses, also during `proc_rst`, where they must not count. `spec_addr` is random on every cycle except during a sweep of all 4,096 bins.

## Stimulus

| Phase | What happens |
|---|---|
| configuration | every bin read before any write |
| model | 6,863 accesses from `gen_regs.py` with the model's outcome each: reset values, all 1,024 values of `QL_MULTILOOK` bits 9:0 and all 64 of the `OS` field with noise in the other bits, masks, every read-only register written, every hole from 0x300000 to 0x3001FC, random holes, spectrum reads, addresses below and above the window, addresses one bit away from a register or bin, unaligned addresses, the whole table written while disabled and refused while enabled, a processing reset and an Ethernet reset; then the store compared with the model's |
| settings | 500 writes of `QL_CONTROL`, `QL_MULTILOOK` and `QL_SCALE`, legal and refused, back to back or up to 150 cycles apart, and changes of `QL_SCALE` undone 0 to 3 cycles later with no other change for 80 cycles either side |
| quick | 250 enables set and cleared 0 to 60 cycles apart, then spectrum writes and status reads until three in a row are accepted |
| in_flight | 30 enables held 50 to 3,000 cycles with lines of 100 to 4,000 `proc_clk` cycles, cleared, then polled until accepted |
| proc_reset | 24 processing resets with lines in flight, the enable cleared before, during or after the reset, settings written during it, and writes and counter reads across the release |
| counters | counter reads at random and at every few cycles for 28 cycles after each of 8 resets |
| eth_reset | 12 Ethernet resets cutting a counter read, a settings write, a spectrum write or a destination write, then every register read |
| random | 2,500 accesses of every kind and address, with the sender inputs changing |

## Checks

| Check | Rule |
|---|---|
| model | status and read data of every model access equal the model's, and the store after the model's writes equals the model's |
| fields | RW registers keep their masked value, `RANGE` leaves them unchanged, `DECODE` with zero data for holes, read-only writes, spectrum reads, unaligned and outside addresses, `QL_GROUPS_SENT` and `QL_DATAGRAMS_SENT` show a value their inputs held during the access, and `dest_mac`, `dest_ip` and `dest_port` follow the registers |
| access | one acknowledge per request, none on the cycle after it while the request is still high, none without a request, within 4 cycles for `eth_clk` registers and 64 for counters |
| crossing | the `proc_clk` outputs are the reset values during `proc_rst`, always show a word the Ethernet side held, never an older one than already shown, and by the end of every `proc_clk` cycle show the last word acknowledged 64 `eth_clk` cycles earlier |
| settings | every write that changes `QL_MULTILOOK` or `QL_SCALE` raises `settings_changed` between its request and 64 cycles after its acknowledge, several may share one pulse, a pulse comes only with such a write pending and with every change the outputs show, never on an enable change alone and never for the first word after `proc_rst`, which takes the changes before it |
| counters | `NOT_READY` with zero data while `proc_rst` has been high for 4 cycles and for 16 cycles after its release, `OK` from 21 cycles after the release with a count between the bench's count at the request and at the acknowledge, and restart at each reset |
| busy_hazard | an accepted spectrum write or a status bit 0 of one finds `QL_CONTROL` bit 0 clear, no line in flight and `enable` low in `proc_clk`, and `enable` does not rise in `proc_clk` after an accepted write until the host sets it again (design review Q3) |
| busy_release | with the enable clear, `enable` low and the processing side idle, writes are accepted from 80 cycles after the `QL_CONTROL` acknowledge and 8 cycles after `idle` rose, and once accepted they stay accepted until the next `QL_CONTROL` write |
| reset_accept | writes are accepted from 4 cycles after `proc_rst` rises while `QL_CONTROL` bit 0 is clear, and after the release while it stays clear |
| status | `QL_STATUS` bit 1 shows `sender_busy` as held during the access, and bits 31:2 are zero |
| store | `spec_re` and `spec_im` show the bin addressed two cycles earlier as last written, either value where a write lands within two cycles of the read |
| cover | every listed corner was reached (below) |

The corners are a `settings_changed` pulse, a pulse for a change undone before `proc_clk` saw it, a `RANGE` refusal, a write accepted in a processing reset, a write refused with a line in flight after the clear, a quick set and clear that never reached `proc_clk` and one that did, `NOT_READY` after a release, a counter read of a nonzero count, an access cut by an Ethernet reset, a first word after a reset that changes the settings, and a write just after a release with the enable clear.

Each failure is counted against its check and its phase, and the bench prints one `FAILED check phase count` line for each pair.

## Readings of the specification

- `QL_SPECTRUM` is write only, and the general rule for WO registers gives reads zero with `OK`. The quick-look text and the port section say `DECODE`, and so does the model, so the bench expects `DECODE`.
- The register table gives `QL_STATUS` a reset value of zero, but bit 0 reads one whenever writes are accepted, which includes a processing reset and the time after it while the enable is clear. The bench follows the rule, as the model does.
- `settings_changed` is taken to be high in the cycle in which the new values first show, not in the cycle whose edge loads them.
- A pulse is taken to cover every pending change acknowledged more than four `proc_clk` cycles and two `eth_clk` cycles before it, because the word it comes with cannot have left earlier. A change acknowledged closer to the pulse may belong to it or to the next.
- "A processing reset that ends while bit 0 stays clear leaves writes accepted" is read literally, also for a reset that cut lines in flight before the clear was acknowledged. The unit does this.
- The specification bounds the settings crossing (64 `eth_clk` cycles) but not the time from the clear and idle to an accepted write. The bench allows 80 and 8 cycles (busy_release) and reports the time it sees.
- Two writes closer than one transfer can reach `proc_clk` as the last value alone. Until ff375fc the port section raised `settings_changed` only for a value that differs, so a change undone within one transfer closed no group, while the model closes it. The specification now adds a change bit to the word, and the bench checks that rule.
- The unit decodes the whole address, so the bench sends it addresses outside 0x300000 to 0x30BFFF and expects `DECODE`, although the hub routes none there.
- `line_taken`, `line_skipped` and `group_dropped` are counted once per high cycle. The bench keeps pulses of one input at least two cycles apart.
- `S` in `QL_SCALE` bits 5:0 takes every value. Only `OS` above 35 is refused.

## Planted faults

Each must fail the check named.

| Plant | Fault | Check |
|---|---|---|
| busy_window | the first spectrum write with a line in flight after the clear expected `OK` | busy_hazard |
| store_latency | store data expected one cycle after the address | store |
| pulse | `settings_changed` expected one cycle after the change | settings |
| not_ready | `NOT_READY` expected for 24 cycles after the release | counters |
| range_edge | `N x B = 31` expected to be refused | model |
| scale_edge | `OS = 35` expected to be refused | model |
| mask | `QL_DEST_PORT` expected to read back bit 16 | model |
| hole | a read of 0x300028 expected to answer `OK` | model |

## RTL faults

With `--mutants` the runner builds the unit once with each fault and requires the clean run at 90 MHz to fail: a store open on the clear enable alone, the write rule not restarted by a `QL_CONTROL` write (the stale idle flag of design review Q3), the store closed after a processing reset, the `N x B` bound one too low, `N = 0` accepted, the `OS` bound one too low, reserved bits of `QL_SCALE` kept, the spectrum decode on two address bits, every address in 0x3001xx a counter, no gap cycle after the acknowledge, a pulse on an enable change, the change bit ignored, the change bit set by a write of the held value, the change bit never cleared, a pulse on the first word after a reset, 8 cycles of `NOT_READY` after a release, `line_taken` counted into `QL_LINES_SKIPPED`, and a store read with one cycle of latency. The texts are matched in the RTL of 23ca560, and a runner line fails if one is no longer found.

Three further faults were tried on the RTL of f8e3d1f and of 23ca560 and pass the bench: the idle flag without the term that waits a cycle after the enable falls, no wait between the completed transfer and the idle sample, and a completed transfer counted without checking that it left after the last `QL_CONTROL` write. In each case the full four-phase handshake, with its four synchronizer stages, has already held the clear in `proc_clk` for tens of nanoseconds before the idle flag is sampled, so the fault is not visible. They are not in the list.

## Listed misses

None.

## Not covered

The counters saturate at 2^32 - 1, which would take 4.3 x 10^9 pulses, so the limit is not reached. The settings word has no metastability in simulation, and the bench shows only that the outputs never take a word the Ethernet side did not hold. Store reads of a bin within two cycles of its write accept either value. The chirp store is the behavioural memory of `ql_spectrum`, not a DP16KD.

## What was run

On 819fc72 (the RTL of 23ca560), `make unit-quicklook-regs` passes 12 of 12 in 23 s from an empty build folder, of which the Verilator build is about 15 s and each simulation about 1 s. The clean run at 90 MHz makes 925,168 comparisons with none failed, over 223,317 `proc_clk` cycles, 2,123 lines taken, 5,065 spectrum writes accepted and 17,996 refused. The run at 120 MHz makes 1,007,484 with none failed. Every plant fails its check, and with `--mutants` every one of the eighteen RTL faults fails the clean run (30 of 30 in 263 s). Seeds 2 and 3 pass 12 of 12 as well. The earlier RTL of f8e3d1f passed the bench as it stood then, whose settings check followed the previous rule.

| Figure | 90 MHz | 120 MHz | Bound |
|---|---|---|---|
| answer of an `eth_clk` register, cycles | 2 | 2 | 4 |
| answer of a counter read with `OK`, cycles | 16 | 14 | 64 |
| settings write to the `proc_clk` outputs | 41.2 to 156.7 ns | 32.9 to 118.3 ns | 512 ns |
| first accepted write after the later of the clear and idle, polling included | 288 ns | 256 ns | none given |

At 90 MHz, quick sets and clears reached `proc_clk` in 186 of 250 cases and merged before it in 64, and 19 changes undone before `proc_clk` raised their pulse.
