#!/usr/bin/env python3
"""Groups, schedule and expected frames for the ql_sender testbench."""

import argparse
import os
import random
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)
from model import quicklook as ql  # noqa: E402

CHECKS = ["frame", "start", "gap", "busy", "want", "read", "handback", "counters", "number", "owner", "reset",
          "progress", "idle"]

SENT, CUT_FRAME, CUT_WAITING, CUT_AT_GO, FLIP_IN_RESET = range(5)
NEVER = 1 << 30            # a go delay that the bench never reaches
HELD_OFF = (2000, 8000)    # cycles a go is held off in the held-off cases
TAKE_BOUND = 8             # cycles from the flip at the bench's synchronizer to the latest take

# planted faults in the expected frames and the check each must fail
PLANTS = {
    "fcs_order": "frame",          # FCS expected most significant byte first
    "ip_checksum": "frame",        # low byte of the IPv4 header checksum expected one higher
    "fields_late": "frame",        # changed station and destination expected in the frames after the change
    "udp_length": "frame",         # UDP length expected without the 8 header bytes
}

PREAMBLE = bytes([0x55] * 7 + [0xD5])


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += header[index] << 8 | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def frame(payload, station, destination, plant=None):
    """Preamble, Ethernet, IPv4 and UDP headers around one datagram payload, and the FCS."""
    src_mac, src_ip, src_port = station
    dest_mac, dest_ip, dest_port = destination
    ethernet = dest_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + bytes([0x08, 0x00])
    ip = bytearray([0x45, 0x00]) + (20 + 8 + len(payload)).to_bytes(2, "big") + bytes([0, 0, 0x40, 0x00, 64, 17, 0, 0])
    ip += src_ip.to_bytes(4, "big") + dest_ip.to_bytes(4, "big")
    checksum = ip_checksum(ip)
    if plant == "ip_checksum":
        checksum = (checksum & 0xFF00) | ((checksum + 1) & 0xFF)
    ip[10:12] = checksum.to_bytes(2, "big")
    udp_length = 8 + len(payload) - (8 if plant == "udp_length" else 0)
    udp = src_port.to_bytes(2, "big") + dest_port.to_bytes(2, "big") + udp_length.to_bytes(2, "big") + bytes(2)
    body = ethernet + bytes(ip) + udp + payload
    fcs = zlib.crc32(body) & 0xFFFFFFFF
    return PREAMBLE + body + fcs.to_bytes(4, "big" if plant == "fcs_order" else "little")


# GROUPS

