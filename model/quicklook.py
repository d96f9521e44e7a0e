import math
import struct
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

# DECIMATION

DECIMATION = 4
FIR = (-267, -581, -592, 0, 1095, 2029, 1852, 0, -3022, -5467, -5006, 0, 9294, 20378, 29393,
       32860,
       29393, 20378, 9294, 0, -5006, -5467, -3022, 0, 1852, 2029, 1095, 0, -592, -581, -267)
FIR_CENTRE = 15
FIR_SHIFT = 16
FIR_BETA = 3.5


def fir_design(taps=len(FIR), beta=None):
    """Kaiser-windowed sinc cut at an eighth of the input rate, summing to 2**17."""
    beta = FIR_BETA if beta is None else beta
    centre = (taps - 1) // 2
    offset = np.arange(taps) - centre
    ideal = 0.25 * np.sinc(offset / 4.0)
    window = np.i0(beta * np.sqrt(1.0 - (offset / centre) ** 2)) / np.i0(beta)
    shape = ideal * window
    scaled = (1 << 17) * shape / shape.sum()
    coef = [int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1) for v in scaled]
    coef[centre] = (1 << 17) - (sum(coef) - coef[centre])
    return tuple(coef)


def rshift(value, shift):
    """rnd(value, shift) for shift > 0, the value itself at 0 and a left shift below 0."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value * (1 << -shift) if shift < 0 else value


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def check_width(value, bits, what):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if np.asarray(value).size and (np.min(value) < low or np.max(value) > high):
        raise AssertionError("%s wider than %d bits" % (what, bits))


def unpack(words):
    words = np.asarray([int(w) & 0xFFFFFFFF for w in words], dtype=np.int64)
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    return np.where(i >= 0x8000, i - 0x10000, i), np.where(q >= 0x8000, q - 0x10000, q)


def decimated_length(line_samples):
    return (line_samples + DECIMATION - 1) // DECIMATION


def decimate(i, q):
    """Output j is centred on input sample 4j; samples outside the line count as zero."""
    count = len(i)
    outputs = decimated_length(count)
    coef = np.asarray(FIR, dtype=np.int64)
    result = []
    for part in (i, q):
        padded = np.zeros(count + 2 * len(FIR), np.int64)
        padded[FIR_CENTRE:FIR_CENTRE + count] = part
        full = np.convolve(padded, coef[::-1], mode="valid")
        acc = full[0:DECIMATION * outputs:DECIMATION]
        result.append(rshift(acc, FIR_SHIFT))
    check_width(result[0], 18, "decimated I")
    check_width(result[1], 18, "decimated Q")
    return result[0], result[1]


# TRANSFORM

POINTS = 4096
STAGES = 6
TWIDDLE_SHIFT = 16
PRODUCT_SHIFT = 15
WORD_BITS = 18
HEADROOM = 14


def twiddles():
    """cos and sin of 2*pi*k/4096 times 2**16, rounded to the nearest integer."""
    angle = 2.0 * np.pi * np.arange(POINTS) / POINTS
    scaled = [np.cos(angle) * (1 << TWIDDLE_SHIFT), np.sin(angle) * (1 << TWIDDLE_SHIFT)]
    return [(np.sign(v) * np.floor(np.abs(v) + 0.5)).astype(np.int64) for v in scaled]


COS, SIN = twiddles()


def digit_reverse(index):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for digit in range(STAGES):
        result = (result << 2) | ((index >> (2 * digit)) & 3)
    return result


REVERSED = digit_reverse(np.arange(POINTS))


def block_bits(re, im):
    """Smallest b with every component in -2**b .. 2**b - 1."""
    top = max(int(re.max()), int(im.max()), -int(re.min()) - 1, -int(im.min()) - 1, 0)
    return top.bit_length()


def stage_shift(re, im):
    return max(0, block_bits(re, im) - HEADROOM)


def rotate(re, im, k, sign):
    """(re + j im) times cos - sign*j*sin of angle k, each part rounded at 2**16."""
    c = COS[k]
    s = SIN[k] * sign
    return (rshift(re * c + im * s, TWIDDLE_SHIFT),
            rshift(im * c - re * s, TWIDDLE_SHIFT))


def forward(re, im):
    """Radix-4 decimation in frequency, natural order in, digit-reversed order out."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    exponent = 0
    shifts = []
    for stage in range(STAGES):
        quarter = 4 ** (STAGES - 1 - stage)
        shift = stage_shift(re, im)
        shifts.append(shift)
        exponent += shift
        a_re = re.reshape(-1, 4, quarter)
        a_im = im.reshape(-1, 4, quarter)
        r0, r1, r2, r3 = (a_re[:, m, :] for m in range(4))
        i0, i1, i2, i3 = (a_im[:, m, :] for m in range(4))
        y_re = [r0 + r1 + r2 + r3, r0 + i1 - r2 - i3, r0 - r1 + r2 - r3, r0 - i1 - r2 + i3]
        y_im = [i0 + i1 + i2 + i3, i0 - r1 - i2 + r3, i0 - i1 + i2 - i3, i0 + r1 - i2 - r3]
        j = np.arange(quarter, dtype=np.int64)
        out_re = np.empty_like(a_re)
        out_im = np.empty_like(a_im)
        for m in range(4):
            u_re = rshift(y_re[m], shift)
            u_im = rshift(y_im[m], shift)
            angle = (m * j * 4 ** stage) % POINTS
            out_re[:, m, :], out_im[:, m, :] = rotate(u_re, u_im, angle, 1)
        re = out_re.reshape(-1)
        im = out_im.reshape(-1)
        check_width(re, WORD_BITS, "forward stage %d" % stage)
        check_width(im, WORD_BITS, "forward stage %d" % stage)
    return re, im, exponent, shifts


