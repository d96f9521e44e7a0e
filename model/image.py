"""Reference model of the receive image: registers, pulse table, buffers, sequencer and records.

Model(events, xi, xq, timing, variant).run() returns the records the recorder link must
carry and the outcome of every register access. Times are sample numbers of the scene
(reference periods from its start), so the image constant D is taken as zero.

Where hardware timing is only bounded (drain, clean phase measurement, fault detection,
realignment, commit and apply latency, start-up and recovery), the model carries the
bound. A scene whose outcome depends on a point inside a bound raises SceneError.
Fault and apply latencies are handled by running the model twice, at the early
("wide") and the late ("narrow") ends, and comparing what the testbench compares.
"""

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from . import arith
from .arith import CondCoef
from .gate import CHIP_ELEMS, ELEMENTS, GateScheduler, PageConfig, Pulse
from . import resets

BUFFERS = 4
MAX_ACCUM = 3
PULSES = 32
LINE_MAX = 8192
SNAP_DEPTH = 512
ADC_LATENCY_MAX = 19           # D - 5 for D = 24
INF = float("inf")
FE_ACCESS_MAX = 4              # front-end register access, 15 eth_clk cycles from request to answer
FE_BASE = 0x000200
FE_STRIDE = 0x40

OK, BUSY, NOT_READY, DECODE, RANGE = 0, 1, 2, 3, 4

FLAG_CHIP = (16, 17, 18)
FLAG_COND_CHANGE = 19
FLAG_SATURATED = 20
FLAG_LATE_OPEN = 21
FLAG_OVERLAP = 22
FLAG_SKIPPED = 23
FLAG_EMPTY = 24

GAP_NO_BUFFER = 1
GAP_TABLE_FULL = 2
GAP_REFERENCE_LOSS = 3
GAP_PROC_RESET = 4
GAP_DISABLED = 5

# Bounds on hardware timing, in samples. A scene can override any of them.
TIMING = dict(
    startup_max=8000,        # first trigger that can resume processing after power-up
    recovery_min=3000,       # resume possible from this long after the reference returns
    recovery_max=12000,      # resume certain by this long after the reference returns
    fco_detect_max=64,       # frame-lock loss seen and the chip taken out
    realign_max=2400,        # chip back in after its frame lane recovers or a slip is seen
    slip_lookback=1100,      # a slip flags lines fed since the last clean phase measurement
    slip_detect_max=64,      # slip seen by the frame-count check
    apply_max=256,           # COND_APPLY acts within this many samples
    commit_max=256,          # COMMIT pending at most this long
    control_max=256,         # CONTROL and TRIG_DELAY reach the processing domain
    ready_wait=2100,         # line complete to clean phase measurement of every chip
    drain_slack=1.05,        # link rate against one word per sample
    drain_margin=64,         # recorder crossing and framing
    bus_margin=64,           # a register access completes within this
    edge_margin=16,          # guard around any uncertain instant
    reset_resume_min=100,    # CONTROL reset cleared to the earliest resume token
    reset_resume_max=1200,   # CONTROL reset cleared to the latest resume token
    reset_clear_max=3200,    # CONTROL reset cleared to every buffer clear and chips aligned
    adc_restart_max=6000,    # ADC domain released to frame lane back, training included
    sclk_dead=61,            # 2 us without a bit clock resets the ADC domain, 2 us with it releases it
)

ID_VALUE = 0x53415231
VERSION_VALUE = 0x00010000


class SceneError(Exception):
    """The scene breaks a rule that makes its outcome certain."""

    def __init__(self, message, trigger=None):
        super().__init__(message)
        self.trigger = trigger         # trigger sample of the pulse at fault, where there is one


@dataclass
class SeqInfo:
    seq: int
    trig: int
    fate: object = None      # line, empty, nobuf, table_full, disabled, down, reset_gap
    pulse: object = None
    epoch: int = 0


@dataclass
class Unit:
    kind: str                # 'L' or 'G'
    first: int
    count: int = 1
    reason: int = 0
    pulse: object = None
    epoch: int = 0
    ready: tuple = (0, 0)
    start: tuple = (0, 0)
    end: tuple = (0, 0)
    words: int = 0


@dataclass
class Record:
    kind: str                # 'L' or 'G'
    mode: str                # 'full' or 'header'
    words: list
    info: dict = field(default_factory=dict)

    @property
    def header_len(self):
        return 8 if self.kind == "L" else 4

    def line(self):
        return " ".join([self.kind, self.mode] + ["%08x" % w for w in self.words])


def parse_chip(value):
    if isinstance(value, int):
        return value
    return "abc".index(str(value).lower()[-1])


