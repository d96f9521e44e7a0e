#!/usr/bin/env python3
"""Stimulus and expected input-buffer writes for the ql_decimator testbench."""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)
from model import quicklook as ql  # noqa: E402
from model.tests.test_quicklook import line_words  # noqa: E402

LINE_HEADER = 0x4C010008
GAP_HEADER = 0x47010004
EMPTY = 1 << 8                 # word 3 bit 24 within the flags field
RESET_CYCLES = 5
CLEAN_FIR = tuple(ql.FIR)
CENTRE = ql.FIR_CENTRE

CHECKS = ["data", "cover", "info", "done", "skip", "gap", "busy"]

# planted faults: the check each one must fail
CORRUPTIONS = {
    "coef": "data",            # expected table with h[13] one too large
    "round": "data",           # expected outputs truncated instead of rounded
    "centre": "data",          # expected outputs centred one sample early
    "input": "data",           # one payload word spoiled at the unit's input only
    "bits": "info",            # expected b one too large on one line
    "skip": "skip",            # one skipped line expected to raise no pulse
    "gap": "gap",              # one gap record expected 20 cycles late
    "flush": "done",           # one line_done expected a cycle after the model's
}

# corners every run must reach
REQUIRED = [
    "impulse at address 0", "impulse at the last address", "rounding tie above zero",
    "rounding tie below zero", "largest positive output", "largest negative output",
    "line of 8,192 samples", "line of 8,704 samples", "length 1 mod 4", "length 2 mod 4",
    "length 3 mod 4", "header 3 cycles after the previous line", "line skipped",
    "skip during the previous line's flush", "line ignored with enable low",
    "ignored with buffer_free low", "enable high only at the header", "enable low only at the header",
    "buffer_free high only at the header", "buffer_free low only at the header",
    "enable cleared in a taken line", "gap record", "gap record with enable low",
    "gap during a line's flush", "reset in a taken line", "EMPTY line",
] + ["block size %d" % bits for bits in range(18)]