def inverse(re, im):
    """Radix-4 decimation in time, digit-reversed order in, natural order out."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    exponent = 0
    shifts = []
    for stage in range(STAGES):
        quarter = 4 ** stage
        shift = stage_shift(re, im)
        shifts.append(shift)
        exponent += shift
        a_re = re.reshape(-1, 4, quarter)
        a_im = im.reshape(-1, 4, quarter)
        j = np.arange(quarter, dtype=np.int64)
        r = []
        i = []
        for m in range(4):
            angle = (m * j * 4 ** (STAGES - 1 - stage)) % POINTS
            v_re, v_im = rotate(a_re[:, m, :], a_im[:, m, :], angle, -1)
            r.append(v_re)
            i.append(v_im)
        y_re = [r[0] + r[1] + r[2] + r[3], r[0] - i[1] - r[2] + i[3],
                r[0] - r[1] + r[2] - r[3], r[0] + i[1] - r[2] - i[3]]
        y_im = [i[0] + i[1] + i[2] + i[3], i[0] + r[1] - i[2] - r[3],
                i[0] - i[1] + i[2] - i[3], i[0] - r[1] - i[2] + r[3]]
        out_re = np.empty_like(a_re)
        out_im = np.empty_like(a_im)
        for m in range(4):
            out_re[:, m, :] = rshift(y_re[m], shift)
            out_im[:, m, :] = rshift(y_im[m], shift)
        re = out_re.reshape(-1)
        im = out_im.reshape(-1)
        check_width(re, WORD_BITS, "inverse stage %d" % stage)
        check_width(im, WORD_BITS, "inverse stage %d" % stage)
    return re, im, exponent, shifts


def spectrum_product(x_re, x_im, c_re, c_im):
    """Position p holds bin rev(p); it is multiplied by the conjugate of stored bin rev(p)."""
    c_re = np.asarray(c_re, dtype=np.int64)[REVERSED]
    c_im = np.asarray(c_im, dtype=np.int64)[REVERSED]
    p_re = sat(rshift(x_re * c_re + x_im * c_im, PRODUCT_SHIFT), WORD_BITS)
    p_im = sat(rshift(x_im * c_re - x_re * c_im, PRODUCT_SHIFT), WORD_BITS)
    return p_re, p_im


def to_16(value, shift):
    # A left shift past 18 bits saturates every nonzero word, so it is clamped there to keep
    # the products inside 64 bits.
    return sat(rshift(value, max(shift, -WORD_BITS)), 16)


def compress(d_i, d_q, c_re, c_im, shift):
    """Fast correlation of one decimated line, rounded and saturated to 16 bits."""
    count = len(d_i)
    if count > POINTS:
        raise AssertionError("decimated line of %d samples" % count)
    x_re = np.zeros(POINTS, np.int64)
    x_im = np.zeros(POINTS, np.int64)
    x_re[:count] = d_i
    x_im[:count] = d_q
    f_re, f_im, f_exp, f_shifts = forward(x_re, x_im)
    p_re, p_im = spectrum_product(f_re, f_im, c_re, c_im)
    z_re, z_im, i_exp, i_shifts = inverse(p_re, p_im)
    exponent = f_exp + PRODUCT_SHIFT + i_exp
    out_i = to_16(z_re[:count], shift - exponent)
    out_q = to_16(z_im[:count], shift - exponent)
    info = dict(exponent=exponent, forward_shifts=f_shifts, inverse_shifts=i_shifts,
                z_re=z_re, z_im=z_im)
    return out_i, out_q, info


# HOST SIDE AND FLOATING-POINT REFERENCE

def linear_fm(samples, bandwidth):
    """Unit chirp sweeping bandwidth (a fraction of the sample rate) about zero frequency."""
    n = np.arange(samples) - samples / 2.0
    return np.exp(1j * np.pi * bandwidth / samples * n * n)


def host_spectrum(replica):
    """Stored spectrum of a decimated-rate replica, its largest component at 32,767."""
    spectrum = np.fft.fft(replica, POINTS)
    scale = 32767.0 / np.max(np.abs(np.concatenate([spectrum.real, spectrum.imag])))
    return (np.round(spectrum.real * scale).astype(np.int64),
            np.round(spectrum.imag * scale).astype(np.int64))


def reference_decimate(i, q):
    """The same filter in floating point, in units of the decimated output."""
    count = len(i)
    coef = np.asarray(FIR, dtype=float) / (1 << FIR_SHIFT)
    padded = np.zeros(count + 2 * len(FIR), complex)
    padded[FIR_CENTRE:FIR_CENTRE + count] = np.asarray(i, float) + 1j * np.asarray(q, float)
    full = np.convolve(padded, coef[::-1], mode="valid")
    return full[0:DECIMATION * decimated_length(count):DECIMATION]


def reference_compress(decimated, c_re, c_im, shift):
    """Correlation at the scale of the compressed output, before its rounding to 16 bits."""
    spectrum = np.asarray(c_re, float) + 1j * np.asarray(c_im, float)
    product = np.fft.fft(decimated, POINTS) * np.conj(spectrum)
    return (np.fft.ifft(product) * POINTS / 2.0 ** shift)[:len(decimated)]


def reference_line(words, c_re, c_im, shift):
    i, q = unpack(words)
    return reference_compress(reference_decimate(i, q), c_re, c_im, shift)


def compress_line(words, c_re, c_im, shift):
    i, q = unpack(words)
    d_i, d_q = decimate(i, q)
    return compress(d_i, d_q, c_re, c_im, shift)


# DETECTION AND MULTILOOK

SUM_BITS = 36
SUM_MASK = (1 << SUM_BITS) - 1
POWER_MAX = 1 << 31
OUT_MAX = 0xFFFF
BINS_MAX = 2176
OUT_SHIFT_MAX = 35


def multilook_legal(looks, bins_log2):
    return looks >= 1 and (looks << bins_log2) * POWER_MAX <= SUM_MASK


def detect(out_i, out_q, bins_log2):
    power = out_i.astype(np.int64) ** 2 + out_q.astype(np.int64) ** 2
    width = 1 << bins_log2
    count = (len(power) + width - 1) // width
    padded = np.zeros(count * width, np.int64)
    padded[:len(power)] = power
    return padded.reshape(count, width).sum(axis=1)


def accumulate_powers(sums, powers, first):
    """The first line of a group writes its powers, so nothing of an earlier group survives."""
    count = len(powers)
    if first:
        sums[:count] = powers
    else:
        sums[:count] = (sums[:count] + powers) & SUM_MASK


def scale_sums(sums, out_shift):
    return np.minimum(OUT_MAX, rshift(np.asarray(sums, dtype=np.int64), out_shift))


# DATAGRAMS

MAGIC = 0x514C
FORMAT = 0x01
HEADER_WORDS = 10
SEGMENT_BINS = 512
PAYLOAD_MAX = 1472

REASON_COMPLETE = 0
REASON_LINE_SETUP = 1
REASON_GAP = 2
REASON_SKIPPED = 3
REASON_SETTINGS = 4
REASON_DISABLED = 5


@dataclass
class TapLine:
    seq: int
    trig_time: int
    flags: int                 # line record word 3, bits 31:16
    page: int
    line_start: int
    line_samples: int
    words: list
    trig_delay: int = 0

    @classmethod
    def from_record(cls, words, trig_delay=0):
        if words[0] != 0x4C010008:
            raise ValueError("not a line record: %08x" % words[0])
        length = words[4] & 0x3FFF
        return cls(seq=words[1], trig_time=words[2], flags=words[3] >> 16, page=words[3] & 1,
                   line_start=words[7], line_samples=length, words=list(words[8:8 + length]),
                   trig_delay=trig_delay)

    def setup(self):
        return (self.page, self.line_start, self.line_samples, self.trig_delay)


def same_setup(first, line):
    return first.setup() == line.setup()


@dataclass
class Group:
    first: TapLine
    looks: int
    bins_log2: int
    shift: int
    out_shift: int
    skipped: int = 0           # lines skipped between the previous group and this one
    lines: int = 0
    flags: int = 0
    reason: int = None
    closed: float = None
    jobs: list = field(default_factory=list)

    @property
    def bins(self):
        width = 1 << self.bins_log2
        return (decimated_length(self.first.line_samples) + width - 1) // width


def add_line(group, line):
    group.lines += 1
    group.flags |= line.flags


def header_words(group, number, segment, segments):
    first = group.first
    return [MAGIC << 16 | FORMAT << 8 | HEADER_WORDS,
            first.seq & 0xFFFFFFFF,
            first.trig_time & 0xFFFFFFFF,
            (group.flags & 0xFFFF) << 16 | group.reason << 8 | first.page,
            group.lines << 16 | min(group.skipped, 0xFFFF),
            (number & 0xFFFF) << 16 | segment << 8 | segments,
            first.line_start & 0xFFFFFFFF,
            (first.line_samples & 0x3FFF) << 16 | (first.trig_delay & 0x3F),
            group.bins << 16 | group.looks << 8 | (1 << group.bins_log2),
            group.shift << 16 | group.out_shift]


def datagram_payloads(group, values, number):
    values = [int(v) for v in values]
    segments = (len(values) + SEGMENT_BINS - 1) // SEGMENT_BINS
    payloads = []
    for segment in range(segments):
        words = header_words(group, number, segment, segments)
        part = values[segment * SEGMENT_BINS:(segment + 1) * SEGMENT_BINS]
        payload = struct.pack(">%dI" % len(words), *words) + struct.pack(">%dH" % len(part), *part)
        if len(payload) > PAYLOAD_MAX:
            raise AssertionError("datagram of %d bytes" % len(payload))
        payloads.append(payload)
    return payloads


def parse_datagram(payload):
    words = struct.unpack(">%dI" % HEADER_WORDS, payload[:4 * HEADER_WORDS])
    if words[0] >> 16 != MAGIC or words[0] & 0xFF != HEADER_WORDS:
        raise AssertionError("datagram header word 0 %08x" % words[0])
    body = payload[4 * HEADER_WORDS:]
    return dict(seq=words[1], trig_time=words[2], flags=words[3] >> 16, reason=words[3] >> 8 & 0xF,
                page=words[3] & 1, lines=words[4] >> 16, skipped=words[4] & 0xFFFF,
                number=words[5] >> 16, segment=words[5] >> 8 & 0xFF, segments=words[5] & 0xFF,
                line_start=words[6], line_samples=words[7] >> 16 & 0x3FFF,
                trig_delay=words[7] & 0x3F, bins=words[8] >> 16, looks=words[8] >> 8 & 0xFF,
                bins_summed=words[8] & 0xFF, shift=words[9] >> 16 & 0x3F, out_shift=words[9] & 0x3F,
                values=list(struct.unpack(">%dH" % (len(body) // 2), body)))


def wire_bytes(payload_bytes):
    """Preamble, Ethernet, IPv4 and UDP headers, FCS and gap around one datagram."""
    return payload_bytes + 8 + 14 + 20 + 8 + 4 + 12


# REGISTERS

QL_CONTROL = 0x300000
QL_MULTILOOK = 0x300004
QL_SCALE = 0x300008
QL_STATUS = 0x30000C
QL_DEST_MAC_HI = 0x300010
QL_DEST_MAC_LO = 0x300014
QL_DEST_IP = 0x300018
QL_DEST_PORT = 0x30001C
QL_GROUPS_SENT = 0x300020
QL_DATAGRAMS_SENT = 0x300024
QL_LINES_TAKEN = 0x300100
QL_LINES_SKIPPED = 0x300104
QL_GROUPS_DROPPED = 0x300108
QL_SPECTRUM = 0x308000

RESET_VALUES = {QL_CONTROL: 0, QL_MULTILOOK: 0x001, QL_SCALE: 0x0E20, QL_DEST_MAC_HI: 0,
                QL_DEST_MAC_LO: 0, QL_DEST_IP: 0, QL_DEST_PORT: MAGIC}
OK, BUSY, NOT_READY, DECODE, RANGE = 0, 1, 2, 3, 4


def multilook_fields(value):
    return value & 0xFF, value >> 8 & 3


def scale_fields(value):
    return value & 0x3F, value >> 8 & 0x3F


# TIMELINE

SAMPLE_CYCLES = 3
BYTE_SAMPLES = 0.24            # 8 ns of eth_clk wire time in 33.3 ns samples

# Hardware timing. The early variant takes the first value of each pair, the late variant the
# second. The passes in proc_clk from the tap on take an exact number of cycles, so both ends
# are the same; the crossings and the register traffic are only bounded.
TIMING = dict(
    header_words=8,            # line record header ahead of the payload at the sequencer
    take_lag=(2, 2),           # the take rule sees the engine as it was this many cycles before header word 0
    decimation=(None, None),   # last payload word to line_done, cycles; None is the decimator's own schedule
    place=(2, 2),              # line_done to engine_start, cycles
    forward=(6217, 6217),      # launch to the first spectrum read of the product, cycles
    product=(4096, 4096),      # spectrum reads of the product, cycles
    engine_extra=(154, 154),   # launch to out_last less 16,384 + L_d, cycles
    summed=(9, 9),             # out_last of a group's last line to the group seen ready, cycles
    close_ready=(4, 4),        # gap, skip or settings change to the group seen ready, cycles
    setup_ready=(27, 27),      # next line's header word 0 to a group closed on its setup seen ready, cycles
    scaling=(11, 11),          # ready to the hand-over over the output bins, cycles
    owner_wait=(16, 48),       # ready to the latest handback that still sends, over the output bins, cycles
    control=(0, 256),          # QL_CONTROL, QL_MULTILOOK and QL_SCALE reach proc_clk, samples
    idle_lag=(0, 4),           # processing idle seen in eth_clk, samples
    reply=(0, 1538),           # wire bytes of a register reply sent ahead of each datagram
)

ENGINE_PASSES = 16384          # 12 x 1,024 butterflies and 4,096 products, one a cycle


def cycles(count):
    return Fraction(count, SAMPLE_CYCLES)


def sample_cost(index):
    """Cycles the decimator spends on input sample index of a line: phase 0 has the centre tap alone."""
    return 1 if index % DECIMATION == 0 else 3


def decimation_schedule(word_cycles, free=-math.inf):
    """line_done of a taken line and the first cycle the decimator can take the next line's
    samples, from the tap cycles of its payload words and the decimator's own free cycle.

    A word can leave the sample FIFO two cycles after its tap cycle. After the last sample,
    zeros run up to x[4J + 15] of the last output J, and the zero samples of outputs beyond J
    are shortened."""
    pop = free
    count = 0
    for count, at in enumerate(word_cycles, 1):
        if count > 1:
            pop += sample_cost(count - 2)
        pop = max(pop, at + 2)
    if count == 0:
        raise ValueError("line without a tap cycle")
    full = DECIMATION * decimated_length(count)
    last_zero = pop + sample_cost(count - 1) + 3 * (full - count) + 20
    return last_zero + 6, last_zero + 1


def empty_line_schedule(last_word, free=-math.inf):
    """A line without payload ends on its last header word, which is a single pop."""
    pop = max(free, last_word + 2)
    return pop + 6, pop + 1


class TimingError(Exception):
    """The outcome depends on a point inside a timing bound."""


class Hazard(AssertionError):
    """The path reached a state that the rules are meant to exclude."""


@dataclass
class Job:
    line: TapLine
    group: Group
    first: bool
    line_done: object           # line_done of the decimator, samples
    dec_done: object            # engine_start of the group unit, samples
    cut: object = None          # processing reset that dropped the line, samples
    start: float = None
    product: float = None
    done: float = None
    powers: object = None
    compressed: tuple = None


class QuickLook:

    def __init__(self, spectrum=None, variant="early", timing=None):
        self.timing = dict(TIMING)
        self.timing.update(timing or {})
        self.late = 1 if variant == "late" else 0
        self.spec_re = np.zeros(POINTS, np.int64)
        self.spec_im = np.zeros(POINTS, np.int64)
        if spectrum is not None:
            self.spec_re[:] = spectrum[0]
            self.spec_im[:] = spectrum[1]
        self.sums = np.zeros(BINS_MAX, np.int64)
        self.datagrams = []
        self.cut_frames = []
        self.bus = []
        self.log = []
        self.product_passes = []
        self.all_jobs = []
        self.handovers = []
        self._reset_eth(0)

    # STATE

    def _bound(self, name):
        return self.timing[name][self.late]

    def _cycles(self, name):
        return cycles(self._bound(name))

    def _reset_eth(self, t):
        self.regs = dict(RESET_VALUES)
        self.groups_sent = 0
        self.datagrams_sent = 0
        self.control_written = -math.inf
        # The sender stops at once: a frame on the wire is cut, and the rest of its group is not sent.
        kept = []
        for datagram in self.datagrams:
            if datagram["end"] <= t:
                kept.append(datagram)
            elif datagram["start"] < t:
                self.cut_frames.append(datagram)
        self.datagrams = kept
        self.sender_free = t
        self._reset_proc(t, t)

    def _reset_proc(self, t, release):
        for job in getattr(self, "pending", []) + ([self.engine] if getattr(self, "engine", None) else []):
            job.cut = t
        self.down = (t, release)
        self.view = self._eth_view()
        self.changes = [(release + self._bound("control"), key, value)
                        for key, value in self._eth_view().items()]
        self.group = None
        self.closed = []
        self.pending = []
        self.engine = None
        self.engine_free = release
        self.decimator_free = -math.inf
        self.idle_since = release
        self.taken = 0
        self.skipped = 0
        self.dropped = 0
        self.skipped_since = 0

    def _eth_view(self):
        return dict(enable=self.regs[QL_CONTROL] & 1, multilook=self.regs[QL_MULTILOOK],
                    scale=self.regs[QL_SCALE])

    def _proc_down(self, t):
        return self.down[0] <= t < self.down[1]

    # RUN

    def _event_time(self, event):
        """A line's take is decided on the engine as it was take_lag cycles before its tap."""
        t = Fraction(event[0])
        if event[1] == "line":
            return t - self._cycles("take_lag")
        return t

    def run(self, events):
        order = sorted(range(len(events)), key=lambda index: (self._event_time(events[index]), index))
        for index in order:
            event = events[index]
            t = Fraction(event[0])
            kind = event[1]
            self._advance(self._event_time(event))
            if kind == "line":
                self._line(t, event[2])
            elif kind == "gap":
                self._gap(t)
            elif kind == "wr":
                self.bus.append((index, None, self._write(t, event[2], event[3])))
            elif kind == "rd":
                data, status = self._read(t, event[2])
                self.bus.append((index, data, status))
            elif kind == "reset":
                self._reset(t, event[2], Fraction(event[3]))
            elif kind == "end":
                pass
            else:
                raise ValueError("event %r" % (kind,))
        self._advance(math.inf)
        return self

    def _next_internal(self, t):
        best = None
        for when, key, value in self.changes:
            if when <= t and (best is None or when < best[0]):
                best = (when, "change", (key, value))
        if self.engine is None and self.pending:
            start = max(self.pending[0].dec_done, self.engine_free)
            if start <= t and (best is None or start < best[0]):
                best = (start, "start", None)
        if self.engine is not None:
            job = self.engine
            if job.powers is None:
                if job.product <= t and (best is None or job.product < best[0]):
                    best = (job.product, "product", None)
            elif job.done <= t and (best is None or job.done < best[0]):
                best = (job.done, "done", None)
        if self.closed:
            plan = self._handover_plan(self.closed[0])
            if plan is not None and plan[0] <= t and (best is None or plan[0] < best[0]):
                best = (plan[0], "handover", None)
        return best

    def _advance(self, t):
        while True:
            step = self._next_internal(t)
            if step is None:
                return
            when, what, detail = step
            if what == "change":
                self._apply_change(when, *detail)
            elif what == "start":
                self._start(when)
            elif what == "product":
                self._product(when)
            elif what == "done":
                self._done(when)
            else:
                self._handover(when)

    # PROCESSING DOMAIN

    def _apply_change(self, when, key, value):
        self.changes.remove(next(c for c in self.changes if c[0] == when and c[1] == key))
        old = self.view[key]
        self.view[key] = value
        if old == value:
            return
        if key == "enable":
            if value == 0:
                self._close(when, REASON_DISABLED)
                self.idle_since = max(self.idle_since, when)
        elif self.group is not None:
            self._close(when, REASON_SETTINGS)

    def _input_free(self, t):
        return not self.pending or self.engine is None

    def _line(self, t, line):
        if self._proc_down(t):
            raise ValueError("line %d at the tap during a processing reset" % line.seq)
        if not self.view["enable"]:
            return
        if not self._input_free(t):
            self.skipped += 1
            self.skipped_since += 1
            self._close(t, REASON_SKIPPED)
            self.log.append((t, "skip", line.seq))
            return
        looks, bins_log2 = multilook_fields(self.view["multilook"])
        shift, out_shift = scale_fields(self.view["scale"])
        if self.group is not None and not same_setup(self.group.first, line):
            self._close(t, REASON_LINE_SETUP)
        if self.group is None:
            self.group = Group(line, looks, bins_log2, shift, out_shift, skipped=self.skipped_since)
            self.skipped_since = 0
        group = self.group
        self.taken += 1
        job = Job(line, group, group.lines == 0, *self._decimation(t, line))
        add_line(group, line)
        group.jobs.append(job)
        self.all_jobs.append(job)
        self.pending.append(job)
        self.log.append((t, "take", line.seq))
        if group.lines >= group.looks:
            self._close(t, REASON_COMPLETE)

    def _decimation(self, t, line):
        """line_done and engine_start of a taken line whose header word 0 is at the tap at t."""
        first = SAMPLE_CYCLES * (t + self.timing["header_words"])
        fixed = self._bound("decimation")
        if line.line_samples == 0:
            done, self.decimator_free = empty_line_schedule(first - SAMPLE_CYCLES, self.decimator_free)
        elif fixed is None:
            words = (first + SAMPLE_CYCLES * n for n in range(line.line_samples))
            done, self.decimator_free = decimation_schedule(words, self.decimator_free)
        else:
            done = first + SAMPLE_CYCLES * (line.line_samples - 1) + fixed
        done = Fraction(done, SAMPLE_CYCLES)
        return done, done + self._cycles("place")

    def _gap(self, t):
        if not self._proc_down(t):
            self._close(t, REASON_GAP)

    def _close(self, t, reason):
        if self.group is None:
            return
        lag = {REASON_COMPLETE: 0, REASON_LINE_SETUP: self._bound("setup_ready")}.get(
            reason, self._bound("close_ready"))
        self.group.ready_from = t + cycles(lag)
        self.group.reason = reason
        self.group.closed = t
        self.closed.append(self.group)
        self.group = None

    def _start(self, when):
        job = self.pending.pop(0)
        job.start = when
        job.product = when + self._cycles("forward")
        length = decimated_length(job.line.line_samples)
        job.done = when + cycles(ENGINE_PASSES + length + self._bound("engine_extra"))
        self.engine = job
        self.engine_free = job.done

    def _product(self, when):
        job = self.engine
        pass_end = when + self._cycles("product")
        self.product_passes.append((when, pass_end, job.line.seq))
        shift = job.group.shift
        out_i, out_q, _ = compress_line(job.line.words, self.spec_re, self.spec_im, shift)
        job.compressed = (out_i, out_q)
        job.powers = detect(out_i, out_q, job.group.bins_log2)

    def _done(self, when):
        job = self.engine
        self.engine = None
        waiting = self.closed.index(job.group) if job.group in self.closed else len(self.closed)
        if waiting:
            raise Hazard("sums of line %d written before an earlier group was scaled"
                         % job.line.seq)
        accumulate_powers(self.sums, job.powers, job.first)
        self.idle_since = max(self.idle_since, when + self._cycles("summed") + cycles(1))
        self.log.append((when, "done", job.line.seq))

    def _handover_plan(self, group):
        """Time and outcome of the hand-over: at once when the sender has returned the buffer by
        the time the group is ready, after the return when it comes within the wait, else a drop
        at the end of the wait."""
        if any(job.done is None or job.powers is None for job in group.jobs):
            return None
        ready = max([group.ready_from] + [job.done + self._cycles("summed") for job in group.jobs])
        wait_end = ready + cycles(group.bins + self._bound("owner_wait"))
        if self.sender_free <= ready:
            return ready + cycles(group.bins + self._bound("scaling")), True
        if self.sender_free <= wait_end:
            return self.sender_free + cycles(group.bins + self._bound("scaling")), True
        return wait_end, False

    def _handover(self, when):
        group = self.closed[0]
        _, send = self._handover_plan(group)
        self.closed.pop(0)
        self.idle_since = max(self.idle_since, when + cycles(1))
        if not send:
            self.dropped += 1
            self.log.append((when, "drop", group.first.seq))
            return
        values = scale_sums(self.sums[:group.bins], group.out_shift)
        payloads = datagram_payloads(group, values, self.groups_sent)
        self.groups_sent += 1
        self.datagrams_sent += len(payloads)
        self.handovers.append((when, group.first.seq))
        mac = self.regs[QL_DEST_MAC_HI] << 32 | self.regs[QL_DEST_MAC_LO]
        start = when
        for payload in payloads:
            end = start + (wire_bytes(len(payload)) + self._bound("reply")) * BYTE_SAMPLES
            self.datagrams.append(dict(time=when, start=start, end=end, payload=payload, group=group,
                                       values=values, mac=mac, ip=self.regs[QL_DEST_IP],
                                       port=self.regs[QL_DEST_PORT]))
            start = end
        self.sender_free = start
        self.log.append((when, "send", group.first.seq))

    # RESETS

    def _reset(self, t, domain, duration):
        if domain in ("proc", "rec"):
            self._reset_proc(t, t + duration)
        elif domain == "eth":
            self._reset_eth(t)
            self._reset_proc(t, t + duration)
        else:
            raise ValueError("domain %r" % (domain,))
        self.log.append((t, "reset", domain))

    # REGISTERS

    def spectrum_write_allowed(self, t):
        if self.regs[QL_CONTROL] & 1:
            return False
        if self._proc_down(t):
            return True
        if self.control_written + self._bound("control") > t:
            return False
        if self.view["enable"] or self.pending or self.engine is not None or self.closed:
            return False
        return self.idle_since + self._bound("idle_lag") <= t

    def _write(self, t, address, data):
        data &= 0xFFFFFFFF
        if QL_SPECTRUM <= address < QL_SPECTRUM + 4 * POINTS and address % 4 == 0:
            if not self.spectrum_write_allowed(t):
                return BUSY
            index = (address - QL_SPECTRUM) // 4
            re, im = unpack([data])
            self.spec_re[index] = re[0]
            self.spec_im[index] = im[0]
            for start, stop, seq in self.product_passes:
                if start <= t < stop:
                    raise Hazard("spectrum written during the product pass of line %d" % seq)
            return OK
        if address == QL_MULTILOOK:
            looks, bins_log2 = multilook_fields(data)
            if not multilook_legal(looks, bins_log2):
                return RANGE
            data &= 0x3FF
        elif address == QL_SCALE:
            _, out_shift = scale_fields(data)
            if out_shift > OUT_SHIFT_MAX:
                return RANGE
            data &= 0x3F3F
        elif address == QL_CONTROL:
            data &= 1
            self.control_written = t
        elif address == QL_DEST_MAC_HI or address == QL_DEST_PORT:
            data &= 0xFFFF
        elif address not in (QL_DEST_MAC_LO, QL_DEST_IP):
            return DECODE
        self.regs[address] = data
        key = {QL_CONTROL: "enable", QL_MULTILOOK: "multilook", QL_SCALE: "scale"}.get(address)
        if key is not None:
            self.changes.append((t + self._bound("control"), key, data))
        return OK

    def _read(self, t, address):
        if address in self.regs:
            return self.regs[address], OK
        if address == QL_STATUS:
            busy = t < self.sender_free
            return int(self.spectrum_write_allowed(t)) | int(busy) << 1, OK
        if address == QL_GROUPS_SENT:
            return self.groups_sent & 0xFFFFFFFF, OK
        if address == QL_DATAGRAMS_SENT:
            return self.datagrams_sent & 0xFFFFFFFF, OK
        counters = {QL_LINES_TAKEN: "taken", QL_LINES_SKIPPED: "skipped",
                    QL_GROUPS_DROPPED: "dropped"}
        if address in counters:
            if self._proc_down(t):
                return 0, NOT_READY
            return min(getattr(self, counters[address]), 0xFFFFFFFF), OK
        return 0, DECODE

    # RESULTS

    def headers(self):
        return [parse_datagram(d["payload"]) for d in self.datagrams]

    def timeline(self):
        """The pulses of the processing side that the top-level testbench records, in samples."""
        events = []
        for job in self.all_jobs:
            seq = job.line.seq
            if job.cut is None or job.line_done < job.cut:
                events.append((job.line_done, "decimated", seq))
            if job.cut is None or job.dec_done < job.cut:
                events.append((job.dec_done, "start", seq))
            if job.powers is not None and job.cut is None:
                events.append((job.done, "done", seq))
        events += [(when, "handover", seq) for when, seq in self.handovers]
        return sorted(events, key=lambda e: (e[0], e[1]))

    def bus_results(self):
        return {index: (data, status) for index, data, status in self.bus}


def run_both(events, spectrum=None, timing=None):
    """Both ends of every timing bound must give the same datagrams and register outcomes."""
    early = QuickLook(spectrum, "early", timing).run(events)
    late = QuickLook(spectrum, "late", timing).run(events)
    if [d["payload"] for d in early.datagrams] != [d["payload"] for d in late.datagrams]:
        raise TimingError("datagrams depend on timing inside a bound")
    if early.bus_results() != late.bus_results():
        raise TimingError("register outcome depends on timing inside a bound")
    return early, late


def run_quicklook(events, spectrum=None, timing=None):
    return run_both(events, spectrum, timing)[0]
