import numpy as np
import pytest

from model import quicklook as ql

# REFERENCE CASE
# A 40 us linear FM chirp of 5 MHz at 30 MS/s (1,200 input samples), its replica every
# fourth sample (300 decimated samples) and the stored spectrum scaled by the host rule.

CHIRP = ql.linear_fm(1200, 5.0 / 30.0)
REPLICA = CHIRP[::4]
SPECTRUM = ql.host_spectrum(REPLICA)
SHIFT = 32


def line_words(length, targets):
    """Payload words of a line holding chirp echoes (address, amplitude, phase)."""
    echo = np.zeros(length, complex)
    for address, amplitude, phase in targets:
        stop = min(length, address + len(CHIRP))
        echo[address:stop] += amplitude * np.exp(1j * phase) * CHIRP[:stop - address]
    i = np.clip(np.round(echo.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(echo.imag), -32768, 32767).astype(np.int64)
    return [(int(a) & 0xFFFF) << 16 | (int(b) & 0xFFFF) for a, b in zip(i, q)]


def tap_line(seq, words, page=1, line_start=100, trig_delay=0, flags=0):
    return ql.TapLine(seq=seq, trig_time=1000 + 12000 * seq, flags=flags, page=page,
                      line_start=line_start, line_samples=len(words), words=words,
                      trig_delay=trig_delay)


def settings(looks=1, bins_log2=0, shift=SHIFT, out_shift=14, at=0):
    return [(at, "wr", ql.QL_MULTILOOK, bins_log2 << 8 | looks),
            (at, "wr", ql.QL_SCALE, out_shift << 8 | shift),
            (at, "wr", ql.QL_CONTROL, 1)]


def at_prf(lines, first=1000):
    """Line records at 2.5 kHz, one every 12,000 samples."""
    return [(first + 12000 * index, "line", line) for index, line in enumerate(lines)]


def expected_values(lines, looks_shift, bins_log2=0, out_shift=14, spectrum=SPECTRUM):
    """Multilook of the given lines summed without limit in Python integers."""
    total = None
    for line in lines:
        out_i, out_q, _ = ql.compress_line(line.words, spectrum[0], spectrum[1], looks_shift)
        power = [int(a) * int(a) + int(b) * int(b) for a, b in zip(out_i, out_q)]
        width = 1 << bins_log2
        binned = [sum(power[k:k + width]) for k in range(0, len(power), width)]
        total = binned if total is None else [x + y for x, y in zip(total, binned)]
    rounded = [(v + (1 << (out_shift - 1))) >> out_shift if out_shift else v for v in total]
    return [min(v, 0xFFFF) for v in rounded]


def groups(model):
    """Header of each group's first datagram and the group's joined values."""
    result = []
    for header in model.headers():
        if header["segment"] == 0:
            result.append(dict(header))
        else:
            result[-1]["values"] = result[-1]["values"] + header["values"]
    return result


# DECIMATION
# Impulse of 1000 at input sample 1: output j takes coefficient 16 - 4j.
#   j = 0: rnd(1000 * 29393, 16) = (29393000 + 32768) >> 16 = 449
#   j = 1: 9294000 -> 142, j = 2: -3022000 -> -46, j = 3: 1095000 -> 17, j = 4: -267000 -> -4
# Impulse of -1000 at sample 0 lands on output 0 alone, with the centre tap:
#   rnd(-32860000, 16) = (-32860000 + 32768) >> 16 = -501, and coefficients 11, 7, 3 are zero.

def check_decimation():
    decimate = ql.decimate
    i = np.zeros(24, np.int64)
    q = np.zeros(24, np.int64)
    i[1] = 1000
    q[0] = -1000
    d_i, d_q = decimate(i, q)
    assert list(d_i) == [449, 142, -46, 17, -4, 0]
    assert list(d_q) == [-501, 0, 0, 0, 0, 0]
    # a line of 10 samples gives outputs on samples 0, 4 and 8, with zeros beyond its end
    i = np.full(10, 32767, np.int64)
    d_i, _ = decimate(i, np.zeros(10, np.int64))
    assert len(d_i) == 3
    edge = sum(ql.FIR[k] for k in range(len(ql.FIR)) if 0 <= 8 + k - ql.FIR_CENTRE < 10)
    assert d_i[2] == (32767 * edge + (1 << 15)) >> 16


def test_decimation():
    check_decimation()


def check_fir_table():
    assert ql.fir_design() == ql.FIR
    assert sum(ql.FIR) == 1 << 17 and ql.FIR == ql.FIR[::-1]
    # largest output: 32,768 * 190,812 / 2**16 = 95,406, inside 18 bits with no saturation
    assert sum(abs(c) for c in ql.FIR) == 190812


def test_fir_table_follows_its_rule():
    check_fir_table()


# TRANSFORM

def check_twiddles():
    def fold(k):
        quadrant, rest = k >> 10, k & 1023
        if rest <= 512:
            c, s = ql.COS[rest], ql.SIN[rest]
        else:
            c, s = ql.SIN[1024 - rest], ql.COS[1024 - rest]
        for _ in range(quadrant):
            c, s = -s, c
        return c, s

    assert all(fold(k) == (ql.COS[k], ql.SIN[k]) for k in range(ql.POINTS))
    assert (ql.COS[0], ql.COS[512], ql.SIN[512]) == (65536, 46341, 46341)


def test_twiddles_fold_from_one_octant():
    check_twiddles()


def check_transforms():
    rng = np.random.default_rng(7)
    x = np.zeros(ql.POINTS, complex)
    x[:2176] = rng.integers(-95406, 95407, 2176) + 1j * rng.integers(-95406, 95407, 2176)
    f_re, f_im, f_exp, _ = ql.forward(x.real.astype(np.int64), x.imag.astype(np.int64))
    spectrum = np.zeros(ql.POINTS, complex)
    spectrum[ql.REVERSED] = (f_re + 1j * f_im) * 2.0 ** f_exp
    exact = np.fft.fft(x)
    assert np.abs(spectrum - exact).max() < 1e-3 * np.abs(exact).max()

    placed_re = np.zeros(ql.POINTS, np.int64)
    placed_im = np.zeros(ql.POINTS, np.int64)
    placed_re[ql.REVERSED] = np.round(exact.real / 2.0 ** f_exp).astype(np.int64)
    placed_im[ql.REVERSED] = np.round(exact.imag / 2.0 ** f_exp).astype(np.int64)
    z_re, z_im, z_exp, _ = ql.inverse(placed_re, placed_im)
    back = (z_re + 1j * z_im) * 2.0 ** (z_exp + f_exp) / ql.POINTS
    assert np.abs(back - x).max() < 2e-3 * np.abs(x).max()


def test_transforms_against_numpy():
    check_transforms()


def worst_inputs():
    n = np.arange(2176)
    full = 95406
    yield np.full(2176, full), np.full(2176, full)
    yield np.full(2176, -full), np.full(2176, -full)
    yield np.where(n % 2, full, -full), np.where(n % 3, full, -full)
    yield np.round(full * np.cos(0.026 * n)), np.round(full * np.sin(0.026 * n))
    yield np.where(n == 0, full, 0), np.zeros(2176)


def aligned_butterfly():
    # four inputs of the stage-0 butterfly at j = 512 chosen so that y1 = (4A, 4A) meets the
    # 45 degree twiddle: 4A / 8 * sqrt(2) = 67,465 with the shift of 3 that 18-bit inputs get
    full = 95406
    re = np.zeros(ql.POINTS, np.int64)
    im = np.zeros(ql.POINTS, np.int64)
    for address, (a, b) in zip((512, 1536, 2560, 3584), ((1, 1), (-1, 1), (-1, -1), (1, -1))):
        re[address] = a * full
        im[address] = b * full
    return re, im


def check_no_overflow():
    ql.forward(*aligned_butterfly())
    for corner in (32767, -32768):
        spectrum = np.full(ql.POINTS, corner, np.int64)
        for d_i, d_q in worst_inputs():
            d_i = np.asarray(d_i, np.int64)
            d_q = np.asarray(d_q, np.int64)
            ql.compress(d_i, d_q, spectrum, spectrum, 40)


def test_no_stage_overflows_on_worst_inputs():
    check_no_overflow()


# POINT TARGET
# At SHIFT = 32 a full-scale target (amplitude 32,767) peaks at 24,290, and a target
# of amplitude 32 (60 dB down) at 24.

FLOOR_LSB = 0.6
BIAS_LSB = 0.25


def level_limit(peak):
    return 0.01 if peak > 4096 else 0.25


def check_point_target(length=8192, address=4096, amplitude=32767):
    words = line_words(length, [(address, amplitude, 0.3)])
    out_i, out_q, _ = ql.compress_line(words, SPECTRUM[0], SPECTRUM[1], SHIFT)
    reference = ql.reference_line(words, SPECTRUM[0], SPECTRUM[1], SHIFT)
    assert len(out_i) == (length + 3) // 4
    out = out_i + 1j * out_q
    peak = int(np.argmax(np.abs(out)))
    assert peak == address // 4 == int(np.argmax(np.abs(reference)))
    level = 20 * np.log10(np.abs(out[peak]) / np.abs(reference[peak]))
    assert abs(level) <= level_limit(np.abs(reference[peak])), level
    error = out - reference
    assert np.sqrt(np.mean(np.abs(error) ** 2)) <= FLOOR_LSB
    assert abs(error.real.mean()) <= BIAS_LSB and abs(error.imag.mean()) <= BIAS_LSB


@pytest.mark.parametrize("amplitude", [32767, 32])
@pytest.mark.parametrize("address", [0, 4096, 8192 - 1200])
def test_point_target_8192(address, amplitude):
    check_point_target(8192, address, amplitude)


@pytest.mark.parametrize("amplitude", [32767, 128])
def test_point_target_in_last_128_of_wide_line(amplitude):
    # decimated bin 2,100 of 2,176: beyond a 2,048-point transform, and its echo runs off
    # the end of the line, so it compresses on its first 76 samples (peaks 6,129 and 24)
    check_point_target(8704, 4 * 2100, amplitude)



# MULTILOOK LIMIT (design review Q1)
# At SHIFT = 28 the full-scale target saturates I and Q at -32,768 (phase 225 degrees), so its
# power is 2**31. Every legal product of looks and bins, at most 31, holds in the 36-bit sum.

LARGEST = [(31, 0), (15, 1), (7, 2), (3, 3)]
REFUSED = [(32, 0), (16, 1), (8, 2), (4, 3), (0, 0)]


def check_full_scale_multilook(looks=31, bins_log2=0):
    words = line_words(8192, [(4096, 32767, 1.25 * np.pi)])
    lines = [tap_line(seq, words) for seq in range(1, looks + 1)]
    events = settings(looks, bins_log2, shift=28, out_shift=20) + at_prf(lines)
    out_i, out_q, _ = ql.compress_line(words, SPECTRUM[0], SPECTRUM[1], 28)
    assert out_i[1024] == out_q[1024] == -32768
    model = ql.QuickLook(SPECTRUM).run(events)
    assert all(status == ql.OK for _, _, status in model.bus)
    sent = groups(model)
    assert len(sent) == 1 and sent[0]["lines"] == looks
    assert sent[0]["values"] == expected_values(lines, 28, bins_log2, 20)
    peak = 1024 >> bins_log2
    assert sent[0]["values"][peak] == max(sent[0]["values"])
    assert model.sums[peak] >= looks << 31


@pytest.mark.parametrize("looks, bins_log2", LARGEST)
def test_full_scale_at_largest_multilook(looks, bins_log2):
    check_full_scale_multilook(looks, bins_log2)


def check_refusal():
    writes = [(0, "wr", ql.QL_MULTILOOK, b << 8 | n) for n, b in REFUSED + LARGEST]
    model = ql.QuickLook().run(writes)
    statuses = [status for _, _, status in model.bus]
    assert statuses == [ql.RANGE] * len(REFUSED) + [ql.OK] * len(LARGEST)


def test_next_larger_multilook_is_refused():
    check_refusal()


# GROUPS AND MODE CHANGES

def target_lines(first_seq, count, address=4096, **fields):
    words = line_words(8192, [(address, 8000, 0.0)])
    return [tap_line(seq, words, **fields) for seq in range(first_seq, first_seq + count)]


def check_commit_in_group():
    model, before, after = commit_case()
    sent = groups(model)
    assert [(g["seq"], g["lines"], g["page"], g["reason"]) for g in sent] == [
        (1, 2, 1, ql.REASON_LINE_SETUP), (3, 4, 0, ql.REASON_COMPLETE)]
    assert sent[0]["values"] == expected_values(before, SHIFT)
    assert sent[1]["values"] == expected_values(after, SHIFT)


def commit_case():
    # N = 4, a commit after the second line moves LINE_START 1,200 samples later
    before = target_lines(1, 2, page=1, line_start=100)
    after = target_lines(3, 4, address=4096 - 1200, page=0, line_start=1300)
    model = ql.run_quicklook(settings(4) + at_prf(before + after), SPECTRUM)
    return model, before, after


def test_commit_inside_group_gives_two_datagrams():
    check_commit_in_group()


def check_setup_change(field="trig_delay", value=5):
    lines = target_lines(1, 2) + target_lines(3, 2, **{field: value})
    sent = groups(ql.run_quicklook(settings(4) + at_prf(lines), SPECTRUM))
    assert [(g["seq"], g["lines"], g["reason"]) for g in sent] == [(1, 2, ql.REASON_LINE_SETUP)]


@pytest.mark.parametrize("field, value", [("trig_delay", 5), ("line_start", 101)])
def test_line_parameter_change_ends_group(field, value):
    check_setup_change(field, value)


def check_line_samples_change():
    short = [tap_line(seq, line_words(8000, [(4096, 8000, 0.0)])) for seq in (3, 4)]
    sent = groups(ql.run_quicklook(settings(2) + at_prf(target_lines(1, 1) + short), SPECTRUM))
    assert [(g["seq"], g["lines"], g["reason"], g["bins"]) for g in sent] == [
        (1, 1, ql.REASON_LINE_SETUP, 2048), (3, 2, ql.REASON_COMPLETE, 2000)]


def test_line_samples_change_ends_group():
    check_line_samples_change()


def reset_case():
    # N = 4, processing reset after line 2 of a group: the image then sends its PROC_RESET
    # gap record and lines from sequence 7 on
    cut = target_lines(1, 2, address=2000)
    later = target_lines(7, 4, address=6000)
    events = settings(4) + at_prf(cut) + [(25000, "reset", "proc", 400), (30000, "gap")]
    events += at_prf(later, first=31000)
    return ql.run_quicklook(events, SPECTRUM), later


def check_reset_in_group():
    model, later = reset_case()
    sent = groups(model)
    assert [(g["seq"], g["lines"], g["reason"]) for g in sent] == [(7, 4, ql.REASON_COMPLETE)]
    assert sent[0]["values"] == expected_values(later, SHIFT)


def test_processing_reset_drops_cut_group():
    check_reset_in_group()


def check_flags():
    lines = target_lines(1, 1, flags=0x0001) + [tap_line(2, [0] * 8192, flags=0x0100)]
    sent = groups(ql.run_quicklook(settings(2) + at_prf(lines), SPECTRUM))
    assert [(g["seq"], g["lines"], g["flags"]) for g in sent] == [(1, 2, 0x0101)]
    assert sent[0]["values"] == expected_values(lines, SHIFT)


def test_flags_of_a_group_are_ored():
    check_flags()


def check_ambiguous():
    # the enable reaches the processing domain within 256 samples, so a line record 100
    # samples after it may or may not be taken
    events = [(900, "wr", ql.QL_CONTROL, 1)] + at_prf(target_lines(1, 1))
    try:
        ql.run_quicklook(events, SPECTRUM)
    except ql.TimingError:
        return
    raise AssertionError("a line inside the control bound was decided")


def test_line_inside_control_bound_is_ambiguous():
    check_ambiguous()


def check_resets():
    # the processing reset cuts line 2 in the engine and line 3 at the tap, and the
    # Ethernet reset clears the enable, so lines 4 and 5 are not taken
    events = settings(1) + at_prf(target_lines(1, 3))
    events += [(25100, "reset", "proc", 400), (25200, "rd", ql.QL_LINES_TAKEN),
               (26000, "rd", ql.QL_LINES_TAKEN), (27000, "reset", "eth", 400),
               (28000, "rd", ql.QL_CONTROL), (28000, "rd", ql.QL_GROUPS_SENT)]
    events += at_prf(target_lines(4, 2), first=37000)
    model = ql.run_quicklook(events, SPECTRUM)
    assert [(g["seq"], g["lines"]) for g in groups(model)] == [(1, 1)]
    reads = [(data, status) for _, data, status in model.bus[-4:]]
    assert reads == [(0, ql.NOT_READY), (0, ql.OK), (0, ql.OK), (0, ql.OK)]


def test_counters_and_ethernet_reset():
    check_resets()


def check_early_ends():
    lines = target_lines(1, 6)
    events = settings(4) + at_prf(lines[:1]) + [(10000, "gap")] + at_prf(lines[1:3], first=13000)
    events += [(30000, "wr", ql.QL_MULTILOOK, 3)] + at_prf(lines[3:5], first=37000)
    events += [(50000, "wr", ql.QL_CONTROL, 0)] + at_prf(lines[5:], first=61000)
    sent = groups(ql.run_quicklook(events, SPECTRUM))
    assert [(g["seq"], g["lines"], g["looks"], g["reason"]) for g in sent] == [
        (1, 1, 4, ql.REASON_GAP), (2, 2, 4, ql.REASON_SETTINGS), (4, 2, 3, ql.REASON_DISABLED)]


def test_gap_settings_and_disable_end_groups():
    check_early_ends()


def check_skipped():
    # lines of 2,048 samples drained back to back start 2,056 samples apart, less than one
    # engine pass: while the engine holds one line and the input buffer the next, lines 3,
    # 4 and 6 are skipped
    words = line_words(2048, [(1024, 8000, 0.0)])
    lines = [tap_line(seq, words) for seq in range(1, 7)]
    events = settings(2) + [(1000 + 2056 * index, "line", line) for index, line in enumerate(lines)]
    events += [(60000, "rd", ql.QL_LINES_TAKEN), (60000, "rd", ql.QL_LINES_SKIPPED)]
    model = ql.run_quicklook(events, SPECTRUM)
    sent = groups(model)
    assert [(g["seq"], g["lines"], g["skipped"], g["reason"]) for g in sent] == [
        (1, 2, 0, ql.REASON_COMPLETE), (5, 1, 2, ql.REASON_SKIPPED)]
    assert [data for _, data, _ in model.bus[-2:]] == [3, 3]


def test_close_lines_are_skipped_and_counted():
    check_skipped()


def check_dropped():
    timing = dict(reply=(12000, 12000))
    model = ql.run_quicklook(settings(1) + at_prf(target_lines(1, 3)), SPECTRUM, timing)
    assert [g["seq"] for g in groups(model)] == [1, 3]
    assert model.dropped == 1


def test_busy_sender_drops_group():
    check_dropped()


# CYCLE COUNTS
# Taken from the Cycle budget and buffers of the specification, which the unit benches and the
# top-level timeline hold the RTL to.

FLUSH = {0: 31, 1: 38, 2: 37, 3: 34}        # last payload word at the tap to line_done, by L mod 4


def check_decimation_timing():
    for samples in (256, 257, 258, 259, 8192, 8703):
        words = range(1000, 1000 + 3 * samples, 3)
        done, free = ql.decimation_schedule(words)
        assert done - words[-1] == FLUSH[samples % 4]
        assert free == done - 5
    # a line whose first words wait for the flush of the line before catches up within 20 samples
    _, free = ql.decimation_schedule(range(0, 3 * 258, 3))
    words = range(free - 6, free - 6 + 3 * 64, 3)
    late, _ = ql.decimation_schedule(words, free)
    assert late == ql.decimation_schedule(words)[0]


def test_decimation_cycles():
    check_decimation_timing()


def timing_case(line_c_after):
    # lines of 1,024 samples: line 2 waits for the engine while line 1 is in it, and line 3
    # reaches the tap line_c_after cycles after line 1's out_last
    words = line_words(1024, [(512, 8000, 0.0)])
    lines = [tap_line(seq, words) for seq in (1, 2, 3)]
    events = settings(1) + [(1000, "line", lines[0]), (2100, "line", lines[1])]
    first = ql.QuickLook(SPECTRUM).run(events)
    done = first.all_jobs[0].done
    assert done == first.all_jobs[0].start + ql.cycles(16538 + 256)
    events.append((done + ql.cycles(line_c_after), "line", lines[2]))
    return ql.QuickLook(SPECTRUM).run(events)


def check_take_lag():
    assert [kind for _, kind, _ in timing_case(1).log if kind in ("take", "skip")] == ["take", "take", "skip"]
    assert [kind for _, kind, _ in timing_case(2).log if kind in ("take", "skip")] == ["take", "take", "take"]


def test_take_rule_sees_the_engine_two_cycles_back():
    check_take_lag()


def check_handover_cycles():
    model = timing_case(2)
    job = model.all_jobs[0]
    assert model.handovers[0] == (job.done + ql.cycles(20 + 256), 1)
    assert job.dec_done == job.line_done + ql.cycles(2)


def test_handover_twenty_cycles_after_the_bins():
    check_handover_cycles()


def ethernet_reset_case(after_handover):
    # one group of an 8,704-sample line leaves as five frames, and an Ethernet reset falls
    # after_handover samples after its hand-over
    line = tap_line(1, line_words(8704, [(4096, 8000, 0.0)]))
    events = settings(1) + [(1000, "line", line)]
    handover = ql.QuickLook(SPECTRUM).run(events).handovers[0][0]
    return ql.QuickLook(SPECTRUM).run(events + [(handover + after_handover, "reset", "eth", 400)])


def check_ethernet_reset_frames():
    # each frame of 1,064 bytes takes 1,130 byte times, 271.2 samples
    model = ethernet_reset_case(600)
    assert [len(d["payload"]) for d in model.datagrams] == [1064, 1064]
    assert len(model.cut_frames) == 1
    line_in_engine = ql.QuickLook(SPECTRUM).run(settings(1) + [(1000, "line", target_lines(1, 1)[0]),
                                                                (3000, "reset", "eth", 400)])
    assert line_in_engine.datagrams == [] and line_in_engine.all_jobs[0].cut == 3000


def test_ethernet_reset_cuts_the_frame_on_the_wire():
    check_ethernet_reset_frames()


# SPECTRUM RELOAD (design review Q3)
# Lines at 2.5 kHz with N = 1. The enable is cleared 10 us into the drain of line 3 and
# spectrum writes follow at once, one every 500 samples. Line 3 is handed to the sender at
# 40,027 (early bounds) to 40,143 (late), so the thirty writes up to 39,801 are refused, and
# the whole table written again at 40,301 is accepted.

NEW_SPECTRUM = ql.host_spectrum(ql.linear_fm(300, 0.5))


def reload_case():
    lines = target_lines(1, 4)
    events = settings(1) + at_prf(lines)
    disable = 25000 + 300
    events.append((disable, "wr", ql.QL_CONTROL, 0))
    words = [(int(re) & 0xFFFF) << 16 | (int(im) & 0xFFFF) for re, im in zip(*NEW_SPECTRUM)]
    writes = []
    for attempt in range(30):
        events.append((disable + 1 + 500 * attempt, "wr", ql.QL_SPECTRUM + 4 * attempt,
                       words[attempt]))
        writes.append(len(events) - 1)
    for index, word in enumerate(words):
        events.append((disable + 1 + 500 * 30, "wr", ql.QL_SPECTRUM + 4 * index, word))
        writes.append(len(events) - 1)
    events += [(45000, "wr", ql.QL_CONTROL, 1)] + at_prf(target_lines(5, 1), first=49000)
    model = ql.run_quicklook(events, SPECTRUM)
    return model, lines, [model.bus_results()[index][1] for index in writes]


def check_reload():
    model, lines, statuses = reload_case()
    assert statuses == [ql.BUSY] * 30 + [ql.OK] * ql.POINTS
    sent = groups(model)
    assert [g["seq"] for g in sent] == [1, 2, 3, 5]
    assert sent[2]["values"] == expected_values(lines[2:3], SHIFT)
    assert sent[3]["values"] == expected_values(target_lines(5, 1), SHIFT, spectrum=NEW_SPECTRUM)


def test_spectrum_writes_busy_until_idle():
    check_reload()


# DATAGRAMS
# Group of one 8,704-sample line: 2,176 bins in five datagrams of 512, 512, 512, 512 and 128.

def check_datagram_layout():
    line = tap_line(9, line_words(8704, [(4096, 8000, 0.0)]), trig_delay=-3, flags=0x0012)
    model = ql.run_quicklook(settings(1, out_shift=13) + [(1000, "line", line)]
                             + [(0, "wr", ql.QL_DEST_PORT, 0x4321)], SPECTRUM)
    payloads = [d["payload"] for d in model.datagrams]
    assert [len(p) for p in payloads] == [40 + 1024] * 4 + [40 + 256]
    assert max(len(p) for p in payloads) <= ql.PAYLOAD_MAX
    assert payloads[4][:40] == bytes.fromhex(
        "514c010a" "00000009" "0001a9c8" "00120001"
        "00010000" "00000405" "00000064" "2200003d"
        "08800101" "0020000d")
    values = expected_values([line], SHIFT, out_shift=13)
    assert payloads[4][40:42] == values[2048].to_bytes(2, "big")
    assert all(d["port"] == 0x4321 for d in model.datagrams)


def test_datagram_layout():
    check_datagram_layout()


def check_ethernet_load():
    # wire bytes of one line's datagrams at 2.5 kHz, as in the specification's figures
    rates = {}
    for bins in (2048, 2176):
        sizes = [40 + 2 * min(512, bins - start) for start in range(0, bins, 512)]
        rates[bins] = sum(ql.wire_bytes(size) for size in sizes) * 8 * 2500 / 1e6
    assert rates == {2048: 90.4, 2176: 97.64}


def test_ethernet_load_at_one_look():
    check_ethernet_load()


# PLANTED FAULTS
# Every check above must fail on the model with its planted fault.

def plant(name, value):
    return lambda patch: patch.setattr(ql, name, value)


def method(name, value):
    return lambda patch: patch.setattr(ql.QuickLook, name, value)


RESET_ETH = ql.QuickLook._reset_eth


def reset_keeps_frames(self, t):
    frames = list(self.datagrams)
    RESET_ETH(self, t)
    self.datagrams = frames
    self.cut_frames = []


ADD = ql.accumulate_powers
PRODUCT = ql.spectrum_product
ROTATE = ql.rotate
TRUNCATED = [(np.sign(v) * np.floor(np.abs(v))).astype(np.int64)
             for v in (np.cos(2 * np.pi * np.arange(ql.POINTS) / ql.POINTS) * 65536,
                       np.sin(2 * np.pi * np.arange(ql.POINTS) / ql.POINTS) * 65536)]

PLANTS = [
    ("decimation truncates", check_decimation,
     plant("rshift", lambda value, shift: value >> shift if shift > 0 else value)),
    ("decimation centre one early", check_decimation, plant("FIR_CENTRE", ql.FIR_CENTRE - 1)),
    ("filter rule with another window", check_fir_table, plant("FIR_BETA", 4.0)),
    ("twiddles truncated", check_twiddles,
     lambda patch: (patch.setattr(ql, "COS", TRUNCATED[0]), patch.setattr(ql, "SIN", TRUNCATED[1]))),
    ("forward twiddles conjugated", check_transforms,
     plant("rotate", lambda re, im, k, sign: ROTATE(re, im, k, -sign))),
    ("one bit less headroom", check_no_overflow, plant("HEADROOM", ql.HEADROOM + 1)),
    ("spectrum not conjugated", check_point_target,
     plant("spectrum_product", lambda x_re, x_im, c_re, c_im: PRODUCT(x_re, x_im, c_re,
                                                                     -np.asarray(c_im)))),
    ("compressed output truncated", lambda: check_point_target(amplitude=32),
     plant("to_16", lambda value, shift: ql.sat(value >> shift if shift > 0
                                                else value << -shift, 16))),
    ("no saturation before squaring", check_full_scale_multilook,
     plant("to_16", lambda value, shift: ((ql.rshift(value, shift) + 32768) & 0xFFFF) - 32768)),
    ("no RANGE refusal, 32 looks", lambda: check_full_scale_multilook(32, 0),
     plant("multilook_legal", lambda looks, bins_log2: looks >= 1)),
    ("no RANGE refusal", check_refusal,
     plant("multilook_legal", lambda looks, bins_log2: looks >= 1)),
    ("group across pages", check_commit_in_group, plant("same_setup", lambda first, line: True)),
    ("group ignores TRIG_DELAY", check_setup_change,
     plant("same_setup", lambda first, line: first.page == line.page)),
    ("group ignores LINE_SAMPLES", check_line_samples_change,
     plant("same_setup", lambda first, line: first.page == line.page)),
    ("first line adds", check_reset_in_group,
     plant("accumulate_powers", lambda sums, powers, first: ADD(sums, powers, False))),
    ("flags of the last line only", check_flags,
     plant("add_line", lambda group, line: (setattr(group, "lines", group.lines + 1),
                                            setattr(group, "flags", line.flags)))),
    ("no control bound", check_ambiguous,
     plant("TIMING", dict(ql.TIMING, control=(0, 0)))),
    ("Ethernet reset keeps the enable", check_resets,
     plant("RESET_VALUES", {**ql.RESET_VALUES, ql.QL_CONTROL: 1})),
    ("gap record ignored", check_early_ends, method("_gap", lambda self, t: None)),
    ("input always free", check_skipped, method("_input_free", lambda self, t: True)),
    ("sender ten times faster", check_dropped, plant("BYTE_SAMPLES", ql.BYTE_SAMPLES / 10)),
    ("enable-only BUSY rule", check_reload,
     method("spectrum_write_allowed", lambda self, t: not self.regs[ql.QL_CONTROL] & 1)),
    ("segments of 544 bins", check_datagram_layout, plant("SEGMENT_BINS", 544)),
    ("decimator without the shortened zeros", check_decimation_timing,
     plant("sample_cost", lambda index: 1 if index % ql.DECIMATION == 0 else 2)),
    ("take rule on the engine at the tap", check_take_lag,
     plant("TIMING", dict(ql.TIMING, take_lag=(0, 0)))),
    ("hand-over from the last bin", check_handover_cycles,
     plant("TIMING", dict(ql.TIMING, summed=(0, 0)))),
    ("Ethernet reset lets the sender finish", check_ethernet_reset_frames,
     method("_reset_eth", reset_keeps_frames)),
    ("no interframe gap", check_ethernet_load,
     plant("wire_bytes", lambda payload_bytes: payload_bytes + 54)),
]


@pytest.mark.parametrize("name, check, apply", PLANTS, ids=[p[0] for p in PLANTS])
def test_planted_fault_is_caught(name, check, apply, monkeypatch):
    apply(monkeypatch)
    with pytest.raises(AssertionError):
        check()
