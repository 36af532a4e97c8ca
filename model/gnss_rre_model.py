from sine_table import QT

BANDS = 4
BLOCK_SAMPLES = 20
BLOCK_WORDS = 4
MANTISSA_BITS = 6
MAX_EXPONENT = 6
PHASES = 256
ACC_BITS = 40
STEP_BITS = 41
NCO_BITS = 32
MIN_TAPS = 4
MAX_TAPS = 8
COEF_BITS = 12
COEF_MACROS = 2
DAC_BITS = 14


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# block floating point

def block_exponent(samples):
    values = [v for sample in samples for v in sample]
    for shift in range(MAX_EXPONENT + 1):
        if all(-32 <= (v >> shift) <= 31 for v in values):
            return shift
    raise ValueError("sample outside the 12-bit range")


def pack_block(header, mantissas):
    block = header & 0xFFFF
    for j, (mantissa_i, mantissa_q) in enumerate(mantissas):
        block |= (mantissa_i & 0x3F) << (16 + 12 * j)
        block |= (mantissa_q & 0x3F) << (22 + 12 * j)
    return [(block >> (64 * w)) & ((1 << 64) - 1) for w in range(BLOCK_WORDS)]


def unpack_block(words):
    block = 0
    for w, word in enumerate(words):
        block |= word << (64 * w)
    header = block & 0xFFFF
    mantissas = []
    for j in range(BLOCK_SAMPLES):
        mantissa_i = wrap(block >> (16 + 12 * j), MANTISSA_BITS)
        mantissa_q = wrap(block >> (22 + 12 * j), MANTISSA_BITS)
        mantissas.append((mantissa_i, mantissa_q))
    return header, mantissas


def make_header(sequence, band, exponent):
    return ((sequence & 0x3FF) << 6) | ((band & 0x3) << 4) | (exponent & 0xF)


def encode_block(samples, band, sequence):
    exponent = block_exponent(samples)
    mantissas = [(i >> exponent, q >> exponent) for i, q in samples]
    return pack_block(make_header(sequence, band, exponent), mantissas)


def decode_block(words):
    header, mantissas = unpack_block(words)
    exponent = header & 0xF
    samples = [(saturate(i << exponent, 12), saturate(q << exponent, 12)) for i, q in mantissas]
    return samples, exponent > MAX_EXPONENT


def record(capture):
    """Record words for capture entries (valid, band, i, q), enable set before the first entry."""
    pending = [[] for _ in range(BANDS)]
    sequence = [0] * BANDS
    started = False
    words = []
    for valid, band, i, q in capture:
        if not valid:
            continue
        if not started and band != 0:
            continue
        started = True
        pending[band].append((i, q))
        if all(len(p) >= BLOCK_SAMPLES for p in pending):
            for b in range(BANDS):
                words += encode_block(pending[b][:BLOCK_SAMPLES], b, sequence[b])
                pending[b] = pending[b][BLOCK_SAMPLES:]
                sequence[b] = (sequence[b] + 1) % 1024
    return words


def decode_stream(words):
    samples = []
    format_error = False
    whole = len(words) - len(words) % BLOCK_WORDS
    for start in range(0, whole, BLOCK_WORDS):
        block, bad = decode_block(words[start:start + BLOCK_WORDS])
        samples += block
        format_error |= bad
    return samples, format_error or whole != len(words)


# coefficient macros

