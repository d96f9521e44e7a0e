#!/usr/bin/env python3
"""Stimulus and expected beats for the cond_bank, weight_bank and router_bank testbenches."""

import argparse
import os
import random

import dsp_model as model

ELEMENTS = model.ELEMENTS
CHIPS = model.CHIPS
BUFFERS = model.BUFFERS
COND_LATENCY = 6      # samples
SET_GAP = 112         # samples between two applies, or a reset and an apply
WEIGHT_LATENCY = 6

# Corners each run must reach. Weighting cannot saturate low, because
# |zr| and |zi| stay below 2**31 - 2**15 except for zi = 2**31.
REQUIRED = {
    "cond": ["balance tie", "balance saturates high", "balance saturates low", "equalizer tie",
             "equalizer saturates high", "equalizer saturates low", "conditioning with a chip out"],
    "weight": ["interpolation at the last entry", "interpolation with f = 0",
               "interpolation with f = 2**15 - 1", "interpolation tie", "interpolation step of 17 bits",
               "weighting tie", "weighting saturates high", "weighting with take held off by a chip out"],
    "router": ["partial sum at its most positive", "partial sum at its most negative"],
    "cond_apply": ["apply {} cycles behind word 95 on phase {}".format(gap, phase)
                   for gap in (1, 2, 3, 4) for phase in range(3)]
                  + ["apply right behind word 95 on phase {} after a reset".format(phase) for phase in range(3)],
}

# spoil the stimulus, so that an assertion of the unit fires
# with the text the assertion must print
STIMULUS_FAULTS = {"gate_time": "with conditioned time", "beat_phase": "beat on sample phase",
                   "phase_break": "sample phase 0 after 0",
                   "apply_short": "before all its words were written", "write_live": "written into a bank",
                   "path_close": "less than three cycles apart"}

CORRUPTIONS = {
    "cond": ["y", "meta", "timing", "count", "beat_phase", "phase_break", "apply_short", "write_live", "path_close"],
    "weight": ["z", "take", "meta", "timing", "count", "gate_time", "beat_phase", "phase_break"],
    "router": ["sum", "has", "meta", "timing", "count"],
    "cond_apply": ["switch_mix"],
}


