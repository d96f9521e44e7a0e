import numpy as np
import pytest

from model import checks
from model.gate import ELEMENTS
from model.image import GAP_DISABLED, GAP_NO_BUFFER, GAP_PROC_RESET, GAP_TABLE_FULL, SceneError

from .util import line_records, mini, page

# HAND-WORKED LINE
# Element 5 alone, window [102, 106) on a line of 8 samples from 100, identity conditioning.
# Weight positions 0, 0.5, 1.0, 1.5 entries over W = 0.5, 1.0, 1j:
#   w = 8192, 12288, 16384, 8192 + 8192j
#   z = 500, 750, -2000 + 400j, (3 - 5j)(0.5 + 0.5j) = rnd(65536) + rnd(-16384)j = 4 - 1j
#   link: 125, 188, -500 + 100j, 1 + 0j

HAND_PAYLOAD = [0, 0, 0x007D0000, 0x00BC0000, 0xFE0C0064, 0x00010000, 0, 0]


def hand_line():
    cfg = page(line_start=100, line_samples=8, line_span=120, enable=1 << 5,
               windows=[(102, 106)] * ELEMENTS, wt_step=[1 << 14] * ELEMENTS,
               tables=[{0: (8192, 0), 1: (16384, 0), 2: (0, 16384)} for _ in range(ELEMENTS)])
    count = 30000
    xi = np.zeros((ELEMENTS, count), np.int64)
    xq = np.zeros((ELEMENTS, count), np.int64)
    for offset, (i, q) in enumerate([(1000, 0), (1000, 0), (-2000, 400), (3, -5)]):
        xi[5, 9102 + offset] = i
        xq[5, 9102 + offset] = q
    return mini(cfg, [8500, 9000], samples=count, xi=xi, xq=xq)


def check_hand_line(words):
    assert words[:8] == [0x4C010008, 1, 9000, 1, 0x00200008, 0, 0, 100]
    assert words[8:-1] == HAND_PAYLOAD
    checks.check_crc(words)


def test_hand_line():
    model = hand_line()
    check_hand_line(line_records(model)[0].words)


def test_hand_line_check_rejects_wrong_sum():
    words = list(line_records(hand_line())[0].words)
    words[8 + 3] = 0x00BB0000
    words[-1] = checks.arith.crc32(words[:-1])
    with pytest.raises(AssertionError):
        check_hand_line(words)


# BUFFERS AND THE PULSE TABLE

def gaps(model):
    return [(r.words[1], r.words[2], r.words[3]) for r in model.records if r.kind == "G"]


def check_no_buffer(model):
    assert gaps(model) == [(0, 1, GAP_PROC_RESET), (4, 1, GAP_NO_BUFFER), (5, 1, GAP_NO_BUFFER)]
    assert [r.words[1] for r in line_records(model)] == [1, 2, 3]


def test_no_buffer_three_accumulating():
    cfg = page(line_span=1400, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500, 9000, 9300, 9600, 9900, 10200])
    check_no_buffer(model)


def test_no_buffer_check_rejects_merged_gaps():
    cfg = page(line_span=1400, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500, 9000, 9300, 9600, 9900, 10200])
    model.records[4].words[2] = 2
    del model.records[5]
    with pytest.raises(AssertionError):
        check_no_buffer(model)


def check_table_full(model):
    assert gaps(model)[-1] == (33, 2, GAP_TABLE_FULL)
    assert [g[0] for g in gaps(model) if g[2] == GAP_NO_BUFFER] == list(range(4, 33))


def test_table_full():
    cfg = page(line_span=12000, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500 + 300 * k for k in range(35)])
    check_table_full(model)
    assert model.table_full_count == 2


def test_table_full_check_rejects_accepted_pulse():
    cfg = page(line_span=12000, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500 + 300 * k for k in range(34)])
    with pytest.raises(AssertionError):
        check_table_full(model)


def test_full_table_takes_precedence_over_disable():
    cfg = page(line_span=12000, windows=[(10, 50)] * ELEMENTS)
    triggers = [8500 + 300 * k for k in range(33)] + [19300, 19600, 19900]
    model = mini(cfg, triggers, extra=[[19000, "wr", 0x00C, 0]])
    assert gaps(model)[-1] == (33, 3, GAP_TABLE_FULL)
    assert model.table_full_count == 3


def test_disabled_triggers_share_a_gap():
    cfg = page(line_span=1400, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500, 9000, 10000, 10300],
                 extra=[[9500, "wr", 0x00C, 0], [11000, "wr", 0x00C, 0x100]])
    assert gaps(model) == [(0, 1, GAP_PROC_RESET), (2, 2, GAP_DISABLED)]


def test_uncertain_table_is_a_scene_error():
    # pulse 1 leaves the table somewhere in its drain window, where trigger 34 falls
    cfg = page(line_span=9000, windows=[(10, 50)] * ELEMENTS)
    triggers = [8500 + 300 * k for k in range(33)] + [8800 + 9000 + 500]
    with pytest.raises(SceneError):
        mini(cfg, triggers)


def test_trigger_before_startup_is_a_scene_error():
    with pytest.raises(SceneError):
        mini(page(), [7000, 9000])


def test_reference_loss_while_draining_is_a_scene_error():
    cfg = page(line_span=300, windows=[(10, 50)] * ELEMENTS)
    with pytest.raises(SceneError):
        mini(cfg, [8500, 9000, 40000], extra=[[9400, "ref_loss", 500]])


def test_reference_loss_gap():
    cfg = page(line_span=300, windows=[(10, 50)] * ELEMENTS)
    model = mini(cfg, [8500, 9000, 12000, 12600, 13000, 30000, 31000],
                 extra=[[12100, "ref_loss", 500]])
    assert gaps(model) == [(0, 1, GAP_PROC_RESET), (2, 4, 3)]
    assert [r.words[1] for r in line_records(model)] == [1, 6]
