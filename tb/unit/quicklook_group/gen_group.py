#!/usr/bin/env python3
"""Cycle schedule, engine bins and expected groups for the ql_group testbench."""

import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import group_scene as scene  # noqa: E402
from group_scene import ql  # noqa: E402

BASE = 200                 # proc_clk cycles before sample 0
FLUSH = (3, 48)            # cycles from the last payload word to line_done (1 to 16 samples)
SET_DELAY = 768            # cycles the register crossing may take (256 samples)
FIRST_BIN = 16500          # cycles from a line's begin in the engine to its first bin
STALLS = 40                # one-cycle gaps in the bins of every third line
PASS_BOUND = 16624         # engine pass bound less L_d (Cycle budget and buffers, late)
HANDOVER_EXTRA = 24        # hand-over within output bins + 24 cycles of the group being ready
NS_PER_SAMPLE = 100.0 / 3

CHECKS = ["data", "header", "groups", "start", "free", "counters", "bound", "idle", "owner"]

SETUP_DELAY = 22           # cycles from header word 0 to setup_valid, one after word 7
DONE_SPACING = 12          # cycles between two line_done pulses, one decimated output
HEADER, TAKE, SKIP, GAP, DONE, SET, RESET, COUNT, END, SETUP = range(10)
SENT, DROPPED, CUT = range(3)

# planted faults and the one check each must fail
PLANTS = {
    "first_line_adds": "data",      # expected sums of a group's first line added to stale sums
    "no_clamp": "data",             # expected values wrapped to 16 bits instead of limited to 65,535
    "served_bin": "data",           # one bin served to the unit one count off, expected from the clean bin
    "reason": "header",             # one group expected with reason 5 instead of 4
    "engine_shift": "start",        # S of one line expected one too high
    "dropped": "counters",          # one dropped group more expected at a checkpoint
    "bound": "bound",               # hand-over expected in the cycle the group is ready
    "free": "free",                 # one taken line expected to meet buffer_free low
}
PLANT_CASES = ["out_shift_clamp", "settings", "drop", "reset_in_group"]

# corners a full run must reach
REQUIRED = [
    "reason 0", "reason 1", "reason 2", "reason 3", "reason 4", "reason 5",
    "one look at B = 1", "one look at B = 2", "one look at B = 4", "one look at B = 8",
    "largest looks at B = 1", "largest looks at B = 2", "largest looks at B = 4", "largest looks at B = 8",
    "sum of 31 full-scale powers", "output bins 1", "output bins 2,176", "last output bin short",
    "OS 0", "OS 35", "value clamped", "rounding tie", "group dropped", "line skipped",
    "line taken before the previous line_done", "gap before its line's line_done",
    "settings change in decimation", "settings change in the engine", "enable cleared in decimation",
    "setting rewritten unchanged in a group",
    "group waits for the sender", "group waits for the sender while disabled", "release soon after a drop",
    "reset with handover 0", "reset with handover 1", "reset while the sender owns the buffer",
    "reset in decimation", "reset in the engine", "reset cuts a group after two summed lines",
    "page change", "LINE_START change", "TRIG_DELAY change", "LINE_SAMPLES change",
    "sequence number wraps", "EMPTY line", "flags ORed", "bins stalled",
    "events after both of two waiting lines", "events after the older of two waiting lines alone",
    "events after the newer of two waiting lines alone",
]


