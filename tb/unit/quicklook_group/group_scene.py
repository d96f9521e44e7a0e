"""Quick-look scene for the ql_group testbench, run on the model at both ends of its bounds."""

import os
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, ROOT)
from model import quicklook as ql  # noqa: E402
from model.tests import test_quicklook as model_tests  # noqa: E402

SPECTRUM = model_tests.SPECTRUM
SETTLE = 300                   # samples after a register write, beyond the 256 of the control bound
MARGIN = 400                   # samples kept between a hand-over decision and the sender's release
EMPTY = 0x0100                 # line flag of a line with no element selected

# Compressing a line is the slow part of the model, and most lines repeat their words. The
# cache is keyed by the word list, which it keeps alive, and by S, and holds one spectrum.
_compressed = {}
_compress_line = ql.compress_line


def compress(words, c_re, c_im, shift):
    key = (id(words), shift)
    if key not in _compressed:
        _compressed[key] = (words, _compress_line(words, c_re, c_im, shift))
    return _compressed[key][1]

_words = {}


def words(length, targets=(), noise=0, seed=0):
    """Payload words with chirp echoes (address, amplitude, phase) and optional uniform noise."""
    key = (length, tuple(targets), noise, seed)
    if key not in _words:
        payload = model_tests.line_words(length, list(targets))
        if noise:
            rng = np.random.default_rng(seed)
            i, q = ql.unpack(payload)
            i = np.clip(i + rng.integers(-noise, noise + 1, length), -32768, 32767)
            q = np.clip(q + rng.integers(-noise, noise + 1, length), -32768, 32767)
            payload = [(int(a) & 0xFFFF) << 16 | (int(b) & 0xFFFF) for a, b in zip(i, q)]
        _words[key] = payload
    return _words[key]


@dataclass
class Scene:
    events: list = field(default_factory=list)
    cases: list = field(default_factory=list)      # (name, first sample, last sample)
    holds: dict = field(default_factory=dict)      # first sequence number: samples the sender keeps the buffer
    checkpoints: list = field(default_factory=list)
    late_done: set = field(default_factory=set)    # sequence numbers whose line_done comes at the late end
    t: float = 0.0
    seq: int = 1
    case: str = None
    case_start: float = 0.0

    def begin(self, name):
        self.case = name
        self.case_start = self.t

    def end(self, pause):
        """Let every line finish and every group leave, then read the counters."""
        self.t += pause
        self.read_counters()
        self.cases.append((self.case, self.case_start, self.t))
        self.t += 100

    def read_counters(self):
        for address in (ql.QL_LINES_TAKEN, ql.QL_LINES_SKIPPED, ql.QL_GROUPS_DROPPED):
            self.events.append((self.t, "rd", address))
        self.checkpoints.append((self.t, self.case))

    def write(self, address, value, settle=SETTLE):
        self.events.append((self.t, "wr", address, value))
        self.t += settle

    def setup(self, looks, bins_log2=0, shift=model_tests.SHIFT, out_shift=14, settle=SETTLE):
        self.write(ql.QL_MULTILOOK, bins_log2 << 8 | looks, 0)
        self.write(ql.QL_SCALE, out_shift << 8 | shift, settle)

    def line(self, payload, spacing=None, seq=None, trig_time=None, flags=0, page=1, line_start=100,
             trig_delay=0, late_done=False):
        seq = self.seq if seq is None else seq
        self.seq = seq + 1
        trig_time = (0x9E3779B9 * seq + 0x1234) & 0xFFFFFFFF if trig_time is None else trig_time
        tap = ql.TapLine(seq=seq & 0xFFFFFFFF, trig_time=trig_time, flags=flags, page=page,
                         line_start=line_start, line_samples=len(payload), words=payload,
                         trig_delay=trig_delay)
        self.events.append((self.t, "line", tap))
        if late_done:
            self.late_done.add(tap.seq)
        self.t += 8 + len(payload) if spacing is None else spacing
        return tap

    def gap(self, after=20):
        self.events.append((self.t, "gap"))
        self.t += after

    def reset(self, duration=400, after=500):
        self.events.append((self.t, "reset", "proc", duration))
        self.t += duration + after

    def wait(self, samples):
        self.t += samples


# The decimator and engine of the bench are stand-ins that vary within these bounds, and the
# hand-over is decided at the end of the scaling bound, so the scene keeps the bounds that the
# model carried before its figures were made exact.
STAND_IN_TIMING = dict(take_lag=(0, 2), decimation=(3, 48), place=(0, 4), forward=(6144, 6240),
                       product=(4096, 4112), engine_extra=(0, 240), summed=(0, 0), scaling=(0, 64))


