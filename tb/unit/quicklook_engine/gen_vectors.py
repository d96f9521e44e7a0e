#!/usr/bin/env python3
"""Lines, chirp tables, schedule and expected bins for the ql_engine testbench."""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, ROOT)
from model import quicklook as ql  # noqa: E402
from model.tests import test_quicklook as model_tests  # noqa: E402

DEPTH = ql.BINS_MAX               # input buffer words
PACE = 12                         # cycles between decimated outputs, four samples of three cycles
FIRST_WRITE = 24                  # cycles from an idle start to the next line's first word
FIRST_WRITE_HELD = 72             # cycles from a held line's begin to the next line's first word
PASS_EXTRA = ql.ENGINE_PASSES + ql.TIMING["engine_extra"][1]   # engine pass less L_d, exact
PRODUCT_FROM = ql.TIMING["forward"][1]     # launch to the first spectrum read of the product
PRODUCT_CYCLES = ql.TIMING["product"][1]

IDLE, FOLLOW = 0, 1
LINE, RESET = 0, 1
AFTER_WRITTEN, AFTER_BIN, WITH_LAST, AFTER_LAST = 0, 1, 2, 3
RESET_AFTER_CYCLES, RESET_AFTER_BIN = 0, 1

CATEGORIES = ["data", "exponent", "order", "bound", "handshake", "schedule"]

# planted faults and the one check each must fail
PLANTS = {
    "chirp_word": "data",          # the bench serves one corrupted chirp-store word
    "input_word": "data",          # the bench writes one input word off by one
    "exponent": "exponent",        # expected E of one line one too high
    "extra_bin": "order",          # one more bin expected than the line gives
    "bound": "bound",              # pass bound of 10,000 cycles
    "pass_long": "bound",          # pass expected one cycle longer than the model's
    "product_late": "data",        # spectrum answered from one cycle after the model's first product read
    "product_early": "data",       # and up to one cycle before its last
    "buffer_free": "handshake",    # buffer_free expected high while a line is held
    "held": "schedule",            # an idle start expected to be held
}

# CHIRP TABLES
# The long chirp fills a whole 8,192-sample line, the longest replica that does not wrap.

LONG_CHIRP = ql.linear_fm(8192, 5.0 / 30.0)

TABLES = [
    ("chirp 40 us 5 MHz", model_tests.SPECTRUM),
    ("chirp 10 us 3.75 MHz", model_tests.NEW_SPECTRUM),
    ("corner 32767", (np.full(ql.POINTS, 32767, np.int64), np.full(ql.POINTS, 32767, np.int64))),
    ("corner -32768", (np.full(ql.POINTS, -32768, np.int64), np.full(ql.POINTS, -32768, np.int64))),
    ("chirp 273 us 5 MHz", ql.host_spectrum(LONG_CHIRP[::4])),
]
CHIRP, CHIRP_SHORT, CORNER_HIGH, CORNER_LOW, CHIRP_LONG = range(5)


# LINES

@dataclass
class Entry:
    name: str
    kind: int = LINE
    d_i: object = None
    d_q: object = None
    table: int = CHIRP
    shift: int = model_tests.SHIFT
    mode: int = IDLE
    delay: int = 0
    start_event: int = AFTER_WRITTEN
    start_param: int = 0
    held: int = 0
    reset_cycles: int = 0
    note: str = ""
    expected: dict = field(default_factory=dict)

    @property
    def length(self):
        return 0 if self.d_i is None else len(self.d_i)


def from_words(words):
    i, q = ql.unpack(words)
    return ql.decimate(i, q)


def point(length, address, amplitude, phase=0.3):
    return from_words(model_tests.line_words(length, [(address, amplitude, phase)]))