class Model:

    def __init__(self, events, xi, xq, timing=None, variant="wide"):
        self.events = [list(e) for e in events]
        self.xi = np.asarray(xi, np.int64)
        self.xq = np.asarray(xq, np.int64)
        self.samples = self.xi.shape[1]
        self.timing = dict(TIMING)
        self.timing.update(timing or {})
        self.variant = variant
        self._init_state()
        self._init_faults()
        self.records_before = []          # records of the image before an Ethernet reset
        self.units_before = []            # and their units
        self.cut_places = {}              # event index: records sent before a reset's cut record

    # STATE

    def _init_state(self):
        self.cond = [CondCoef() for _ in range(ELEMENTS)]
        self.pages = [PageConfig(), PageConfig()]
        self.shadows = [PageConfig(), PageConfig()]
        self.globals = {0x00C: 0, 0x01C: 0x80000040, 0x020: 0, 0x028: 0, 0x030: 0,
                        0x034: 0, 0x040: 0x0200, 0x044: 0x5A520001, 0x048: 0xC0A80164,
                        0x04C: 0x5A52}
        self.fe_ctrl = [0x2, 0x2, 0x2]
        self.current_page = 0
        self.commits = []                 # (sample, old page, new page) of accepted commits
        self.control_changes = []         # samples of CONTROL bit 8 or TRIG_DELAY changes
        self.accept = False
        self.trig_delay = 0
        self.seqs = []
        self.units = []
        self.unit_of = {}
        self.chain_next = 0
        self.epoch = 0
        self.down = ("startup", 0, 0)     # (kind, earliest and latest sample processing may restart)
        self.recorded_at_down = 0
        self.gate = GateScheduler()
        self.table = []
        self.buffers = [None] * BUFFERS
        self.lines = []                   # pulses that took a buffer, this epoch
        self.applies = []                 # (sample, coefficients of every element)
        self.restarts = []                # (sample, coefficients) at each resume
        self.outages = []                 # (start, restart) with no samples
        self.table_full_count = 0
        self.nobuf_count = 0
        self.bus = []                     # (event index, data, status)
        self.clear_until = -INF           # buffers clearing after a reset until then
        self.snap_arm = None              # armed snapshot waiting for its trigger
        self.snap_arms = 0
        self.snapshots = []               # completed snapshots in arm order, each with its start sample
        self.snap_restarts = []           # arms cut short by a later arm
        self.alloc_log = []
        self.heap = []
        self.counter = 0

    def _init_faults(self):
        t = self.timing
        self.faults = []
        for sample, kind, *args in self.events:
            if kind == "fco_loss":
                chip, duration = parse_chip(args[0]), int(args[1])
                wide = dict(flag=sample, stop=sample, rejoin=sample + duration + t["realign_max"])
                narrow = dict(flag=sample + t["fco_detect_max"], stop=sample + t["fco_detect_max"],
                              rejoin=sample + duration)
            elif kind == "slip":
                chip = parse_chip(args[0])
                wide = dict(flag=sample - t["slip_lookback"], stop=sample,
                            rejoin=sample + t["slip_detect_max"] + t["realign_max"])
                narrow = dict(flag=sample, stop=sample + t["slip_detect_max"],
                              rejoin=sample + t["slip_detect_max"])
            elif kind == "sclk_stop":
                chip = parse_chip(args[0])
                wide, narrow = sclk_fault_bounds(t, sample, int(args[1]))
            elif kind == "reset" and args[0].startswith("adc_"):
                chip = parse_chip(args[0])
                wide, narrow = resets.adc_fault_bounds(t, sample, int(args[1]))
            elif kind == "wr" and self._host_training(sample, *args[:2]):
                chip = (int(args[0]) - FE_BASE) // FE_STRIDE
                wide, narrow = train_fault_bounds(t, sample)
            else:
                continue
            chosen = wide if self.variant == "wide" else narrow
            self.faults.append(dict(kind=kind, chip=chip, sample=sample,
                                    band=(wide["flag"], wide["rejoin"]),
                                    out=(narrow["stop"], narrow["rejoin"]), **chosen))

    # EVENT LOOP

    def _push(self, time, order, kind, payload):
        self.counter += 1
        heapq.heappush(self.heap, (time, order, self.counter, kind, payload))

    def run(self):
        # Quick-look accesses are answered by model.quicklook; they only take bus time here.
        order = dict(trig=0, ref_loss=2, reset=2, wr=3, rd=3, fco_loss=5, slip=5, sclk_stop=5, end=6,
                     first=6, cut=6, training=6, ql_wr=3, ql_rd=3, ql_spectrum=3)
        last = -1
        for index, event in enumerate(self.events):
            sample, kind = event[0], event[1]
            if sample < last:
                raise SceneError("events out of order at sample %d" % sample)
            last = sample
            if kind not in order:
                raise SceneError("unknown event %r" % kind)
            self._push(sample, order[kind], kind, (index, event))
        self._check_bus_spacing()

        self.end_sample = None
        while self.heap:
            time, _, _, kind, payload = heapq.heappop(self.heap)
            self.now = time
            if kind == "trig":
                self._trigger(time)
            elif kind == "alloc":
                self._allocate(time, payload)
            elif kind in ("wr", "rd"):
                self._bus(time, *payload)
            elif kind == "ref_loss":
                self._reference_loss(time, int(payload[1][2]))
            elif kind == "reset":
                resets.domain_reset(self, time, *payload[1][2:], index=payload[0])
            elif kind in ("first", "cut"):
                resets.first_access(self, time, *payload)
            elif kind == "end":
                self.end_sample = time
        self._finish()
        return self

    def _check_bus_spacing(self):
        bus = [e[0] for e in self.events if e[1] in ("wr", "rd", "ql_wr", "ql_rd", "ql_spectrum")]
        bus += resets.bus_samples(self.events)
        bus.sort()
        for a, b in zip(bus, bus[1:]):
            if b - a < self.timing["bus_margin"]:
                raise SceneError("bus events at %d and %d closer than %d samples"
                                 % (a, b, self.timing["bus_margin"]))

    # TRIGGERS

    def _trigger(self, m):
        t = self.timing
        seq = len(self.seqs)
        info = SeqInfo(seq, m, epoch=self.epoch)
        self.seqs.append(info)
        if self.snap_arm is not None:
            self._snap_start(m)

        # bands around commits and control changes
        for sample, _, _ in self.commits:
            if sample - t["edge_margin"] <= m <= sample + t["commit_max"]:
                raise SceneError("trigger %d inside the commit band of %d" % (m, sample))
        for sample in self.control_changes:
            if sample - t["edge_margin"] <= m <= sample + t["control_max"]:
                raise SceneError("trigger %d inside the control band of %d" % (m, sample))

        # processing down: start-up or reference loss
        if self.down is not None:
            kind, back, back_late = self.down
            if kind == "startup":
                if m < back + t["startup_max"]:
                    raise SceneError("trigger %d before startup_max" % m)
            else:
                low, high = ((t["recovery_min"], t["recovery_max"]) if kind == "loss"
                             else (t["reset_resume_min"], t["reset_resume_max"]))
                if m < back + low:
                    info.fate = "down"
                    return
                if m <= back_late + high:
                    raise SceneError("trigger %d inside the recovery band" % m)
            self._resume(m, seq)
            return

        # pulse table, whose TABLE_FULL takes precedence over CONTROL bit 8
        certain = maybe = 0
        for p in list(self.table):
            early, late = self._exit_bounds(p)
            if early > m:
                certain += 1
            elif late + t["edge_margin"] >= m:
                maybe += 1
            else:
                self.table.remove(p)
        if certain >= PULSES:
            info.fate = "table_full"
            self.table_full_count += 1
            return
        if certain + maybe >= PULSES:
            raise SceneError("pulse table may or may not be full at trigger %d" % m)
        if not self.accept:
            info.fate = "disabled"
            return

        page = self.current_page
        pulse = Pulse(seq, m, m + self.trig_delay, page, self.shadows[page])
        self.gate.add(pulse)
        info.pulse = pulse
        self.table.append(pulse)
        if pulse.first_open is not None and pulse.first_open < self.clear_until + t["edge_margin"]:
            raise SceneError("line %d opens at %d before the buffers are certainly clear"
                             % (seq, pulse.first_open), trigger=m)
        if pulse.first_open is None:
            info.fate = "empty"
        else:
            self._push(pulse.first_open, 1, "alloc", (self.epoch, pulse))

    def _resume(self, m, seq):
        kind = self.down[0]
        first = self.recorded_at_down
        for info in self.seqs[first:seq + 1]:
            info.fate = "reset_gap"
        reason = GAP_REFERENCE_LOSS if kind == "loss" else GAP_PROC_RESET
        unit = Unit("G", first, seq + 1 - first, reason, epoch=self.epoch)
        unit.ready = (m, m + self.timing["bus_margin"])
        unit.start = unit.ready
        unit.words = 5
        self._set_end(unit)
        self.units.append(unit)
        for s in range(first, seq + 1):
            self.unit_of[s] = unit
        self.chain_next = seq + 1
        self.down = None
        self.restarts.append((m, [c.copy() for c in self.cond]))

    # ALLOCATION

    def _allocate(self, t, payload):
        epoch, pulse = payload
        if epoch != self.epoch:
            return
        info = self.seqs[pulse.seq]
        after = sum(1 for p in self.lines if p.complete > t)
        before = sum(1 for p in self.lines if p.complete >= t)
        if (after < MAX_ACCUM) != (before < MAX_ACCUM):
            raise SceneError("line %d opens on the sample another line completes" % pulse.seq,
                             trigger=pulse.entry)
        if after >= MAX_ACCUM:
            info.fate = "nobuf"
            self.nobuf_count += 1
            return

        self._extend()
        free, unsure = [], 0
        for slot, held in enumerate(self.buffers):
            if held is None:
                free.append(slot)
                continue
            early, late = self._free_bounds(held)
            if late < t:
                self.buffers[slot] = None
                free.append(slot)
            elif early <= t:
                unsure += 1
        if free:
            held = sum(1 for p in self.buffers if p is not None and p.complete <= t)
            self.alloc_log.append(dict(time=t, seq=pulse.seq, accumulating=after + 1,
                                       complete_held=held))
            self.buffers[free[0]] = pulse
            pulse.alloc = t
            pulse.buffer = free[0]
            info.fate = "line"
            self.lines.append(pulse)
        elif unsure == 0:
            info.fate = "nobuf"
            self.nobuf_count += 1
        else:
            raise SceneError("line %d opens at %d while a buffer may or may not be free"
                             % (pulse.seq, t), trigger=pulse.entry)

    def _free_bounds(self, pulse):
        if pulse.complete > self.now:
            return INF, INF
        unit = self.unit_of.get(pulse.seq)
        if unit is None:
            return INF, INF
        return unit.end[0] + 3, unit.end[1]

    def _exit_bounds(self, pulse):
        self._extend()
        unit = self.unit_of.get(pulse.seq)
        if unit is None:
            return INF, INF
        leave = pulse.leave_all
        return max(unit.start[0], leave), max(unit.end[1], leave)

    # SEQUENCER

    def _ready(self, pulse):
        t = self.timing
        complete = pulse.complete
        late = complete + t["ready_wait"]
        for fault in self.faults:
            low, high = fault["band"]
            if low <= late and high >= complete:
                late = max(late, high + t["ready_wait"])
        return complete, late

    def _set_end(self, unit):
        t = self.timing
        unit.end = (unit.start[0] + unit.words,
                    unit.start[1] + math.ceil(t["drain_slack"] * unit.words) + t["drain_margin"])

    def _extend(self):
        t = self.timing
        while self.chain_next < len(self.seqs):
            info = self.seqs[self.chain_next]
            if info.fate is None or info.fate == "down":
                return
            prev = self.units[-1] if self.units and self.units[-1].epoch == info.epoch else None
            seq = info.seq

            if info.fate in ("table_full", "disabled"):
                reason = GAP_TABLE_FULL if info.fate == "table_full" else GAP_DISABLED
                if (prev is not None and prev.kind == "G" and prev.reason == reason
                        and prev.first + prev.count == seq):
                    if info.trig < prev.start[0] - t["edge_margin"]:
                        prev.count += 1
                        self.unit_of[seq] = prev
                        self.chain_next += 1
                        continue
                    if info.trig <= prev.start[1] + t["edge_margin"]:
                        raise SceneError("trigger %d may or may not join the gap record of %d"
                                         % (info.trig, prev.first))
                unit = Unit("G", seq, 1, reason, epoch=info.epoch, words=5)
                unit.ready = (info.trig, info.trig + t["bus_margin"])
            elif info.fate == "nobuf":
                unit = Unit("G", seq, 1, GAP_NO_BUFFER, pulse=info.pulse, epoch=info.epoch, words=5)
                unit.ready = self._ready(info.pulse)
            elif info.fate in ("line", "empty"):
                pulse = info.pulse
                unit = Unit("L", seq, 1, pulse=pulse, epoch=info.epoch,
                            words=8 + pulse.cfg.line_samples + 1)
                unit.ready = self._ready(pulse)
            else:
                raise SceneError("sequence %d has fate %r in the chain" % (seq, info.fate))

            if prev is None:
                unit.start = unit.ready
            else:
                unit.start = (max(unit.ready[0], prev.end[0]), max(unit.ready[1], prev.end[1]))
            self._set_end(unit)
            self.units.append(unit)
            self.unit_of[seq] = unit
            self.chain_next += 1

    # REFERENCE LOSS

    def _reference_loss(self, s, duration):
        t = self.timing
        restart = s + duration + (t["recovery_min"] if self.variant == "wide" else t["recovery_max"])
        self._stop_processing(s, ("loss", s + duration, s + duration), restart)

    def _stop_processing(self, s, down, restart, recorded=None):
        """Processing domain reset at s. With recorded given, the record of that sequence
        number is cut off on the link and every earlier one has been sent."""
        if self.down is not None:
            raise SceneError("processing reset at %d while processing is down" % s)
        if self._snap_running(s):
            raise SceneError("processing reset at %d while a snapshot is armed or running" % s)
        self._extend()
        if recorded is None:
            recorded = self._recorded_before(s, s)
        if recorded > self.chain_next:
            raise SceneError("processing reset at %d before sequence %d has a record"
                             % (s, self.chain_next))
        self.units = [u for u in self.units if u.epoch != self.epoch or u.first < recorded]
        for seq in list(self.unit_of):
            if seq >= recorded:
                del self.unit_of[seq]
        for info in self.seqs[recorded:]:
            info.fate = "down"
        self.recorded_at_down = recorded
        self.chain_next = recorded
        self.epoch += 1
        self.down = down
        self.outages.append((s, restart))
        self.gate.reset()
        self.table = []
        self.buffers = [None] * BUFFERS
        self.lines = []
        self.table_full_count = 0
        self.nobuf_count = 0

    def _recorded_before(self, s, late):
        """First sequence number whose record cannot have started by a reset between s and late."""
        t = self.timing
        for unit in self.units:
            if unit.epoch != self.epoch or unit.end[1] + t["edge_margin"] < s:
                continue
            if unit.start[0] > late + t["edge_margin"]:
                return unit.first
            raise SceneError("processing reset at %d while record %d may be in the drain"
                             % (s, unit.first))
        return self.chain_next

    # REGISTER BUS

    def _bus(self, s, index, event):
        kind = event[1]
        address = int(event[2])
        if kind == "wr":
            status = self._write(s, address, int(event[3]) & 0xFFFFFFFF)
            self.bus.append((index, int(event[3]) & 0xFFFFFFFF, status))
        else:
            data, status = self._read(s, address)
            self.bus.append((index, data, status))

    def _page_of(self, address):
        if 0x002000 <= address < 0x002800:
            page, offset = divmod(address - 0x002000, 0x400)
            if offset in (0x000, 0x004, 0x008, 0x00C):
                return page, ("line", offset)
            if 0x100 <= offset < 0x100 + 0x10 * ELEMENTS:
                element, field_offset = divmod(offset - 0x100, 0x10)
                return page, ("elem", element, field_offset)
            return None
        if 0x010000 <= address < 0x010000 + 0x800 * 2 * ELEMENTS:
            table, offset = divmod(address - 0x010000, 0x800)
            element, page = divmod(table, 2)
            return page, ("table", element, offset // 4)
        return None

    def _page_busy(self, s, page):
        """BUSY, OK, or None when it depends on timing."""
        t = self.timing
        busy_certain = False
        busy_maybe = False
        if self.commits:
            sample, old, new = self.commits[-1]
            if s < sample + t["commit_max"]:
                if page == new:
                    busy_certain = True
                else:
                    busy_maybe = True
            elif page == new:
                busy_certain = True
        elif page == self.current_page:
            busy_certain = True

        # pulses of the page in the table
        for p in self.table:
            if p.page != page:
                continue
            if p.entry > s + t["bus_margin"]:
                continue
            early, late = self._exit_bounds(p)
            if p.entry < s - t["edge_margin"] and early > s + t["bus_margin"]:
                busy_certain = True
            elif late + t["edge_margin"] >= s:
                busy_maybe = True
        if busy_certain:
            return BUSY
        if busy_maybe:
            return None
        return OK

    def _write(self, s, address, data):
        t = self.timing
        if address & 3 or address >= 1 << 24:
            return DECODE

        # pages and weight tables
        target = self._page_of(address)
        if target is not None:
            page, where = target
            status = self._page_busy(s, page)
            if status is None:
                raise SceneError("write to page %d at %d may or may not be BUSY" % (page, s))
            if status == BUSY:
                return BUSY
            cfg = self.pages[page]
            if where[0] == "line":
                name = {0x000: "line_start", 0x004: "line_samples", 0x008: "line_span",
                        0x00C: "elem_enable"}[where[1]]
                mask = {0x000: 0xFFFFF, 0x004: 0x3FFF, 0x008: 0xFFFFF, 0x00C: 0xFFF}[where[1]]
                setattr(cfg, name, data & mask)
            elif where[0] == "elem":
                _, element, offset = where
                name, mask = {0x0: ("win_open", 0xFFFFF), 0x4: ("win_close", 0xFFFFF),
                              0x8: ("wt_start", 0xFFFFFF), 0xC: ("wt_step", 0xFFFFFF)}[offset]
                getattr(cfg, name)[element] = data & mask
            else:
                _, element, entry = where
                cfg.tables[element, entry] = (arith.signed(data >> 16, 16), arith.signed(data, 16))
            return OK

        # conditioning coefficients
        if 0x001000 <= address < 0x001000 + 0x40 * ELEMENTS:
            element, offset = divmod(address - 0x001000, 0x40)
            coef = self.cond[element]
            if offset == 0x00:
                coef.dc_i, coef.dc_q = arith.signed(data >> 16, 14), arith.signed(data, 14)
            elif offset == 0x04:
                coef.bal_g, coef.bal_p = arith.signed(data >> 16, 16), arith.signed(data, 16)
            elif 0x08 <= offset < 0x08 + 4 * arith.EQ_TAPS:
                k = (offset - 0x08) // 4
                coef.eq_re[k], coef.eq_im[k] = arith.signed(data >> 16, 16), arith.signed(data, 16)
            else:
                return DECODE
            return OK

        # global registers
        if address in (0x000, 0x004, 0x008, 0x014, 0x018, 0x038):
            return DECODE
        if address == 0x00C:
            if data & 0x1F:
                raise SceneError("domain resets through CONTROL are not modelled")
            if (data >> 8 & 1) != self.accept:
                self._control_change(s)
            self.accept = bool(data >> 8 & 1)
            self.globals[0x00C] = data & 0x11F
            return OK
        if address == 0x010:
            return self._commit(s) if data & 1 else OK
        if address == 0x024:
            if data & 1:
                if self.down is not None and (self.down[0] != "startup"
                                              or s < self.down[1] + t["startup_max"]):
                    raise SceneError("COND_APPLY at %d while processing may be down" % s)
                delay = 0 if self.variant == "wide" else t["apply_max"]
                self.applies.append((s + delay, [c.copy() for c in self.cond]))
            return OK
        if address == 0x028:
            value = arith.signed(data, 6)
            if value != self.trig_delay:
                self._control_change(s)
            self.trig_delay = value
            self.globals[0x028] = data & 0x3F
            return OK
        if address == 0x020 and data > ADC_LATENCY_MAX:
            return RANGE
        if address == 0x030:
            self.globals[0x030] = data & 0x2
            if data & 1:
                self._snap_arm(s, data >> 1 & 1)
            return OK
        masks = {0x01C: 0x800000FF, 0x020: 0x3F, 0x034: 0xFFFFF, 0x040: 0xFFFF,
                 0x044: 0xFFFFFFFF, 0x048: 0xFFFFFFFF, 0x04C: 0xFFFF}
        if address in masks:
            self.globals[address] = data & masks[address]
            return OK

        # processing status and front end
        if 0x000100 <= address < 0x000200:
            return DECODE
        if 0x000200 <= address < 0x000200 + 0x40 * 3:
            chip, offset = divmod(address - 0x000200, 0x40)
            if offset == 0x00:
                if data & 1:
                    # a training while the domain runs is a chip fault of its own (train_fault_bounds)
                    domain = self._adc_domain(s, chip)
                    if domain == "held":
                        return NOT_READY
                    if domain != "running":
                        raise SceneError("lane training by the host at %d is modelled only while the "
                                         "domain is held by a bit-clock stop or certainly running" % s)
                self.fe_ctrl[chip] = data & 0x2
                return OK
            if offset == 0x30:
                raise SceneError("ADC SPI commands are not modelled")
            return DECODE
        if address >= 0x200000 and address < 0x200200:
            raise SceneError("flash commands are not modelled")
        return DECODE

    def _host_training(self, s, address, data):
        """True for an FE_CTRL write that starts a training while the chip's domain runs."""
        chip, offset = divmod(int(address) - FE_BASE, FE_STRIDE)
        if not (0 <= chip < 3 and offset == 0x00 and int(data) & 1):
            return False
        return self._adc_domain(s, chip) == "running"

    def _adc_domain(self, s, chip):
        """'held' or 'running' where the chip's ADC domain at s is certain, else None."""
        t = self.timing
        if s < t["startup_max"]:
            return None
        for sample, kind, *args in self.events:
            if sample > s + t["edge_margin"]:
                break
            if kind == "reset" and args[0] == "adc_" + "abc"[chip]:
                wide, _ = resets.adc_fault_bounds(t, sample, int(args[1]))
                if s < wide["rejoin"] + t["edge_margin"]:
                    return None
                continue
            if kind == "ref_loss" or (kind == "reset" and args[0] == "eth"):
                return None
            if kind == "sclk_stop" and parse_chip(args[0]) == chip:
                low, high = sclk_hold_bounds(t, sample, int(args[1]))
                if low <= s <= high:
                    return "held"
                wide, _ = sclk_fault_bounds(t, sample, int(args[1]))
                if s < wide["rejoin"] + t["edge_margin"]:
                    return None
        return "running"

    def _settled_chip(self, s, chip):
        """Raise unless training done and frame lock of the chip are certain at s, which they are
        after start-up and outside the bands of the chip's faults."""
        t = self.timing
        margin = t["edge_margin"]
        uncertain = s < t["startup_max"]
        uncertain |= any(e[0] < s and (e[1] in ("ref_loss", "sclk_stop") or e[1:3] == ["reset", "eth"])
                         for e in self.events)
        uncertain |= any(f["chip"] == chip and f["band"][0] - margin <= s <= f["band"][1] + margin
                         for f in self.faults)
        if uncertain:
            raise SceneError("front-end status of chip %s at %d cannot be predicted" % ("abc"[chip], s))

    def _control_change(self, s):
        t = self.timing
        for info in self.seqs:
            if s - t["edge_margin"] <= info.trig <= s + t["control_max"]:
                raise SceneError("CONTROL or TRIG_DELAY change at %d beside trigger %d"
                                 % (s, info.trig))
        self.control_changes.append(s)

    def _commit(self, s):
        t = self.timing
        if self.down is not None and self.down[0] != "startup":
            raise SceneError("COMMIT at %d while processing is down" % s)
        if self.down is not None and s < self.down[1] + t["startup_max"]:
            raise SceneError("COMMIT at %d before startup_max" % s)
        if self.commits and s < self.commits[-1][0] + t["commit_max"]:
            raise SceneError("COMMIT at %d while the previous one may be pending" % s)
        inactive = 1 - self.current_page
        busy = maybe = False
        for p in self.table:
            if p.page != inactive or p.entry > s + t["bus_margin"]:
                continue
            early, late = self._exit_bounds(p)
            if p.entry < s - t["edge_margin"] and early > s + t["bus_margin"]:
                busy = True
            elif late + t["edge_margin"] >= s:
                maybe = True
        if busy:
            return BUSY
        if maybe:
            raise SceneError("COMMIT at %d while page %d may be in use" % (s, inactive))
        cfg = self.pages[inactive]
        if not 1 <= cfg.line_samples <= LINE_MAX:
            raise SceneError("COMMIT of page %d with LINE_SAMPLES %d" % (inactive, cfg.line_samples))
        for info in self.seqs:
            if s - t["edge_margin"] <= info.trig <= s + t["commit_max"]:
                raise SceneError("COMMIT at %d beside trigger %d" % (s, info.trig))
        self.shadows[inactive] = cfg.copy()
        self.commits.append((s, self.current_page, inactive))
        self.current_page = inactive
        return OK

    def _read(self, s, address):
        t = self.timing
        if address & 3:
            return 0, DECODE
        if self._page_of(address) is not None:
            page, where = self._page_of(address)
            if where[0] == "table":
                return 0, DECODE
            cfg = self.pages[page]
            if where[0] == "line":
                name = {0x000: "line_start", 0x004: "line_samples", 0x008: "line_span",
                        0x00C: "elem_enable"}[where[1]]
                return getattr(cfg, name), OK
            _, element, offset = where
            name = {0x0: "win_open", 0x4: "win_close", 0x8: "wt_start", 0xC: "wt_step"}[offset]
            return getattr(cfg, name)[element], OK
        if 0x001000 <= address < 0x001000 + 0x40 * ELEMENTS:
            element, offset = divmod(address - 0x001000, 0x40)
            coef = self.cond[element]
            if offset == 0x00:
                return (coef.dc_i & 0x3FFF) << 16 | (coef.dc_q & 0x3FFF), OK
            if offset == 0x04:
                return arith.pack_iq(coef.bal_g, coef.bal_p), OK
            if 0x08 <= offset < 0x08 + 4 * arith.EQ_TAPS:
                k = (offset - 0x08) // 4
                return arith.pack_iq(coef.eq_re[k], coef.eq_im[k]), OK
            return 0, DECODE
        if address == 0x000:
            return ID_VALUE, OK
        if address == 0x004:
            return VERSION_VALUE, OK
        if address in (0x010, 0x024):
            return 0, OK
        if address == 0x014:
            for info in self.seqs:
                if abs(info.trig - s) <= t["bus_margin"]:
                    raise SceneError("TRIG_COUNT read at %d beside trigger %d" % (s, info.trig))
            return sum(1 for info in self.seqs if info.trig < s), OK
        if address == 0x018:
            return self._recorded_count(s), OK
        if address == 0x01C:
            raise SceneError("ALIGN_ANCHOR is set by the first measurement and cannot be predicted")
        if address in self.globals:
            return self.globals[address], OK
        if address == 0x038:
            return self._snap_status(s), OK
        if address == 0x008:
            return self._status(s), OK
        if 0x000100 <= address < 0x000200:
            return self._proc_status(s, address)
        if 0x000200 <= address < 0x000200 + 0x40 * 3:
            chip, offset = divmod(address - 0x000200, 0x40)
            if offset == 0x00:
                return self.fe_ctrl[chip], OK
            if offset == 0x04 or 0x08 <= offset < 0x2C:
                self._settled_chip(s, chip)
                return (0x3 if offset == 0x04 else 0), OK
            if offset == 0x34:
                raise SceneError("front-end status cannot be predicted")
            return 0, (OK if offset == 0x30 else DECODE)
        if 0x100000 <= address < 0x100000 + 0x800 * ELEMENTS:
            return self._snap_read(s, address), OK
        if 0x200000 <= address < 0x200200:
            raise SceneError("flash registers are not modelled")
        return 0, DECODE

    def _certain_units(self, s):
        """Units of this epoch, each as 'done' or 'not' at sample s for the recorder."""
        self._extend()
        out = []
        for unit in self.units:
            if unit.epoch != self.epoch:
                continue
            if unit.end[1] + self.timing["edge_margin"] < s:
                out.append((unit, True))
            elif unit.start[0] > s:
                out.append((unit, False))
            else:
                raise SceneError("register read at %d while record %d may be in the drain"
                                 % (s, unit.first))
        return out

    def _recorded_count(self, s):
        if self.down is not None:
            raise SceneError("RECORDED_COUNT read at %d while processing is down" % s)
        count = self.recorded_at_down
        for unit, done in self._certain_units(s):
            if not done:
                break
            count = unit.first + unit.count
        return count

    def _proc_status(self, s, address):
        if self.down is not None:
            raise SceneError("processing status read at %d while processing is down" % s)
        units = self._certain_units(s)
        if address == 0x108:
            return sum(1 for u, done in units if done and u.kind == "L"), OK
        if address == 0x10C:
            return min(sum(u.count for u, done in units if done and u.kind == "G"), 0xFFFFFFFF), OK
        if address == 0x120:
            if any(f["sample"] <= s for f in self.faults):
                raise SceneError("frame-lock loss count cannot be predicted")
            return (min(self.table_full_count, 255) << 8) | (min(self.nobuf_count, 255) << 16), OK
        if address == 0x104:
            for p in self.table:
                early, late = self._exit_bounds(p)
                if late + self.timing["edge_margin"] >= s:
                    raise SceneError("PULSES read at %d while pulses are in flight" % s)
            return 0, OK
        if address in (0x110, 0x114, 0x118) or address in (0x100, 0x11C):
            raise SceneError("sample time and chip phase cannot be predicted")
        return 0, DECODE

    def _status(self, s):
        t = self.timing
        if self.down is not None:
            raise SceneError("STATUS read at %d while processing is down" % s)
        value = 0x3F | (0x7 << 8) | (0x7 << 12)
        for fault in self.faults:
            low, high = fault["out"]
            if fault["kind"] == "sclk_stop" and low + t["edge_margin"] <= s <= high - t["edge_margin"]:
                # the chip's domain is held in reset, so it has no frame lock and is not aligned
                value &= ~(0x11 << (8 + fault["chip"]))
            elif fault["band"][0] - t["edge_margin"] <= s <= fault["band"][1] + t["realign_max"]:
                raise SceneError("STATUS read at %d during a fault" % s)
        for page in (0, 1):
            for p in self.table:
                if p.page != page:
                    continue
                early, late = self._exit_bounds(p)
                if early > s:
                    value |= 1 << (16 + page)
                elif late + t["edge_margin"] >= s:
                    raise SceneError("STATUS read at %d while page %d may be in use" % (s, page))
        if self.commits and s < self.commits[-1][0] + t["commit_max"]:
            raise SceneError("STATUS read at %d while a commit may be pending" % s)
        value |= self.current_page << 18
        return value

    # SNAPSHOTS

    def _snap_running(self, s):
        if self.snap_arm is not None:
            return True
        if not self.snapshots:
            return False
        return s <= self.snapshots[-1]["start"] + SNAP_DEPTH + self.timing["bus_margin"]

    def _snap_arm(self, s, source):
        """A new arm restarts a snapshot that is armed or running; it then never completes."""
        if self.down is not None:
            raise SceneError("snapshot armed at %d while processing may be down" % s)
        for info in self.seqs:
            if abs(info.trig - s) <= self.timing["bus_margin"] + self.timing["edge_margin"]:
                raise SceneError("snapshot armed at %d beside trigger %d" % (s, info.trig))
        if self.snap_arm is not None:
            self.snap_restarts.append(self.snap_arm)
        elif self._snap_running(s):
            self.snap_restarts.append(self.snapshots.pop())
        self.snap_arm = dict(arm=s, number=self.snap_arms, source=source, offset=self.globals[0x034])
        self.snap_arms += 1

    def _snap_start(self, m):
        t = self.timing
        arm = self.snap_arm
        if m <= arm["arm"] + t["bus_margin"] + t["edge_margin"]:
            raise SceneError("trigger %d beside the snapshot arm at %d" % (m, arm["arm"]))
        if self.down is not None:
            raise SceneError("snapshot armed at %d meets trigger %d while processing is down"
                             % (arm["arm"], m))
        if self.trig_delay + arm["offset"] < 0:
            raise SceneError("snapshot start before its trigger at %d" % m)
        arm.update(trigger=m, start=m + self.trig_delay + arm["offset"])
        self.snapshots.append(arm)
        self.snap_arm = None

    def _snap_status(self, s):
        if not self.snapshots or self.snap_arm is not None:
            return 0
        end = self.snapshots[-1]["start"] + SNAP_DEPTH
        if s > end + self.timing["bus_margin"]:
            return 1
        if s < end:
            return 0
        raise SceneError("SNAP_STATUS read at %d as the snapshot may complete" % s)

    def _snap_read(self, s, address):
        if self._snap_status(s) != 1:
            raise SceneError("snapshot read at %d before a snapshot is complete" % s)
        return ("snap", len(self.snapshots) - 1, (address - 0x100000) // 4)

    def _snap_bus_results(self):
        for n, (index, data, status) in enumerate(self.bus):
            if isinstance(data, tuple):
                _, k, word = data
                self.bus[n] = (index, self.snapshots[k]["words"][word // SNAP_DEPTH][word % SNAP_DEPTH], status)

    def snapshot_words(self, snap):
        """Twelve lists of 512 words in the register format of the snapshot's source."""
        start = snap["start"]
        stop = start + SNAP_DEPTH
        if stop > self.samples:
            raise SceneError("snapshot at %d runs past the samples" % start)
        for fault in self.faults:
            if fault["band"][0] - self.timing["edge_margin"] < stop and start < fault["band"][1]:
                raise SceneError("snapshot at %d overlaps a chip fault" % start)
        for outage_start, restart in self.outages:
            if outage_start < stop and start < restart + self.timing["recovery_max"]:
                raise SceneError("snapshot at %d overlaps a reference loss" % start)
        if snap["source"]:
            i, q, mask = self.yi[:, start:stop], self.yq[:, start:stop], 0xFFFF
        else:
            i, q, mask = self.xi_seen[:, start:stop], self.xq_seen[:, start:stop], 0x3FFF
        return [[int(a & mask) << 16 | int(b & mask) for a, b in zip(i[e], q[e])]
                for e in range(ELEMENTS)]

    # END OF SCENE

    def _finish(self):
        self._extend()
        if self.down is not None:
            raise SceneError("scene ends with processing down")
        if self.chain_next != len(self.seqs):
            raise SceneError("sequence %d has no record by the end" % self.chain_next)
        last = max((u.end[1] for u in self.units), default=0)
        if self.end_sample is None or self.end_sample < last + self.timing["edge_margin"]:
            raise SceneError("end event at %s comes before the last record is sent (%d)"
                             % (self.end_sample, last))
        if self.end_sample > self.samples:
            raise SceneError("end event beyond the samples")
        if self.snap_arm is not None:
            raise SceneError("snapshot armed at %d never starts" % self.snap_arm["arm"])
        self._condition()
        self.records = self.records_before + [self._record(unit) for unit in self.units]
        for snap in self.snapshots:
            snap["words"] = self.snapshot_words(snap)
        self._snap_bus_results()

    # SAMPLE STREAM

    def _condition(self):
        xi = self.xi.copy()
        xq = self.xq.copy()
        for fault in self.faults:
            elements = slice(CHIP_ELEMS * fault["chip"], CHIP_ELEMS * (fault["chip"] + 1))
            if fault["kind"] == "slip" and fault["stop"] > fault["sample"]:
                a, b = fault["sample"], fault["stop"]
                xi[elements, a:b] = self.xi[elements, a - 1:b - 1]
                xq[elements, a:b] = self.xq[elements, a - 1:b - 1]
            xi[elements, fault["stop"]:fault["rejoin"]] = 0
            xq[elements, fault["stop"]:fault["rejoin"]] = 0
        for start, restart in self.outages:
            xi[:, start:restart] = 0
            xq[:, start:restart] = 0
        self.xi_seen, self.xq_seen = xi, xq

        changes = [(s, coefs) for s, coefs in self.restarts + self.applies]
        changes.sort(key=lambda item: item[0])
        epochs = [restart for _, restart in self.outages]
        self.yi = np.zeros_like(xi)
        self.yq = np.zeros_like(xq)
        for element in range(ELEMENTS):
            regimes = [(0, CondCoef())]
            for s, coefs in changes:
                if s < self.samples:
                    regimes.append((s, coefs[element]))
            merged = []
            for s, coef in regimes:
                if merged and merged[-1][0] == s:
                    merged[-1] = (s, coef)
                else:
                    merged.append((s, coef))
            self.yi[element], self.yq[element] = arith.condition_stream(
                xi[element], xq[element], merged, epochs)

    def window_takes(self, pulse, window):
        """Runs on which the window adds the sample, after overlaps and chip faults."""
        takes = list(window.takes)
        if window.first_open is None:
            return takes
        chip = window.element // CHIP_ELEMS
        for fault in self.faults:
            if fault["chip"] != chip:
                continue
            if window.first_open < fault["rejoin"] and window.end > fault["stop"]:
                cut = max(window.first_open, fault["stop"])
                takes = [(a, min(b, cut)) for a, b in takes if a < cut]
        return takes

    def chip_flags(self, pulse):
        flags = 0
        for window in pulse.windows:
            if window.empty:
                continue
            chip = window.element // CHIP_ELEMS
            for fault in self.faults:
                if fault["chip"] == chip and window.opening < fault["rejoin"] \
                        and window.end > fault["flag"]:
                    flags |= 1 << FLAG_CHIP[chip]
        if self.variant == "wide":
            flags |= self.dropout_flags(pulse)
        return flags

    def dropout_flags(self, pulse):
        """Chips that went out while the line may still have waited for their clean measurement.

        A line waits for a chip from the chip's first feed until a clean measurement that
        started after its last feed, which is within slip_lookback of that feed, and a chip
        that goes out meanwhile flags it. The wide run takes the longest wait and the
        narrow run the shortest, which ends with the feed, so a flag that depends on
        the measurement times makes the two runs differ and the scene is rejected.
        """
        flags = 0
        for fault in self.faults:
            feeds = self.chip_feeds(pulse, fault["chip"])
            if feeds and feeds[0] < fault["stop"] <= feeds[1] + self.timing["slip_lookback"]:
                flags |= 1 << FLAG_CHIP[fault["chip"]]
        return flags

    def chip_feeds(self, pulse, chip):
        """First and last sample on which the chip adds to the line inside its addresses."""
        low = pulse.time + pulse.cfg.line_start
        high = low + pulse.cfg.line_samples
        runs = []
        for window in pulse.windows:
            if window.element // CHIP_ELEMS == chip:
                for start, stop in self.window_takes(pulse, window):
                    start, stop = max(start, low), min(stop, high)
                    if start < stop:
                        runs.append((start, stop - 1))
        if not runs:
            return None
        return min(a for a, _ in runs), max(b for _, b in runs)

    def line_payload(self, pulse):
        cfg = pulse.cfg
        length = cfg.line_samples
        part_i = np.zeros((3, length), np.int64)
        part_q = np.zeros((3, length), np.int64)
        contributed = 0
        before = beyond = 0
        for window in pulse.windows:
            element = window.element
            for start, stop in self.window_takes(pulse, window):
                if stop <= start:
                    continue
                t = np.arange(start, stop, dtype=np.int64)
                pos = np.minimum(cfg.wt_start[element] + (t - window.first_open) * cfg.wt_step[element],
                                 arith.POS_MAX)
                address = t - pulse.time - cfg.line_start
                inside = (address >= 0) & (address < length)
                before += int(np.count_nonzero(address < 0))
                beyond += int(np.count_nonzero(address >= length))
                if not inside.any():
                    continue
                contributed |= 1 << element
                ts = t[inside]
                wi, wq = arith.interpolate(cfg.tables[element], pos[inside])
                zr, zi = arith.weigh(self.yi[element, ts], self.yq[element, ts], wi, wq)
                chip = element // CHIP_ELEMS
                part_i[chip, address[inside]] += zr
                part_q[chip, address[inside]] += zi
        limit = 1 << 19
        if np.abs(part_i).max(initial=0) >= limit or np.abs(part_q).max(initial=0) >= limit:
            raise AssertionError("chip partial sum wider than 20 bits")
        word_i, sat_i = arith.accumulate(0, list(part_i))
        word_q, sat_q = arith.accumulate(0, list(part_q))
        saturated = int(np.count_nonzero(sat_i | sat_q))
        out_i = arith.link_round(word_i)
        out_q = arith.link_round(word_q)
        payload = [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(out_i, out_q)]
        detail = dict(partial_i=part_i, partial_q=part_q, word_i=word_i, word_q=word_q)
        return payload, contributed, before, beyond, saturated, detail

    def _record(self, unit):
        if unit.kind == "G":
            words = [0x47010004, unit.first, unit.count, unit.reason]
            words.append(arith.crc32(words))
            return Record("G", "full", words, dict(first=unit.first, count=unit.count,
                                                   reason=unit.reason))
        pulse = unit.pulse
        cfg = pulse.cfg
        info = self.seqs[pulse.seq]
        flags = 0
        if any(w.late for w in pulse.windows):
            flags |= 1 << FLAG_LATE_OPEN
        if any(w.overlap for w in pulse.windows):
            flags |= 1 << FLAG_OVERLAP
        if any(w.skipped for w in pulse.windows):
            flags |= 1 << FLAG_SKIPPED
        flags |= self.chip_flags(pulse)
        detail = {}
        if info.fate == "empty":
            flags |= 1 << FLAG_EMPTY
            payload = [0] * cfg.line_samples
            contributed = before = beyond = saturated = 0
        else:
            for sample, _ in self.applies:
                if pulse.alloc <= sample < pulse.complete:
                    flags |= 1 << FLAG_COND_CHANGE
            payload, contributed, before, beyond, saturated, detail = self.line_payload(pulse)
            if saturated:
                flags |= 1 << FLAG_SATURATED
        words = [0x4C010008, pulse.seq, pulse.time & 0xFFFFFFFF, flags | pulse.page,
                 (contributed << 16) | (cfg.line_samples & 0x3FFF),
                 (min(before, 0xFFFF) << 16) | min(beyond, 0xFFFF),
                 min(saturated, 0xFFFF), cfg.line_start]
        words += payload
        words.append(arith.crc32(words))
        header_only = flags & ((0x7 << 16) | (1 << FLAG_COND_CHANGE))
        detail.update(pulse=pulse, flags=flags)
        return Record("L", "header" if header_only else "full", words, detail)

    # RESULTS

    def bus_results(self):
        return {index: (data, status) for index, data, status in self.bus}


def compare(first, second):
    """What the testbench compares must not depend on the variant."""
    if len(first.records) != len(second.records):
        raise SceneError("record count depends on fault or apply timing (%d, %d)"
                         % (len(first.records), len(second.records)))
    for a, b in zip(first.records, second.records):
        if a.kind != b.kind or a.mode != b.mode or a.words[:a.header_len] != b.words[:b.header_len]:
            raise SceneError("record header depends on fault or apply timing: %s / %s"
                             % (" ".join("%08x" % w for w in a.words[:a.header_len]),
                                " ".join("%08x" % w for w in b.words[:b.header_len])))
        if a.mode == "full" and a.words != b.words:
            raise SceneError("payload of sequence %d depends on fault or apply timing"
                             % a.words[1])
    if first.bus_results() != second.bus_results():
        raise SceneError("register outcome depends on fault or apply timing")
    if len(first.snapshots) != len(second.snapshots):
        raise SceneError("snapshot count depends on fault or apply timing")
    for a, b in zip(first.snapshots, second.snapshots):
        if a["words"] != b["words"]:
            raise SceneError("snapshot at %d depends on fault or apply timing" % a["start"])


def sclk_fault_bounds(timing, sample, duration):
    """Wide and narrow chip-out intervals of a bit clock that stops at the pins at sample.

    The first frame lost at the pins carries a conversion up to ADC_LATENCY_MAX + 1 samples
    older. The chip is out at the latest once the missing clock has reset its domain and the
    lost frame lock is seen. It returns no earlier than the clock, and at the latest after the
    domain release, training, frame lock and realignment.
    """
    back = sample + duration
    first_lost = sample - ADC_LATENCY_MAX - 1
    wide = dict(flag=first_lost, stop=first_lost,
                rejoin=back + timing["sclk_dead"] + timing["adc_restart_max"] + timing["realign_max"])
    late = sample + timing["sclk_dead"] + timing["fco_detect_max"]
    narrow = dict(flag=late, stop=late, rejoin=back)
    return wide, narrow


def train_fault_bounds(timing, sample):
    """Wide and narrow chip-out intervals of a training that the host starts at sample while the
    chip runs. The chip may go out at the write and is back at the latest after the training's
    bound and a realignment. When during the training it goes out is not modelled, so the
    narrow interval is turned inside out and flags only a window that spans the whole band."""
    rejoin = sample + timing["bus_margin"] + timing["adc_restart_max"] + timing["realign_max"]
    wide = dict(flag=sample, stop=sample, rejoin=rejoin)
    narrow = dict(flag=rejoin, stop=rejoin, rejoin=sample)
    return wide, narrow


def read_mask(address):
    """Bits of a register read that the testbench compares. LANE_DELAY is compared with the
    tap of its delay cell instead."""
    chip, offset = divmod(address - FE_BASE, FE_STRIDE)
    if 0 <= chip < 3 and offset == 0x04:
        return 0x3
    if 0 <= chip < 3 and 0x08 <= offset < 0x2C:
        return 0
    return 0xFFFFFFFF


def sclk_hold_bounds(timing, sample, duration):
    """Samples between which an access to the chip's front end certainly finds its ADC domain in
    reset after a bit clock stops at sample: 2 us without the clock until 2 us after it is back,
    less the access itself."""
    back = sample + duration
    return (sample + timing["sclk_dead"] + timing["edge_margin"],
            back + timing["sclk_dead"] - timing["edge_margin"] - FE_ACCESS_MAX)


def run_scene(events, xi, xq, timing=None):
    wide = Model(events, xi, xq, timing, "wide").run()
    narrow = Model(events, xi, xq, timing, "narrow").run()
    compare(wide, narrow)
    return wide
