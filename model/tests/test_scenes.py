import glob
import json
import os
import subprocess
import sys

import pytest

from model import checks, scenes
from model.gate import gate_per_sample
from model.image import (ADC_LATENCY_MAX, BUSY, DECODE, FLAG_CHIP, FLAG_OVERLAP, FLAG_SATURATED,
                         GAP_DISABLED, GAP_NO_BUFFER, GAP_REFERENCE_LOSS, GAP_TABLE_FULL, OK, RANGE)

from .util import CASES, ROOT, load, short_scenes

RUNS = {}


def run(name):
    if name not in RUNS:
        scene = load(os.path.join(CASES, name + ".json"))
        xi, xq = scenes.synthesize(scene)
        RUNS[name] = (scene, scenes.check_with(scene, xi, xq))
    return RUNS[name]


SHORT = [os.path.splitext(os.path.basename(p))[0] for p in short_scenes()]


def test_short_scenes_exist():
    expected = {name + "_short" for name in scenes.SCENES}
    assert expected <= set(SHORT)


# INVARIANT

# An Ethernet reset numbers triggers from zero again and drops the pulses in flight, so
# test_ethernet_reset_starts_the_image_again checks the invariant after it instead.
@pytest.mark.parametrize("name", [n for n in SHORT if not n.startswith("reset_eth")])
def test_one_record_place_per_trigger(name):
    scene, model = run(name)
    triggers = sum(1 for e in scene["events"] if e[1] == "trig")
    words = [r.words for r in model.records]
    checks.check_invariant(words, triggers)
    for w in words:
        checks.check_format(w)


def test_invariant_rejects_broken_streams():
    scene, model = run("no_buffer_short")
    triggers = sum(1 for e in scene["events"] if e[1] == "trig")
    words = [list(r.words) for r in model.records]
    mutations = [
        words[:3] + words[4:],                       # record missing
        words[:3] + [words[3]] + words[3:],          # record twice
        words[:2] + [words[3], words[2]] + words[4:],  # out of order
    ]
    gap = [i for i, w in enumerate(words) if w[0] >> 24 == 0x47 and w[2] > 1][0]
    longer = [list(w) for w in words]
    longer[gap][2] += 1
    mutations.append(longer)
    for mutated in mutations:
        with pytest.raises(checks.CheckError):
            checks.check_invariant(mutated, triggers)


# GATE SCHEDULER

@pytest.mark.parametrize("name", SHORT)
def test_event_gate_matches_per_sample(name):
    _, model = run(name)
    epochs = {}
    for info in model.seqs:
        if info.pulse is not None:
            epochs.setdefault(info.epoch, []).append(info.pulse)
    assert epochs
    for pulses in epochs.values():
        stop = max(p.leave_all for p in pulses) + 2
        reference = gate_per_sample(pulses, min(p.entry for p in pulses), stop)
        checks.compare_gate(pulses, reference)


# SCENE OUTCOMES

def line_flags(model):
    return {r.words[1]: r.words[3] >> 16 for r in model.records if r.kind == "L"}


def test_points_clean():
    _, model = run("points_short")
    assert all(f == 0 for f in line_flags(model).values())
    assert all(r.mode == "full" for r in model.records)


def test_overlap_three_accumulating_one_draining():
    _, model = run("overlap_short")
    assert any(a["accumulating"] == 3 and a["complete_held"] >= 1 for a in model.alloc_log)
    assert not any(r.words[3] == GAP_NO_BUFFER for r in model.records if r.kind == "G")


def test_close_open_windows_touch():
    _, model = run("close_open_short")
    pulses = [info.pulse for info in model.seqs if info.pulse is not None]
    for pulse in pulses:
        windows = pulse.windows
        for a, b in zip(windows[:10], windows[1:11]):
            assert a.end == b.first_open
    for older, younger in zip(pulses, pulses[1:]):
        assert older.windows[11].end == younger.windows[11].first_open
        assert not younger.windows[11].late
    assert all(f == 0 for f in line_flags(model).values())


def test_close_open_latency_write_refused():
    scene, model = run("close_open_short")
    results = model.bus_results()
    outcomes = [(e[1], results[i][0], results[i][1]) for i, e in enumerate(scene["events"])
                if e[1] in ("wr", "rd") and e[2] == scenes.A_ADC_LATENCY]
    latency = scene["adc"]["latency"]
    assert outcomes == [("wr", latency, OK), ("wr", ADC_LATENCY_MAX + 1, RANGE), ("rd", latency, OK)]


def test_straddle_drops_on_both_sides():
    _, model = run("straddle_short")
    lines = [r for r in model.records if r.kind == "L"]
    assert all(r.words[5] >> 16 and r.words[5] & 0xFFFF for r in lines)


def test_random_phase_variants_differ_only_in_adc():
    skews = set()
    for variant in scenes.RANDOM_PHASE_SKEWS:
        scene, model = run("random_phase_%s_short" % variant)
        skews.add(tuple(scene["adc"]["skew_ps_" + c] for c in "abc"))
        assert all(abs(scene["adc"]["skew_ps_" + c]) <= 6000 for c in "abc")
        assert all(f == 0 for f in line_flags(model).values())
    assert len(skews) == 3


