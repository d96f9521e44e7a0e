# Quick-look sender testbench

The bench plays `ql_group` and the transmit share around `ql_sender` and compares every frame on `tx_en` and `tx_data` byte for byte with a frame built in Python from the quick-look model. The payload is `datagram_payloads` of `model/quicklook.py` for a `Group` with the header fields of the case. `gen_sender.py` wraps it in the preamble, the SFD, the Ethernet, IPv4 and UDP headers and the FCS, with its own ones' complement checksum and `zlib.crc32`. The timing checks come from the Receive Image Specification (Quick-look path: Datagrams and the Ethernet share, Mode changes and resets, Units) and the Receive Image Interface (Quick-look datagrams). The bench was written from these and the port table before the RTL was read, and its counter, hand-back, `tx_want` and idle-byte rules were then brought to the revised Units section of 22d71e5.

## Running

```
make unit-quicklook-sender                                   # lint, build, two proc_clk ratios and ten plants, about 20 s
make unit-quicklook-sender-long                              # release only: adds the long form, about 3 min
python3 tb/unit/quicklook_sender/run_tests.py --build DIR [--seed N] [--proc-half PS ...] [--rtl FILE] [--long] [--mutants]
```

The runner lints the unit with `-Wall`, builds the bench, writes the vectors with `gen_sender.py`, runs them with `proc_clk` at 90 and 120 MHz, runs each planted fault and ends with an `N passed, N failed` line. A missing source, a failed build, a generator error, a missing summary line, a check without a comparison, a crash or a time-out counts as a failure. `+trace` on the simulation prints the flips, takes, `tx_go`, frame ends, returns and resets. `--long` adds 400 random groups (random sizes, `B`, delays and resets) and 65,540 one-bin groups sent back to back, so that `groups_sent` passes 2^16 and the group number wraps, and runs them at 40, 90, 120 and 150 MHz `proc_clk`. `--mutants` adds fifteen RTL faults (about 2.5 min).

## Stimulus

`eth_clk` runs at 125 MHz. Each half period of `proc_clk` is its nominal value plus a drift that sweeps from -150 to +150 ps and back, one picosecond per edge, plus up to 20 ps of jitter.

The `ql_group` stand-in hands over the next group once it sees `handback` equal to `handover` through two `proc_clk` flops and the previous group is closed. It waits 0 to 40 cycles, writes the group's bins into the output buffer with noise in the 64 words above, sets `header` and the station and destination fields, and flips `handover` one to three cycles later. `header` is held until the next flip. Between a return and the next group, `header`, the fields and the buffer carry noise. The buffer answers `read_addr` with `read_data` three `eth_clk` cycles later (address in cycle `c`, data in cycle `c + 3`).

The transmit share gives `tx_go` combinationally from `tx_want` after a delay drawn per segment: 0 (in the first cycle of `tx_want`) in a third of the segments, 1 to 3 in a fifth and 4 to 300 otherwise, or 2,000 to 8,000 in the held-off cases. It never gives `tx_go` while `tx_want` is low, and gives one per rise of `tx_want`.

Every group has its own station and destination. From 8 to about 600 cycles per segment after the bench's synchronizer shows the flip, both are changed to other values, which the group must not carry.

| Case | Groups |
|---|---|
| `bins_1`, `bins_511`, `bins_512`, `bins_513`, `bins_1024` | one group of that many output bins at `B` = 1 |
| `bins_2048`, `bins_2176` | lines of 8,192 and 8,704 samples at `B` = 1, four and five segments |
| `odd_b2`, `odd_b4`, `odd_b8` | an odd bin count at `B` = 2, 4 and 8 |
| `back_to_back` | six groups of 1 to 2,176 bins, each handed over as soon as the last returns, every `tx_go` in the first cycle of `tx_want` |
| `held_off` | three groups with every `tx_go` held off 2,000 to 8,000 cycles |
| `fields_change` | the station and destination changed 8, 48 and 88 cycles after the flip shows |
| `checksum_edges` | an all-ones source address and a destination IP chosen so that the header sums to 0xFFFF and the checksum is 0x0000, and a header whose sum (0x3FFFF) carries again on its first fold |
| `reset_in_frame`, `reset_first_byte`, `reset_in_preamble`, `reset_last_fcs` | `eth_rst` for 1 to 16 cycles in the cycle of byte 517 of segment 1, byte 0 of segment 0, byte 3 of segment 2 and the last FCS byte of segment 1 of a group of 1,100 bins, then two groups sent normally |
| `reset_waiting` | `eth_rst` while segment 0 and, in a later group, segment 2 waits for a `tx_go` that does not come |
| `reset_at_go` | `eth_rst` in the cycle of the `tx_go` of segment 1 |
| `reset_idle` | `eth_rst` of 1 and 12 cycles with no group owned |
| `empty_group` | two groups with a header of no output bins (`LINE_SAMPLES` 0), then a group of 5 bins |
| `reset_handover` | `handover` flips while `eth_rst` is held for 40 cycles or more |