class BenchModel(ql.QuickLook):
    """The model with the sender of the bench, which keeps the buffer longer for some groups."""

    def __init__(self, holds, variant):
        super().__init__(SPECTRUM, variant, STAND_IN_TIMING)
        self.holds = holds
        self.decisions = []
        self.jobs = {}
        self.groups_closed = []
        self.durations = {}
        self.groups_cut = []
        self.owner_lag = 0.0

    def _reset(self, t, domain, duration):
        if self.group is not None:
            self.groups_cut.append(self.group)
        super()._reset(t, domain, duration)

    def _product(self, when):
        ql.compress_line = compress
        try:
            super()._product(when)
        finally:
            ql.compress_line = _compress_line

    def _line(self, t, line):
        taken = self.taken
        before = self.group
        super()._line(t, line)
        if self.taken > taken:
            job = self.pending[-1]
            self.jobs[line.seq] = job
            # the unit compares the setup of a line once header word 7 has passed the tap
            if before is not None and before.reason == ql.REASON_LINE_SETUP:
                before.unit_close = t + 8
                before.opener = line.seq

    def _close(self, t, reason):
        if self.group is not None:
            self.groups_closed.append(self.group)
        super()._close(t, reason)

    def _handover_plan(self, group):
        if any(job.done is None or job.powers is None for job in group.jobs):
            return None
        ready = max([group.closed] + [job.done for job in group.jobs])
        when = ready + ql.cycles(group.bins + self._bound("scaling"))
        return when, when >= self.sender_free

    def _handover(self, when):
        group = self.closed[0]
        group.sums = self.sums[:group.bins].copy()
        free = self.sender_free
        sent = self.groups_sent
        super()._handover(when)
        ready = max([getattr(group, "unit_close", None) or group.closed] + [job.done for job in group.jobs])
        latest = max(when, ready + (group.bins + 64) / ql.SAMPLE_CYCLES)
        self.decisions.append((when, latest, free, free + self.owner_lag, group))
        if self.groups_sent > sent:
            if group.first.seq in self.holds:
                self.sender_free = when + self.holds[group.first.seq]
            self.durations[group.first.seq] = self.sender_free - when
            # a group that waits for the buffer is scaled after it comes back, so the unit may
            # hand it over, and the sender return it, this much later than the model
            if free > ready:
                latest = max(latest, free + self.owner_lag + (group.bins + 64) / ql.SAMPLE_CYCLES)
            self.owner_lag = latest - when


def outline(model):
    return [(kind, detail) for _, kind, detail in model.log if kind in ("take", "skip", "drop", "reset")]


def run(scene):
    """Run the scene at both ends of every bound and require the same outcome."""
    early = BenchModel(scene.holds, "early").run(scene.events)
    late = BenchModel(scene.holds, "late").run(scene.events)
    if [d["payload"] for d in early.datagrams] != [d["payload"] for d in late.datagrams]:
        raise ql.TimingError("datagrams depend on timing inside a bound")
    if early.bus_results() != late.bus_results():
        raise ql.TimingError("counters depend on timing inside a bound")
    if outline(early) != outline(late):
        raise ql.TimingError("takes, skips, drops or resets depend on timing inside a bound")
    for model in (early, late):
        for when, latest, free, free_latest, group in model.decisions:
            if free_latest > when - MARGIN and free < latest + MARGIN:
                raise ql.TimingError("group of line %d ready %.0f samples from the sender's release"
                                     % (group.first.seq, when - free))
    return early


# CASES
# Each case sets its own multilook and scale and leaves no group open.

FULL = 32767
SATURATED = [(4096, FULL, 1.25 * np.pi)]   # I and Q of the peak at -32,768 for S = 28


def looks_1_bins_1(s):
    s.setup(1, 0)
    s.line(words(8704, [(4 * 2100, FULL, 0.3)]))
    s.line(words(8704, [(100, 8000, 0.0), (6000, 300, 1.0)], noise=200, seed=1))


def looks_1_bins_2(s):
    s.setup(1, 1)
    s.line(words(8192, [(4096, FULL, 0.3)]))
    s.line(words(8192, [(0, 20000, 2.0)], noise=4000, seed=2))


def looks_1_bins_4(s):
    s.setup(1, 2)
    s.line(words(8704, [(8000, FULL, 0.3)]))
    s.line(words(8704, [(2000, 5000, 0.7)], noise=32767, seed=3))