def hex_word(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


class Schedule:
    """The scene in proc_clk cycles, with the model's outcome."""

    def __init__(self, cases=None, seed=1):
        self.scene = scene.schedule(cases)
        self.model = scene.run(self.scene)
        self.rng = random.Random(seed)
        self.rows = []
        self.lines = []            # taken lines that reach line_done, in tap order
        self.line_index = {}
        self.done_cycle = {}
        self.groups = []
        self.corners = set()
        self.build()

    def cycle(self, t):
        return BASE + int(round(ql.SAMPLE_CYCLES * t))

    def case_at(self, t):
        for index, (name, first, last) in enumerate(self.scene.cases):
            if first <= t <= last:
                return index
        return 0

    def add(self, cycle, kind, *args):
        self.rows.append((cycle, len(self.rows), kind, args))

    # EVENTS

    def build(self):
        model = self.model
        taken = {seq: t for t, kind, seq in model.log if kind == "take"}
        skipped = {seq: t for t, kind, seq in model.log if kind == "skip"}
        resets = [(self.cycle(e[0]), self.cycle(e[0] + e[3])) for e in self.scene.events if e[1] == "reset"]
        regs = dict(ql.RESET_VALUES)
        writes = {}
        for event in self.scene.events:
            if event[1] == "wr":
                writes.setdefault(event[0], []).append(event)
        self.set_cycle = {}
        masks = {ql.QL_MULTILOOK: 0x3FF, ql.QL_SCALE: 0x3F3F}
        for t in sorted(writes):
            # ql_regs raises settings_changed for a write that changes QL_MULTILOOK or QL_SCALE,
            # also when a later write of the same word undoes it
            changed = 0
            for _, _, address, value in writes[t]:
                if address in masks and value & masks[address] != regs[address] & masks[address]:
                    changed = 1
                regs[address] = value
            looks, bins_log2 = ql.multilook_fields(regs[ql.QL_MULTILOOK])
            shift, out_shift = ql.scale_fields(regs[ql.QL_SCALE])
            at = self.cycle(t) + self.rng.randint(0, SET_DELAY)
            self.set_cycle[t] = at
            self.add(at, SET, regs[ql.QL_CONTROL] & 1, looks, bins_log2, shift, out_shift, changed)

        self.gap_cycle = {}
        self.skip_cycle = {}
        self.setup_cycle = {}
        last_done = 0
        for event in self.scene.events:
            t, kind = event[0], event[1]
            header = self.cycle(t)
            if kind == "gap":
                self.gap_cycle[t] = header + 1
                self.add(header + 1, GAP)
            elif kind == "reset":
                self.add(header, RESET, int(round(ql.SAMPLE_CYCLES * event[3])))
            elif kind == "rd" and event[2] == ql.QL_LINES_TAKEN:
                values = [model.bus_results()[i][0] for i, e in enumerate(self.scene.events)
                          if e[0] == t and e[1] == "rd"]
                self.add(header, COUNT, *values)
            elif kind == "line":
                line = event[2]
                if line.seq in skipped:
                    self.skip_cycle[t] = header + 1
                    self.add(header, HEADER, 0)
                    self.add(header + 1, SKIP)
                    continue
                if line.seq not in taken:
                    continue
                self.add(header, HEADER, 1)
                self.add(header + 1, TAKE)
                last_word = header + ql.SAMPLE_CYCLES * (8 + line.line_samples - 1)
                done = last_word + self.rng.randint(*FLUSH)
                if line.seq in self.scene.late_done:
                    done = last_word + FLUSH[1]
                # the decimator finishes its lines in tap order, one output period apart
                done = max(done, last_done + DONE_SPACING)
                if done > last_word + FLUSH[1]:
                    raise SystemExit("line %d cannot finish after the line before it" % line.seq)
                cut = min([first for first, _ in resets if header < first <= done], default=None)
                if cut is None or header + SETUP_DELAY < cut:
                    self.setup_cycle[line.seq] = header + SETUP_DELAY
                    self.add(header + SETUP_DELAY, SETUP, line.page, line.line_samples, line.line_start,
                             line.trig_delay)
                if cut is not None:
                    self.corners.add("reset in decimation")
                    continue
                last_done = done
                job = model.jobs[line.seq]
                index = len(self.lines)
                d_i, d_q = decimated(line.words)
                out_i, out_q, _ = scene.compress(line.words, scene.SPECTRUM[0], scene.SPECTRUM[1],
                                                 job.group.shift)
                stalled = STALLS if index % 3 == 2 and len(out_i) > STALLS else 0
                self.lines.append(dict(line=line, job=job, out_i=out_i, out_q=out_q, bits=ql.block_bits(d_i, d_q),
                                       stalls=stalled, case=self.case_at(t), done=done, header=header))
                self.line_index[line.seq] = index
                self.done_cycle[line.seq] = done
                self.add(done, DONE, index)
        self.add(self.cycle(self.scene.t), END)
        self.rows.sort()
        self.expect_groups()

    # EXPECTED GROUPS

    def expect_groups(self):
        model = self.model
        sent = {}
        for datagram in model.datagrams:
            group = datagram["group"]
            if id(group) not in sent:
                sent[id(group)] = (ql.parse_datagram(datagram["payload"]), list(datagram["values"]))
        dropped = {seq for t, kind, seq in model.log if kind == "drop"}
        for group in model.groups_closed:
            first = group.first
            fate = SENT if id(group) in sent else DROPPED if first.seq in dropped else CUT
            last = [job.line.seq for job in group.jobs if job.line.seq in self.line_index]
            last_line = self.line_index[last[-1]] if last else -1
            close = self.close_cycle(group)
            entry = dict(group=group, fate=fate, close=close, last_line=last_line, case=self.case_at(group.closed),
                         hold=0, values=[])
            if fate == SENT:
                header, values = sent[id(group)]
                entry["header"] = header
                entry["values"] = values
                entry["hold"] = model.durations[first.seq] * NS_PER_SAMPLE
            self.groups.append(entry)
        self.sent_order = [g for g in self.groups if g["fate"] == SENT]
        order = [id(d["group"]) for d in model.datagrams if ql.parse_datagram(d["payload"])["segment"] == 0]
        if order != [id(g["group"]) for g in self.sent_order]:
            raise SystemExit("groups sent out of close order")

    def close_cycle(self, group):
        """Cycle from which the unit can know that the group is closed, or 0 for its last line_done."""
        reason = group.reason
        if reason == ql.REASON_COMPLETE:
            return 0
        if reason == ql.REASON_LINE_SETUP:
            return self.setup_cycle[group.opener]
        if reason == ql.REASON_GAP:
            return self.gap_cycle[group.closed]
        if reason == ql.REASON_SKIPPED:
            return self.skip_cycle[group.closed]
        return self.set_cycle[group.closed] + 2

    # CORNERS

    def check_corners(self):
        found = set(self.corners)
        for entry in self.groups:
            group = entry["group"]
            found.add("reason %d" % group.reason)
            if entry["fate"] == DROPPED:
                found.add("group dropped")
            if entry["fate"] != SENT:
                continue
            values = entry["values"]
            width = 1 << group.bins_log2
            if group.looks == 1:
                found.add("one look at B = %d" % width)
            if (group.looks << group.bins_log2) > 31 // 2 and group.lines == group.looks:
                found.add("largest looks at B = %d" % width)
            if group.bins in (1, 2176):
                found.add("output bins %s" % format(group.bins, ","))
            if ql.decimated_length(group.first.line_samples) % width:
                found.add("last output bin short")
            found.add("OS %d" % group.out_shift)
            if 0xFFFF in values:
                found.add("value clamped")
            if group.flags & scene.EMPTY:
                found.add("EMPTY line")
            if bin(group.flags).count("1") > 1:
                found.add("flags ORed")
            if entry["header"]["seq"] + group.lines > 1 << 32:
                found.add("sequence number wraps")
        if any(g["fate"] == SENT and g["group"].sums.max() >= 31 << 31 for g in self.groups):
            found.add("sum of 31 full-scale powers")
        if any(line["stalls"] for line in self.lines):
            found.add("bins stalled")
        for entry in self.groups:
            group = entry["group"]
            if entry["fate"] == SENT and group.out_shift > 0:
                tie = 1 << (group.out_shift - 1)
                for job in group.jobs:
                    if job.powers is not None and np.any(job.powers % (2 * tie) == tie):
                        found.add("rounding tie")
        found |= self.order_corners()
        missing = [name for name in REQUIRED if name not in found]
        if missing:
            raise SystemExit("schedule misses: " + ", ".join(missing))

    def order_corners(self):
        found = set()
        events = sorted((row[0], row[2], row[3]) for row in self.rows)
        for line in self.lines:
            later = [other for other in self.lines if line["header"] < other["header"] < line["done"]]
            if later:
                found.add("line taken before the previous line_done")
            for t, cycle in self.gap_cycle.items():
                if line["header"] < cycle < line["done"]:
                    found.add("gap before its line's line_done")
            for t, cycle in self.set_cycle.items():
                if line["header"] < cycle < line["done"]:
                    regs = [e for e in self.scene.events if e[0] == t and e[1] == "wr"]
                    if any(e[2] == ql.QL_CONTROL for e in regs):
                        found.add("enable cleared in decimation")
                    else:
                        found.add("settings change in decimation")
            for t, cycle in self.set_cycle.items():
                if line["done"] + FIRST_BIN // 2 < cycle < line["done"] + FIRST_BIN:
                    found.add("settings change in the engine")
        found |= self.waiting_corners(events)
        for cycle, kind, args in events:
            if kind == RESET:
                sent = [g for g in self.sent_order if self.handover_estimate(g) < cycle]
                found.add("reset with handover %d" % (len(sent) % 2))
                if sent and self.handover_estimate(sent[-1]) + sent[-1]["hold"] * 0.09 > cycle:
                    found.add("reset while the sender owns the buffer")
                for line in self.lines:
                    begin = line["done"]
                    if begin < cycle < begin + FIRST_BIN + len(line["out_i"]):
                        found.add("reset in the engine")
        owner = None
        for entry in self.groups:
            if entry["fate"] == CUT or entry["last_line"] < 0:
                continue
            line = self.lines[entry["last_line"]]
            last_bin = line["done"] + FIRST_BIN + len(line["out_i"]) + line["stalls"]
            if owner is not None:
                release = self.handover_estimate(owner) + owner["hold"] * 0.09
                bins = entry["group"].bins
                if entry["fate"] == SENT and last_bin < release < last_bin + bins:
                    found.add("group waits for the sender")
                    if not self.enable_at(last_bin):
                        found.add("group waits for the sender while disabled")
                if entry["fate"] == DROPPED and last_bin + bins + 48 < release < last_bin + bins + 3000:
                    found.add("release soon after a drop")
            if entry["fate"] == SENT:
                owner = entry
        for group in self.model.groups_cut:
            if sum(job.powers is not None for job in group.jobs) >= 2:
                found.add("reset cuts a group after two summed lines")
        for entry in self.groups:
            group = entry["group"]
            if group.reason == ql.REASON_LINE_SETUP:
                opener = self.lines[self.line_index[group.opener]]["line"]
                first = group.first
                for name, a, b in (("page change", first.page, opener.page),
                                   ("LINE_START change", first.line_start, opener.line_start),
                                   ("TRIG_DELAY change", first.trig_delay, opener.trig_delay),
                                   ("LINE_SAMPLES change", first.line_samples, opener.line_samples)):
                    if a != b:
                        found.add(name)
        if any(kind == "skip" for _, kind, _ in self.model.log):
            found.add("line skipped")
        regs = dict(ql.RESET_VALUES)
        taken_at = {e[2].seq: e[0] for e in self.scene.events if e[1] == "line"}
        for event in self.scene.events:
            if event[1] == "wr":
                if regs[event[2]] == event[3] and any(taken_at[g.first.seq] < event[0] < g.closed
                                                      for g in self.model.groups_closed):
                    found.add("setting rewritten unchanged in a group")
                regs[event[2]] = event[3]
        return found

    def waiting_corners(self, events):
        """Two taken lines before the older one's line_done, and the events that follow each."""
        found = set()
        marks = []
        settings = None
        for cycle, kind, args in events:
            if kind in (GAP, SKIP):
                marks.append((cycle, kind))
            elif kind == SET:
                if args[5] or (settings is not None and args[:5] != settings):
                    marks.append((cycle, SET))
                settings = args[:5]
        for older, newer in zip(self.lines, self.lines[1:]):
            if newer["header"] >= older["done"]:
                continue
            after_older = {kind for cycle, kind in marks if older["header"] < cycle <= newer["header"]}
            after_newer = {kind for cycle, kind in marks if newer["header"] < cycle < older["done"]}
            if after_older and after_newer and after_older != after_newer:
                found.add("events after both of two waiting lines")
            elif after_older and not after_newer:
                found.add("events after the older of two waiting lines alone")
            elif after_newer and not after_older:
                found.add("events after the newer of two waiting lines alone")
        return found

    def enable_at(self, cycle):
        rows = [row for row in self.rows if row[2] == SET and row[0] <= cycle]
        return bool(rows and rows[-1][3][0])

    def handover_estimate(self, entry):
        """Cycle of a hand-over with no wait for the sender, give or take a few dozen cycles."""
        line = self.lines[entry["last_line"]]
        return line["done"] + FIRST_BIN + len(line["out_i"]) + line["stalls"] + entry["group"].bins

    # PLANTED FAULTS

    def plant(self, name):
        if name == "reason":
            entry = next(g for g in self.sent_order if g["group"].reason == ql.REASON_SETTINGS)
            entry["header"]["reason"] = ql.REASON_DISABLED
            return "group of line %d expected with reason 5" % entry["group"].first.seq
        if name == "engine_shift":
            self.lines[0]["plant_shift"] = 1
            return "line %d expected with S + 1" % self.lines[0]["line"].seq
        if name == "dropped":
            rows = [i for i, row in enumerate(self.rows) if row[2] == COUNT]
            cycle, order, kind, args = self.rows[rows[-1]]
            self.rows[rows[-1]] = (cycle, order, kind, args[:2] + (args[2] + 1,))
            return "last checkpoint expects %d dropped" % (args[2] + 1)
        if name == "bound":
            self.bound_extra = None
            return "hand-over expected in the cycle the group is ready"
        if name == "free":
            rows = [i for i, row in enumerate(self.rows) if row[2] == HEADER and row[3] == (1,)]
            cycle, order, kind, args = self.rows[rows[0]]
            self.rows[rows[0]] = (cycle, order, kind, (0,))
            return "first taken line expected to meet buffer_free low"
        if name == "served_bin":
            return self.spoil_bin()
        raise SystemExit("plant %s is applied to the model" % name)

    def spoil_bin(self):
        """Serve one bin of I one count off where that changes an output value below the limit."""
        for entry in self.sent_order:
            group = entry["group"]
            for job in group.jobs:
                line = self.lines[self.line_index[job.line.seq]]
                out_i, out_q = line["out_i"], line["out_q"]
                for k in np.argsort(-np.abs(out_i))[:64]:
                    if abs(int(out_i[k])) >= 32767:
                        continue
                    delta = (int(out_i[k]) + 1) ** 2 - int(out_i[k]) ** 2
                    total = int(group.sums[k >> group.bins_log2])
                    before, after = (int(ql.scale_sums([v], group.out_shift)[0]) for v in (total, total + delta))
                    if before != after and after < ql.OUT_MAX:
                        line["served_i"] = out_i.copy()
                        line["served_i"][k] += 1
                        return "line %d bin %d served with I %d" % (job.line.seq, k, out_i[k] + 1)
        raise SystemExit("no bin changes an output value")

    # FILES

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "cases.txt"), "w") as f:
            for name, first, last in self.scene.cases:
                f.write("%s %d %d\n" % (name, self.cycle(first), self.cycle(last)))
        with open(os.path.join(folder, "events.txt"), "w") as f:
            for cycle, _, kind, args in self.rows:
                fields = list(args) + [0] * (6 - len(args))
                f.write("%d %d %s\n" % (cycle, kind, " ".join(str(int(v)) for v in fields)))
        offset = 0
        with open(os.path.join(folder, "lines.txt"), "w") as f, open(os.path.join(folder, "bins.hex"), "w") as bins:
            for line in self.lines:
                tap = line["line"]
                group = line["job"].group
                served = line.get("served_i", line["out_i"])
                for a, b in zip(served, line["out_q"]):
                    bins.write(hex_word(a, 16) + hex_word(b, 16) + "\n")
                length = len(line["out_i"])
                f.write(" ".join(str(int(v)) for v in (
                    tap.seq, tap.trig_time, tap.flags, tap.page, tap.line_samples, tap.line_start, tap.trig_delay,
                    length, line["bits"], group.shift + line.get("plant_shift", 0), offset, line["stalls"],
                    line["case"], line["done"])) + "\n")
                offset += length
        offset = 0
        extra = getattr(self, "bound_extra", HANDOVER_EXTRA)
        with open(os.path.join(folder, "groups.txt"), "w") as f, \
                open(os.path.join(folder, "values.hex"), "w") as values:
            for entry in self.groups:
                group = entry["group"]
                header = entry.get("header")
                if header is None:
                    fields = [0] * 15
                else:
                    fields = [header[k] for k in ("seq", "trig_time", "flags", "reason", "page", "lines", "skipped",
                                                  "line_start", "line_samples", "trig_delay", "bins", "looks")]
                    fields += [group.bins_log2, header["shift"], header["out_shift"]]
                for v in entry["values"]:
                    values.write(hex_word(v, 16) + "\n")
                f.write(" ".join(str(int(v)) for v in [entry["fate"]] + fields + [
                    offset, int(round(entry["hold"])), entry["close"], entry["last_line"], group.bins,
                    -group.bins if extra is None else extra, entry["case"]]) + "\n")
                offset += len(entry["values"])