The CI form holds 52 groups and 85 frames (60,655 bytes) in about 103,000 `eth_clk` cycles. The resets release with `handover` at 0 and at 1.

## Checks

Each case passes or fails each check that made a comparison in it.

| Check | Rule |
|---|---|
| frame | every frame byte equals the expected frame, frames come in the expected order with none missing or extra, and each has the expected length (a cut frame the bytes up to the reset) |
| start | the first byte comes exactly the cycle after `tx_go`, and never without one |
| gap | at least 12 idle cycles between the last FCS byte of a frame and the first byte of the next, unless a reset came between |
| busy | `tx_busy` high from the cycle after `tx_go` to the twelfth cycle after the last FCS byte, low otherwise |
| want | `tx_want` high only while a group is owned, has a segment not yet started and no frame is running; after a frame with a segment left, high exactly from the last cycle of `tx_busy` (the twelfth after the last FCS byte); low the cycle after `tx_go`; never falling without `tx_go` or a reset |
| read | every change of `read_addr` while the buffer is owned lies inside the group's bins |
| handback | one flip per group, in the cycle after the last FCS byte of its last segment, or for a group of no bins within 16 cycles of the flip leaving the bench's two flops; in `eth_rst` only towards the synchronized `handover` |
| counters | `datagrams_sent` one higher from the cycle after the last FCS byte of every whole frame, `groups_sent` one higher within 8 cycles of the flip leaving the bench's two flops, both steady otherwise and zero the cycle after `eth_rst` |
| number | header word 5 bits 31:16 of every frame equal `groups_sent` modulo 2^16 at the take |
| owner | `sender_busy` equals `handback` differing from `handover` through the bench's own two flops, rising at most one cycle later and falling with `handback` |
| reset | `tx_en` and `tx_want` low the cycle after `eth_rst`, and `handback` equal to the synchronized `handover` at the release |
| progress | the first `tx_want` of a group within 64 cycles of the flip leaving the bench's two flops, and no stretch of 100,000 cycles without a frame byte or a return |
| idle | `tx_data` zero while `tx_en` is low |

## Readings of the specification

- The port table names no clock or reset. The bench connects `clk` and `rst`, as the other quick-look units name them.
- The first `tx_go` of a segment may come in the first cycle of `tx_want`, so the bench drives it combinationally.
- `groups_sent` counts at the take, as in the model, whose `QuickLook` counts a group when it is handed over. The take ("on seeing a flip") is taken to be at most 8 cycles after the flip leaves two flops on `handover`, so `groups_sent` must count by then and the fields change 8 cycles after that at the earliest.
- The first `tx_want` of a group comes "a few cycles after the take". The bench allows 64 cycles and prints the longest wait it saw.
- A group of no bins is "counted and returned at once". The bench allows 16 cycles from the flip leaving its two flops.
- `tx_busy` is not given for a reset. The bench does not check it from the first `eth_rst` cycle to 13 cycles after the last, and requires it low afterwards until the next `tx_go`.
- A `tx_go` in a cycle of `eth_rst` starts nothing, because the reset takes priority.
- No interframe gap is required across a reset, because the reset leaves the sender no memory of the cut frame.
- `handover` is held steady for at least 16 cycles before the release of a reset, so the outcome of a flip still in the synchronizer at the release is not tested.
- `read_addr` is checked where it changes while the buffer is owned, because an address held from the previous group reads nothing that is used.

## Planted faults

Each must fail the check named.