def looks_1_bins_8(s):
    s.setup(1, 3)
    s.line(words(8700, [(3000, FULL, 0.3)]))
    s.line(words(3, [(0, FULL, 0.0)]), spacing=6500)
    s.line(words(8700, [(7000, 12000, 0.3)], noise=1000, seed=4))


def largest_looks(looks, bins_log2):
    """Design review Q1: every line saturates I and Q at the peak, back to back."""
    def case(s):
        s.setup(looks, bins_log2, shift=28, out_shift=20)
        for _ in range(looks):
            s.line(words(8192, SATURATED))
    return case


# OS = 0 gives the sums themselves and clamps the peak, OS = 1 rounds every odd sum up from a
# tie, and OS = 35 rounds the sums of saturated noise to 0 or 1.

def out_shift_0(s):
    s.setup(2, 0, out_shift=0)
    for seed in (5, 6):
        s.line(words(2048, [(1000, 300, 0.3)], noise=24, seed=seed), spacing=7000)


def out_shift_1(s):
    s.setup(1, 1, out_shift=1)
    s.line(words(2048, [(200, 2000, 0.3)], noise=200, seed=8), spacing=7000)


def out_shift_35(s):
    s.setup(3, 3, shift=16, out_shift=35)
    for seed in (9, 10, 11):
        s.line(words(8192, SATURATED, noise=32767, seed=seed))


def out_shift_clamp(s):
    s.setup(2, 1, out_shift=14)
    s.line(words(8192, [(4096, FULL, 0.3), (7000, 4000, 1.0)]))
    s.line(words(8192, [(4096, FULL, 2.3)], noise=8000, seed=7))


def single_bin(s):
    s.setup(1, 3, shift=24, out_shift=12)
    s.line(words(3, [(0, FULL, 0.0)]), spacing=6500)
    s.line(words(5, [(1, 20000, 1.0)]), spacing=6500)


def commit_page(s):
    """Design review Q2: a commit after the second of four looks moves the target 1,200 samples."""
    s.setup(4)
    for _ in range(2):
        s.line(words(8192, [(4096, 8000, 0.0)], noise=100, seed=12), spacing=9000, page=1, line_start=100)
    for _ in range(4):
        s.line(words(8192, [(4096 - 1200, 8000, 0.0)], noise=100, seed=13), spacing=9000, page=0,
               line_start=1300)


def setup_changes(s):
    s.setup(4, 1)
    base = words(8192, [(3000, 9000, 0.5)])
    for fields in (dict(), dict(trig_delay=5), dict(trig_delay=5, line_start=101)):
        for _ in range(2):
            s.line(base, spacing=9000, **fields)
    for _ in range(2):
        s.line(words(8000, [(3000, 9000, 0.5)]), spacing=9000, trig_delay=5, line_start=101)
    s.gap()


def reset_in_group(s):
    """Design review Q4: both lines are summed before the reset, and the PROC_RESET gap record
    and four lost sequence numbers follow it."""
    s.setup(4)
    s.line(words(8192, [(2000, 8000, 0.0)]), spacing=12000)
    s.line(words(8192, [(2000, 8000, 0.0)]), spacing=16000)
    s.read_counters()
    s.wait(100)
    s.reset()
    s.read_counters()
    s.gap(500)
    s.seq += 4
    for _ in range(4):
        s.line(words(8192, [(6000, 8000, 0.0)]), spacing=12000)


def gap(s):
    # the second gap record follows its line at once, before that line's line_done, and the
    # third finds no group open
    s.setup(4)
    s.line(words(4096, [(1000, 8000, 0.0)]), spacing=12000)
    s.gap(1000)
    s.line(words(4096, [(1100, 8000, 0.0)]), spacing=9000)
    s.line(words(4096, [(1200, 8000, 0.0)]))
    s.gap(9000)
    s.gap(1000)
    for _ in range(4):
        s.line(words(4096, [(1300, 8000, 0.0)]), spacing=7000)


def skip(s):
    # lines of 2,048 samples drained back to back, so lines 3, 4 and 6 of the run are skipped
    s.setup(2)
    for seed in range(14, 20):
        s.line(words(2048, [(1024, 8000, 0.0)], noise=50, seed=seed), spacing=2056)
    s.wait(20000)
    s.line(words(2048, [(1024, 8000, 0.0)]), spacing=7000)
    s.gap()