def test_ref_dropout_gap():
    _, model = run("ref_dropout_short")
    reasons = [(r.words[1], r.words[2], r.words[3]) for r in model.records if r.kind == "G"]
    assert reasons[1][2] == GAP_REFERENCE_LOSS and reasons[1][1] >= 3


def test_frame_loss_flags_and_rejoin():
    scene, model = run("frame_loss_short")
    loss = [e for e in scene["events"] if e[1] == "fco_loss"][0]
    flagged = [seq for seq, f in line_flags(model).items() if f >> (FLAG_CHIP[1] - 16) & 1]
    assert flagged
    for record in model.records:
        if record.kind != "L":
            continue
        pulse = model.seqs[record.words[1]].pulse
        chip_b = [w for w in pulse.windows[4:8] if not w.empty]
        due = any(w.opening < loss[0] + loss[3] and w.end > loss[0] for w in chip_b)
        if due:
            assert record.words[1] in flagged and record.mode == "header"
    after = [r for r in model.records if r.kind == "L" and r.words[1] > max(flagged)]
    assert len(after) >= 2 and after[1].words[4] >> 16 == 0xFFF


def test_commit_pages_and_busy():
    scene, model = run("commit_short")
    results = model.bus_results()
    statuses = [(e[2], results[i][1]) for i, e in enumerate(scene["events"])
                if e[1] == "wr" and e[0] > 20000]
    commits = [s for a, s in statuses if a == 0x010]
    assert commits == [OK, BUSY, OK]
    assert sum(1 for a, s in statuses if a >= 0x2000 and s == BUSY) == 4
    assert any(a >= 0x2000 and s == OK for a, s in statuses)
    pages = [r.words[3] & 1 for r in model.records if r.kind == "L"]
    assert pages == [1] * 5 + [0] * 5 + [1] * 5
    flags = line_flags(model)
    assert flags[6] >> (FLAG_OVERLAP - 16) & 1


def test_no_buffer_reasons():
    _, model = run("no_buffer_short")
    reasons = [r.words[3] for r in model.records if r.kind == "G"]
    assert GAP_NO_BUFFER in reasons and GAP_TABLE_FULL in reasons and GAP_DISABLED in reasons
    disabled = [r for r in model.records if r.kind == "G" and r.words[3] == GAP_DISABLED]
    assert disabled[0].words[2] == 2


def test_saturation_sum():
    scene, model = run("saturation_short")
    trigger = scene["signal"]["saturation"]["trigger"]
    address = scene["signal"]["saturation"]["address"]
    record = [r for r in model.records if r.kind == "L" and r.words[2] == trigger][0]
    partial = record.info["partial_i"][:, address]
    assert list(partial) == list(scenes.SATURATION_PARTIALS)
    assert record.info["word_i"][address] == 110000
    assert record.words[8 + address] >> 16 == 27500
    assert record.words[6] == 15 and record.words[3] >> FLAG_SATURATED & 1


def test_slip_flags_one_line():
    scene, model = run("slip_short")
    flagged = [seq for seq, f in line_flags(model).items() if f]
    assert len(flagged) == 1
    assert line_flags(model)[flagged[0]] == 1 << (FLAG_CHIP[1] - 16)


def test_slip_glitch_flags_the_waiting_line():
    scene, model = run("slip_glitch_short")
    slip = [e[0] for e in scene["events"] if e[1] == "slip"][0]
    loss = [e[0] for e in scene["events"] if e[1] == "fco_loss"][0]
    flags = line_flags(model)
    flagged = [seq for seq, f in flags.items() if f]
    assert len(flagged) == 1 and flags[flagged[0]] == 1 << (FLAG_CHIP[1] - 16)
    pulse = model.seqs[flagged[0]].pulse
    chip_b = pulse.windows[4:8]
    assert all(w.first_open < slip < w.end < loss for w in chip_b)
    assert pulse.complete == slip + 200 and loss == slip + 500


def test_decode_and_busy_at_startup():
    scene, model = run("points_short")
    results = model.bus_results()
    first = [(e[2], results[i][1]) for i, e in enumerate(scene["events"]) if e[1] == "wr"][:4]
    assert first[2] == (0x000, DECODE) and first[3] == (0x002000, BUSY)


# FILES

@pytest.mark.parametrize("path", sorted(p for form in ("short", "full", "release")
                                         for p in glob.glob(os.path.join(CASES, "*_%s.json" % form))))
def test_scene_latency_legal(path):
    scene = load(path)
    latency = scene["adc"]["latency"]
    assert 0 <= latency <= ADC_LATENCY_MAX
    writes = [e[3] for e in scene["events"] if e[1] == "wr" and e[2] == scenes.A_ADC_LATENCY]
    assert writes[0] == latency
    assert all(value == latency or value > ADC_LATENCY_MAX for value in writes)