| Plant | Fault | Check |
|---|---|---|
| `read_off` | the output buffer answers the bin after the one addressed | frame |
| `handback_early` | `handback` shown flipped at the end of the frame before the last of a group | handback |
| `busy_gap` | `tx_busy` shown low in the interframe gap | busy |
| `number_late` | the group number expected from `groups_sent` after the group | number |
| `counters_kept` | the counters expected to survive `eth_rst` | counters |
| `start_late` | the first byte expected two cycles after `tx_go` | start |
| `fcs_order` | the FCS expected most significant byte first | frame |
| `ip_checksum` | the low byte of the IPv4 header checksum expected one higher | frame |
| `fields_late` | the changed station and destination expected in the frames after the change | frame |
| `udp_length` | the UDP length expected without its 8 header bytes | frame |

## RTL faults

With `--mutants` the runner builds the unit 16 times, each with one changed line of `ql_sender.sv`, and requires the clean vectors at 90 MHz to fail a check that is not a listed miss, or to stop for want of progress with failed cases: `handback` kept on reset, `groups_sent` counted at the return, the group number one high, the header checksum folded once, the FCS most significant byte first, `tx_want` a cycle early in the gap, `tx_busy` a cycle short, a group of no bins never returned, `tx_data` not cleared between frames, the segment field left at 0, the segment count rounded down, the first bin of a segment read one off, the read address not stopped at the segment's last bin, the first byte a cycle after `tx_go`, `tx_want` kept on reset, and the destination MAC sent as the source. The texts are matched in the RTL of 78dafba, those of the group number, the segment field and count and the source MAC in the lines that replaced the full header ring, and a fault whose text is no longer found fails its line. The header checksum folded once fails only on the header of `checksum_edges` whose sum carries again.

## Listed misses

None. On 22d71e5 the sender read the two output bins after the last bin of every segment, which after the last segment lie outside the group (2,176 and 2,177 of a group of 2,176, outside the buffer). The read check failed in every case and the miss was listed until 78dafba stopped the address at the segment's last bin.

## Not covered

The counters saturate at 2^32 - 1, which takes 4.3 x 10^9 datagrams, so the limit is not reached. `header` is held for the whole ownership as the specification requires, so a sender that reads it after the take cannot be told from one that takes it. Metastability of the synchronizer is not modelled.

## What was run

On db0558a (the RTL of 22d71e5), `make unit-quicklook-sender` passed 14 of 14 in 18 s from an empty build folder, of which the Verilator build is about 12 s and each simulation under a second. Lint with `-Wall` is clean. At 90 and 120 MHz `proc_clk` all 85 frames of the 52 groups matched byte for byte, and every check passed in every case except the read miss, then listed. Each of the ten plants fails its own check. The sender asks for its first segment at most 6 cycles after the flip leaves two flops (7 in one long run), `handback` and `datagrams_sent` come in the cycle after the last FCS byte, and `sender_busy` follows ownership in the same cycle. With `--mutants` all fifteen RTL faults failed (29 of 29 in 131 s). `make unit-quicklook-sender-long` on the same commit passed 18 of 18 in 179 s. At 40, 90, 120 and 150 MHz `proc_clk` the 66,364 frames (6.96 MB) of 65,992 groups matched, including the group number as it wraps past 65,535, and the resets released 42 times with `handover` at 0 and 34 times at 1. Only the read miss failed, in each of the 25 cases.

On the RTL of 78dafba, with the read address stopped at the segment's last bin and no listed miss, `make unit-quicklook-sender` passes 14 of 14, `--mutants` passes 30 of 30 (the sixteenth fault, the address not stopped, fails the read check) in 54 s, and `make unit-quicklook-sender-long` passes 18 of 18 in 162 s.

The first figures, on 2e1a849 before the carry case, were the same apart from one group and one frame fewer.

Before the RTL existed, the bench was run against a behavioural stand-in of the port table (not kept), on which fourteen seeded faults each failed at least one check: no cut on reset, no return on reset, counters kept, fields read at the frame, `tx_busy` without the gap, `tx_want` inside the gap, a read past the segment, `sender_busy` registered, `tx_go` taking priority over the reset, a synchronizer cleared by the reset, `tx_want` held after `tx_go`, the first byte a cycle late, the source fields read at the frame and a wrong IPv4 length.