def pack(fields):
    """fields: (value, width) pairs, most significant first."""
    word = 0
    total = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
        total += width
    return format(word, "0{}x".format((total + 3) // 4))


def join(i, q):
    return [(int(a) & 0xFFFF) << 16 | (int(b) & 0xFFFF) for a, b in zip(i, q)]


def accumulators(part):
    """Sums ahead of the rounding shift, with the table of the specification."""
    count = len(part)
    coef = np.asarray(CLEAN_FIR, dtype=np.int64)
    padded = np.zeros(count + 2 * len(coef), np.int64)
    padded[CENTRE:CENTRE + count] = part
    full = np.convolve(padded, coef[::-1], mode="valid")
    return full[0:4 * ql.decimated_length(count):4]


class Bench:

    def __init__(self, seed, corrupt):
        self.rng = random.Random(seed)
        self.corrupt = corrupt
        self.rows = []
        self.expected = []
        self.corners = set()
        self.enable = 1
        self.free = None           # None draws buffer_free at random on every cycle but a header
        self.seq = self.rng.getrandbits(32)
        self.last_eop = None
        self.last_taken = None     # last-word cycle of the last taken line
        self.decimator_free = -np.inf
        self.spoiled = False
        self.flush_planted = False

    # CYCLES

    def row(self, rst=0, valid=0, sop=0, eop=0, data=None, trig=None, enable=None, free=None):
        rng = self.rng
        if not valid:
            sop, eop = rng.getrandbits(1), rng.getrandbits(1)
        data = rng.getrandbits(32) if data is None else data
        trig = rng.getrandbits(6) if trig is None else trig
        enable = self.enable if enable is None else enable
        if free is None:
            free = rng.getrandbits(1) if self.free is None else self.free
        control = rst << 5 | enable << 4 | free << 3 | valid << 2 | sop << 1 | eop
        self.rows.append("%02x %08x %02x" % (control, data, trig))

    def idle(self, count):
        for _ in range(count):
            self.row()

    def case(self, name):
        self.name = name
        self.expected.append("case %d %s" % (len(self.rows), name))

    def spacing(self, stretch):
        if stretch == "tight" or self.rng.random() < 0.7:
            return 2
        return 2 + self.rng.randint(1, 7)

    def send(self, words, trig_delay, enable, free, stretch, cut=None):
        """Header cycle, last-word cycle and reset cycle of one record; the cycles of the
        payload words go to self.payload_rows."""
        header = len(self.rows)
        eop = None
        self.payload_rows = []
        if self.last_eop is not None and header == self.last_eop + 3:
            self.corners.add("header 3 cycles after the previous line")
        for index, word in enumerate(words):
            if index == cut:
                start = len(self.rows)
                for _ in range(RESET_CYCLES):
                    self.row(rst=1)
                self.decimator_free = -np.inf
                return header, None, start
            last = int(index == len(words) - 1)
            if last:
                eop = len(self.rows)
            if index >= 8:
                self.payload_rows.append(len(self.rows))
            if index == 0:
                self.row(valid=1, sop=1, eop=last, data=word, trig=trig_delay, enable=enable, free=free)
            else:
                self.row(valid=1, eop=last, data=word)
            for _ in range(self.spacing(stretch)):
                self.row()
        return header, eop, None

    # RECORDS

    def line(self, i, q, enable=None, free=1, stretch="tight", flags=None, cut=None, spoil=None):
        rng = self.rng
        i = np.asarray(i, dtype=np.int64)
        q = np.asarray(q, dtype=np.int64)
        samples = len(i)
        if min(i.min(), q.min()) < -32768 or max(i.max(), q.max()) > 32767:
            raise AssertionError("line sample outside 16 bits")
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFFFFFFFF
        flags = rng.getrandbits(16) & ~EMPTY if flags is None else flags
        trig_delay = rng.getrandbits(6)
        payload = join(i, q)
        words = [LINE_HEADER, seq, rng.getrandbits(32), flags << 16 | rng.getrandbits(1),
                 rng.getrandbits(12) << 16 | samples, rng.getrandbits(32), rng.getrandbits(16),
                 rng.getrandbits(32) if rng.random() < 0.3 else rng.getrandbits(20)] + payload
        tap = ql.TapLine.from_record(words, trig_delay)
        sent = list(words)
        if spoil is not None and self.corrupt == "input":
            sent[8 + spoil] ^= 1 << 30
            self.spoiled = True
        level = self.enable if enable is None else enable
        header, eop, reset = self.send(sent, trig_delay, level, free, stretch, cut)
        if eop is not None:
            self.last_eop = eop
        if not level:
            self.corners.add("line ignored with enable low")
            if not free:
                self.corners.add("ignored with buffer_free low")
            return
        if not free:
            self.corners.add("line skipped")
            if self.last_taken is not None and header <= self.last_taken + 48:
                self.corners.add("skip during the previous line's flush")
            self.expected.append("skip %s %d" % (self.name, header))
            return
        done = -1
        if eop is not None:
            self.last_taken = eop
            # row r is on the tap in the cycle before edge r, and the bench names line_done by its edge
            done, self.decimator_free = ql.decimation_schedule([r - 1 for r in self.payload_rows],
                                                               self.decimator_free)
            if self.corrupt == "flush" and not self.flush_planted:
                done += 1
                self.flush_planted = True
        d_i, d_q = ql.decimate(i, q)
        length = ql.decimated_length(samples)
        bits = ql.block_bits(d_i, d_q)
        self.note_line(i, q, flags, reset)
        if self.corrupt == "bits" and samples == 8704:
            bits += 1
        info = pack([(tap.seq, 32), (tap.trig_time, 32), (tap.flags, 16), (tap.page, 1),
                     (tap.line_samples, 14), (tap.line_start, 32), (tap.trig_delay, 6),
                     (length, 12), (bits, 5)])
        self.expected.append("line %s %d %d %d %d %s" % (self.name, header, -1 if eop is None else eop,
                                                         done, 0 if reset is None else reset, info))
        self.expected.extend("%d %d" % (a, b) for a, b in zip(d_i, d_q))

    def gap(self, enable=None, free=None, stretch="tight"):
        rng = self.rng
        words = [GAP_HEADER, rng.getrandbits(32), rng.randint(1, 300), rng.randint(1, 5)]
        level = self.enable if enable is None else enable
        if free is None:
            free = rng.getrandbits(1)
        header, eop, _ = self.send(words, rng.getrandbits(6), level, free, stretch)
        self.corners.add("gap record")
        if not level:
            self.corners.add("gap record with enable low")
        if self.last_eop is not None and header <= self.last_eop + 6:
            self.corners.add("gap during a line's flush")
        self.last_eop = eop
        if self.corrupt == "gap" and not any(e.startswith("gap") for e in self.expected):
            header += 20
        self.expected.append("gap %s %d" % (self.name, header))

    def note_line(self, i, q, flags, reset):
        """Corners of a taken line, from the table of the specification whatever the plant."""
        samples = len(i)
        if flags & EMPTY:
            self.corners.add("EMPTY line")
        if reset is not None:
            self.corners.add("reset in a taken line")
        if samples == 8192:
            self.corners.add("line of 8,192 samples")
        if samples == 8704:
            self.corners.add("line of 8,704 samples")
        if samples % 4:
            self.corners.add("length %d mod 4" % (samples % 4))
        parts = []
        for part in (i, q):
            acc = accumulators(part)
            parts.append((acc + (1 << 15)) >> 16)
            if np.any((acc % 65536 == 32768) & (acc > 0)):
                self.corners.add("rounding tie above zero")
            if np.any((acc % 65536 == 32768) & (acc < 0)):
                self.corners.add("rounding tie below zero")
            if part[0] != 0 and not np.any(part[1:16]) and acc[0] != 0:
                self.corners.add("impulse at address 0")
            if part[-1] != 0 and not np.any(part[-16:-1]) and acc[-1] != 0:
                self.corners.add("impulse at the last address")
        self.corners.add("block size %d" % ql.block_bits(*parts))
        if max(int(np.max(p)) for p in parts) >= 95400:
            self.corners.add("largest positive output")
        if min(int(np.min(p)) for p in parts) <= -95400:
            self.corners.add("largest negative output")


# LINES

def full_scale(rng, samples):
    return (np.array([rng.randint(-32768, 32767) for _ in range(samples)], np.int64),
            np.array([rng.randint(-32768, 32767) for _ in range(samples)], np.int64))


def impulse(samples, address, value_i, value_q):
    i = np.zeros(samples, np.int64)
    q = np.zeros(samples, np.int64)
    i[address] = value_i
    q[address] = value_q
    return i, q


def worst(samples, outputs, rng):
    """Each listed output (j, part, sign) at the largest magnitude of its sign."""
    i = np.array([rng.randint(-50, 50) for _ in range(samples)], np.int64)
    q = np.array([rng.randint(-50, 50) for _ in range(samples)], np.int64)
    for j, part, sign in outputs:
        target = i if part == "i" else q
        for k, h in enumerate(CLEAN_FIR):
            if h:
                target[4 * j + k - CENTRE] = 32767 if (h > 0) == (sign > 0) else -32768
    return i, q


def centre_value(target):
    """Input whose impulse on a centre address decimates to target."""
    guess = round(target * 65536 / CLEAN_FIR[CENTRE])
    for value in range(guess - 3, guess + 4):
        if -32768 <= value <= 32767 and (value * CLEAN_FIR[CENTRE] + (1 << 15)) >> 16 == target:
            return value
    raise AssertionError("no input decimates to %d" % target)


def generate(seed, corrupt):
    bench = Bench(seed, corrupt)
    rng = bench.rng
    for _ in range(10):
        bench.row(rst=1)
    bench.idle(20)

    # IMPULSES
    bench.case("impulse")
    for number, address in enumerate([0, 1, 2, 3, 17, 18, 19, 20, 60, 61, 62, 63]):
        value_i, value_q = (32767, -32768) if number % 2 else (-32768, 32767)
        bench.line(*impulse(64, address, value_i, value_q), stretch="loose")
        bench.idle(rng.randint(0, 60))
    for address in [57, 58, 59, 60]:
        bench.line(*impulse(61, address, -32768, 32767))
        bench.idle(rng.randint(0, 60))
    bench.line(*impulse(24, 1, 1000, 0))
    bench.line(*impulse(24, 0, 0, -1000))

    # FULL SCALE
    bench.case("constant")
    bench.line(np.full(8192, 32767), np.full(8192, -32768))
    bench.idle(30)
    bench.line(np.full(103, -32768), np.full(103, 32767), stretch="loose")
    bench.case("alternating")
    n = np.arange(1001)
    bench.line(np.where(n % 2, -32768, 32767), np.where(n % 2, 32767, -32768))
    bench.idle(30)
    bench.line(*worst(400, [(10, "i", 1), (10, "q", -1), (30, "i", -1), (30, "q", 1),
                            (90, "i", 1)], rng))

    # BLOCK SIZE
    bench.case("block_size")
    bench.line(np.zeros(40, np.int64), np.zeros(40, np.int64), flags=EMPTY | 1 << 2)
    bench.line(np.full(40, 20000), np.full(40, -20000))
    for bits in range(15):
        top = 1 << bits
        for value_i, value_q in [(top - 1, -top), (top, 0), (0, -top - 1)]:
            bench.line(*impulse(44, 20, centre_value(value_i), centre_value(value_q)),
                       stretch="loose" if bits % 3 == 0 else "tight")
            bench.idle(rng.randint(0, 20))

    # RANDOM AND CHIRP LINES, BACK TO BACK
    bench.case("random_8192")
    bench.line(*full_scale(rng, 8192), spoil=4101)
    bench.case("random_8704")
    bench.line(*full_scale(rng, 8704))
    bench.case("chirp")
    for length, address, amplitude in [(8192, 0, 32767), (8192, 8192 - 1200, 32), (8704, 8400, 32767)]:
        words = line_words(length, [(address, amplitude, 0.3)])
        i, q = ql.unpack(words)
        bench.line(i, q)
    bench.idle(60)

    # SHORT LINES
    bench.case("short")
    for samples in [1, 2, 3, 5, 6, 7, 9, 10, 11, 37, 63, 4097]:
        bench.line(*full_scale(rng, samples), stretch="loose")
        bench.idle(rng.randint(0, 70))

    # BACK TO BACK
    bench.case("back_to_back")
    bench.line(*full_scale(rng, 5))
    bench.line(*full_scale(rng, 10))
    bench.gap(free=1)
    bench.line(*full_scale(rng, 1))
    bench.line(*full_scale(rng, 2))
    bench.line(*full_scale(rng, 300))
    bench.gap(free=0)
    bench.gap(free=1)
    bench.line(*full_scale(rng, 31))
    bench.idle(60)

    # SKIPPED LINES
    bench.case("skip")
    bench.line(*full_scale(rng, 100))
    bench.line(*full_scale(rng, 100), free=0)
    bench.line(*full_scale(rng, 100), free=0)
    bench.line(*full_scale(rng, 101))
    bench.idle(60)
    bench.free = 0
    bench.corners.add("buffer_free high only at the header")
    bench.line(*full_scale(rng, 222), free=1, stretch="loose")
    bench.idle(60)
    bench.free = 1
    bench.corners.add("buffer_free low only at the header")
    bench.line(*full_scale(rng, 222), free=0, stretch="loose")
    bench.idle(60)
    bench.free = None
    bench.line(*full_scale(rng, 1000), free=0)
    bench.idle(60)

    # ENABLE
    bench.case("enable")
    bench.enable = 0
    bench.line(*full_scale(rng, 50), free=1)
    bench.line(*full_scale(rng, 50), free=0)
    bench.gap()
    bench.corners.add("enable high only at the header")
    bench.line(*full_scale(rng, 77), enable=1, stretch="loose")
    bench.idle(60)
    bench.enable = 1
    bench.corners.add("enable low only at the header")
    bench.line(*full_scale(rng, 77), enable=0, stretch="loose")
    bench.idle(10)
    start = len(bench.rows)
    bench.line(*full_scale(rng, 333))
    bench.idle(60)
    stop = len(bench.rows)
    for index in range(start + 1, stop):          # enable cleared after the header
        bench.rows[index] = "%02x" % (int(bench.rows[index][:2], 16) & ~0x10) + bench.rows[index][2:]
    bench.corners.add("enable cleared in a taken line")
    bench.enable = 1
    bench.gap(enable=0)
    bench.idle(30)

    # GAP RECORDS
    bench.case("gap")
    bench.gap(stretch="loose")
    bench.idle(20)
    bench.line(*full_scale(rng, 64))
    bench.gap()
    bench.idle(60)

    # RESET
    bench.case("reset")
    bench.line(*full_scale(rng, 200), cut=48)
    bench.idle(30)
    bench.line(*full_scale(rng, 200), cut=3)
    bench.idle(30)
    bench.line(*full_scale(rng, 50))
    bench.idle(120)

    missing = [name for name in REQUIRED if name not in bench.corners]
    if missing:
        raise SystemExit("corners not reached: " + ", ".join(missing))
    if corrupt == "input" and not bench.spoiled:
        raise SystemExit("no payload word spoiled")
    if corrupt == "skip":
        first = next(index for index, entry in enumerate(bench.expected) if entry.startswith("skip"))
        del bench.expected[first]
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=sorted(CORRUPTIONS))
    args = parser.parse_args()
    if args.corrupt == "coef":
        table = list(ql.FIR)
        table[13] += 1
        ql.FIR = tuple(table)
    elif args.corrupt == "round":
        ql.rshift = lambda value, shift: value >> shift
    elif args.corrupt == "centre":
        ql.FIR_CENTRE -= 1
    bench = generate(args.seed, args.corrupt)
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "stim.txt"), "w") as f:
        f.write("\n".join(bench.rows) + "\n")
    with open(os.path.join(args.folder, "expected.txt"), "w") as f:
        f.write("\n".join(bench.expected + ["end"]) + "\n")
    print("%d cycles, %d expected entries" % (len(bench.rows), len(bench.expected)))


if __name__ == "__main__":
    main()