_decimated = {}


def decimated(words):
    key = id(words)
    if key not in _decimated:
        _decimated[key] = (words, ql.decimate(*ql.unpack(words)))
    return _decimated[key][1]


def model_plant(name):
    """Plants that change the model's arithmetic before the schedule is run."""
    if name == "first_line_adds":
        add = ql.accumulate_powers
        ql.accumulate_powers = lambda sums, powers, first: add(sums, powers, False)
        return "first line of a group adds"
    if name == "no_clamp":
        ql.scale_sums = lambda sums, out_shift: ql.rshift(np.asarray(sums, dtype=np.int64), out_shift) & ql.OUT_MAX
        return "values wrapped to 16 bits instead of limited to 65,535"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    note = model_plant(args.plant) if args.plant else None
    schedule = Schedule(PLANT_CASES if args.plant else None, args.seed)
    if not args.plant:
        schedule.check_corners()
    elif note is None:
        note = schedule.plant(args.plant)
    if args.plant:
        print("plant %s: %s" % (args.plant, note))
    schedule.write(args.folder)
    for index, (name, first, last) in enumerate(schedule.scene.cases):
        groups = [g for g in schedule.groups if g["case"] == index]
        print("%-20s cycles %8d to %8d  groups %s" % (name, schedule.cycle(first), schedule.cycle(last), " ".join(
            "%d:%s%d" % (g["group"].first.seq, "SDC"[g["fate"]], g["group"].reason) for g in groups)))
    print("%d lines, %d groups, %d cycles" % (len(schedule.lines), len(schedule.groups), schedule.cycle(schedule.scene.t)))


if __name__ == "__main__":
    main()