def settings(s):
    # a write of the value in force closes nothing, and the last change reaches the unit while
    # the group's only line is in decimation, so that line keeps S = 32
    s.setup(4)
    target = words(8192, [(5000, 8000, 0.0)])
    for _ in range(2):
        s.line(target, spacing=9000)
    s.write(ql.QL_MULTILOOK, 3)
    s.line(target, spacing=9000)
    s.write(ql.QL_SCALE, 12 << 8 | 32)
    s.line(target, spacing=9000)
    s.write(ql.QL_SCALE, 12 << 8 | 32)
    for _ in range(2):
        s.line(target, spacing=9000)
    s.line(target, spacing=1000)
    s.write(ql.QL_SCALE, 12 << 8 | 31, 8700)
    s.line(target, spacing=9000)
    s.gap()


def settings_undone(s):
    # a change of N that a second write undoes before the word crosses still closes the group
    # of two lines (reason 4), and the next four lines make a group of their own
    s.setup(4)
    target = words(8192, [(4000, 8000, 0.0)])
    for _ in range(2):
        s.line(target, spacing=9000)
    s.write(ql.QL_MULTILOOK, 3, 0)
    s.write(ql.QL_MULTILOOK, 4)
    for _ in range(4):
        s.line(target, spacing=9000)


def settings_in_engine(s):
    # B, N and OS change after the group has closed complete, while its last line is still in
    # the engine, so that line is summed and the group scaled with the values of its group
    s.setup(2, 0, out_shift=13)
    target = words(8192, [(3000, 8000, 0.0)], noise=300, seed=20)
    s.line(target, spacing=9000)
    s.line(target, spacing=11700)
    s.setup(3, 1, out_shift=15, settle=3000)
    for _ in range(3):
        s.line(target, spacing=9000)


def disable(s):
    # the enable is cleared while the second line is in decimation, the lines after it are not
    # taken, and the next enable opens a new group
    s.setup(4)
    s.line(words(8192, [(2500, 8000, 0.0)]), spacing=9000)
    s.line(words(8192, [(2600, 8000, 0.0)]), spacing=1000)
    s.write(ql.QL_CONTROL, 0, 8000)
    for _ in range(2):
        s.line(words(8192, [(2700, 8000, 0.0)]), spacing=9000)
    s.setup(2)
    s.write(ql.QL_CONTROL, 1)
    for _ in range(2):
        s.line(words(8192, [(2800, 8000, 0.0)]), spacing=9000)


def drop(s):
    # the sender keeps the first group's buffer for 22,000 samples, so the next two groups are
    # dropped and the fourth is sent with its own line alone
    s.setup(1)
    first = s.line(words(8192, [(1000, 8000, 0.0)]), spacing=9000)
    s.holds[first.seq] = 22000
    for address in (2000, 3000, 4000):
        s.line(words(8192, [(address, 8000, 0.0)]), spacing=9000)


def release_timing(s):
    # 2,176 output bins take 725 samples to scale. The first group's buffer comes back 100
    # samples after the second is ready, so that group waits for it and is sent. The second
    # group's comes back 600 samples after the third is decided, so the third is dropped.
    s.setup(1)
    spacing = 9000
    first = s.line(words(8704, [(1000, 8000, 0.0)]), spacing=spacing)
    second = s.line(words(8704, [(2000, 8000, 0.0)]), spacing=spacing)
    s.holds[first.seq] = spacing - 625
    s.holds[second.seq] = spacing + 600
    for address in (3000, 4000):
        s.line(words(8704, [(address, 8000, 0.0)]), spacing=spacing)


def disable_waiting(s):
    # the enable is cleared while the second line is in decimation, and its group then waits
    # for the first group's buffer, so idle must stay low until it is handed over
    s.setup(1)
    spacing = 9000
    first = s.line(words(8704, [(1500, 8000, 0.0)]), spacing=spacing)
    s.holds[first.seq] = spacing - 625
    s.line(words(8704, [(2500, 8000, 0.0)]), spacing=1000)
    s.write(ql.QL_CONTROL, 0, 20000)
    s.write(ql.QL_CONTROL, 1)
    s.line(words(8704, [(3500, 8000, 0.0)]), spacing=9000)


def reset_sender_busy(s):
    s.setup(1)
    first = s.line(words(8192, [(1500, 8000, 0.0)]), spacing=16000)
    s.holds[first.seq] = 20000
    s.reset()
    s.line(words(8192, [(2500, 8000, 0.0)]), spacing=20000)
    s.line(words(8192, [(3500, 8000, 0.0)]), spacing=9000)


