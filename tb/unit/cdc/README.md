# Crossing FIFO testbench

`tb_cdc_fifo` drives `cdc_fifo` at the three sizes the design instantiates, each with its own pair of clocks and its own scoreboard. The checks are written from the port list and from the Receive Image Specification (Resets and Crossings), not from the RTL. `make unit-cdc` builds the bench twice (once clean, once with the planted copies), runs both, and prints one line per run.

| Instance | W | Depth | Used as |
|---|---|---|---|
| `u_rgmii` | 10 | 8 | RGMII receive FIFO |
| `u_copy` | 42 | 16 | configuration copy |
| `u_sample` | 121 | 32 | sample FIFO, with `WRITE_STAGE` set |

## Stimulus

Each run draws both periods and both phases (in ps) from its seed. The clock mode is given by `+clocks`:

| Mode | Write period | Read period |
|---|---|---|
| `near` | 4 to 20 ns | the write period changed by 0.02 % to 1 % |
| `fast_writer` | the read period divided by 2 to 5 | 9 to 25 ns |
| `fast_reader` | 9 to 25 ns | the write period divided by 2 to 5 |
| `random` | 3 to 25 ns | 3 to 25 ns |

Write and read enables are random, with a probability drawn per traffic phase (full rate in about a quarter of the phases). Every write attempt carries a new serial number in its low bits, so a refused word is never the same as an accepted one. A round contains traffic, a fill with the reader stopped, a drain, a reset of each side alone at a random point in traffic, a reset of each side alone while the FIFO is full, and a reset of both sides that overlap and are released in either order. Resets are asserted between clock edges and released just after an edge of their own clock, as the domain resets are. While a side reports not ready its enable is held high, so the first cycle after ready returns always carries a write and a read.

CI runs four rounds of 1,000-cycle phases on seeds 1 to 3 of every clock mode (twelve runs).

## Checks

A word is accepted when `wr_en` is high, `wr_full` low and `wr_ready` high at a write edge. Every reset assertion starts a new count, and every word accepted before it is stale.

| Check | Rule |
|---|---|
| word order | every word read is the next accepted word, none lost, none read twice, no refused or stale word |
| read unwritten, offer unwritten | no word is offered or read while no accepted word is unread |
| full missing | `wr_full` is high at every write edge with `DEPTH` words unread |
| full late | `wr_full` is low once fewer than `DEPTH` words are unread after the lag below |
| empty late | `rd_empty` is low once an accepted word is unread after the lag below |
| offer early | no word is offered before it has passed two read-clock flops |
| wr_level, rd_level | each level lies between the count it may still lag (below) and the true count, and never above `DEPTH` |
| fill | with the reader stopped, exactly `DEPTH` words are accepted and `wr_full` stays high |
| drain | with the writer stopped, every accepted word is read and `rd_empty` stays high |
| ready in reset | `wr_ready` and `rd_ready` are low at every edge while either reset is asserted |
| offer not ready | `rd_empty` is high while `rd_ready` is low |
| ready late | both readies return within four periods of each clock after the last release |
| first-cycle write | a write in the first cycle with `wr_ready` high is accepted |

The lag bounds allow one cycle to register a pointer, two synchronizer flops and one registered flag. A word accepted at write edge w must be offered by the fourth read edge after write edge w + 1, and not before the third read edge after w. A read at read edge r must clear `wr_full` by the fourth write edge after read edge r + 1. A side that is not ready holds its view of the other side at zero, so the lag is counted from the edge where it reports ready again. The first ready cycle is judged only by the first-cycle write check.

## Listed misses

None at present. The first-cycle write check failed on 148bcfc and on the routed netlist of ba7141d, where `wr_full` was set by the reset and cleared one write cycle after `wr_ready` rose, so a write in the first ready cycle was refused. `wr_ready` now rises a cycle after the reset, together with the first full flag formed from the pointers. The runner keeps the list mechanism: a listed check must fail in every clean run and nothing else may, and the runner fails once a listed miss disappears.

## Planted faults

The runner copies `cdc_fifo` from the crossing library seven times, changes one line in each, and builds the copies into the same bench behind a wrapper selected by `+plant`. Every fault must fail at least one check that is not a listed miss in every clock mode, and `+plant=0` (the unchanged module) must behave like the clean build.

| Plant | Fault |
|---|---|
| 1 | full compares the read pointer with only its top Gray bit inverted |
| 2 | the write pointer crosses through one flop |
| 3 | the write stage writes the RAM on the take, from the registers of the previous take (caught by `u_sample`) |
| 4 | the read side does not take the write reset |
| 5 | the write side does not take the read reset |
| 6 | a read while empty moves the read pointer |
| 7 | a write while full is stored |

## Not covered

- Verilator is two-state and its flops resolve at once, so metastability and the pointer skew bound of the Crossings table are not exercised. The skew bound is checked on routed delays.
- A read in the first ready cycle never finds a word. The read side's pointer synchronizers leave reset together with the read side, so no word can be visible then. These reads are counted and each finds the FIFO empty.
- There is no lower bound on how soon `wr_full` falls after a read.
- The read side reports ready as soon as it sees both resets low, two write cycles before the write side does after a read reset. The FIFO is empty then, so nothing is checked beyond the readies themselves.
- Exactly equal clocks are not drawn (the `near` mode comes within 0.02 %).
- With `WRITE_STAGE` the read side's pointer moves a write cycle later, which the lag bound above absorbs (it allows two source registers and three destination registers). A stage that published its pointer on the take, a cycle before its RAM write, was caught only with the reader more than twice as fast as the writer (`fast_reader`, `random`), so it is not kept as a plant.
