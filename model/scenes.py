"""Scene generator and expander.

    python3 -m model.scenes make [--form short|full|all] [--out tests/cases] [names...]
    python3 -m model.scenes expand [--quicklook] tests/cases/points_short.json build/scenes/points_short

make writes tests/cases/<scene>_<form>.json and checks each scene with the model.
expand turns one scene file into samples.hex, events.txt, expected.txt, snapshots.txt and adc.txt,
and a scene with quick-look events also into ql_expected.txt and ql_scene.json, from which the
datagrams are predicted again after the run with the tap times of the run (replay). --quicklook
turns the quick-look on in its default setup, with ql_spectrum.hex and the replay alone.

Rules that every scene keeps, so that its records are certain:

* Bus events are at least 64 samples apart. The configuration comes first, and COMMIT
  and COND_APPLY follow startup_max, when processing is certain to run.
* No trigger falls before startup_max, inside a recovery band after a reference loss,
  or within the commit, CONTROL or TRIG_DELAY band of a register write.
* No window edge (open or end) of a faulted chip's element, and no line edge of a
  line with such a window, falls inside the uncertain band of a fault (detection,
  lookback to the last clean phase measurement, realignment), with edge_margin
  samples to spare. clear_of_band() is the test, and the model's two-variant run
  rejects a scene that breaks it.
* A buffer allocation, a pulse table test, a page write and a commit are decided by
  buffers, pulses and pages that are certainly busy or certainly free.
* A reference loss starts while the recorder is idle.
* Quick-look accesses (ql_wr, ql_rd, ql_spectrum) are answered by model.quicklook, which runs
  with every record at the tap at both ends of its drain bounds and at both ends of its own
  bounds; a scene whose datagrams or register outcomes differ between them is rejected. The
  early and late ends move every record together, which the shipping scenes do not, so the run's
  datagrams must also match the replay.
* Where lines wait for a chip to realign, a later line may find every buffer in an
  uncertain state. The frame-loss scene then leaves out that trigger, as a radar that
  pauses would, rather than guess which way the hardware goes.
"""

import argparse
import json
import math
import os
import struct
import sys
from fractions import Fraction

import numpy as np

from . import arith
from . import quicklook as ql
from .gate import ELEMENTS
from .image import (ADC_LATENCY_MAX, TIMING, Model, SceneError, compare, parse_chip, read_mask,
                    sclk_fault_bounds, sclk_hold_bounds)
from . import resets
from .resets import first_mask

GENERATOR = "python3 -m model.scenes make"
A_CONTROL = 0x00C
A_COMMIT = 0x010
A_ADC_LATENCY = 0x020
A_COND_APPLY = 0x024
A_TRIG_DELAY = 0x028
A_ID = 0x000
A_VERSION = 0x004
A_STATUS = 0x008
A_TRIG_COUNT = 0x014
A_RECORDED_COUNT = 0x018
A_LINES_SENT = 0x108
A_GAPS_SENT = 0x10C
A_FAULTS = 0x120
A_SNAP_CTRL = 0x030
A_SNAP_OFFSET = 0x034
A_SNAP_STATUS = 0x038
BUS_SPACING = 64
QL_WINDOW = (0x300000, 0x30C000)   # quick-look registers and spectrum store of the upgrade
TB_SAMPLE_NS = 33.6          # the testbench reference period, so that every derived clock is whole picoseconds
TB_REF_OFFSET_PS = 16800     # the testbench's reference edge 0
TB_SAMPLE_PS = 33600
SNAP_READ_SAMPLES = 40000    # the testbench reads one snapshot over Ethernet in about 1.1 ms
PRI_MIN = 300


# REGISTER WRITES

def page_base(page):
    return 0x002000 + 0x400 * page


def page_writes(page, cfg):
    base = page_base(page)
    out = [(base + 0x000, cfg["line_start"]), (base + 0x004, cfg["line_samples"] & 0x3FFF),
           (base + 0x008, cfg["line_span"]), (base + 0x00C, cfg["elem_enable"])]
    for element in range(ELEMENTS):
        opening, closing = cfg["windows"][element]
        at = base + 0x100 + 0x10 * element
        out += [(at, opening), (at + 4, closing), (at + 8, cfg["wt_start"][element]),
                (at + 12, cfg["wt_step"][element])]
    for element in range(ELEMENTS):
        for index, (wi, wq) in sorted(cfg["tables"][element].items()):
            out.append((0x010000 + 0x800 * (2 * element + page) + 4 * index, arith.pack_iq(wi, wq)))
    return out


def cond_writes(coefs):
    out = []
    for element, coef in enumerate(coefs):
        base = 0x001000 + 0x40 * element
        out.append((base, (coef["dc"][0] & 0x3FFF) << 16 | (coef["dc"][1] & 0x3FFF)))
        out.append((base + 4, arith.pack_iq(*coef["bal"])))
        for k, (re, im) in enumerate(coef["eq"]):
            out.append((base + 8 + 4 * k, arith.pack_iq(re, im)))
    return out


def random_conditioning(rng, taps=3):
    coefs = []
    for _ in range(ELEMENTS):
        dc = [int(rng.integers(-40, 41)), int(rng.integers(-40, 41))]
        bal = [0x4000 + int(rng.integers(-300, 301)), int(rng.integers(-200, 201))]
        eq = [[0x4000 + int(rng.integers(-400, 401)), int(rng.integers(-300, 301))]]
        for _ in range(taps - 1):
            eq.append([int(rng.integers(-600, 601)), int(rng.integers(-600, 601))])
        coefs.append(dict(dc=dc, bal=bal, eq=eq))
    return coefs


# GEOMETRY

def sweep(line_start, line_samples, first_open, step, width, span, steer, entries=4,
          enable=0xFFF, table_base=None, windows=None, gain=0.9):
    """Page configuration for an echo that sweeps across the feed."""
    if windows is None:
        windows = [(first_open + step * e, first_open + step * e + width) for e in range(ELEMENTS)]
    cfg = dict(line_start=line_start, line_samples=line_samples, line_span=span,
               elem_enable=enable, windows=[list(w) for w in windows],
               wt_start=[], wt_step=[], tables=[])
    for element in range(ELEMENTS):
        opening, closing = windows[element]
        length = max(1, min(closing, span) - opening)
        base = table_base(element) if table_base else 7 + 5 * element
        if entries == 1:
            step_pos = 0
        else:
            step_pos = ((entries - 1) << 15) // max(1, length - 1) if length > 1 else 0
            if step_pos * (length - 1) >= (entries - 1) << 15:
                step_pos -= 1
        cfg["wt_start"].append(base << 15)
        cfg["wt_step"].append(step_pos)
        table = {}
        for k in range(entries + (1 if entries > 1 else 0)):
            u = (k + 0.5) / (entries + 1)
            taper = 0.45 + 0.55 * math.sin(math.pi * u)
            value = gain * taper * np.exp(-1j * steer[element])
            table[base + k] = (int(round(16384 * value.real)), int(round(16384 * value.imag)))
        cfg["tables"].append(table)
    return cfg


def shifted(cfg, delta):
    out = json.loads(json.dumps(cfg))
    out["tables"] = [dict(t) for t in cfg["tables"]]
    out["line_start"] += delta
    out["line_span"] += delta
    out["windows"] = [[o + delta, c + delta] for o, c in cfg["windows"]]
    return out


def beams_of(cfg):
    return [[(o + c) / 2.0, max(8.0, float(c - o))] for o, c in cfg["windows"]]


def clear_of_band(edges, band, margin):
    """True when no edge lies in [band[0] - margin, band[1] + margin]."""
    low, high = band
    return all(not (low - margin <= edge <= high + margin) for edge in edges)


# SCENE BUILDER

class Builder:

    def __init__(self, name, form, seed):
        self.name = name
        self.form = form
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.plusargs = []
        self.cursor = 64
        self.timing = {}
        self.steer = [float(x) for x in 0.55 * np.arange(ELEMENTS) + self.rng.uniform(-0.3, 0.3, ELEMENTS)]
        self.adc = dict(latency=int(self.rng.integers(8, 17)), skew_ps_a=0, skew_ps_b=0, skew_ps_c=0,
                        start_phase_a=0, start_phase_b=0, start_phase_c=0, drift_ps=40,
                        seed=int(self.rng.integers(1, 1 << 30)))
        self.signal = dict(noise=6.0, chirp=dict(length=120, bandwidth=0.7), targets=[],
                           beams=[], steer=self.steer, dc=[[0, 0]] * ELEMENTS, overrides=[])

    def bus(self, kind, address, data=None, at=None):
        if at is not None:
            self.cursor = max(self.cursor, at)
        if kind == "wr":
            self.events.append([self.cursor, "wr", address, data & 0xFFFFFFFF])
        else:
            self.events.append([self.cursor, "rd", address])
        self.cursor += BUS_SPACING
        return self.cursor - BUS_SPACING

    def writes(self, pairs, at=None):
        for address, data in pairs:
            self.bus("wr", address, data, at)
            at = None

    def trig(self, sample):
        self.events.append([int(sample), "trig"])

    def event(self, sample, kind, *args):
        self.events.append([int(sample), kind] + list(args))

    def startup(self, page_cfg, coefs=None, other_page=None, origin=0):
        """Configuration writes, the start-up commit and COND_APPLY, from power-up or from the
        end of an Ethernet reset at origin. Returns the first free sample."""
        self.bus("wr", A_CONTROL, 0x100, at=origin + BUS_SPACING)
        self.bus("wr", A_ADC_LATENCY, self.adc["latency"])
        self.bus("rd", A_ID)
        self.bus("rd", A_VERSION)
        self.bus("wr", A_ID, 0x12345678)
        self.bus("wr", page_base(0), 0x100)
        if coefs is not None:
            self.writes(cond_writes(coefs))
            self.signal["dc"] = [list(c["dc"]) for c in coefs]
        self.writes(page_writes(1, page_cfg))
        startup_max = self.timing.get("startup_max", TIMING["startup_max"])
        commit_at = self.bus("wr", A_COMMIT, 1, at=origin + startup_max + 64)
        if coefs is not None:
            self.bus("wr", A_COND_APPLY, 1)
        if other_page is not None:
            commit_max = self.timing.get("commit_max", TIMING["commit_max"])
            self.writes(page_writes(0, other_page), at=commit_at + commit_max + 64)
        return self.cursor + 256

    def scene(self):
        events = sorted(self.events, key=lambda e: e[0])
        scene = dict(scene="%s_%s" % (self.name, self.form), generator=GENERATOR, form=self.form,
                     seed=self.seed, samples=0, timing=self.timing, adc=self.adc,
                     signal=self.signal, events=events)
        if self.plusargs:
            scene["plusargs"] = self.plusargs
        return scene