def pack(fields):
    """fields: (value, width) pairs, most significant first."""
    word = 0
    total = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
        total += width
    return format(word, "0{}x".format((total + 3) // 4))


def srand(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def extreme(rng, bits):
    return rng.choice([-(1 << (bits - 1)), (1 << (bits - 1)) - 1, -(1 << (bits - 1)) + 1, 0, -1, 1])


# CONDITIONING VECTORS

def reset_mask(rng, rst):
    """Phases of a sample in which the reset is high, bit p for phase p."""
    if rst is True:
        return rng.choice([1, 2, 4, 3, 6, 7])
    return int(rst)


def coef_default():
    return {"dc_i": 0, "dc_q": 0, "bal_g": 0x4000, "bal_p": 0,
            "eq_re": [0x4000] + [0] * 5, "eq_im": [0] * 6}


def coef_random(rng, small=False):
    if small:
        pick = lambda bits: rng.choice([-2, -1, 0, 1, 2, 1 << 13, -(1 << 13)])
    else:
        pick = lambda bits: srand(rng, bits)
    return {"dc_i": pick(14) if not small else rng.randint(-3, 3),
            "dc_q": pick(14) if not small else rng.randint(-3, 3),
            "bal_g": pick(16), "bal_p": pick(16),
            "eq_re": [pick(16) for _ in range(6)], "eq_im": [pick(16) for _ in range(6)]}


def coef_extreme(rng):
    return {"dc_i": extreme(rng, 14), "dc_q": extreme(rng, 14),
            "bal_g": extreme(rng, 16), "bal_p": extreme(rng, 16),
            "eq_re": [extreme(rng, 16) for _ in range(6)], "eq_im": [extreme(rng, 16) for _ in range(6)]}


def cond_samples(rng):
    """Samples with the live set of each. A set is made live by an apply, at
    most once in SET_GAP samples, because the testbench writes its 96 words
    one every three cycles before the apply. A reset makes the unity set live
    and starts the gap again."""
    samples = []
    time = rng.randint(0, 1 << 32)
    coef = [coef_default() for _ in range(ELEMENTS)]
    since = 0

    def add(count, x_of, valid=lambda: True, chip_ok=lambda: 7, junk=False, new_set=None, rst=False):
        nonlocal time, coef, since
        for _ in range(count):
            take = new_set is not None and since >= SET_GAP and rng.random() < 0.2
            if take:
                coef = new_set()
                since = 0
            mask = reset_mask(rng, rst)
            if mask:
                coef = [coef_default() for _ in range(ELEMENTS)]
                since = 0
            samples.append({"rst": mask, "junk": junk, "take": take, "valid": valid(), "time": time & 0xFFFFFFFF,
                            "chip_ok": chip_ok(), "x": [x_of() for _ in range(ELEMENTS)],
                            "coef": [dict(c, eq_re=list(c["eq_re"]), eq_im=list(c["eq_im"])) for c in coef]})
            time += 1
            since += 1

    full = lambda: (srand(rng, 14), srand(rng, 14))
    edge = lambda: (extreme(rng, 14), extreme(rng, 14))
    small = lambda: (rng.randint(-8, 8), rng.choice([-8192, -4096, 4096, 2048, 1, -1, 0]))
    random_set = lambda: [coef_random(rng) for _ in range(ELEMENTS)]

    # reset, then the reset coefficient values
    add(4, full, valid=lambda: False, rst=7)
    add(SET_GAP, full)
    # random sets, junk on the write port between the words
    add(1500, full, junk=True, new_set=random_set)
    # full-scale inputs and extreme coefficients, every stage saturates
    add(1500, edge, junk=True, new_set=lambda: [coef_extreme(rng) for _ in range(ELEMENTS)])
    # rounding ties
    add(1500, small, new_set=lambda: [coef_random(rng, small=True) for _ in range(ELEMENTS)])
    # chips dropping out, invalid beats
    add(600, full, valid=lambda: rng.random() < 0.9, chip_ok=lambda: rng.choice([7, 7, 7, 6, 5, 3, 0]),
        new_set=random_set)
    # resets of one cycle in each phase, of one sample, and longer, each after a set of its own
    for mask in (1, 2, 4, 6, 3, 7):
        add(SET_GAP + 40, full, junk=True, new_set=random_set)
        add(1, full, rst=mask)
        add(12 if mask in (1, 2) else 40, full, junk=True)
    add(3, full, rst=True)
    add(600, full, junk=True, new_set=random_set)
    # idle tail so the last beats leave the pipeline
    add(COND_LATENCY + 2, full, valid=lambda: False)
    return samples


def coef_hex(c):
    fields = [(c["dc_i"], 14), (c["dc_q"], 14), (c["bal_g"], 16), (c["bal_p"], 16)]
    fields += [(c["eq_re"][k], 16) for k in reversed(range(6))]
    fields += [(c["eq_im"][k], 16) for k in reversed(range(6))]
    return pack(fields)


def raw_hex(s):
    fields = [(s["valid"], 1), (s["time"], 32), (s["chip_ok"], 3)]
    for e in reversed(range(ELEMENTS)):
        fields += [(s["x"][e][0], 14), (s["x"][e][1], 14)]
    return pack(fields)


def cond_beat_hex(b):
    fields = [(1, 1), (b["time"], 32), (b["chip_ok"], 3)]
    for e in reversed(range(ELEMENTS)):
        fields += [(b["y"][e][0], 16), (b["y"][e][1], 16)]
    return pack(fields)


def write_cond(rng, folder, corrupt):
    samples = cond_samples(rng)
    expected = model.condition_stream(samples, COND_LATENCY)
    corrupt = stimulus_fault(samples, corrupt)
    with open(os.path.join(folder, "stim.txt"), "w") as f:
        for s in samples:
            f.write("{} {} {} {} {}\n".format(int(s["rst"]), int(s["junk"]), int(s["take"]), raw_hex(s),
                                             " ".join(coef_hex(c) for c in s["coef"])))
    corrupt_expected(rng, expected, corrupt)
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for b in expected:
            f.write("{} {}\n".format(b["index"], cond_beat_hex(b)))
    return len(samples), len(expected)


# APPLY RIGHT BEHIND THE LAST WORD
# Each set is written in index order at one word a cycle, and the apply comes
# GAP cycles after word 95, on sample phase PHASE of the sample before the set
# is due. Its take code in the stimulus is 100 + 10 * GAP + PHASE. The set can
# go live up to SWITCH_CANDIDATES - 1 samples after the first phase-0 cycle
# behind the apply, so each expected beat is given once for each possible
# switch sample, with the number of the apply whose set it takes, and the
# testbench keeps the switch samples that every beat of that apply matches.
SWITCH_CANDIDATES = 4
TIGHT_GAPS = (1, 2, 3, 4)
LAST_ELEMENTS = (10, 11)    # words 80 to 95


def tight_code(gap, phase):
    return 100 + 10 * gap + phase


def coef_fresh(rng, used):
    """Random set whose fields of the last two elements take values no earlier set had."""
    new = [coef_random(rng) for _ in range(ELEMENTS)]
    for e in LAST_ELEMENTS:
        c = new[e]
        for field in ("dc_i", "dc_q", "bal_g", "bal_p"):
            bits = 14 if field.startswith("dc") else 16
            while (e, field, c[field]) in used:
                c[field] = srand(rng, bits)
            used.add((e, field, c[field]))
        for field in ("eq_re", "eq_im"):
            for k in range(6):
                while (e, field, k, c[field][k]) in used:
                    c[field][k] = srand(rng, 16)
                used.add((e, field, k, c[field][k]))
    return new


def apply_samples(rng):
    """Samples of the apply run and the switch sample of each apply."""
    samples = []
    switches = []
    time = rng.randint(0, 1 << 32)
    coef = [coef_default() for _ in range(ELEMENTS)]
    used = set()
    for e in LAST_ELEMENTS:
        c = coef_default()
        for field in ("dc_i", "dc_q", "bal_g", "bal_p"):
            used.add((e, field, c[field]))
        for field in ("eq_re", "eq_im"):
            for k in range(6):
                used.add((e, field, k, c[field][k]))

    def add(count, take=0, rst=0, valid=True):
        nonlocal time, coef
        for n in range(count):
            if take and n == 0:
                coef = coef_fresh(rng, used)
                switches.append(len(samples))
            if rst:
                coef = [coef_default() for _ in range(ELEMENTS)]
            samples.append({"rst": rst, "junk": True, "take": take if n == 0 else 0, "valid": valid,
                            "time": time & 0xFFFFFFFF, "chip_ok": 7,
                            "x": [(srand(rng, 14), srand(rng, 14)) for _ in range(ELEMENTS)],
                            "coef": [dict(c, eq_re=list(c["eq_re"]), eq_im=list(c["eq_im"])) for c in coef]})
            time += 1

    add(4, rst=7, valid=False)
    add(SET_GAP)
    for gap in TIGHT_GAPS:
        for phase in range(3):
            model.note("apply {} cycles behind word 95 on phase {}".format(gap, phase))
            add(SET_GAP, take=tight_code(gap, phase))
    # the reload after a processing reset, into the bank that held an older set
    for phase in range(3):
        add(1, rst=7)
        add(SET_GAP)
        model.note("apply right behind word 95 on phase {} after a reset".format(phase))
        add(SET_GAP, take=tight_code(1, phase))
    add(COND_LATENCY + 2, valid=False)
    return samples, switches


def write_cond_apply(rng, folder, corrupt):
    samples, switches = apply_samples(rng)
    streams = []
    for late in range(SWITCH_CANDIDATES):
        shifted = [dict(s) for s in samples]
        for m in switches:
            for n in range(m, m + late):
                shifted[n]["coef"] = samples[m - 1]["coef"]
        streams.append(model.condition_stream(shifted, COND_LATENCY))
    expected = streams[0]
    if any(len(stream) != len(expected) for stream in streams):
        raise SystemExit("candidate streams differ in length")

    # number of the apply whose set each sample takes, 0 for the unity set
    numbers = []
    number = 0
    for n, s in enumerate(samples):
        if s["rst"]:
            number = 0
        if n in switches:
            number = switches.index(n) + 1
        numbers.append(number)
    reach = SWITCH_CANDIDATES - 1 + model.EQ_TAPS
    window = {n for m in switches for n in range(m, m + reach)}
    lines = []
    for k, beat in enumerate(expected):
        words = [cond_beat_hex(stream[k]) for stream in streams]
        if beat["index"] not in window and len(set(words)) != 1:
            raise SystemExit("sample {} depends on the switch sample outside its window".format(beat["index"]))
        lines.append([beat["index"], numbers[beat["index"]], words])
    for number in range(1, len(switches) + 1):
        if len({tuple(line[2]) for line in lines if line[1] == number}) < 2:
            raise SystemExit("apply {} gives the same beats for every switch sample".format(number))

    if corrupt == "switch_mix":
        # the first beat of one window as if the set were live at once, a later one as if it
        # were live three samples late, so that no single switch sample fits both
        number = len(switches) // 2
        window = [line for line in lines if line[1] == number]
        first, last = window[0], window[SWITCH_CANDIDATES - 1]
        fits = [j for j in range(SWITCH_CANDIDATES)
                if first[2][j] == first[2][0] and last[2][j] == last[2][-1]]
        if fits:
            raise SystemExit("switch_mix: switch samples {} still fit".format(fits))
        first[2] = [first[2][0]] * SWITCH_CANDIDATES
        last[2] = [last[2][-1]] * SWITCH_CANDIDATES
    elif corrupt is not None:
        raise SystemExit("unknown corruption " + corrupt)

    with open(os.path.join(folder, "stim.txt"), "w") as f:
        for s in samples:
            f.write("{} {} {} {} {}\n".format(int(s["rst"]), int(s["junk"]), int(s["take"]), raw_hex(s),
                                             " ".join(coef_hex(c) for c in s["coef"])))
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for index, number, words in lines:
            f.write("{} {} {}\n".format(index, number, " ".join(words)))
    return len(samples), len(lines)


# WEIGHTING VECTORS

def table_random(rng, kind):
    if kind == "extreme":
        return [(extreme(rng, 16), extreme(rng, 16)) for _ in range(512)]
    if kind == "ties":
        return [(rng.choice([8192, -8192, 4096, -4096, 0]), rng.choice([8192, -8192, 4096, 0])) for _ in range(512)]
    if kind == "ramp":
        start = rng.randint(-30000, 30000)
        return [(max(-32768, min(32767, start + 97 * a)), max(-32768, min(32767, -start + 61 * a)))
                for a in range(512)]
    return [(srand(rng, 16), srand(rng, 16)) for _ in range(512)]


def gate_pos(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 0xFFFFFF, 511 << 15, (511 << 15) | 0x7FFF, (510 << 15) | 0x7FFF, 0x7FFF, 1 << 15])
    if choice < 0.2:
        return (rng.randint(0, 511) << 15) | 0x4000
    return rng.randint(0, (1 << 24) - 1)


def write_weight(rng, folder, corrupt):
    tables = [table_random(rng, "random") for _ in range(2 * ELEMENTS)]
    batches = []        # (start sample, [(table, addr, wi, wq)])
    history = []        # (first sample, tables) in force from that sample on
    samples = []
    time = rng.randint(0, 1 << 32)

    def write_batch(start, which, kind):
        writes = []
        for t in which:
            new = table_random(rng, kind)
            for a in range(512):
                writes.append((t, a, new[a][0], new[a][1]))
            tables[t] = new
        batches.append((start, writes))

    def add(count, pages=(0, 1), y_of=None, extreme_w=False, take_p=0.8, chip_ok=lambda: 7,
            valid=lambda: True, rst=False, sync=False):
        nonlocal time
        for k in range(count):
            cond_valid = valid()
            y = [y_of() for _ in range(ELEMENTS)]
            elem = [{"take": rng.random() < take_p, "buffer": rng.randint(0, 3),
                     "page": rng.choice(pages), "pos": gate_pos(rng)} for _ in range(ELEMENTS)]
            info = [(rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, (1 << 14) - 1)) for _ in range(BUFFERS)]
            gate_valid = cond_valid if rng.random() < 0.97 else not cond_valid
            samples.append({"rst": reset_mask(rng, rst), "sync": sync and k == 0, "junk": rng.random() < 0.5,
                            "cond": {"valid": cond_valid, "time": time & 0xFFFFFFFF,
                                     "chip_ok": chip_ok(), "y": y},
                            "gate": {"valid": gate_valid, "time": time & 0xFFFFFFFF,
                                     "elem": elem, "buffer_info": info}})
            time += 1

    full = lambda: (srand(rng, 16), srand(rng, 16))
    edge = lambda: (extreme(rng, 16), extreme(rng, 16))

    # every table written before the first sample
    write_batch(0, range(2 * ELEMENTS), "random")
    history.append((0, [list(t) for t in tables]))
    add(4, y_of=full, valid=lambda: False, rst=7, sync=True)
    add(400, y_of=full)
    # page 0 rewritten while page 1 is read
    start = len(samples)
    write_batch(start, range(0, 2 * ELEMENTS, 2), "extreme")
    add(200, pages=(1,), y_of=full)
    history.append((len(samples), [list(t) for t in tables]))
    add(400, y_of=edge, take_p=0.9, sync=True)
    # saturation corner of zi: y and w both at -32768
    for t in range(2 * ELEMENTS):
        tables[t][0] = (-32768, -32768)
        tables[t][1] = (-32768, -32768)
    batches.append((len(samples), [(t, a, -32768, -32768) for t in range(2 * ELEMENTS) for a in (0, 1)]))
    history.append((len(samples), [list(t) for t in tables]))
    add(100, y_of=lambda: rng.choice([(-32768, -32768), edge()]), take_p=1.0, sync=True)
    for s in samples[-100:]:
        for g in s["gate"]["elem"]:
            if rng.random() < 0.5:
                g["pos"] = rng.randint(0, 0x7FFF)
    # ramps, chips out, invalid beats, resets
    start = len(samples)
    write_batch(start, range(2 * ELEMENTS), "ramp")
    history.append((len(samples), [list(t) for t in tables]))
    add(300, y_of=full, chip_ok=lambda: rng.choice([7, 7, 6, 5, 3, 0]), valid=lambda: rng.random() < 0.9,
        sync=True)
    # rounding ties of the weighting
    start = len(samples)
    write_batch(start, range(2 * ELEMENTS), "ties")
    history.append((len(samples), [list(t) for t in tables]))
    add(200, y_of=lambda: (rng.choice([-2, -1, 1, 2, 3]), rng.choice([-1, 0, 1])), sync=True)
    for s in samples[-200:]:
        for g in s["gate"]["elem"]:
            g["pos"] &= ~0x7FFF
    for mask in (1, 2, 4):
        add(1, y_of=full, rst=mask)
        add(10, y_of=full)
    add(1, y_of=full, rst=True)
    add(30, y_of=full)
    add(3, y_of=full, rst=True)
    add(100, y_of=full)
    add(WEIGHT_LATENCY + 2, y_of=full, valid=lambda: False)

    def tables_at(n):
        current = history[0][1]
        for first, snapshot in history:
            if n >= first:
                current = snapshot
        return current

    expected = model.weight_stream(samples, tables_at, WEIGHT_LATENCY)

    corrupt = stimulus_fault(samples, corrupt)

    with open(os.path.join(folder, "writes.txt"), "w") as f:
        for start, writes in batches:
            f.write("B {} {}\n".format(start, len(writes)))
            for t, a, wi, wq in writes:
                f.write("{} {} {} {}\n".format(t // 2, t % 2, a, pack([(wi, 16), (wq, 16)])))
    with open(os.path.join(folder, "stim.txt"), "w") as f:
        for s in samples:
            c, g = s["cond"], s["gate"]
            cond_fields = [(c["valid"], 1), (c["time"], 32), (c["chip_ok"], 3)]
            for e in reversed(range(ELEMENTS)):
                cond_fields += [(c["y"][e][0], 16), (c["y"][e][1], 16)]
            gate_fields = [(g["valid"], 1), (g["time"], 32)]
            for e in reversed(range(ELEMENTS)):
                el = g["elem"][e]
                gate_fields += [(el["take"], 1), (el["buffer"], 2), (el["page"], 1), (el["pos"], 24)]
            for b in reversed(range(BUFFERS)):
                gate_fields += [(g["buffer_info"][b][0], 1), (g["buffer_info"][b][1], 1), (g["buffer_info"][b][2], 14)]
            f.write("{} {} {} {} {}\n".format(int(s["rst"]), int(s["sync"]), int(s["junk"]),
                                              pack(cond_fields), pack(gate_fields)))
    corrupt_expected(rng, expected, corrupt)
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for b in expected:
            f.write("{} {}\n".format(b["index"], weighted_hex(b)))
    return len(samples), len(expected)


def weighted_hex(b, valid=1):
    fields = [(valid, 1), (b["time"], 32)]
    fields += [(b["take"][e], 1) for e in reversed(range(ELEMENTS))]
    fields += [(b["buffer"][e], 2) for e in reversed(range(ELEMENTS))]
    for e in reversed(range(ELEMENTS)):
        fields += [(b["z"][e][0], 18), (b["z"][e][1], 18)]
    for k in reversed(range(BUFFERS)):
        fields += [(b["buffer_info"][k][0], 1), (b["buffer_info"][k][1], 1), (b["buffer_info"][k][2], 14)]
    return pack(fields)


# ROUTING VECTORS

def write_router(rng, folder, corrupt):
    beats = []
    time = rng.randint(0, 1 << 32)
    for n in range(3000):
        mode = rng.random()
        if mode < 0.1:
            z = [(rng.choice([-(1 << 17), (1 << 17) - 1]),) * 2 for _ in range(ELEMENTS)]
            take = [True] * ELEMENTS
            buffer = [rng.choice([0, 3])] * ELEMENTS
        else:
            z = [(srand(rng, 18), srand(rng, 18)) for _ in range(ELEMENTS)]
            take = [rng.random() < 0.7 for _ in range(ELEMENTS)]
            buffer = [rng.randint(0, 3) for _ in range(ELEMENTS)]
        info = [(rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, (1 << 14) - 1)) for _ in range(BUFFERS)]
        beats.append({"rst": n < 3 or rng.random() < 0.01, "valid": rng.random() < 0.8, "time": time & 0xFFFFFFFF,
                      "take": take, "buffer": buffer, "z": z, "buffer_info": info})
        time += 1

    expected = []
    for n, b in enumerate(beats):
        if not b["valid"] or any(w["rst"] for w in beats[n:n + 3]):
            continue
        sums, has = model.route(b["take"], b["buffer"], b["z"])
        expected.append({"index": n, "time": b["time"], "buffer_info": b["buffer_info"], "has": has, "sum": sums})

    with open(os.path.join(folder, "stim.txt"), "w") as f:
        for b in beats:
            f.write("{} {}\n".format(int(b["rst"]), weighted_hex(b, b["valid"])))
    corrupt_expected(rng, expected, corrupt)
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for b in expected:
            fields = [(1, 1), (b["time"], 32)]
            for k in reversed(range(BUFFERS)):
                fields += [(b["buffer_info"][k][0], 1), (b["buffer_info"][k][1], 1), (b["buffer_info"][k][2], 14)]
            for c in reversed(range(CHIPS)):
                fields += [(b["has"][c][k], 1) for k in reversed(range(BUFFERS))]
            for c in reversed(range(CHIPS)):
                for k in reversed(range(BUFFERS)):
                    fields += [(b["sum"][c][k][0], 20), (b["sum"][c][k][1], 20)]
            f.write("{} {}\n".format(b["index"], pack(fields)))
    return len(beats), len(expected)


# DELIBERATE FAULTS

def stimulus_fault(samples, kind):
    """Spoil one sample of the stimulus and return None, or return kind unchanged."""
    victim = samples[len(samples) // 2]
    if kind == "gate_time":
        # one gate beat a sample late
        victim["gate"]["time"] = (victim["gate"]["time"] + 1) & 0xFFFFFFFF
        victim["cond"]["valid"] = victim["gate"]["valid"] = True
    elif kind == "beat_phase":
        # a second beat on phase 1
        victim["junk"] = 2
    elif kind == "phase_break":
        # phase 0 repeated where phase 1 is due
        victim["junk"] = 3
    elif kind in ("apply_short", "write_live", "path_close"):
        # a set applied with one word missing, a word written into the set just made live, or two
        # words of one tap write path on neighbouring cycles
        takes = [s for s in samples if s.get("take")]
        takes[len(takes) // 2]["junk"] = {"apply_short": 4, "write_live": 5, "path_close": 6}[kind]
    else:
        return kind
    return None


def corrupt_expected(rng, expected, kind):
    """Spoil one expected beat so that exactly one class of check must fail."""
    if kind is None:
        return
    victim = expected[len(expected) // 2]
    if kind == "y":
        e = rng.randrange(ELEMENTS)
        victim["y"][e] = (victim["y"][e][0] ^ 1, victim["y"][e][1])
    elif kind == "z":
        e = next(e for e in range(ELEMENTS) if victim["take"][e])
        victim["z"][e] = (victim["z"][e][0], victim["z"][e][1] ^ 1)
    elif kind == "take":
        victim["buffer"][0] ^= 1
    elif kind == "sum":
        victim["sum"][1][2] = (victim["sum"][1][2][0] ^ 4, victim["sum"][1][2][1])
    elif kind == "has":
        victim["has"][2][1] = not victim["has"][2][1]
    elif kind == "meta":
        victim["time"] ^= 1 << 31
    elif kind == "timing":
        victim["index"] += 1
    elif kind == "count":
        expected.pop()
    else:
        raise SystemExit("unknown corruption " + kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=sorted(CORRUPTIONS))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default=None)
    args = parser.parse_args()
    if args.corrupt is not None and args.corrupt not in CORRUPTIONS[args.unit]:
        parser.error("corruption {} does not apply to {}".format(args.corrupt, args.unit))
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    writer = {"cond": write_cond, "cond_apply": write_cond_apply, "weight": write_weight,
              "router": write_router}[args.unit]
    inputs, outputs = writer(rng, args.folder, args.corrupt)
    print("{}: {} input beats, {} expected beats in {}".format(args.unit, inputs, outputs, args.folder))
    missing = [event for event in REQUIRED[args.unit] if model.coverage[event] == 0]
    for event in REQUIRED[args.unit]:
        print("  {:50s} {}".format(event, model.coverage[event]))
    if missing:
        raise SystemExit("corners not reached: " + ", ".join(missing))


if __name__ == "__main__":
    main()