def coef_place(tap):
    """Macro and lowest bit of a tap in its phase's word."""
    return tap % COEF_MACROS, COEF_BITS * (tap // COEF_MACROS)


def coef_words(table):
    """Words of both macros for a table of rows of up to MAX_TAPS taps, as the writes leave them."""
    words = [[0] * PHASES for _ in range(COEF_MACROS)]
    for phase, row in enumerate(table):
        for tap, value in enumerate(row):
            macro, offset = coef_place(tap)
            words[macro][phase] |= (value & ((1 << COEF_BITS) - 1)) << offset
    return words


def coef_rows(words, taps):
    """The taps that enter the filter, read back from the macro words."""
    rows = []
    for phase in range(PHASES):
        row = []
        for tap in range(taps):
            macro, offset = coef_place(tap)
            row.append(wrap(words[macro][phase] >> offset, COEF_BITS))
        rows.append(row)
    return rows


# resampler and rotator

def sine(phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    magnitude = QT[index] if quadrant in (0, 2) else QT[255 - index]
    return magnitude if quadrant < 2 else -magnitude


def cosine(phase):
    return sine((phase + (1 << 30)) & ((1 << NCO_BITS) - 1))


def rotate(sample, phase):
    real, imag = sample
    cos_value = cosine(phase)
    sin_value = sine(phase)
    rotated_i = real * cos_value - imag * sin_value
    rotated_q = real * sin_value + imag * cos_value
    return saturate((rotated_i + 1024) >> 11, 14), saturate((rotated_q + 1024) >> 11, 14)


class Underrun(Exception):
    pass


class BandPath:
    def __init__(self, samples, coef, taps, step, phase, increment, nco_phase):
        if len(samples) < taps:
            raise Underrun("history cannot be primed")
        self.samples = samples
        self.coef = coef
        self.taps = taps
        self.history = [samples[taps - 1 - t] for t in range(taps)]
        self.position = taps
        self.acc = phase & ((1 << ACC_BITS) - 1)
        self.step = step & ((1 << STEP_BITS) - 1)
        self.nco = nco_phase & ((1 << NCO_BITS) - 1)
        self.increment = increment & ((1 << NCO_BITS) - 1)

    def filter(self):
        row = self.coef[self.acc >> 32]
        acc_i = sum(row[t] * self.history[t][0] for t in range(self.taps))
        acc_q = sum(row[t] * self.history[t][1] for t in range(self.taps))
        return (acc_i + 1024) >> 11, (acc_q + 1024) >> 11

    def output(self):
        result = rotate(self.filter(), self.nco)
        self.advance()
        return result

    def advance(self):
        total = self.acc + self.step
        count = total >> ACC_BITS
        self.acc = total & ((1 << ACC_BITS) - 1)
        self.nco = (self.nco + self.increment) & ((1 << NCO_BITS) - 1)
        if self.position + count > len(self.samples):
            raise Underrun("band stream exhausted")
        for _ in range(count):
            self.history = [self.samples[self.position]] + self.history[:-1]
            self.position += 1


def replay(streams, coef, config, taps, rounds, band_enable=0xF, apply=None):
    """DAC outputs (band, i, q) of `rounds` slot rounds after replay_start.

    config[b] = (step, phase, increment, nco_phase). apply = (round, steps, increments)
    loads new active steps and increments at the start of that round. coef rows may hold
    up to MAX_TAPS taps, and those at or above taps are stored but never used.
    """
    coef = coef_rows(coef_words(coef), taps)
    paths = []
    for band in range(BANDS):
        if band_enable >> band & 1:
            samples, _ = decode_stream(streams[band])
            paths.append(BandPath(samples, coef, taps, *config[band]))
        else:
            paths.append(None)

    outputs = []
    for index in range(rounds):
        if apply is not None and index == apply[0]:
            for band, path in enumerate(paths):
                if path is not None:
                    path.step = apply[1][band] & ((1 << STEP_BITS) - 1)
                    path.increment = apply[2][band] & ((1 << NCO_BITS) - 1)
        for band, path in enumerate(paths):
            value = (0, 0) if path is None else path.output()
            outputs.append((band, *value))
    return outputs


def dac_format(outputs, offset_binary=False, swap_iq=False):
    """DAC port codes (band, dac_i, dac_q) of replay outputs under RPL_CTRL.dac_offset_binary and dac_swap_iq.

    The fields act after the band zeroing, so a disabled band leaves as the format's zero.
    """
    mask = (1 << DAC_BITS) - 1
    sign = 1 << (DAC_BITS - 1) if offset_binary else 0
    codes = []
    for band, i, q in outputs:
        if swap_iq:
            i, q = q, i
        codes.append((band, (i & mask) ^ sign, (q & mask) ^ sign))
    return codes


def samples_needed(taps, phase, steps, rounds):
    """Samples one band consumes, priming included, through the advance after its last output.

    steps gives the active step for each round (a list of length rounds).
    """
    acc = phase
    used = taps
    for index in range(rounds):
        total = acc + steps[index]
        used += total >> ACC_BITS
        acc = total & ((1 << ACC_BITS) - 1)
    return used