def add_targets(builder, delays, amplitudes):
    for delay, amplitude in zip(delays, amplitudes):
        builder.signal["targets"].append(dict(delay=int(delay), amplitude=float(amplitude),
                                              phase=float(builder.rng.uniform(0, 2 * math.pi))))


# SCENES

def form_sizes(form):
    if form == "short":
        return dict(line=512, pri=1500, chirp=120)
    return dict(line=8192, pri=12000, chirp=2400)


def scene_points(form, name="points", seed=11, pulses=None, adc_setup=None):
    b = Builder(name, form, seed)
    if adc_setup:
        adc_setup(b)
    if form == "short":
        line, pri, start, step, width = 512, 1500, 2000, 36, 72
        count = pulses or 10
    else:
        line, pri, start, step, width = 8192, 12000, 24000, 600, 1200
        count = pulses or 8
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.1 * line, first_open + 0.35 * line, first_open + 0.6 * line],
                [1800, 1400, 2200])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    for k in range(count + 1):
        b.trig(cursor + k * pri)
    return b


def scene_overlap(form):
    b = Builder("overlap", form, 12)
    if form == "short":
        line, pri, start, step, width, slack, count = 256, 2500, 600, 18, 36, 60, 6
    else:
        line, pri, start, step, width, slack, count = 8192, 12000, 6000, 600, 1200, 200, 7
    first_open = start + 20
    span = 3 * pri + first_open - slack
    cfg = sweep(start, line, first_open, step, width, span, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"] // 2
    add_targets(b, [first_open + 0.2 * line, first_open + 0.5 * line], [1600, 2000])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    for k in range(count + 1):
        b.trig(cursor + k * pri)
    return b


def scene_close_open(form):
    b = Builder("close_open", form, 13)
    if form == "short":
        line, pri, start, step, count = 512, 1800, 2000, 40, 8
    else:
        line, pri, start, step, count = 8192, 12000, 24000, 640, 6
    first_open = start + step // 2
    windows = [(first_open + step * e, first_open + step * (e + 1)) for e in range(ELEMENTS)]
    windows[11] = (windows[11][0], windows[11][0] + pri)
    span = windows[11][1]
    cfg = sweep(start, line, first_open, step, step, span, b.steer, windows=windows)
    b.signal["beams"] = beams_of(cfg)
    b.signal["beams"][11] = [windows[11][0] + step / 2.0, float(step)]
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.15 * line, first_open + 0.5 * line], [2000, 1700])
    b.startup(cfg, random_conditioning(b.rng))

    # a latency above the limit is refused and the field keeps its value
    b.bus("wr", A_ADC_LATENCY, ADC_LATENCY_MAX + 1)
    b.bus("rd", A_ADC_LATENCY)
    cursor = b.cursor + 256
    for k in range(count + 1):
        b.trig(cursor + k * pri)
    return b


def scene_straddle(form):
    b = Builder("straddle", form, 14)
    if form == "short":
        line, pri, start, step, width, count = 384, 1500, 2000, 36, 80, 6
    else:
        line, pri, start, step, width, count = 8192, 12000, 24000, 720, 1500, 6
    first_open = start - 2 * step + 10
    span = first_open + 11 * step + width + 16
    cfg = sweep(start, line, first_open, step, width, span, b.steer)
    cfg["wt_start"][11] = 510 << 15          # position saturates at the table end
    cfg["wt_step"][11] = 1 << 15
    cfg["tables"][11] = {510: (9000, -3000), 511: (7000, 5000)}
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 10, first_open + 0.5 * line, start + line - 60], [1800, 1500, 2100])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    for k in range(count + 1):
        b.trig(cursor + k * pri)
    return b


RANDOM_PHASE_SKEWS = {"m6": (-6000, 0, 6000), "z": (0, 6000, -6000), "p6": (6000, -6000, 0)}


def scene_random_phase(form, variant):
    def setup(b):
        skews = RANDOM_PHASE_SKEWS[variant]
        for chip, skew in zip("abc", skews):
            b.adc["skew_ps_" + chip] = skew
            b.adc["start_phase_" + chip] = int(b.rng.integers(0, 14))
        b.adc["drift_ps"] = 80
    seed = {"m6": 31, "z": 32, "p6": 33}[variant]
    return scene_points(form, "random_phase_" + variant, seed, pulses=4, adc_setup=setup)


def scene_adc_setup(form):
    """Lane offsets across the whole +-100 ps the converter figures allow, with one data lane
    of each chip at each end, board skew and random first bits."""
    def setup(b):
        b.adc.update(lane_spread_ps=100, lane_extremes=1, drift_ps=80)
        for chip in "abc":
            b.adc["skew_ps_" + chip] = int(b.rng.integers(-6000, 6001))
            b.adc["start_phase_" + chip] = int(b.rng.integers(0, 14))
    return scene_points(form, "adc_setup", 34, pulses=4, adc_setup=setup)


def scene_ref_dropout(form):
    b = Builder("ref_dropout", form, 16)
    if form == "short":
        line, pri, start, step, width, outage = 512, 3500, 1000, 36, 72, 600
    else:
        line, pri, start, step, width, outage = 8192, 12000, 12000, 600, 1200, 3000
    first_open = start + 20
    cfg = sweep(start, line, first_open, step, width, start + line + 88, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.2 * line, first_open + 0.6 * line], [1800, 1600])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    t = dict(TIMING)
    # the line before the dropout must be fully sent, so the full form leaves a gap
    spacing = [0, 1, 2] if form == "short" else [0, 1, 4]
    triggers = [cursor + k * pri for k in spacing]
    loss = triggers[-1] + first_open + 6 * step + 40     # inside the windows of the last pulse
    back = loss + outage
    triggers.append(loss + outage // 2)                   # while the reference is out
    triggers.append(triggers[-2] + pri)                   # before processing resumes
    resume = back + t["recovery_max"] + 300
    triggers += [resume + k * pri for k in range(3)]
    for trigger in triggers:
        b.trig(trigger)
    b.event(loss, "ref_loss", outage)
    return b


def scene_frame_loss(form):
    b = Builder("frame_loss", form, 17)
    if form == "short":
        line, pri, start, step, width, outage, count = 512, 1000, 5000, 36, 72, 1500, 16
        b.timing["realign_max"] = 2400
    else:
        line, pri, start, step, width, outage, count = 8192, 12000, 165000, 600, 1200, 30000, 22
    first_open = start + 20
    span = start + line + 88
    cfg = sweep(start, line, first_open, step, width, span, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.3 * line, first_open + 0.55 * line], [1700, 1900])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    timing = dict(TIMING)
    timing.update(b.timing)
    chip = 1
    chip_open = cfg["windows"][4 * chip][0]

    # outage starts just before chip B's windows of pulse 'hit' are due
    hit = 6 if form == "short" else 16
    loss = cursor + hit * pri + chip_open - 100
    bands = [(loss, loss + timing["fco_detect_max"]),
             (loss + outage, loss + outage + timing["realign_max"])]
    # a line whose last chip B sample comes within a measurement period of the loss may
    # still wait for that chip's clean measurement
    waiting = (loss - timing["slip_lookback"], loss)
    margin = timing["edge_margin"] + 8
    for k in range(count + 1):
        trigger = cursor + k * pri
        edges = [trigger + edge for w in cfg["windows"][4 * chip:4 * chip + 4] for edge in w]
        edges += [trigger + cfg["line_start"], trigger + cfg["line_start"] + line]
        ends = [trigger + w[1] for w in cfg["windows"][4 * chip:4 * chip + 4]]
        ends.append(trigger + cfg["line_start"] + line)
        clear = all(clear_of_band(edges, band, margin) for band in bands) \
            and clear_of_band(ends, waiting, margin)
        if k > 0 and not clear:
            continue
        b.trig(trigger)
    b.event(loss, "fco_loss", "b", outage)
    b.drop_triggers = True
    return b


def scene_commit(form):
    b = Builder("commit", form, 18)
    if form == "short":
        line, pri, start, step, width = 256, 1500, 4500, 18, 36
    else:
        line, pri, start, step, width = 8192, 12000, 36000, 600, 1200
    first_open = start + 10
    page_late = sweep(start, line, first_open, step, width, start + line + 44, b.steer, entries=2)
    page_early = shifted(page_late, -(pri + step))        # one pulse and half a window earlier
    b.signal["beams"] = beams_of(page_late)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"] // 2
    add_targets(b, [first_open + 0.3 * line], [1800])
    coefs = random_conditioning(b.rng, taps=1)
    cursor = b.startup(page_late, coefs, other_page=page_early)

    resume = cursor
    b.trig(resume)
    first = resume + pri
    trigger = [first + k * pri for k in range(15)]
    for t in trigger:
        b.trig(t)

    # commits after pulses 4 and 9, each followed by writes to both pages
    pages = {0: page_early, 1: page_late}
    b.signal["shifts"] = [[trigger[5], -(pri + step)], [trigger[10], 0]]
    for group, new_page in ((0, 0), (1, 1)):
        old_page = 1 - new_page
        b.bus("wr", A_COMMIT, 1, at=trigger[5 * group + 4] + 600)
        b.bus("wr", page_base(old_page) + 0x104, pages[old_page]["windows"][0][1])
        b.bus("wr", page_base(new_page) + 0x104, pages[new_page]["windows"][0][1])
        if group == 0:
            # the inactive page is still in use by pulses 0 to 4
            b.bus("wr", A_COMMIT, 1, at=trigger[5] + 600)
            # once they have left, page 1 takes a new weight start for element 0
            b.cursor = trigger[9] + 100
            b.bus("wr", page_base(1) + 0x108, page_late["wt_start"][0] + (1 << 13))
            b.bus("wr", page_base(1) + 0x100, page_late["windows"][0][0])
    return b