def word(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def line(name, decimated, **fields):
    d_i, d_q = decimated
    return Entry(name, d_i=np.asarray(d_i, np.int64), d_q=np.asarray(d_q, np.int64), **fields)


def schedule():
    entries = []
    add = entries.append
    full, low = 32767, 32

    # POINT TARGETS, one pass each on an idle engine
    add(line("wide_last128_full", point(8704, 4 * 2100, full)))
    add(line("wide_last128_low", point(8704, 4 * 2100, 128)))
    for level, amplitude in (("full", full), ("low", low)):
        for where, address in (("start", 0), ("middle", 4096), ("end", 8192 - 1200)):
            add(line("point_%s_%s" % (where, level), point(8192, address, amplitude)))

    # OTHER COMPRESSION SHIFTS
    add(line("point_saturated_s28", point(8192, 4096, full, 1.25 * np.pi), shift=28))
    add(line("point_low_s16", point(8192, 4096, low), shift=16))
    add(line("constant_s63", from_words([word(32767, -32768)] * 8192), shift=63))
    impulse = [0] * 8192
    impulse[0] = word(0, -32768)
    impulse[1] = word(32767, 0)
    add(line("impulse_s0", from_words(impulse), shift=0))

    # FULL-SCALE LINE WORDS
    add(line("constant_full", from_words([word(32767, -32768)] * 8192)))
    add(line("alternating_full", from_words([word(32767, 32767) if n % 2 else word(-32768, -32768)
                                             for n in range(8192)])))
    add(line("alternating_by_four", from_words([word(32767, -32768) if n // 4 % 2 else word(-32768, 32767)
                                                for n in range(8192)])))
    add(line("impulse", from_words(impulse)))
    add(line("single_sample", from_words([word(32767, -32768)]), shift=24))

    # WORST DECIMATED WORDS OF THE MODEL TESTS, against both corner tables
    names = ["worst_constant_high", "worst_constant_low", "worst_alternating", "worst_tone",
             "worst_impulse"]
    for table, suffix in ((CORNER_HIGH, "high"), (CORNER_LOW, "low")):
        for name, (d_i, d_q) in zip(names, model_tests.worst_inputs()):
            add(line("%s_%s" % (name, suffix), (d_i, d_q), table=table, shift=40))

    # LARGEST EXPONENT AND PRODUCT SATURATION
    # The extreme words lie beyond the decimator's 95,406 but inside the 18-bit port.
    chirp_words = [word(int(a), int(b)) for a, b in zip(np.round(32767 * LONG_CHIRP.real),
                                                        np.round(32767 * LONG_CHIRP.imag))]
    add(line("long_chirp_s36", from_words(chirp_words), table=CHIRP_LONG, shift=36))
    extreme = np.full(2048, -131072, np.int64)
    add(line("extreme_constant_low", (extreme, extreme), table=CORNER_LOW, shift=40))

    # HELD STARTS
    # Each short line is written at the decimator's pace while the engine runs the line ahead.
    add(line("chain_head", point(8192, 4096, full), table=CHIRP_SHORT))
    add(line("chain_held_written", point(2048, 1024, 8000), table=CHIRP_SHORT, shift=30,
             mode=FOLLOW, delay=FIRST_WRITE, held=1))
    add(line("chain_held_on_last", point(1000, 300, 8000), table=CHIRP_SHORT, shift=26,
             mode=FOLLOW, delay=FIRST_WRITE_HELD, start_event=WITH_LAST, held=1))
    add(line("chain_after_last", point(4001, 2000, full), table=CHIRP_SHORT,
             mode=FOLLOW, delay=FIRST_WRITE_HELD, start_event=AFTER_LAST))
    add(line("chain_held_in_output", from_words([word(-20000, 12345)]), table=CHIRP_SHORT, shift=20,
             mode=FOLLOW, delay=FIRST_WRITE, start_event=AFTER_BIN, start_param=500, held=1))
    add(line("chain_tail", point(8704, 4 * 2100, full), table=CHIRP_SHORT,
             mode=FOLLOW, delay=FIRST_WRITE_HELD))

    # RESETS
    add(line("reset_head", point(8192, 4096, full)))
    add(line("reset_held", point(2048, 1024, 8000), mode=FOLLOW, delay=FIRST_WRITE, held=1))
    add(Entry("reset_in_inverse", kind=RESET, start_event=RESET_AFTER_CYCLES, delay=12000,
              reset_cycles=4))
    add(line("after_reset", from_words(impulse)))
    add(line("reset_in_output_head", point(8704, 4 * 2100, full)))
    add(Entry("reset_in_output", kind=RESET, start_event=RESET_AFTER_BIN, start_param=1000,
              reset_cycles=1))
    add(line("after_reset_in_output", point(8192, 0, full), table=CHIRP_SHORT))
    return entries


PLANT_SCHEDULE = ["chain_head", "chain_held_written"]


# EXPECTED BINS

def expect(entry):
    out_i, out_q, info = ql.compress(entry.d_i, entry.d_q, *TABLES[entry.table][1], entry.shift)
    bits = ql.block_bits(entry.d_i, entry.d_q)
    entry.expected = dict(out_i=out_i, out_q=out_q, exponent=info["exponent"], bits=bits,
                          info=info)


def product_saturates(entry):
    """True when sat18 acts in the spectrum product of this line."""
    x_re = np.zeros(ql.POINTS, np.int64)
    x_im = np.zeros(ql.POINTS, np.int64)
    x_re[:entry.length] = entry.d_i
    x_im[:entry.length] = entry.d_q
    f_re, f_im, _, _ = ql.forward(x_re, x_im)
    c_re, c_im = (np.asarray(v, np.int64)[ql.REVERSED] for v in TABLES[entry.table][1])
    raw = [ql.rshift(f_re * c_re + f_im * c_im, ql.PRODUCT_SHIFT),
           ql.rshift(f_im * c_re - f_re * c_im, ql.PRODUCT_SHIFT)]
    return any(np.any(v != ql.sat(v, ql.WORD_BITS)) for v in raw)


# corners the full schedule must reach
def corners(entries):
    lines = [e for e in entries if e.kind == LINE]
    found = {
        "L_d of 2,176": any(e.length == 2176 for e in lines),
        "L_d of 2,048": any(e.length == 2048 for e in lines),
        "L_d of 1": any(e.length == 1 for e in lines),
        "two compression shifts or more": len({e.shift for e in lines}) >= 2,
        "output saturates": any(np.any(np.abs(e.expected["out_i"]) == 32768) or
                                np.any(e.expected["out_i"] == 32767) for e in lines),
        "scale by a left shift": any(e.shift < e.expected["exponent"] for e in lines),
        "right shift above 31": any(e.shift - e.expected["exponent"] > 31 for e in lines),
        "product saturates": any(product_saturates(e) for e in lines),
        "block size 17": any(e.expected["bits"] == 17 for e in lines),
        "exponent of 32 or more": any(e.expected["exponent"] >= 32 for e in lines),
        "start with the last bin": any(e.start_event == WITH_LAST for e in lines),
        "start in the output": any(e.start_event == AFTER_BIN and e.held for e in lines),
        "start the cycle after the last bin": any(e.start_event == AFTER_LAST for e in lines),
        "held start": any(e.held for e in lines),
        "reset": any(e.kind == RESET for e in entries),
    }
    missing = [name for name, ok in found.items() if not ok]
    if missing:
        raise SystemExit("schedule misses: " + ", ".join(missing))


def check_schedule(entries):
    for index, entry in enumerate(entries):
        if entry.kind != LINE or entry.mode != FOLLOW:
            continue
        ahead = entries[index - 1]
        if index == 0 or ahead.kind != LINE:
            raise SystemExit("%s follows no line" % entry.name)
        if ahead.table != entry.table:
            raise SystemExit("%s changes the chirp table while the engine runs" % entry.name)


# PLANTED FAULTS

def plant_chirp_word(entries, tables):
    """Corrupt one word of the table the plant lines use, so that their bins change and E does not."""
    table = entries[0].table
    re, im = (np.asarray(v, np.int64).copy() for v in TABLES[table][1])
    order = np.argsort(-(np.abs(re) + np.abs(im)))
    for index in order[:64]:
        spoiled_re = re.copy()
        spoiled_re[index] = re[index] - 3000 if re[index] > 0 else re[index] + 3000
        changed = False
        for entry in entries:
            if entry.kind != LINE or entry.table != table:
                continue
            out_i, out_q, info = ql.compress(entry.d_i, entry.d_q, spoiled_re, im, entry.shift)
            if info["exponent"] != entry.expected["exponent"]:
                break
            changed |= bool(np.any(out_i != entry.expected["out_i"]) or
                            np.any(out_q != entry.expected["out_q"]))
        else:
            if changed:
                tables[table] = (spoiled_re, im)
                return "bin %d of table %d, I %d served as %d" % (index, table, re[index],
                                                                  spoiled_re[index])
    raise SystemExit("no chirp word changes the bins and keeps E")


def plant_input_word(entries):
    for entry in entries:
        if entry.kind != LINE:
            continue
        for address in np.argsort(-np.abs(entry.d_i))[:64]:
            spoiled = entry.d_i.copy()
            spoiled[address] += 1
            out_i, out_q, info = ql.compress(spoiled, entry.d_q, *TABLES[entry.table][1], entry.shift)
            if info["exponent"] == entry.expected["exponent"] and (
                    np.any(out_i != entry.expected["out_i"]) or np.any(out_q != entry.expected["out_q"])):
                entry.written_i = spoiled
                return "%s word %d I %d written as %d" % (entry.name, address, entry.d_i[address],
                                                          spoiled[address])
    raise SystemExit("no input word changes the bins and keeps E")


def apply_plant(name, entries, tables):
    lines = [e for e in entries if e.kind == LINE]
    if name == "chirp_word":
        return plant_chirp_word(entries, tables)
    if name == "input_word":
        return plant_input_word(entries)
    if name == "exponent":
        lines[0].expected["exponent"] += 1
        return "%s expects E %d" % (lines[0].name, lines[0].expected["exponent"])
    if name == "extra_bin":
        lines[-1].extra_bins = 1
        return "%s expects %d bins" % (lines[-1].name, lines[-1].length + 1)
    if name == "bound":
        lines[0].bound = 10000
        return "%s bound 10,000 cycles" % lines[0].name
    if name == "pass_long":
        lines[0].bound = PASS_EXTRA + lines[0].length + 1
        return "%s pass of %d cycles" % (lines[0].name, lines[0].bound)
    if name in ("product_late", "product_early"):
        return "product reads answered from %d to %d cycles after the launch" % window(name)
    if name == "buffer_free":
        held = next(e for e in lines if e.held)
        held.predict_free = 1
        return "%s expects buffer_free high while held" % held.name
    if name == "held":
        lines[0].held = 1
        return "%s expected held" % lines[0].name
    raise SystemExit("unknown plant " + name)


# FILES

def hex18(value):
    return int(value) & 0x3FFFF


def window(plant=None):
    if plant == "product_late":
        return PRODUCT_FROM + 1, PRODUCT_FROM + PRODUCT_CYCLES
    if plant == "product_early":
        return PRODUCT_FROM - 1, PRODUCT_FROM + PRODUCT_CYCLES - 1
    return PRODUCT_FROM, PRODUCT_FROM + PRODUCT_CYCLES


def write(folder, entries, tables, plant=None):
    os.makedirs(folder, exist_ok=True)
    first, end = window(plant)
    with open(os.path.join(folder, "window.txt"), "w") as f:
        f.write("%d %d\n" % (first, end - first))
    with open(os.path.join(folder, "tables.hex"), "w") as f:
        for re, im in tables:
            for a, b in zip(re, im):
                f.write("%08x\n" % word(int(a), int(b)))
    rng = np.random.default_rng(5)
    with open(os.path.join(folder, "junk.hex"), "w") as f:
        for a, b in zip(rng.integers(-95406, 95407, DEPTH), rng.integers(-95406, 95407, DEPTH)):
            f.write("%09x\n" % (hex18(a) << 18 | hex18(b)))
    inputs = open(os.path.join(folder, "input.hex"), "w")
    expected = open(os.path.join(folder, "expected.hex"), "w")
    rows = open(os.path.join(folder, "lines.txt"), "w")
    input_offset = expected_offset = 0
    for entry in entries:
        if entry.kind == LINE:
            written_i = getattr(entry, "written_i", entry.d_i)
            for a, b in zip(written_i, entry.d_q):
                inputs.write("%09x\n" % (hex18(a) << 18 | hex18(b)))
            for a, b in zip(entry.expected["out_i"], entry.expected["out_q"]):
                expected.write("%08x\n" % word(int(a), int(b)))
            count = entry.length + getattr(entry, "extra_bins", 0)
            bound = getattr(entry, "bound", PASS_EXTRA + entry.length)
            fields = [entry.kind, entry.length, entry.expected["bits"], entry.shift, entry.table,
                      entry.mode, entry.delay, PACE, entry.start_event, entry.start_param, entry.held,
                      getattr(entry, "predict_free", 0), entry.expected["exponent"], bound,
                      input_offset, expected_offset, count, 0]
            input_offset += entry.length
            expected_offset += entry.length
        else:
            fields = [entry.kind, 0, 0, 0, 0, IDLE, entry.delay, 0, entry.start_event,
                      entry.start_param, 0, 0, 0, 0, 0, 0, 0, entry.reset_cycles]
        rows.write(entry.name + " " + " ".join(str(int(v)) for v in fields) + "\n")
    for f in (inputs, expected, rows):
        f.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    args = parser.parse_args()

    entries = schedule()
    check_schedule(entries)
    if args.plant:
        entries = [e for e in entries if e.name in PLANT_SCHEDULE]
        check_schedule(entries)
    for entry in entries:
        if entry.kind == LINE:
            expect(entry)
    if not args.plant:
        corners(entries)
    tables = [t[1] for t in TABLES]
    if args.plant:
        print("plant %s: %s" % (args.plant, apply_plant(args.plant, entries, tables)))
    write(args.folder, entries, tables, args.plant)
    for entry in entries:
        if entry.kind == LINE:
            e = entry.expected
            print("%-24s L_d %4d  b %2d  S %2d  E %2d  table %d" % (
                entry.name, entry.length, e["bits"], entry.shift, e["exponent"], entry.table))
        else:
            print("%-24s reset of %d cycles" % (entry.name, entry.reset_cycles))


if __name__ == "__main__":
    main()