def reset_in_flight(s):
    # one reset with a line in decimation, one with a line in the engine
    s.setup(1)
    s.line(words(8192, [(1500, 8000, 0.0)]), spacing=16000)
    s.line(words(8192, [(1600, 8000, 0.0)]), spacing=4000)
    s.reset()
    s.gap(4500)
    s.line(words(8192, [(1700, 8000, 0.0)]), spacing=12000)
    s.line(words(8192, [(1800, 8000, 0.0)]), spacing=12000)
    s.reset()
    s.gap(1000)
    s.line(words(8192, [(1900, 8000, 0.0)]), spacing=9000)


def header_fields(s):
    # flags are ORed, an EMPTY line adds no power, and the sequence number wraps
    s.setup(3, 1, out_shift=13)
    s.seq = 0xFFFFFFFE
    fields = dict(page=0, line_start=0x89ABCDEF, trig_delay=-3 & 0x3F)
    s.line(words(8704, [(4096, 8000, 0.0)]), spacing=9000, flags=0x0012, trig_time=0xFFFFFFF0, **fields)
    s.line([0] * 8704, spacing=9000, flags=EMPTY, **fields)
    s.line(words(8704, [(4096, 8000, 0.7)]), spacing=9000, flags=0x8000, **fields)


# TWO LINES WAITING
# The first line of each pair gives its line_done 16 samples after its last payload word, so the
# next line is taken, and a gap record after a line of one sample arrives, before it.

def queue_reasons(s):
    s.setup(4)
    long_line = words(8192, [(3000, 8000, 0.0)], noise=100, seed=21)
    short = words(1, [(0, 20000, 0.5)])

    # settings change after the long line, gap after the short one
    s.line(long_line, spacing=1000, late_done=True)
    s.write(ql.QL_SCALE, 13 << 8 | model_tests.SHIFT, 7200)
    s.line(short)
    s.gap(12000)

    # enable cleared and set again after the long line, gap after the short one
    s.line(long_line, spacing=1000, late_done=True)
    s.write(ql.QL_CONTROL, 0, 500)
    s.write(ql.QL_CONTROL, 1, 6700)
    s.line(short)
    s.gap(12000)

    # the short line's setup closes the long line's group, gap after the short one
    s.line(long_line, late_done=True)
    s.line(short)
    s.gap(12000)


def queue_boundaries(s):
    s.setup(4)
    long_line = words(8192, [(3500, 8000, 0.0)], noise=100, seed=22)
    short = words(1, [(0, 20000, 1.5)])

    # nothing after the first short line, gap after the second, one group
    s.line(short, late_done=True)
    s.line(short)
    s.gap(12000)

    # gap after the first short line and nothing after the second, which opens a group of four
    s.line(short, late_done=True)
    s.gap(4)
    for _ in range(4):
        s.line(short, spacing=7000)
    s.gap(5000)

    # settings change after the first long line and nothing after the second, which opens a group
    s.line(long_line, spacing=1000, late_done=True)
    s.write(ql.QL_SCALE, 15 << 8 | model_tests.SHIFT, 7200)
    for _ in range(2):
        s.line(long_line, spacing=9000)
    s.gap()


CASES = [("looks_1_bins_1", looks_1_bins_1), ("looks_1_bins_2", looks_1_bins_2),
         ("looks_1_bins_4", looks_1_bins_4), ("looks_1_bins_8", looks_1_bins_8)]
CASES += [("full_scale_%dx%d" % (looks, 1 << bins_log2), largest_looks(looks, bins_log2))
          for looks, bins_log2 in model_tests.LARGEST]
CASES += [("out_shift_0", out_shift_0), ("out_shift_1", out_shift_1), ("out_shift_35", out_shift_35),
          ("out_shift_clamp", out_shift_clamp), ("single_bin", single_bin), ("commit_page", commit_page),
          ("setup_changes", setup_changes), ("reset_in_group", reset_in_group), ("gap", gap), ("skip", skip),
          ("settings", settings), ("settings_undone", settings_undone),
          ("settings_in_engine", settings_in_engine), ("disable", disable), ("drop", drop), ("release_timing", release_timing),
          ("disable_waiting", disable_waiting),
          ("reset_sender_busy", reset_sender_busy),
          ("reset_in_flight", reset_in_flight), ("queue_reasons", queue_reasons),
          ("queue_boundaries", queue_boundaries), ("header_fields", header_fields)]
HOLD_CASES = {"drop": 24000, "release_timing": 20000, "reset_sender_busy": 24000}    # cases whose sender keeps a buffer long


def schedule(names=None):
    """The cases in order, or those named."""
    s = Scene()
    s.write(ql.QL_CONTROL, 1, 0)
    s.setup(1)
    for name, case in CASES:
        if names is None or name in names:
            s.begin(name)
            case(s)
            s.end(HOLD_CASES.get(name, 16000))
    return s