def scene_no_buffer(form):
    b = Builder("no_buffer", form, 19)
    if form == "short":
        line_a, line_b = 512, 256
    else:
        line_a, line_b = 8192, 8192
    pri = PRI_MIN

    # page 1: four lines in flight fill every buffer
    open_a = 150
    span_a = 3 * pri + open_a - 10
    cfg_a = sweep(140, line_a, open_a, 30, 60, span_a, b.steer, entries=2)

    # page 0: a long span keeps three lines accumulating and fills the pulse table
    span_b = 40 * pri
    cfg_b = sweep(90, line_b, 100, 10, 20, span_b, b.steer, entries=1)
    b.signal["beams"] = beams_of(cfg_a)
    b.signal["chirp"]["length"] = 100
    add_targets(b, [open_a + 60, open_a + 250], [1500, 1500])
    cursor = b.startup(cfg_a, None, other_page=cfg_b)

    resume = cursor
    b.trig(resume)
    phase_a = [resume + 2 * pri + k * pri for k in range(5)]
    for t in phase_a:
        b.trig(t)

    # triggers refused while CONTROL bit 8 is clear share one gap record behind a line
    settle = 5000 if form == "short" else 45000
    quiet = phase_a[-1] + settle
    b.trig(quiet)
    b.bus("wr", A_CONTROL, 0x000, at=quiet + 300)
    b.trig(quiet + 700)
    b.trig(quiet + 1000)
    b.bus("wr", A_CONTROL, 0x100, at=quiet + 1400)

    b.bus("wr", A_COMMIT, 1, at=quiet + settle - 1000)
    phase_b = b.cursor + 300
    for k in range(40):
        b.trig(phase_b + k * pri)
    return b


def solve_partial(target, weights):
    """Sample values (xi = xq) for the chip's elements whose weighted I adds to target."""
    values = []
    total = 0
    for wi, wq in weights[:-1]:
        v = int(np.clip(round(target * 0.07), -8000, 8000))
        zr, _ = arith.weigh(v, v, wi, wq)
        values.append((v, v))
        total += zr
    rest = target - total
    wi, wq = weights[-1]
    assert (wi, wq) == (0x4000, -0x4000)
    xi = rest // 2
    xq = rest - xi
    assert -8192 <= xi <= 8191 and -8192 <= xq <= 8191
    values.append((xi, xq))
    return values


SATURATION_PARTIALS = (100000, 60000, -50000)


def scene_saturation(form):
    b = Builder("saturation", form, 21)
    if form == "short":
        line, pri, start, width, count = 512, 1500, 2000, 300, 5
    else:
        line, pri, start, width, count = 8192, 12000, 24000, 6000, 5
    first_open = start + 10
    windows = [(first_open + 8 * e, first_open + 8 * e + width) for e in range(ELEMENTS)]
    big = (0x7FFF, -0x7FFF)
    exact = (0x4000, -0x4000)
    cfg = sweep(start, line, first_open, 8, width, start + line + 64, b.steer, entries=1,
                windows=windows)
    weights = []
    for element in range(ELEMENTS):
        w = exact if element % 4 == 3 else big
        weights.append(w)
        base = 3 + element
        cfg["wt_start"][element] = base << 15
        cfg["wt_step"][element] = 0
        cfg["tables"][element] = {base: w}
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 40], [300])
    cursor = b.startup(cfg, None)
    triggers = [cursor + k * pri for k in range(count + 1)]
    for t in triggers:
        b.trig(t)

    # designed samples on the third line
    special = triggers[3]
    address = 150
    values = []
    for chip, target in enumerate(SATURATION_PARTIALS):
        values += solve_partial(target, weights[4 * chip:4 * chip + 4])
    overrides = [dict(sample=special + start + address, values=[list(v) for v in values])]
    for k in range(10):
        overrides.append(dict(sample=special + start + address + 20 + k, values=[[7000, 7000]] * ELEMENTS))
    for k in range(5):
        overrides.append(dict(sample=special + start + address + 40 + k, values=[[-7000, -7000]] * ELEMENTS))
    b.signal["overrides"] = overrides
    b.signal["saturation"] = dict(trigger=special, address=address)
    return b


def slip_lines(b, form, start, line, span, pri, windows):
    """Page with the windows given, the start-up and five triggers, which it returns."""
    cfg = sweep(start, line, windows[0][0], 0, 0, span, b.steer, windows=windows)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [start + 0.2 * line, start + 0.45 * line], [1500, 1700])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    triggers = [cursor + k * pri for k in range(5)]
    for t in triggers:
        b.trig(t)
    return triggers


def scene_slip(form):
    b = Builder("slip", form, 22)
    if form == "short":
        line, pri, open_at, spacing, width = 512, 4500, 400, 60, 3800
        b.timing["realign_max"] = 1500
    else:
        line, pri, open_at, spacing, width = 8192, 12000, 2000, 200, 9000
        b.timing["realign_max"] = 1500
    windows = [(open_at + spacing * e, open_at + spacing * e + width) for e in range(ELEMENTS)]
    start = open_at + (1800 if form == "short" else 4000)
    span = windows[-1][1] + 40
    triggers = slip_lines(b, form, start, line, span, pri, windows)
    slip_at = triggers[2] + start + (200 if form == "short" else line // 3)
    b.event(slip_at, "slip", "b")
    return b


def timing_of(builder):
    timing = dict(TIMING)
    timing.update(builder.timing)
    return timing


def scene_reset_processing(form, domain):
    """Processing or recorder reset while lines accumulate and one drains."""
    b = Builder("reset_" + domain, form, 23)
    if form == "short":
        line, pri, start, step, width, count = 512, 1500, 2000, 36, 72, 11
    else:
        line, pri, start, step, width, count = 8192, 12000, 24000, 600, 1200, 11
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.2 * line, first_open + 0.55 * line], [1700, 2000])
    coefs = random_conditioning(b.rng)
    cursor = b.startup(cfg, coefs)
    timing = timing_of(b)
    triggers = [cursor + k * pri for k in range(count)]

    # the reset is made 64 words into the record of the second line
    scene = b.scene()
    scene["events"] = sorted(scene["events"] + [[t, "trig"] for t in triggers], key=lambda e: e[0])
    scene["samples"] = triggers[-1] + 100001
    scene["events"].append([scene["samples"] - 1, "end"])
    model = Model(scene["events"], *synthesize(scene), timing, "wide").run()
    record = [u for u in model.units if u.kind == "L"][1]
    wait = 64
    duration = 400 if form == "short" else 3000
    at = record.start[0] + wait
    late = record.start[1] + timing["drain_margin"] + wait + timing["bus_margin"]
    band = (at + duration + timing["reset_resume_min"], late + duration + timing["reset_resume_max"])
    if domain == "eth":
        # the image starts again as at power-up and is configured again
        origin = late + duration
        band = (at, origin + timing["startup_max"])
        b.cursor = origin
        resume = b.startup(cfg, coefs, origin=origin)
        triggers += [resume + k * pri for k in range(4)]
    margin = timing["edge_margin"] + 8
    for trigger in triggers:
        if clear_of_band([trigger], band, margin):
            b.trig(trigger)
    b.event(at, "reset", domain, duration, record.first, wait)
    if domain != "eth":
        b.event(at, "cut", domain, "rd", 0x000104 if domain == "proc" else A_RECORDED_COUNT)
    if domain == "eth":
        for address in (A_CONTROL, A_TRIG_COUNT, A_RECORDED_COUNT, A_ID):
            b.event(at + duration, "first", domain, "rd", address)
        b.drop_triggers = True
        return b

    # first-cycle accesses, then the inactive page that the crossing copies
    b.event(at + duration, "first", domain, "rd", 0x000104)
    b.event(at + duration, "first", domain, "rd", A_RECORDED_COUNT)
    b.event(at + duration, "first", domain, "wr", page_base(0), 0x100)
    return b


ADC_RESET_TRAIN = {"a": 0x0, "b": 0x1, "c": 0x3}


def scene_reset_adc(form, chip):
    """One ADC domain reset while lines of every chip accumulate. Chip A keeps its lane
    delays, chip B is trained by the host on the first cycle after the reset and chip C
    trains on its own as well."""
    name = "reset_adc_" + chip
    index = "abc".index(chip)
    control = ADC_RESET_TRAIN[chip]
    b = Builder(name, form, 25 + index)
    if form == "short":
        # Pulses 1,800 samples apart give the line before the hold its clean measurement (one
        # every 1,024 samples) before the chip drops out, so its flags do not hang on timing,
        # and a hold of 3,000 samples still covers the chip's windows of the next pulse.
        line, pri, start, step, width, count, duration = 512, 1800, 2000, 36, 72, 12, 3000
        if control:
            count = 16
    else:
        line, pri, start, step, width, count, duration = 8192, 12000, 24000, 600, 1200, 12, 30000
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.3 * line, first_open + 0.55 * line], [1700, 1900])
    base = 0x000200 + 0x40 * index
    if control == 0:
        # the chip keeps its lane delays and frame lock returns within the settle time
        b.timing["adc_restart_max"] = 200
    cursor = b.startup(cfg, random_conditioning(b.rng))
    timing = timing_of(b)

    # the hold starts while the chip's windows of pulse 2 are due
    chip_open = cfg["windows"][4 * index][0]
    at = cursor + 2 * pri + chip_open - 100
    release = at + duration
    bands = [(at, at + timing["bus_margin"] + timing["fco_detect_max"]),
             (release, release + timing["adc_restart_max"] + timing["realign_max"])]
    margin = timing["edge_margin"] + 8
    for k in range(count + 1):
        trigger = cursor + k * pri
        edges = [trigger + edge for w in cfg["windows"][4 * index:4 * index + 4] for edge in w]
        if all(clear_of_band(edges, band, margin) for band in bands):
            b.trig(trigger)
    if not control & 0x2:
        # automatic training off once the power-up training is done
        b.bus("wr", base, 0x0, at=at - 2 * BUS_SPACING)
    b.event(at, "reset", "adc_" + chip, duration)
    b.event(at, "cut", "adc_" + chip, "rd", base + 0x04)

    b.event(release, "first", "adc_" + chip, "rd", base + 0x04)
    b.event(release, "first", "adc_" + chip, "rd", base + 0x28)
    b.event(release, "first", "adc_" + chip, "wr", base + 0x00, control)
    b.drop_triggers = True
    return b


