import pytest

from model.gate import ELEMENTS
from model.image import (FLAG_CHIP, NOT_READY, OK, TIMING, SceneError, compare, read_mask, sclk_fault_bounds,
                         sclk_hold_bounds, train_fault_bounds)

from .util import flags, line_records, mini, page

# Chip B feeds the line at 9010 to 9249 and the line completes at 9300.
CHIP_B = 1 << (FLAG_CHIP[1] - 16)


def line_flags(events):
    cfg = page(line_start=0, line_samples=256, line_span=300, windows=[(10, 250)] * ELEMENTS)
    runs = [mini(cfg, [8500, 9000], extra=events, variant=v) for v in ("wide", "narrow")]
    return [flags(line_records(model)[0]) for model in runs], runs


def test_slip_then_dropout_flags_the_waiting_line():
    # slip 200 samples before the line completes, frame lane lost 300 samples later
    (wide, narrow), runs = line_flags([[9100, "slip", "b"], [9600, "fco_loss", "b", 100]])
    assert wide == narrow == CHIP_B
    compare(*runs)
    assert line_records(runs[0])[0].mode == "header"


def test_dropout_while_waiting_depends_on_the_measurement():
    # no slip: the line may or may not have had its clean measurement of chip B
    (wide, narrow), runs = line_flags([[9550, "fco_loss", "b", 100]])
    assert wide == CHIP_B and narrow == 0
    with pytest.raises(SceneError):
        compare(*runs)


def test_dropout_after_the_lookback_leaves_the_line_clean():
    (wide, narrow), runs = line_flags([[10450, "fco_loss", "b", 100]])
    assert wide == narrow == 0
    compare(*runs)


# BIT-CLOCK STOP

def test_sclk_stop_bounds():
    wide, narrow = sclk_fault_bounds(TIMING, 1000, 500)
    assert (wide["stop"], wide["rejoin"]) == (980, 1500 + 61 + 6000 + 2400)
    assert (narrow["stop"], narrow["rejoin"]) == (1000 + 61 + 64, 1500)


def test_sclk_stop_flags_a_window_open_through_it():
    (wide, narrow), runs = line_flags([[9100, "sclk_stop", "b", 2000, 3]])
    assert wide == narrow == CHIP_B
    compare(*runs)


def test_sclk_stop_beside_a_window_end_is_rejected():
    # chip B's windows end at 9250, inside the band between the earliest and the latest stop
    _, runs = line_flags([[9240, "sclk_stop", "b", 2000, 3]])
    with pytest.raises(SceneError):
        compare(*runs)


def test_status_during_sclk_stop():
    cfg = page(line_start=0, line_samples=256, line_span=300, windows=[(10, 250)] * ELEMENTS)
    stop = [20000, "sclk_stop", "c", 2000, 0]
    model = mini(cfg, [8500, 9000], extra=[stop, [20500, "rd", 0x008]])
    read = [i for i, e in enumerate(model.events) if e[1] == "rd"][0]
    assert model.bus_results()[read][0] & 0x7700 == 0x3300     # chip C without frame lock, not aligned
    with pytest.raises(SceneError, match="STATUS read"):
        mini(cfg, [8500, 9000], extra=[stop, [22100, "rd", 0x008]])


def test_training_request_during_sclk_stop():
    cfg = page(line_start=0, line_samples=256, line_span=300, windows=[(10, 250)] * ELEMENTS)
    stop = [20000, "sclk_stop", "b", 2000, 0]
    low, high = sclk_hold_bounds(TIMING, 20000, 2000)
    assert (low, high) == (20000 + 61 + 16, 22000 + 61 - 16 - 4)
    requests = [[low, "wr", 0x240, 3], [high, "wr", 0x240, 3], [40000, "wr", 0x240, 3]]
    model = mini(cfg, [8500, 9000], extra=[stop] + requests)
    results = model.bus_results()
    statuses = [results[i][1] for i, e in enumerate(model.events) if e[1:3] == ["wr", 0x240]]
    assert statuses == [NOT_READY, NOT_READY, OK]

    # just outside the hold, and before the chip is certainly back
    for sample in (low - 1, high + 1, 30000):
        with pytest.raises(SceneError, match="lane training"):
            mini(cfg, [8500, 9000], extra=[stop, [sample, "wr", 0x240, 3]])


def test_training_while_running_is_a_chip_fault():
    cfg = page(line_start=0, line_samples=256, line_span=300, windows=[(10, 250)] * ELEMENTS)
    wide, narrow = train_fault_bounds(TIMING, 20000)
    assert wide["rejoin"] == 20000 + 64 + 6000 + 2400
    assert narrow["stop"] > narrow["rejoin"]

    # a line inside the training is flagged in the wide run only, so a scene with it is refused
    request = [20000, "wr", 0x240, 1]
    runs = [mini(cfg, [8500, 9000, 21000], extra=[request], variant=v) for v in ("wide", "narrow")]
    assert [flags(line_records(model)[1]) for model in runs] == [CHIP_B, 0]
    with pytest.raises(SceneError):
        compare(*runs)

    # lines before the request and after the bound are clean in both
    runs = [mini(cfg, [8500, 9000, 30000], extra=[request], variant=v) for v in ("wide", "narrow")]
    compare(*runs)
    assert [flags(r) for r in line_records(runs[0])] == [0, 0]


def test_front_end_status_after_the_training():
    cfg = page(line_start=0, line_samples=256, line_span=300, windows=[(10, 250)] * ELEMENTS)
    reads = [[30000, "rd", 0x244], [30064, "rd", 0x248], [30128, "rd", 0x268]]
    model = mini(cfg, [8500, 9000], extra=[[20000, "wr", 0x240, 1]] + reads)
    results = model.bus_results()
    assert [results[i] for i, e in enumerate(model.events) if e[1] == "rd"] == [(0x3, OK), (0, OK), (0, OK)]
    assert [read_mask(a) for a in (0x244, 0x248, 0x268, 0x208, 0x008)] == [0x3, 0, 0, 0, 0xFFFFFFFF]
    for sample in (5000, 25000):
        with pytest.raises(SceneError, match="front-end status"):
            mini(cfg, [8500, 9000], extra=[[20000, "wr", 0x240, 1], [sample, "rd", 0x244]])