class Spec:
    """One group as the bench hands it over, with its schedule and fate."""

    def __init__(self, rng, bins, bins_log2, samples=None):
        self.bins = bins
        self.bins_log2 = bins_log2
        width = 1 << bins_log2
        if samples is None and bins == 0:
            samples = 0
        if samples is None:
            samples = rng.choice([s for s in range(max(1, 4 * width * (bins - 1) + 1), 4 * width * bins + 1)
                                  if s <= 8704])
        self.samples = samples
        looks = rng.choice([n for n in range(1, 256) if ql.multilook_legal(n, bins_log2)])
        first = ql.TapLine(seq=rng.getrandbits(32), trig_time=rng.getrandbits(32), flags=0,
                           page=rng.getrandbits(1), line_start=rng.getrandbits(32), line_samples=samples,
                           words=[], trig_delay=rng.getrandbits(6))
        self.group = ql.Group(first=first, looks=looks, bins_log2=bins_log2, shift=rng.getrandbits(6),
                              out_shift=rng.randint(0, 35), skipped=rng.getrandbits(16),
                              lines=rng.randint(1, looks), flags=rng.getrandbits(16), reason=rng.randint(0, 5))
        if self.group.bins != bins:
            raise AssertionError("%d samples at B = %d give %d bins, not %d" % (samples, width, self.group.bins, bins))
        special = [0x0000, 0xFFFF, 0x8000, 0x7FFF, 0x00FF, 0xFF00, 0x0001]
        self.values = [rng.choice(special) if rng.random() < 0.1 else rng.getrandbits(16) for _ in range(bins)]
        self.station = (rng.getrandbits(48), rng.getrandbits(32), rng.getrandbits(16))
        self.destination = (rng.getrandbits(48), rng.getrandbits(32), rng.getrandbits(16))
        self.changed = (rng.getrandbits(48), rng.getrandbits(32), rng.getrandbits(16),
                        rng.getrandbits(48), rng.getrandbits(32), rng.getrandbits(16))
        self.segments = (bins + ql.SEGMENT_BINS - 1) // ql.SEGMENT_BINS
        self.goes = [self.draw_go(rng) for _ in range(self.segments)]
        self.lead = rng.choice([0, 0, 1, 2, rng.randint(3, 40)])
        self.header_lead = rng.randint(1, 3)
        self.change_at = rng.randint(TAKE_BOUND, 40 + 600 * self.segments)
        self.fate = SENT
        self.cut_segment = 0
        self.cut_point = 0
        self.reset_length = 0
        self.pre_reset = 0

    @staticmethod
    def draw_go(rng):
        draw = rng.random()
        if draw < 0.35:
            return 0
        if draw < 0.55:
            return rng.randint(1, 3)
        return rng.randint(4, 300)

    def frames(self, number, plant=None):
        payloads = ql.datagram_payloads(self.group, self.values, number)
        if len(payloads) != self.segments:
            raise AssertionError("%d payloads for %d segments" % (len(payloads), self.segments))
        result = []
        for segment, payload in enumerate(payloads):
            station, destination = self.station, self.destination
            if plant == "fields_late" and segment > 0:
                station, destination = self.changed[:3], self.changed[3:]
            result.append(frame(payload, station, destination, plant))
        return result