def test_illegal_latency_is_a_scene_error():
    scene, _ = run("close_open_short")
    moved = json.loads(json.dumps(scene))
    moved["adc"]["latency"] = 22
    xi, xq = scenes.synthesize(moved)
    with pytest.raises(scenes.SceneError):
        scenes.check_with(moved, xi, xq)


def test_expand_command(tmp_path):
    folder = tmp_path / "points"
    result = subprocess.run([sys.executable, "-m", "model.scenes", "expand",
                             os.path.join(CASES, "points_short.json"), str(folder)],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    scene = load(os.path.join(CASES, "points_short.json"))
    samples = (folder / "samples.hex").read_text().splitlines()
    assert len(samples) == scene["samples"]
    assert all(len(line) == 84 for line in samples[:100])
    events = (folder / "events.txt").read_text().splitlines()
    assert events[-1].split()[1] == "end"
    records = [line.split() for line in (folder / "expected.txt").read_text().splitlines()]
    words = [[int(x, 16) for x in r[2:]] for r in records]
    checks.check_invariant(words, sum(1 for e in events if e.split()[1] == "trig"))
    for w in words:
        checks.check_crc(w)
    keys = [line.split()[0] for line in (folder / "adc.txt").read_text().splitlines()]
    assert keys == ["latency", "skew_ps_a", "skew_ps_b", "skew_ps_c", "start_phase_a",
                    "start_phase_b", "start_phase_c", "drift_ps", "seed"]

    # samples.hex decodes back to the synthesized values
    xi, xq = scenes.synthesize(scene)
    row = int(samples[12345], 16)
    values = [(row >> (14 * (23 - k))) & 0x3FFF for k in range(24)]
    values = [v - (1 << 14) if v >> 13 else v for v in values]
    assert values[0::2] == list(xi[:, 12345]) and values[1::2] == list(xq[:, 12345])


def test_committed_cases_match_generator(tmp_path):
    names = list(scenes.SCENES)
    scenes.make(names, ("short", "full"), str(tmp_path))
    for name in names:
        for form in ("short", "full"):
            fresh = (tmp_path / ("%s_%s.json" % (name, form))).read_text()
            with open(os.path.join(CASES, "%s_%s.json" % (name, form))) as handle:
                assert fresh == handle.read(), name
    scenes.make(list(scenes.QUICKLOOK_SCENES), ("short",), str(tmp_path))
    for name in scenes.QUICKLOOK_SCENES:
        fresh = (tmp_path / ("%s_short.json" % name)).read_text()
        with open(os.path.join(CASES, "%s_short.json" % name)) as handle:
            assert fresh == handle.read(), name
    scenes.make(list(scenes.RELEASE_SCENES), ("release",), str(tmp_path))
    for name in scenes.RELEASE_SCENES:
        fresh = (tmp_path / ("%s_release.json" % name)).read_text()
        with open(os.path.join(CASES, "%s_release.json" % name)) as handle:
            assert fresh == handle.read(), name


def test_fault_band_rule_rejects_edge_in_band():
    scene, _ = run("frame_loss_short")
    moved = json.loads(json.dumps(scene))
    for event in moved["events"]:
        if event[1] == "fco_loss":
            event[0] += 100           # detection band now covers chip B window openings
    xi, xq = scenes.synthesize(moved)
    with pytest.raises(scenes.SceneError):
        scenes.check_with(moved, xi, xq)


# SNAPSHOTS

def test_snapshot_words_follow_trigger_and_offset_after_a_restart():
    scene, model = run("snapshot_short")
    triggers = [e[0] for e in scene["events"] if e[1] == "trig"]
    assert [s["source"] for s in model.snapshots] == [1, 0]
    assert [s["number"] for s in model.snapshots] == [1, 2]
    assert [s["number"] for s in model.snap_restarts] == [0]
    for snap in model.snapshots:
        assert snap["trigger"] == min(t for t in triggers if t > snap["arm"])
        assert snap["start"] == snap["trigger"] + snap["offset"]
    cond, raw = model.snapshots
    start = cond["start"]
    assert cond["words"][3][7] == (int(model.yi[3, start + 7]) & 0xFFFF) << 16 | (int(model.yq[3, start + 7]) & 0xFFFF)
    start = raw["start"]
    assert raw["words"][11][500] == (int(model.xi[11, start + 500]) & 0x3FFF) << 16 | (int(model.xq[11, start + 500]) & 0x3FFF)
    results = model.bus_results()
    status = [results[i][0] for i, e in enumerate(scene["events"]) if e[1] == "rd" and e[2] == scenes.A_SNAP_STATUS]
    assert status == [0, 0, 1]


def test_snapshot_arm_beside_trigger_rejected():
    scene, _ = run("snapshot_short")
    moved = json.loads(json.dumps(scene))
    triggers = [e[0] for e in moved["events"] if e[1] == "trig"]
    arm = [e for e in moved["events"] if e[1] == "wr" and e[2] == scenes.A_SNAP_CTRL][0]
    arm[0] = min(t for t in triggers if t > arm[0]) - 10
    moved["events"].sort(key=lambda e: e[0])
    with pytest.raises(scenes.SceneError, match="beside"):
        scenes.check_with(moved, *scenes.synthesize(moved))