# Samples from the FE_CTRL write that asks chip B for a training to the reset that cuts it. A run
# with the resets moved past the training (probes on the delay cells and the converter's output
# mode) gave, from the write: frame lane swept from 4 to 1,540 and moved to tap 89 by 1,660, test
# pattern set at 1,767, data lanes swept from 1,818 to 3,340 (12 samples a tap, tap 18 at 2,023)
# and moved to tap 89 from 3,345 to 3,449, data output at 4,253, training done at 4,291.
TRAIN_CUTS = (
    ("data lane sweep", 2030),             # data lanes at tap 18 or 19
    ("frame lane sweep", 900),             # frame lane near tap 74, inside its eye, so frame lock returns
    ("moves to the chosen taps", 3400),    # data lanes near tap 46 on their way to 89
)
TRAIN_CUT_HOLDS = (200, 120, 280)


def scene_reset_adc_train(form, cuts=TRAIN_CUTS):
    """Chip B trained at power-up is asked for a training by the host with automatic training
    off, and an ADC domain reset cuts that training, once in each of its phases. The chip must
    train again and rejoin only with its lanes on trained taps."""
    b = Builder("reset_adc_train", form, 28)
    if form == "short":
        line, pri, start, step, width = 512, 1800, 2000, 36, 72
    else:
        line, pri, start, step, width = 8192, 12000, 24000, 600, 1200
    chip = 1
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [first_open + 0.3 * line, first_open + 0.55 * line], [1700, 1900])
    b.adc["lane_spread_ps"] = 0
    cursor = b.startup(cfg, random_conditioning(b.rng))
    timing = timing_of(b)
    fe_ctrl = 0x000200 + 0x40 * chip

    # trained and locked again, with every delay cell on the tap its LANE_DELAY reads
    status_reads = [fe_ctrl + 0x04] + [fe_ctrl + 0x08 + 4 * lane for lane in range(9)]

    # One training request and reset per cut, each after three lines from the chip trained
    # before it, which have had their clean measurements by then.
    settled = start + line + timing["ready_wait"] + 2 * pri
    bands, waiting = [], []
    request = cursor + settled
    for (_, offset), hold in zip(cuts, TRAIN_CUT_HOLDS):
        b.bus("wr", fe_ctrl, 0x0, at=request - BUS_SPACING)
        b.bus("wr", fe_ctrl, 0x1, at=request)
        at = request + offset
        b.event(at, "reset", "adc_" + "abc"[chip], hold)
        b.event(at, "training", "abc"[chip])
        back = at + hold + timing["adc_restart_max"] + timing["realign_max"]
        bands.append((request, back))
        waiting.append((request - timing["slip_lookback"], request))
        b.cursor = back + 2 * BUS_SPACING
        for address in status_reads:
            b.bus("rd", address)
        request = back + settled
    last = request

    margin = timing["edge_margin"] + 8
    for k in range((last - cursor) // pri + 1):
        trigger = cursor + k * pri
        chip_windows = cfg["windows"][4 * chip:4 * chip + 4]
        line_edges = [trigger + start, trigger + start + line]
        edges = [trigger + edge for w in chip_windows for edge in w] + line_edges
        ends = [trigger + w[1] for w in chip_windows] + line_edges[1:]
        if all(clear_of_band(edges, band, margin) for band in bands) \
                and all(clear_of_band(ends, band, margin) for band in waiting):
            b.trig(trigger)

    b.tail_reads = status_reads
    b.drop_triggers = True
    return b


def scene_ref_lock(form, relock_us):
    """Reference loss at 2.5 kHz with the given PLL relock time. The radar keeps triggering,
    and the first trigger after the return comes as early as the recovery band allows."""
    b = Builder("ref_lock_%dus" % relock_us, form, 29)
    line, pri, start, step, width = 512, 12000, 2000, 36, 72
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes("short")["chirp"]
    add_targets(b, [first_open + 0.2 * line, first_open + 0.6 * line], [1800, 1600])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    b.plusargs = ["pll_relock_us=%d" % relock_us]

    # the testbench bounds of Timing bounds, moved by the relock time
    lock = round(relock_us * 1000 / TB_SAMPLE_NS)
    b.timing["recovery_min"] = lock + 1500
    b.timing["recovery_max"] = lock + 10500
    triggers = [cursor + k * pri for k in range(3)]
    loss = triggers[-1] + first_open + 6 * step + 40
    outage = 3000
    back = loss + outage
    phase = 100
    while any(b.timing["recovery_min"] <= phase + k * pri <= b.timing["recovery_max"]
              for k in range(lock // pri + 3)):
        phase += 100
    after = [back + phase + k * pri for k in range(b.timing["recovery_max"] // pri + 4)]
    triggers.append(loss + outage // 2)
    for trigger in triggers + after:
        b.trig(trigger)
    b.event(loss, "ref_loss", outage)
    return b


RELEASE_SCENES = {
    "ref_lock_50us": lambda form: scene_ref_lock(form, 50),
    "ref_lock_15000us": lambda form: scene_ref_lock(form, 15000),
}

def scene_snapshot(form):
    b = scene_points(form, name="snapshot", seed=31, pulses=5)
    line, pri = form_sizes(form)["line"], form_sizes(form)["pri"]
    start = 2000 if form == "short" else 24000
    triggers = sorted(e[0] for e in b.events if e[1] == "trig")

    # conditioned samples across the echoes, armed again halfway through the first capture
    b.bus("wr", A_SNAP_OFFSET, start, at=triggers[0] + pri // 2)
    b.bus("wr", A_SNAP_CTRL, 0x3)
    b.bus("rd", A_SNAP_STATUS)
    rearm = b.bus("wr", A_SNAP_CTRL, 0x3, at=triggers[1] + start + 256)
    b.bus("rd", A_SNAP_STATUS)
    restart = min(t for t in triggers if t > rearm + 2 * BUS_SPACING)

    # raw samples ending after the line, once the host has read the first snapshot
    arm = max(triggers[-1], restart + start + 512) + SNAP_READ_SAMPLES
    b.bus("wr", A_SNAP_OFFSET, start + line - 256, at=arm)
    b.bus("wr", A_SNAP_CTRL, 0x1)
    b.trig(arm + pri // 2)
    b.bus("rd", A_SNAP_STATUS, at=arm + pri // 2 + start + line + 512)

    # the quick-look window, which the shipping image answers with DECODE
    b.bus("rd", QL_WINDOW[0])
    b.bus("wr", QL_WINDOW[0], 1)
    b.bus("rd", QL_WINDOW[1] - 4)
    return b


def scene_slip_glitch(form):
    b = Builder("slip_glitch", form, 23)
    if form == "short":
        line, pri, open_at, width = 512, 4000, 400, 300
    else:
        line, pri, open_at, width = 8192, 12000, 2000, 8000
    windows = [(open_at + 16 * e, open_at + 16 * e + width) for e in range(ELEMENTS)]
    span = windows[-1][1] + 40
    triggers = slip_lines(b, form, open_at, line, span, pri, windows)

    # Chip B slips inside its windows, the line closes 200 samples later and the frame lane
    # fails 300 samples after that. The line must be flagged whether a measurement sees the
    # slip first or the chip drops out first.
    slip_at = triggers[2] + span - 200
    b.event(slip_at, "slip", "b")
    b.event(slip_at + 500, "fco_loss", "b", 100)
    return b


def quiet_sample(builder, low, high, timing):
    """First sample from low to high at which no pulse of the scene so far may be leaving the
    pulse table, so that the pages in use are certain, or None."""
    scene = builder.scene()
    scene["samples"] = max(e[0] for e in scene["events"]) + 100001
    scene["events"].append([scene["samples"] - 1, "end"])
    model = Model(scene["events"], *synthesize(scene), timing, "wide").run()
    spans = [model._exit_bounds(info.pulse) for info in model.seqs if info.pulse is not None]
    margin = timing["edge_margin"]
    for sample in range(low, high, 16):
        if all(not (early - margin <= sample <= late + margin) for early, late in spans):
            return sample
    return None


SCLK_STOP_REQUESTS = 6
TRAIN_REQUEST = 0x3          # FE_CTRL: train now, automatic training kept on


def scene_sclk_stop(form):
    """Chip B's bit clock stops while two of its windows are open and two are due, and comes
    back at a new phase once its windows of the pulse have closed. The chip must retrain,
    find frame lock and realign on its own."""
    b = Builder("sclk_stop", form, 35)
    if form == "short":
        line, pri, open_at, spacing, width, duration, count = 1024, 2000, 600, 250, 1000, 3600, 14
    else:
        line, pri, open_at, spacing, width, duration, count = 8192, 12000, 2000, 1500, 6000, 9000, 8
    chip, hit = 1, 4

    # each chip's windows a spacing apart, chips A and C a few samples off chip B
    shift = (10, 0, 20)
    windows = []
    for element in range(ELEMENTS):
        opening = open_at + spacing * (element % 4) + shift[element // 4]
        windows.append((opening, opening + width))
    span = max(c for _, c in windows) + 40
    cfg = sweep(open_at, line, open_at, 0, 0, span, b.steer, windows=windows)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"]["length"] = form_sizes(form)["chirp"]
    add_targets(b, [open_at + 0.25 * line, open_at + 0.6 * line], [1700, 1900])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    timing = timing_of(b)

    # The uncertain band of the stop is centred between the second and third openings of the
    # chip, so two windows are open and two due.
    wide, narrow = sclk_fault_bounds(timing, 0, duration)
    middle = open_at + spacing * 3 // 2 - (wide["stop"] + narrow["stop"]) // 2
    at = cursor + hit * pri + middle
    wide, narrow = sclk_fault_bounds(timing, at, duration)
    bands = [(wide["stop"], narrow["stop"]), (narrow["rejoin"], wide["rejoin"])]
    waiting = (wide["stop"] - timing["slip_lookback"], narrow["stop"])
    margin = timing["edge_margin"] + 8
    for k in range(count + 1):
        trigger = cursor + k * pri
        chip_windows = cfg["windows"][4 * chip:4 * chip + 4]
        line_edges = [trigger + open_at, trigger + open_at + line]
        edges = [trigger + edge for w in chip_windows for edge in w] + line_edges
        ends = [trigger + w[1] for w in chip_windows] + line_edges[1:]
        if all(clear_of_band(edges, band, margin) for band in bands) and clear_of_band(ends, waiting, margin):
            b.trig(trigger)
        elif k == hit:
            raise SceneError("the pulse hit by the stop would be dropped")
    b.event(at, "sclk_stop", "abc"[chip], duration, int(b.rng.integers(0, 14)))

    # STATUS while the chip's domain is certainly held
    read = quiet_sample(b, narrow["stop"] + margin, narrow["rejoin"] - margin - BUS_SPACING, timing)
    if read is None:
        raise SceneError("no sample for a STATUS read during the stop")
    b.bus("rd", A_STATUS, at=read)

    # TRAINING REQUESTS
    # Requests spread over the stop and one within 2 us of the clock's return must find the
    # domain in reset. One more after the last record finds it running.
    fe_ctrl = 0x000200 + 0x40 * chip
    held = sclk_hold_bounds(timing, at, duration)
    back = at + duration
    after_return = back + timing["sclk_dead"] // 2
    if not back + timing["edge_margin"] <= after_return <= held[1]:
        raise SceneError("no sample for a training request just after the clock returns")
    requests = []
    for sample in np.linspace(held[0], after_return - BUS_SPACING, SCLK_STOP_REQUESTS).astype(int):
        if abs(sample - read) < BUS_SPACING:
            sample = read + BUS_SPACING
        if requests and sample - requests[-1] < BUS_SPACING:
            continue
        requests.append(int(sample))
    if len(requests) < SCLK_STOP_REQUESTS or requests[-1] > after_return - BUS_SPACING:
        raise SceneError("training requests during the stop too close together")
    for sample in requests + [after_return]:
        b.event(sample, "wr", fe_ctrl, TRAIN_REQUEST)
    b.closing = [(fe_ctrl, TRAIN_REQUEST)]
    b.drop_triggers = True
    return b


# QUICK-LOOK

QL_SPECTRUM_SAMPLES = 6      # bus time of one spectrum write on the auxiliary port, with room to spare
QL_FLAGS_HEADER_ONLY = 0x000F  # CHIP_A to CHIP_C and COND_CHANGE in a line's flags
STATION = (0x02005A520001, 0xC0A80164, 0x5A52)


def ql_replica(chirp):
    """Decimated-rate replica of the scene's chirp, as the host would compute it."""
    length, bandwidth = int(chirp["length"]), float(chirp["bandwidth"])
    tau = np.arange(length)
    pulse = np.exp(1j * math.pi * bandwidth / length * (tau - length / 2.0) ** 2)
    return ql.reference_decimate(pulse.real, pulse.imag)


def ql_spectrum_writes(chirp):
    re, im = ql.host_spectrum(ql_replica(chirp))
    return [(ql.QL_SPECTRUM + 4 * k, (int(re[k]) & 0xFFFF) << 16 | (int(im[k]) & 0xFFFF))
            for k in range(ql.POINTS)]


def ql_spectrum_of(chirp):
    return ql.host_spectrum(ql_replica(chirp))


def ql_events(scene, model, late, taps=None):
    """The quick-look's view of the scene, each record at the tap at the early or the late end of
    its drain bounds, or at the samples of taps, with the scene event each access comes from."""
    # A reset placed inside a record cuts it at the tap, so its start is seen there but the model
    # has no unit for it. The reset is then taken from that start and the words it waits.
    # An Ethernet reset restarts the image, so the records before it are those of units_before.
    units = model.units_before + model.units
    resets_at = {}
    if taps is not None:
        taps = list(taps)
        cuts = sorted((model.cut_places[index], index) for index, e in enumerate(scene["events"])
                      if e[1] == "reset" and len(e) > 4)
        if len(taps) != len(units) + len(cuts):
            raise SceneError("%d records reached the tap, the model has %d and %d cut"
                             % (len(taps), len(units), len(cuts)))
        for place, index in cuts:
            resets_at[index] = taps.pop(place) + int(scene["events"][index][5])
    if len(units) != len(model.records):
        raise SceneError("the model has %d records of %d units" % (len(model.records), len(units)))
    margin = model.timing["bus_margin"]
    ignored = scene.get("quicklook", {}).get("ignored_resets", [])    # planted wrong expectations only
    events, origin = [], []
    for index, event in enumerate(scene["events"]):
        if event[1] == "reset" and event[2] in ("proc", "rec", "eth") and event[2] not in ignored:
            # the CONTROL write lands within bus_margin samples, the recorder reset holds the
            # processing domain with it, and an Ethernet reset holds every domain
            domain = "eth" if event[2] == "eth" else "proc"
            events.append((resets_at.get(index, event[0]) + (margin if late else 0), "reset", domain,
                           int(event[3])))
            origin.append(None)
        if event[1] == "ref_loss":
            # the processing domain is held until its PLL relocks, which drops the quick-look's groups
            # as a processing reset does
            hold = int(event[2]) + model.timing["recovery_min"]
            events.append((event[0] + (margin if late else 0), "reset", "proc", hold))
            origin.append(None)
        if event[1] == "wr" and 0x040 <= event[2] <= 0x04C:
            raise SceneError("quick-look scene changes the station address at %d" % event[0])
        if event[1] == "ql_wr":
            events.append((event[0], "wr", event[2], event[3]))
            origin.append(index)
        elif event[1] == "ql_rd":
            events.append((event[0], "rd", event[2]))
            origin.append(index)
        elif event[1] == "ql_spectrum":
            for address, data in ql_spectrum_writes(dict(length=event[2], bandwidth=event[3])):
                events.append((event[0], "wr", address, data))
                origin.append(index)
    for number, (unit, record) in enumerate(zip(units, model.records)):
        t = unit.end[1] - unit.words if late else unit.start[0]
        if taps is not None:
            t = taps[number]
        # A header-only record keeps the payload of the wide variant. Its line's flags make the
        # datagram header-only too, and the payload changes no header or timing of the quick-look.
        if unit.kind == "G":
            events.append((t, "gap"))
        else:
            delay = (unit.pulse.time - unit.pulse.entry) & 0x3F
            events.append((t, "line", ql.TapLine.from_record(record.words, delay)))
        origin.append(None)
    return events, origin


def ql_frame(datagram):
    """The datagram's frame as it leaves the image, without its FCS."""
    mac, ip, port = STATION
    payload = datagram["payload"]
    udp = struct.pack(">HHHH", port, datagram["port"], 8 + len(payload), 0) + payload
    header = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(udp), 0, 0x4000, 64, 17, 0, ip,
                                   datagram["ip"]))
    total = sum(struct.unpack(">10H", bytes(header)))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    header[10:12] = struct.pack(">H", ~total & 0xFFFF)
    return (datagram["mac"].to_bytes(6, "big") + mac.to_bytes(6, "big") + b"\x08\x00" + bytes(header) + udp)


def ql_expect(scene, model, taps=None):
    """Datagrams and quick-look bus outcomes, the same at both ends of every bound, and the
    models of every end."""
    runs = []
    setup = scene.get("quicklook", {})
    spectrum = ql_spectrum_of(setup["preload"]) if setup.get("preload") else None
    for late in (False, True):
        events, origin = ql_events(scene, model, late, taps)
        try:
            runs.append((ql.run_both(events, spectrum, setup.get("timing")), origin))
        except (ql.TimingError, ql.Hazard) as error:
            raise SceneError("quick-look: %s" % error)
    ((early, _), origin), ((other, _), _) = runs
    if [d["payload"] for d in early.datagrams] != [d["payload"] for d in other.datagrams]:
        raise SceneError("quick-look datagrams depend on when the records reach the tap")
    if early.bus_results() != other.bus_results():
        raise SceneError("quick-look register outcomes depend on when the records reach the tap")
    models = [quick for pair, _ in runs for quick in pair]
    if any(quick.cut_frames for quick in models):
        raise SceneError("a quick-look frame may be on the wire at the Ethernet reset, and the PHY "
                         "model takes no cut frame")
    results = {}
    for ql_index, (data, status) in sorted(early.bus_results().items()):
        results.setdefault(origin[ql_index], []).append((data, status))
    frames = []
    for datagram in early.datagrams:
        mode = "header" if datagram["group"].flags & QL_FLAGS_HEADER_ONLY else "full"
        frames.append((mode, ql_frame(datagram)))
    return results, frames, models


QL_PULSES = {"decimated": "line_done", "start": "engine_start", "done": "out_last", "handover": "hand-over"}


def ql_timeline(path):
    """The pulses of ql_timeline.txt that the model predicts, in samples, by kind."""
    pulses = {kind: [] for kind in QL_PULSES}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2 or not fields[0].isdigit():
                raise SceneError("ql_timeline.txt line %d does not parse" % number)
            if fields[1] in pulses:
                pulses[fields[1]].append(Fraction(int(fields[0]) - TB_REF_OFFSET_PS, TB_SAMPLE_PS))
    return pulses


def check_timeline(models, pulses):
    """Every pulse at the model's cycle, or between the ends of the bounds where a crossing moves it."""
    misses = []
    for kind, what in QL_PULSES.items():
        predicted = [[(t, seq) for t, k, seq in quick.timeline() if k == kind] for quick in models]
        counts = {len(p) for p in predicted}
        if len(counts) != 1:
            raise SceneError("the number of %s pulses depends on timing inside a bound" % what)
        seen = pulses[kind]
        if len(seen) != counts.pop():
            misses.append("%d %s pulses, the model has %d" % (len(seen), what, len(predicted[0])))
            continue
        for index, at in enumerate(seen):
            ends = [p[index][0] for p in predicted]
            if not min(ends) <= at <= max(ends):
                low, high = float(min(ends)), float(max(ends))
                model_at = "%.2f" % low if low == high else "%.2f to %.2f" % (low, high)
                misses.append("%s of line %d at %.2f, the model has %s (%+d cycles)"
                              % (what, predicted[0][index][1], float(at), model_at,
                                 round(ql.SAMPLE_CYCLES * (at - min(ends) if at < min(ends) else at - max(ends)))))
                break
    if misses:
        raise SceneError("quick-look timeline: " + "; ".join(misses))
    return sum(len(v) for v in pulses.values())


# The quick-look on in any scene: destination, scale and one look written in free bus slots
# after the start-up commit, then the enable. The spectrum of the scene's chirp is preloaded into
# the store by the testbench, because its 4,096 writes would hold the bus for 25,000 samples.
QL_TAIL = 14000
QL_DEFAULT = [(ql.QL_DEST_MAC_HI, 0x0200), (ql.QL_DEST_MAC_LO, 0x00000010), (ql.QL_DEST_IP, 0xC0A8010A),
              (ql.QL_DEST_PORT, 0x7A51), (ql.QL_SCALE, 0x0E1A), (ql.QL_MULTILOOK, 1), (ql.QL_CONTROL, 1)]


def with_quicklook(scene):
    scene = json.loads(json.dumps(scene))
    if any(e[1].startswith("ql_") for e in scene["events"]):
        raise SceneError("scene already sets up the quick-look")

    # Probes of the window that the shipping image leaves unanswered are dropped here, because the
    # upgrade answers them.
    scene["events"] = [e for e in scene["events"]
                       if not (e[1] in ("wr", "rd") and QL_WINDOW[0] <= e[2] < QL_WINDOW[1])]
    events = scene["events"]
    busy = [e[0] for e in events if e[1] in ("wr", "rd")] + resets.bus_samples(events)
    busy += [e[0] for e in events if e[1] in ("first", "cut")]
    down = [(e[0], e[0] + int(e[3])) for e in events if e[1] == "reset"]
    at = min(e[0] for e in events if e[1] == "wr" and e[2] == A_COMMIT) + BUS_SPACING
    for address, data in QL_DEFAULT:
        while any(abs(at - b) < BUS_SPACING for b in busy) or any(low <= at <= high for low, high in down):
            at += 8
        events.append([at, "ql_wr", address, data])
        busy.append(at)

    # The scene runs on until the last line can have left the engine and been sent. The counters
    # are not read, because their values depend on the instants the lines reach the tap.
    end = next(e for e in events if e[1] == "end")
    end[0] += QL_TAIL
    scene["noise_samples"] = scene["samples"]
    scene["samples"] = end[0] + 1
    events.sort(key=lambda e: e[0])
    scene["scene"] += "_ql"
    scene["quicklook"] = dict(preload=dict(length=scene["signal"]["chirp"]["length"],
                                           bandwidth=scene["signal"]["chirp"]["bandwidth"]))
    linger = math.ceil(QL_TAIL * TB_SAMPLE_NS / 1000.0) + 20
    scene["plusargs"] = scene.get("plusargs", []) + ["ql_port=%d" % 0x7A51, "linger_us=%d" % linger]
    return scene


def scene_quicklook(form):
    """Two point targets through the quick-look, two groups of one look and one of four."""
    b = Builder("quicklook", form, 41)
    line, start, step, width, pri, scale = 512, 2000, 36, 72, 6600, 0x0E1A
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"] = dict(length=128, bandwidth=0.16)
    add_targets(b, [first_open + 0.2 * line, first_open + 0.55 * line], [2400, 1200])
    cursor = b.startup(cfg, random_conditioning(b.rng))
    b.bus("wr", A_TRIG_DELAY, 5)

    config = [(ql.QL_DEST_MAC_HI, 0x0200), (ql.QL_DEST_MAC_LO, 0x00000010), (ql.QL_DEST_IP, 0xC0A8010A),
              (ql.QL_DEST_PORT, 0x7A51), (ql.QL_SCALE, scale), (ql.QL_MULTILOOK, 1)]
    for address, data in config:
        b.event(b.cursor, "ql_wr", address, data)
        b.cursor += BUS_SPACING
    b.event(b.cursor, "ql_spectrum", b.signal["chirp"]["length"], b.signal["chirp"]["bandwidth"])
    b.cursor += ql.POINTS * QL_SPECTRUM_SAMPLES
    b.event(b.cursor, "ql_wr", ql.QL_CONTROL, 1)
    b.cursor += BUS_SPACING
    b.event(b.cursor, "ql_rd", ql.QL_STATUS)
    b.cursor += BUS_SPACING

    # DECODE: a hole, a read of the write-only spectrum, a write to a read-only register, and the
    # first address above the window, which the hub answers itself
    for kind, address in (("ql_rd", 0x300028), ("ql_rd", ql.QL_SPECTRUM + 0x10), ("ql_wr", ql.QL_GROUPS_SENT),
                          ("ql_rd", 0x30C000)):
        b.event(b.cursor, kind, address, *([0x1234] if kind == "ql_wr" else []))
        b.cursor += BUS_SPACING
    first = max(cursor, b.cursor + 512)

    # The first trigger gives a gap record. A line reaches the tap 2,600 to 4,800 samples after its
    # trigger, so the change of looks is placed between the taps of lines 2 and 3.
    triggers = [first + k * pri for k in range(7)]
    for trigger in triggers:
        b.trig(trigger)
    b.event(triggers[2] + 6700, "ql_wr", ql.QL_MULTILOOK, 4)
    b.event(triggers[2] + 6700 + BUS_SPACING, "ql_rd", ql.QL_MULTILOOK)
    done = triggers[-1] + 3 * pri
    for k, (kind, address) in enumerate([("ql_rd", ql.QL_LINES_TAKEN), ("ql_rd", ql.QL_LINES_SKIPPED),
                                          ("ql_rd", ql.QL_GROUPS_DROPPED), ("ql_rd", ql.QL_GROUPS_SENT),
                                          ("ql_rd", ql.QL_DATAGRAMS_SENT), ("ql_wr", ql.QL_CONTROL)]):
        b.event(done + k * BUS_SPACING, kind, address, *([0] if kind == "ql_wr" else []))
    b.event(done + 6 * BUS_SPACING + 512, "ql_rd", ql.QL_STATUS)
    b.plusargs.append("ql_port=%d" % 0x7A51)
    return b


def quicklook_base(name, seed):
    """Short lines of two point targets; returns the builder and the page configuration."""
    b = Builder(name, "short", seed)
    line, start, step, width = 512, 2000, 36, 72
    first_open = start + (line - (11 * step + width)) // 2
    cfg = sweep(start, line, first_open, step, width, start + line + 64, b.steer)
    b.signal["beams"] = beams_of(cfg)
    b.signal["chirp"] = dict(length=128, bandwidth=0.16)
    add_targets(b, [first_open + 0.2 * line, first_open + 0.55 * line], [2400, 1200])
    return b, cfg


def quicklook_setup(b, looks, cursor, scale=0x0E1A):
    """Destination, scale, looks and spectrum, then the enable; returns the first free sample."""
    config = [(ql.QL_DEST_MAC_HI, 0x0200), (ql.QL_DEST_MAC_LO, 0x00000010), (ql.QL_DEST_IP, 0xC0A8010A),
              (ql.QL_DEST_PORT, 0x7A51), (ql.QL_SCALE, scale), (ql.QL_MULTILOOK, looks)]
    b.cursor = max(b.cursor, cursor)
    for address, data in config:
        b.event(b.cursor, "ql_wr", address, data)
        b.cursor += BUS_SPACING
    b.event(b.cursor, "ql_spectrum", b.signal["chirp"]["length"], b.signal["chirp"]["bandwidth"])
    b.cursor += ql.POINTS * QL_SPECTRUM_SAMPLES
    b.event(b.cursor, "ql_wr", ql.QL_CONTROL, 1)
    b.cursor += BUS_SPACING
    b.plusargs.append("ql_port=%d" % 0x7A51)
    return b.cursor + 512


def quicklook_counters(b, at):
    for k, address in enumerate([ql.QL_LINES_TAKEN, ql.QL_LINES_SKIPPED, ql.QL_GROUPS_DROPPED,
                                 ql.QL_GROUPS_SENT, ql.QL_DATAGRAMS_SENT]):
        b.event(at + k * BUS_SPACING, "ql_rd", address)


def scene_quicklook_commit(form):
    """A commit inside a group of four moves LINE_START 16 samples earlier, the windows staying
    where they are, so the targets move by four range bins (design review Q2)."""
    b, cfg = quicklook_base("quicklook_commit", 43)
    other = shifted(cfg, 0)
    other["line_start"] -= 16
    cursor = b.startup(cfg, random_conditioning(b.rng), other_page=other)
    first = quicklook_setup(b, 4, cursor)
    pri = 6600
    triggers = [first + k * pri for k in range(8)]
    for trigger in triggers:
        b.trig(trigger)
    # lines 1 and 2 on page 1, the rest on page 0; the disable closes the group of line 7
    b.bus("wr", A_COMMIT, 1, at=triggers[2] + pri // 2)
    b.event(triggers[-1] + 2 * pri, "ql_wr", ql.QL_CONTROL, 0)
    quicklook_counters(b, triggers[-1] + 3 * pri)
    return b


def scene_quicklook_reset(form):
    """A processing reset cuts the third line of a group of four (design review Q4)."""
    b, cfg = quicklook_base("quicklook_reset", 47)
    coefs = random_conditioning(b.rng)
    cursor = b.startup(cfg, coefs)
    first = quicklook_setup(b, 4, cursor)
    pri = 6600
    timing = timing_of(b)
    triggers = [first + k * pri for k in range(9)]

    # the reset is made 64 words into the record of the third line
    scene = b.scene()
    scene["events"] = sorted(scene["events"] + [[t, "trig"] for t in triggers], key=lambda e: e[0])
    scene["samples"] = triggers[-1] + 100001
    scene["events"].append([scene["samples"] - 1, "end"])
    model = Model(scene["events"], *synthesize(scene), timing, "wide").run()
    record = [u for u in model.units if u.kind == "L"][2]
    wait, duration = 64, 400
    at = record.start[0] + wait
    late = record.start[1] + timing["drain_margin"] + wait + timing["bus_margin"]
    band = (at + duration + timing["reset_resume_min"], late + duration + timing["reset_resume_max"])
    margin = timing["edge_margin"] + 8
    for trigger in triggers:
        if clear_of_band([trigger], band, margin):
            b.trig(trigger)
    b.event(at, "reset", "proc", duration, record.first, wait)
    b.event(at, "cut", "proc", "rd", 0x000104)
    b.event(at + duration, "first", "proc", "rd", 0x000104)
    b.event(at + duration, "first", "proc", "rd", A_RECORDED_COUNT)
    b.event(at + duration, "first", "proc", "wr", page_base(0), 0x100)
    quicklook_counters(b, triggers[-1] + 3 * pri)
    return b


def scene_quicklook_reload(form):
    """The enable is cleared while a line is in the engine and the spectrum written at once, which
    is refused, then reloaded with another chirp once the quick-look is idle (design review Q3)."""
    b, cfg = quicklook_base("quicklook_reload", 53)
    cursor = b.startup(cfg, random_conditioning(b.rng))
    first = quicklook_setup(b, 1, cursor)
    pri = 6600
    for k in range(3):
        b.trig(first + k * pri)

    # Line 2 reaches the tap 2,600 to 4,800 samples after its trigger and is in the engine until
    # about 11,400. The clear acts within 256 samples, so the write 64 samples after it is refused.
    second = first + 2 * pri
    disable = second + 5500
    b.event(disable, "ql_wr", ql.QL_CONTROL, 0)
    b.event(disable + BUS_SPACING, "ql_wr", ql.QL_SPECTRUM, 0x7FFF7FFF)
    b.event(disable + 2 * BUS_SPACING, "ql_rd", ql.QL_STATUS)
    b.event(second + 14000, "ql_rd", ql.QL_STATUS)
    reload = second + 14000 + BUS_SPACING
    b.event(reload, "ql_spectrum", 96, 0.12)
    enable = reload + ql.POINTS * QL_SPECTRUM_SAMPLES
    b.event(enable, "ql_wr", ql.QL_CONTROL, 1)
    for k in range(2):
        b.trig(enable + 512 + k * pri)
    quicklook_counters(b, enable + 512 + 4 * pri)
    return b


def scene_quicklook_fullscale(form):
    """A target that saturates I and Q at -32,768 after compression, summed at the largest legal
    products of looks and bins, 31 x 1 and then 3 x 8, with the next larger products refused
    (design review Q1)."""
    b, cfg = quicklook_base("quicklook_fullscale", 59)
    line, start, step, width = 512, 2000, 36, 72
    first_open = start + (line - (11 * step + width)) // 2
    b.signal["targets"] = []
    add_targets(b, [first_open + 0.4 * line], [7000])
    b.signal["targets"][0]["phase"] = QL_FULLSCALE_PHASE
    cursor = b.startup(cfg, random_conditioning(b.rng))
    first = quicklook_setup(b, 31, cursor, scale=QL_FULLSCALE_SCALE)
    pri = 6600
    triggers = [first + k * pri for k in range(36)]
    for trigger in triggers:
        b.trig(trigger)

    # The first trigger gives a gap record, so lines 1 to 31 fill the first group. The change
    # lands between the taps of lines 31 and 32.
    b.event(triggers[31] + 5200, "ql_wr", ql.QL_MULTILOOK, 3 << 8 | 3)
    refuse = triggers[-1] + 2 * pri
    for k, (looks, bins_log2) in enumerate([(32, 0), (16, 1), (8, 2), (4, 3), (0, 0)]):
        b.event(refuse + k * BUS_SPACING, "ql_wr", ql.QL_MULTILOOK, bins_log2 << 8 | looks)
    b.event(refuse + 5 * BUS_SPACING, "ql_rd", ql.QL_MULTILOOK)
    quicklook_counters(b, refuse + 6 * BUS_SPACING)
    return b


def scene_quicklook_flag(form):
    """A COND_APPLY during the second line of a group of four flags it COND_CHANGE, so the
    group's datagram is compared by its header alone, and the next group in full."""
    b, cfg = quicklook_base("quicklook_flag", 61)
    cursor = b.startup(cfg, random_conditioning(b.rng))
    first = quicklook_setup(b, 4, cursor)
    pri = 6600
    triggers = [first + k * pri for k in range(9)]
    for trigger in triggers:
        b.trig(trigger)

    # The applied coefficients are the ones already in use, so only the flag changes. The line
    # holds its buffer from 2,022 to 2,576 samples after its trigger, and the apply acts within
    # 256 samples.
    b.bus("wr", A_COND_APPLY, 1, at=triggers[2] + 2100)
    quicklook_counters(b, triggers[-1] + 3 * pri)
    return b


# The target's phase puts the compressed peak at 225 degrees, so I and Q saturate together, and
# a shift of 24 drives it 2.7 times past full scale. Each look then adds 2**31 at the peak.
QL_FULLSCALE_PHASE = 3.9431
QL_FULLSCALE_SCALE = 20 << 8 | 24


SCENES = {
    "points": scene_points,
    "overlap": scene_overlap,
    "close_open": scene_close_open,
    "straddle": scene_straddle,
    "random_phase_m6": lambda form: scene_random_phase(form, "m6"),
    "random_phase_z": lambda form: scene_random_phase(form, "z"),
    "random_phase_p6": lambda form: scene_random_phase(form, "p6"),
    "adc_setup": scene_adc_setup,
    "ref_dropout": scene_ref_dropout,
    "frame_loss": scene_frame_loss,
    "commit": scene_commit,
    "no_buffer": scene_no_buffer,
    "saturation": scene_saturation,
    "slip": scene_slip,
    "reset_proc": lambda form: scene_reset_processing(form, "proc"),
    "reset_rec": lambda form: scene_reset_processing(form, "rec"),
    "reset_eth": lambda form: scene_reset_processing(form, "eth"),
    "reset_adc_a": lambda form: scene_reset_adc(form, "a"),
    "reset_adc_b": lambda form: scene_reset_adc(form, "b"),
    "reset_adc_c": lambda form: scene_reset_adc(form, "c"),
    "reset_adc_train": scene_reset_adc_train,
    "snapshot": scene_snapshot,
    "slip_glitch": scene_slip_glitch,
    "sclk_stop": scene_sclk_stop,
}

# Quick-look scenes of the field upgrade, short form only
QUICKLOOK_SCENES = {
    "quicklook": scene_quicklook,
    "quicklook_commit": scene_quicklook_commit,
    "quicklook_reset": scene_quicklook_reset,
    "quicklook_reload": scene_quicklook_reload,
    "quicklook_fullscale": scene_quicklook_fullscale,
    "quicklook_flag": scene_quicklook_flag,
}


# SAMPLES

def synthesize(scene):
    """ADC samples of the scene as int64 arrays xi, xq of shape (12, samples)."""
    count = scene["samples"]
    signal = scene["signal"]
    rng = np.random.default_rng(scene["seed"] + 1000)
    acc = np.zeros((ELEMENTS, count), np.complex128)
    chirp_len = int(signal["chirp"]["length"])
    bandwidth = float(signal["chirp"]["bandwidth"])
    tau = np.arange(chirp_len)
    chirp = np.exp(1j * math.pi * bandwidth / chirp_len * (tau - chirp_len / 2.0) ** 2)
    steer = np.exp(1j * np.asarray(signal["steer"]))
    beams = np.asarray(signal["beams"], np.float64)
    triggers = [e[0] for e in scene["events"] if e[1] == "trig"]
    shifts = signal.get("shifts", [])
    for trigger in triggers:
        delta = 0
        for start, value in shifts:
            if trigger >= start:
                delta = value
        for target in signal["targets"]:
            first = trigger + target["delay"] + delta
            if first >= count:
                continue
            last = min(count, first + chirp_len)
            elapsed = np.arange(first, last) - trigger
            distance = (elapsed[None, :] - delta - beams[:, 0:1]) / (0.6 * beams[:, 1:2])
            gain = np.where(np.abs(distance) < 1, np.cos(0.5 * math.pi * distance) ** 2, 0.0) + 0.02
            echo = target["amplitude"] * np.exp(1j * target["phase"]) * chirp[:last - first]
            acc[:, first:last] += gain * echo[None, :] * steer[:, None]
    # a scene lengthened past its own end keeps its noise and draws the rest from another stream
    own = min(count, scene.get("noise_samples", count))
    noise = rng.normal(0, signal["noise"], (2, ELEMENTS, own))
    if count > own:
        extra = np.random.default_rng(scene["seed"] + 2000).normal(0, signal["noise"], (2, ELEMENTS, count - own))
        noise = np.concatenate([noise, extra], axis=2)
    dc = np.asarray(signal["dc"], np.float64)
    xi = np.clip(np.round(acc.real + noise[0] + dc[:, 0:1]), -8192, 8191).astype(np.int64)
    xq = np.clip(np.round(acc.imag + noise[1] + dc[:, 1:2]), -8192, 8191).astype(np.int64)
    for event in scene["events"]:
        if event[1] == "ref_loss":
            xi[:, event[0]:event[0] + int(event[2])] = 0
            xq[:, event[0]:event[0] + int(event[2])] = 0
    for override in signal.get("overrides", []):
        sample = override["sample"]
        for element, (vi, vq) in enumerate(override["values"]):
            xi[element, sample] = vi
            xq[element, sample] = vq
    return xi, xq


# MAKE

def finish(builder, drop_triggers=False):
    """Place the closing reads and the end event after the last record, then check.

    With drop_triggers, a trigger whose line would find a buffer of uncertain state is
    removed and the scene tried again.
    """
    for _ in range(40):
        try:
            return finish_once(builder)
        except SceneError as error:
            if not drop_triggers or error.trigger is None:
                raise
            builder.events.remove([error.trigger, "trig"])
    raise SceneError("too many triggers dropped")


def finish_once(builder):
    scene = builder.scene()
    provisional = max(e[0] for e in scene["events"]) + 200000
    scene["samples"] = provisional
    scene["events"].append([provisional - 1, "end"])
    xi, xq = synthesize(scene)
    model = Model(scene["events"], xi, xq, scene["timing"], "wide").run()
    last = max(u.end[1] for u in model.units)
    scene["events"].pop()

    at = int(last) + 200
    tail = [A_TRIG_COUNT, A_RECORDED_COUNT, A_LINES_SENT, A_GAPS_SENT, A_STATUS]
    if not any(e[1] in ("fco_loss", "slip", "sclk_stop") or (e[1] == "reset" and e[2].startswith("adc_"))
               for e in scene["events"]):
        tail.append(A_FAULTS)
    for address in tail:
        scene["events"].append([at, "rd", address])
        at += BUS_SPACING
    for address in getattr(builder, "tail_reads", ()):
        scene["events"].append([at, "rd", address])
        at += BUS_SPACING
    for address, data in getattr(builder, "closing", ()):
        scene["events"].append([at, "wr", address, data])
        at += BUS_SPACING
    scene["events"].append([at + 100, "end"])
    scene["samples"] = at + 101
    scene["events"].sort(key=lambda e: e[0])
    model = check_with(scene, *synthesize(scene))
    if any(e[1].startswith("ql_") for e in scene["events"]):
        ql_expect(scene, model)
    return scene


def dump(scene):
    """JSON text with one event a line."""
    head = json.dumps({k: v for k, v in scene.items() if k != "events"}, indent=1)
    events = ",\n".join("  " + json.dumps(e) for e in scene["events"])
    return head[:-2] + ',\n "events": [\n' + events + "\n ]\n}\n"


def make(names, forms, out):
    os.makedirs(out, exist_ok=True)
    written = []
    for name in names:
        for form in forms:
            if name in QUICKLOOK_SCENES and form != "short":
                continue
            builder = dict(SCENES, **RELEASE_SCENES, **QUICKLOOK_SCENES)[name](form)
            scene = finish(builder, drop_triggers=getattr(builder, "drop_triggers", False))
            path = os.path.join(out, scene["scene"] + ".json")
            with open(path, "w") as handle:
                handle.write(dump(scene))
            written.append(path)
            print("%-32s %7d samples" % (path, scene["samples"]))
    return written


# EXPAND

def write_samples(path, xi, xq):
    words = ((xi & 0x3FFF) << 14 | (xq & 0x3FFF)).astype(np.uint32)      # (12, n), 7 hex digits
    count = words.shape[1]
    digits = np.zeros((count, ELEMENTS * 7 + 1), np.uint8)
    for element in range(ELEMENTS):
        for k in range(7):
            digits[:, element * 7 + k] = (words[element] >> (4 * (6 - k))) & 0xF
    lookup = np.frombuffer(b"0123456789abcdef", np.uint8)
    text = lookup[digits]
    text[:, -1] = ord("\n")
    with open(path, "wb") as handle:
        handle.write(text.tobytes())


def event_lines(scene, model, ql_results=None):
    results = model.bus_results()
    lines = []
    for index, event in enumerate(scene["events"]):
        sample, kind = event[0], event[1]
        if kind == "ql_wr":
            lines.append("%d wr %06x %08x %x" % (sample, event[2], event[3], ql_results[index][0][1]))
        elif kind == "ql_rd":
            data, status = ql_results[index][0]
            lines.append("%d rd %06x %08x %x" % (sample, event[2], data, status))
        elif kind == "ql_spectrum":
            writes = ql_spectrum_writes(dict(length=event[2], bandwidth=event[3]))
            for (address, data), (_, status) in zip(writes, ql_results[index]):
                lines.append("%d wr %06x %08x %x" % (sample, address, data, status))
        elif kind == "wr":
            data, status = results[index]
            lines.append("%d wr %06x %08x %x" % (sample, event[2], data, status))
        elif kind == "rd":
            data, status = results[index]
            mask = read_mask(event[2])
            lines.append("%d rd %06x %08x %x" % (sample, event[2], data, status)
                         + ("" if mask == 0xFFFFFFFF else " %08x" % mask))
        elif kind == "fco_loss":
            lines.append("%d fco_loss %s %d" % (sample, "abc"[parse_chip(event[2])], int(event[3])))
        elif kind == "slip":
            lines.append("%d slip %s" % (sample, "abc"[parse_chip(event[2])]))
        elif kind == "sclk_stop":
            lines.append("%d sclk_stop %s %d %d" % (sample, "abc"[parse_chip(event[2])], int(event[3]),
                                                    int(event[4])))
        elif kind == "reset" and len(event) > 4:
            lines.append("%d reset %s %d %d %d" % (sample, event[2], event[3], model.cut_places[index],
                                                   event[5]))
        elif kind in ("first", "cut"):
            data, status = results[index]
            lines.append("%d %s %s %s %06x %08x %08x %x" % (sample, kind, event[2], event[3], event[4],
                                                            data, first_mask(event), status))
        else:
            lines.append(" ".join(str(x) for x in event))
    return lines


def expand(scene_path, folder, quicklook=False):
    with open(scene_path) as handle:
        scene = json.load(handle)
    if quicklook:
        scene = with_quicklook(scene)
    os.makedirs(folder, exist_ok=True)
    xi, xq = synthesize(scene)
    model = check_with(scene, xi, xq)
    ql_results = None
    expected_path = os.path.join(folder, "ql_expected.txt")
    replay_path = os.path.join(folder, "ql_scene.json")
    for path in (expected_path, replay_path):
        if os.path.exists(path):
            os.remove(path)
    if quicklook:
        # The default setup writes only, so its outcomes are known without the timeline, and its
        # datagrams are predicted after the run from the samples at which the records reached
        # the tap (replay).
        ql_results = {index: [(0, ql.OK)] for index, e in enumerate(scene["events"]) if e[1] == "ql_wr"}
        with open(replay_path, "w") as handle:
            handle.write(dump(scene))
    elif any(e[1].startswith("ql_") for e in scene["events"]):
        ql_results, frames, _ = ql_expect(scene, model)
        with open(expected_path, "w") as handle:
            for mode, frame in frames:
                handle.write("%s %s\n" % (mode, frame.hex()))
        with open(replay_path, "w") as handle:
            handle.write(dump(scene))
    spectrum_path = os.path.join(folder, "ql_spectrum.hex")
    preload = scene.get("quicklook", {}).get("preload")
    if preload:
        re, im = ql_spectrum_of(preload)
        with open(spectrum_path, "w") as handle:
            handle.write("".join("%04x%04x\n" % (int(a) & 0xFFFF, int(b) & 0xFFFF) for a, b in zip(re, im)))
    elif os.path.exists(spectrum_path):
        os.remove(spectrum_path)
    write_samples(os.path.join(folder, "samples.hex"), xi, xq)
    with open(os.path.join(folder, "events.txt"), "w") as handle:
        handle.write("\n".join(event_lines(scene, model, ql_results)) + "\n")
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        for record in model.records:
            handle.write(record.line() + "\n")
    with open(os.path.join(folder, "plusargs.txt"), "w") as handle:
        handle.write("".join("+%s\n" % arg for arg in scene.get("plusargs", [])))
    with open(os.path.join(folder, "snapshots.txt"), "w") as handle:
        for snap in model.snapshots:
            for element, words in enumerate(snap["words"]):
                handle.write("%d %d %d %s\n" % (snap["number"], snap["source"], element,
                                                 " ".join("%08x" % w for w in words)))
    with open(os.path.join(folder, "adc.txt"), "w") as handle:
        keys = ["latency", "skew_ps_a", "skew_ps_b", "skew_ps_c", "start_phase_a",
                "start_phase_b", "start_phase_c", "drift_ps", "seed"]
        keys += sorted(set(scene["adc"]) - set(keys))
        for key in keys:
            handle.write("%s %d\n" % (key, scene["adc"][key]))
    return model


def replay(folder, taps_path, out_path, timeline_path=None):
    """Expected datagrams of a scene from the tap samples of its run, and, when its timeline
    is given, the first differences of the run's pulses from the model's cycle counts."""
    with open(os.path.join(folder, "ql_scene.json")) as handle:
        scene = json.load(handle)
    with open(taps_path) as handle:
        taps = [Fraction(int(line) - TB_REF_OFFSET_PS, TB_SAMPLE_PS) for line in handle if line.strip()]
    model = check_with(scene, *synthesize(scene))
    _, frames, models = ql_expect(scene, model, taps)
    with open(out_path, "w") as handle:
        for mode, frame in frames:
            handle.write("%s %s\n" % (mode, frame.hex()))
    differences = None
    if timeline_path is not None:
        try:
            check_timeline(models, ql_timeline(timeline_path))
        except SceneError as error:
            differences = str(error)
    return frames, differences


def check_with(scene, xi, xq):
    if not 0 <= scene["adc"]["latency"] <= ADC_LATENCY_MAX:
        raise SceneError("converter latency %d cannot be aligned" % scene["adc"]["latency"])
    wide = Model(scene["events"], xi, xq, scene["timing"], "wide").run()
    narrow = Model(scene["events"], xi, xq, scene["timing"], "narrow").run()
    compare(wide, narrow)
    return wide


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.scenes")
    sub = parser.add_subparsers(dest="command", required=True)
    p_make = sub.add_parser("make")
    p_make.add_argument("--form", choices=("short", "full", "all", "release"), default="short")
    p_make.add_argument("--out", default="tests/cases")
    p_make.add_argument("names", nargs="*")
    p_expand = sub.add_parser("expand")
    p_expand.add_argument("scene")
    p_expand.add_argument("folder", nargs="?")
    p_expand.add_argument("--quicklook", action="store_true",
                          help="turn the quick-look on with its default setup and preloaded spectrum")
    args = parser.parse_args(argv)

    if args.command == "make":
        names = args.names or list(RELEASE_SCENES if args.form == "release" else dict(SCENES, **QUICKLOOK_SCENES))
        forms = ("short", "full") if args.form == "all" else (args.form,)
        try:
            make(names, forms, args.out)
        except SceneError as error:
            print("scene error: %s" % error, file=sys.stderr)
            return 1
        return 0

    folder = args.folder
    if folder is None:
        folder = os.path.join("build", "scenes", os.path.splitext(os.path.basename(args.scene))[0])
    try:
        model = expand(args.scene, folder, args.quicklook)
    except SceneError as error:
        print("scene error: %s" % error, file=sys.stderr)
        return 1
    lines = sum(1 for r in model.records if r.kind == "L")
    print("%s: %d records (%d line, %d gap) in %s" % (args.scene, len(model.records), lines,
                                                       len(model.records) - lines, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