def odd_bins(rng, bins_log2):
    width = 1 << bins_log2
    bins = rng.choice([b for b in range(1, (2176 + width - 1) // width + 1) if b % 2 == 1 and b > 64])
    return bins


def checksum_zero(spec):
    """Choose the low half of the destination IP so that the ones' complement sum is 0xFFFF."""
    src_mac, src_ip, src_port = spec.station
    dest_mac, dest_ip, dest_port = spec.destination
    length = 20 + 8 + 40 + 2 * min(spec.bins, ql.SEGMENT_BINS)
    if spec.segments != 1:
        raise AssertionError("checksum_zero needs a single segment")
    words = [0x4500, length, 0, 0x4000, 64 << 8 | 17, src_ip >> 16, src_ip & 0xFFFF, dest_ip >> 16]
    total = sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    low = 0xFFFF - total if total != 0xFFFF else 0xFFFF
    spec.destination = (dest_mac, (dest_ip & 0xFFFF0000) | low, dest_port)


def checksum_carry(spec):
    """Choose the destination IP so that the first fold of the header sum carries again."""
    src_mac, src_ip, src_port = spec.station
    dest_mac, dest_ip, dest_port = spec.destination
    length = 20 + 8 + 40 + 2 * min(spec.bins, ql.SEGMENT_BINS)
    words = [0x4500, length, 0, 0x4000, 64 << 8 | 17, src_ip >> 16, src_ip & 0xFFFF, 0xFFFF]
    low = (0xFFFF - sum(words)) & 0xFFFF
    total = sum(words) + low
    if total & 0xFFFF != 0xFFFF or total >> 16 == 0:
        raise AssertionError("header sum %x does not carry on its first fold" % total)
    spec.destination = (dest_mac, 0xFFFF0000 | low, dest_port)


def cases(rng, long_form):
    """Named cases, each a list of Spec."""
    result = []

    def add(name, specs):
        result.append((name, specs))

    for bins in (1, 511, 512, 513, 1024):
        add("bins_%d" % bins, [Spec(rng, bins, 0)])
    add("bins_2048", [Spec(rng, 2048, 0, samples=8192)])
    add("bins_2176", [Spec(rng, 2176, 0, samples=8704)])
    for bins_log2 in (1, 2, 3):
        add("odd_b%d" % (1 << bins_log2), [Spec(rng, odd_bins(rng, bins_log2), bins_log2)])

    specs = [Spec(rng, bins, 0) for bins in (1, 2176, 513, 2, 1024, 1)]
    for spec in specs:
        spec.goes = [0] * spec.segments
        spec.lead = 0
        spec.header_lead = 1
    add("back_to_back", specs)

    specs = [Spec(rng, 2176, 0, samples=8704), Spec(rng, 700, 0), Spec(rng, 1, 0)]
    for spec in specs:
        spec.goes = [rng.randint(*HELD_OFF) for _ in range(spec.segments)]
    add("held_off", specs)

    specs = [Spec(rng, bins, 0) for bins in (1, 600, 1500)]
    for index, spec in enumerate(specs):
        spec.change_at = TAKE_BOUND + 40 * index
    add("fields_change", specs)

    spec = Spec(rng, 300, 0)
    checksum_zero(spec)
    spec.station = (0xFFFFFFFFFFFF, 0xFFFFFFFF, 0xFFFF)
    checksum_zero(spec)
    carry = Spec(rng, 77, 0)
    carry.station = (carry.station[0], 0xFFFFFFFF, carry.station[2])
    checksum_carry(carry)
    add("checksum_edges", [spec, carry, Spec(rng, 5, 0)])

    for name, segment, point in (("reset_in_frame", 1, 517), ("reset_first_byte", 0, 0),
                                 ("reset_last_fcs", 1, None), ("reset_in_preamble", 2, 3)):
        cut = Spec(rng, 1100, 0)
        cut.fate = CUT_FRAME
        cut.cut_segment = segment
        length = 94 + 2 * min(512, cut.bins - 512 * segment)
        cut.cut_point = length - 1 if point is None else point
        cut.reset_length = rng.randint(1, 16)
        add(name, [cut, Spec(rng, 700, 0), Spec(rng, 1, 0)])

    waiting = Spec(rng, 1300, 0)
    waiting.fate = CUT_WAITING
    waiting.cut_segment = 0
    waiting.cut_point = 57
    waiting.goes[0] = NEVER
    waiting.reset_length = 3
    later = Spec(rng, 1300, 0)
    later.fate = CUT_WAITING
    later.cut_segment = 2
    later.cut_point = 0
    later.goes[2] = NEVER
    later.reset_length = 1
    add("reset_waiting", [waiting, Spec(rng, 40, 0), later, Spec(rng, 513, 0)])

    at_go = Spec(rng, 600, 0)
    at_go.fate = CUT_AT_GO
    at_go.cut_segment = 1
    at_go.goes[1] = rng.randint(2, 20)
    at_go.reset_length = 5
    add("reset_at_go", [at_go, Spec(rng, 3, 0)])

    idle = [Spec(rng, 20, 0), Spec(rng, 600, 0), Spec(rng, 2, 0)]
    idle[1].pre_reset = 1
    idle[2].pre_reset = 12
    add("reset_idle", idle)

    add("empty_group", [Spec(rng, 0, 0), Spec(rng, 0, 0), Spec(rng, 5, 0)])

    flipped = Spec(rng, 800, 0)
    flipped.fate = FLIP_IN_RESET
    flipped.reset_length = 40
    add("reset_handover", [Spec(rng, 9, 0), flipped, Spec(rng, 1025, 0)])

    if long_form:
        specs = []
        for _ in range(400):
            bins_log2 = rng.choice([0, 0, 0, 1, 2, 3])
            width = 1 << bins_log2
            spec = Spec(rng, rng.randint(1, (2176 + width - 1) // width), bins_log2)
            draw = rng.random()
            if draw < 0.05:
                spec.fate = CUT_FRAME
                spec.cut_segment = rng.randrange(spec.segments)
                length = 94 + 2 * min(512, spec.bins - 512 * spec.cut_segment)
                spec.cut_point = rng.randrange(length)
                spec.reset_length = rng.randint(1, 20)
            elif draw < 0.08:
                spec.fate = CUT_WAITING
                spec.cut_segment = rng.randrange(spec.segments)
                spec.cut_point = rng.randint(0, 200)
                spec.goes[spec.cut_segment] = NEVER
                spec.reset_length = rng.randint(1, 20)
            elif draw < 0.10:
                spec.fate = CUT_AT_GO
                spec.cut_segment = rng.randrange(spec.segments)
                spec.goes[spec.cut_segment] = rng.randint(2, 100)
                spec.reset_length = rng.randint(1, 20)
            elif draw < 0.12:
                spec.fate = FLIP_IN_RESET
                spec.reset_length = rng.randint(30, 60)
            elif draw < 0.15:
                spec.pre_reset = rng.randint(1, 20)
            if rng.random() < 0.05:
                spec.goes = [rng.randint(*HELD_OFF) if g != NEVER else g for g in spec.goes]
            specs.append(spec)
        add("random", specs)

        # group number past 2**16
        # One-bin groups sent at once, drawn from a pool so that the long form is quick to write
        pool = [Spec(rng, 1, rng.randint(0, 3)) for _ in range(64)]
        for spec in pool:
            spec.goes = [0]
            spec.lead = 0
            spec.header_lead = 1
        add("number_wrap", [rng.choice(pool) for _ in range(65540)])
    return result


# FILES

def header_fields(group):
    first = group.first
    return [first.seq, first.trig_time, group.flags, group.reason, first.page, group.lines, group.skipped,
            first.line_start, first.line_samples, first.trig_delay, group.bins, group.looks, group.bins_log2,
            group.shift, group.out_shift]


def write(folder, named, plant=None):
    os.makedirs(folder, exist_ok=True)
    sent = 0
    group_rows = []
    frame_rows = []
    case_rows = []
    frame_bytes = bytearray()
    values = []
    for name, specs in named:
        first = len(group_rows)
        for spec in specs:
            if spec.pre_reset:
                sent = 0
            number = sent
            frames = spec.frames(number, plant)
            if spec.fate == SENT:
                kept = frames
                sent += 1
            elif spec.fate == CUT_FRAME:
                kept = frames[:spec.cut_segment] + [frames[spec.cut_segment][:spec.cut_point + 1]]
                sent = 0
            elif spec.fate in (CUT_WAITING, CUT_AT_GO):
                kept = frames[:spec.cut_segment]
                sent = 0
            else:
                kept = []
                sent = 0
            for segment, data in enumerate(kept):
                frame_rows.append((len(group_rows), segment, len(frame_bytes), len(data), len(frames[segment])))
                frame_bytes += data
            goes = spec.goes + [0] * (5 - len(spec.goes))
            group_rows.append([len(case_rows), spec.bins, spec.segments, number, spec.fate, spec.cut_segment,
                               spec.cut_point, spec.reset_length, spec.pre_reset, spec.lead, spec.header_lead,
                               spec.change_at, len(values)] + goes + header_fields(spec.group) +
                              list(spec.station) + list(spec.destination) + list(spec.changed))
            values += spec.values
        case_rows.append((name, first, len(group_rows) - 1))

    with open(os.path.join(folder, "cases.txt"), "w") as f:
        for name, first, last in case_rows:
            f.write("%s %d %d\n" % (name, first, last))
    with open(os.path.join(folder, "groups.txt"), "w") as f:
        for row in group_rows:
            f.write(" ".join(str(v) for v in row) + "\n")
    with open(os.path.join(folder, "frames.txt"), "w") as f:
        for row in frame_rows:
            f.write("%d %d %d %d %d\n" % row)
    with open(os.path.join(folder, "frames.hex"), "w") as f:
        f.write("\n".join("%02x" % b for b in frame_bytes) + "\n")
    with open(os.path.join(folder, "values.hex"), "w") as f:
        f.write("\n".join("%04x" % v for v in values) + "\n")
    return case_rows, group_rows, frame_rows, len(frame_bytes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", action="store_true", help="add 400 random groups and the group number wrap")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    named = cases(rng, args.long)
    case_rows, group_rows, frame_rows, size = write(args.folder, named, args.plant)
    print("%d cases, %d groups, %d frames, %d bytes" % (len(case_rows), len(group_rows), len(frame_rows), size))


if __name__ == "__main__":
    main()
