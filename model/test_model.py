import math
import pathlib
import random
import unittest

import gnss_rre_model as model
import sine_table

ONE = 1 << model.ACC_BITS


def random_block(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(model.BLOCK_SAMPLES)]


class BlockFormat(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(1)
        seen = set()
        for trial in range(2000):
            amplitude = rng.choice([1, 16, 32, 33, 64, 100, 200, 256, 512, 1024, 1025, 2048])
            samples = random_block(rng, amplitude)
            band = trial % 4
            words = model.encode_block(samples, band, trial)
            decoded, bad = model.decode_block(words)
            header = words[0] & 0xFFFF
            exponent = header & 0xF
            seen.add(exponent)

            self.assertFalse(bad)
            self.assertEqual(header >> 6, trial % 1024)
            self.assertEqual((header >> 4) & 3, band)
            for original, result in zip(samples, decoded):
                for v, d in zip(original, result):
                    self.assertTrue(0 <= v - d < (1 << exponent))
            if exponent > 0:
                self.assertTrue(any(not -32 <= (v >> (exponent - 1)) <= 31 for s in samples for v in s))
        self.assertEqual(seen, set(range(7)))

    def test_layout(self):
        mantissas = [(j - 10, 9 - j) for j in range(model.BLOCK_SAMPLES)]
        words = model.pack_block(model.make_header(0x2A5, 2, 9), mantissas)
        self.assertEqual(words[0] & 0xFFFF, (0x2A5 << 6) | (2 << 4) | 9)
        self.assertEqual((words[0] >> 16) & 0x3F, (-10) & 0x3F)
        self.assertEqual((words[0] >> 22) & 0x3F, 9)
        self.assertEqual((words[0] >> 58) & 0x3F, 6)
        self.assertEqual(words[1] & 0x3F, (-6) & 0x3F)
        self.assertEqual((words[3] >> 58) & 0x3F, (-10) & 0x3F)

    def test_saturation_and_flag(self):
        cases = [(31, 7, 2047), (-32, 7, -2048), (1, 11, 2047), (-1, 11, -2048), (1, 10, 1024), (-32, 6, -2048), (31, 6, 1984), (0, 15, 0)]
        for mantissa, exponent, expected in cases:
            words = model.pack_block(model.make_header(0, 0, exponent), [(mantissa, -mantissa)] * model.BLOCK_SAMPLES)
            samples, bad = model.decode_block(words)
            self.assertEqual(samples[0][0], expected)
            self.assertEqual(bad, exponent > 6)

    def test_record_order(self):
        rng = random.Random(2)
        capture = [(1, b, 0, 0) for b in (2, 3)]
        for n in range(2 * model.BLOCK_SAMPLES):
            for band in range(4):
                capture.append((1, band, rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        words = model.record(capture)
        self.assertEqual(len(words), 32)
        headers = [words[w] & 0xFFFF for w in range(0, 32, 4)]
        self.assertEqual([(h >> 4) & 3 for h in headers], [0, 1, 2, 3] * 2)
        self.assertEqual([h >> 6 for h in headers], [0] * 4 + [1] * 4)
        first, _ = model.decode_block(words[0:4])
        self.assertEqual(first[0], tuple(v >> (headers[0] & 0xF) << (headers[0] & 0xF) for v in capture[2][2:]))


class Resampler(unittest.TestCase):
    def test_pure_delay(self):
        rng = random.Random(3)
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            for delay in (0, taps - 1, rng.randrange(taps)):
                coef = [[-2048 if t == delay else 0 for t in range(taps)] for _ in range(model.PHASES)]
                for step in (ONE, ONE - 1, ONE + 1, 3 * ONE // 4, 2 * ONE - 1, rng.randrange(2 * ONE)):
                    phase = rng.randrange(ONE)
                    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(700)]
                    path = model.BandPath(samples, coef, taps, step, phase, 0, 0)
                    for k in range(300):
                        source = samples[taps - 1 - delay + (phase + k * step) // ONE]
                        self.assertEqual(path.filter(), (-source[0], -source[1]))
                        path.advance()

    def test_filter_rounding(self):
        coef = [[1, 0, 0, 0] for _ in range(model.PHASES)]
        for value, expected in ((1024, 1), (1023, 0), (-1024, 0), (-1025, -1), (2047, 1), (-2048, -1)):
            path = model.BandPath([(0, 0)] * 3 + [(value, -value)], coef, 4, 0, 0, 0, 0)
            self.assertEqual(path.filter(), (expected, (-value + 1024) // 2048))

        rng = random.Random(7)
        row = [2047, -2048, 1000, -1, 7, -300]
        coef = [row] * model.PHASES
        for _ in range(500):
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(6)]
            path = model.BandPath(samples, coef, 6, 0, rng.randrange(ONE), 0, 0)
            total = sum(c * s[0] for c, s in zip(row, reversed(samples)))
            self.assertEqual(path.filter()[0], math.floor(total / 2048 + 0.5))

    def test_underrun(self):
        coef = [[0] * 6 for _ in range(model.PHASES)]
        path = model.BandPath([(0, 0)] * 10, coef, 6, ONE, 0, 0, 0)
        for _ in range(4):
            path.advance()
        with self.assertRaises(model.Underrun):
            path.advance()

    def test_samples_needed(self):
        rng = random.Random(4)
        step = ONE + (1 << 30)
        phase = rng.randrange(ONE)
        self.assertEqual(model.samples_needed(6, phase, [step] * 100, 100), 6 + (phase + 100 * step) // ONE)


class CoefficientMap(unittest.TestCase):
    def test_place(self):
        places = [model.coef_place(t) for t in range(model.MAX_TAPS)]
        self.assertEqual(places, [(0, 0), (1, 0), (0, 12), (1, 12), (0, 24), (1, 24), (0, 36), (1, 36)])

    def test_round_trip(self):
        rng = random.Random(8)
        table = [[rng.randint(-2048, 2047) for _ in range(model.MAX_TAPS)] for _ in range(model.PHASES)]
        words = model.coef_words(table)
        self.assertTrue(all(0 <= w < 1 << 48 for macro in words for w in macro))
        self.assertEqual(model.coef_rows(words, model.MAX_TAPS), table)
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            self.assertEqual(model.coef_rows(words, taps), [row[:taps] for row in table])

    def test_both_macros_used(self):
        # a phase whose used taps are all nonzero leaves both macros nonzero at every TAPS value
        for taps in range(model.MIN_TAPS, model.MAX_TAPS + 1):
            words = model.coef_words([[t + 1 for t in range(taps)]] * model.PHASES)
            self.assertTrue(all(words[0]) and all(words[1]))
            self.assertEqual(words[1][0] & 0xFFF, 2)

    def test_single_tap_writes(self):
        # a write changes its own lane only
        table = [[0] * model.MAX_TAPS for _ in range(model.PHASES)]
        table[17][5] = -1
        words = model.coef_words(table)
        self.assertEqual(words[1][17], 0xFFF << 24)
        self.assertEqual(sum(words[0]) + sum(words[1]) - words[1][17], 0)


class Rotator(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(sine_table.QT), 256)
        self.assertEqual(sine_table.QT[0], 25)
        self.assertEqual(sine_table.QT[255], 8191)
        for j, value in enumerate(sine_table.QT):
            self.assertEqual(value, round(8191 * math.sin(math.pi / 2 * (j + 0.5) / 256)))

    def test_generated_rtl_current(self):
        committed = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sine_table.sv"
        self.assertEqual(committed.read_text(), sine_table.render())

    def test_quadrants(self):
        rng = random.Random(5)
        for _ in range(2000):
            phase = rng.randrange(1 << 32)
            self.assertEqual(model.sine(phase), -model.sine((phase + (1 << 31)) % (1 << 32)))
            self.assertEqual(model.cosine(phase), model.sine((phase + (1 << 30)) % (1 << 32)))
            angle = 2 * math.pi * ((phase >> 22) + 0.5) / 1024
            self.assertLess(abs(model.sine(phase) - 8191 * math.sin(angle)), 1)
        self.assertEqual((model.sine(0), model.cosine(0)), (25, 8191))
        self.assertEqual((model.sine(3 << 30), model.cosine(3 << 30)), (-8191, 25))

    def test_rounding_and_saturation(self):
        self.assertEqual(model.rotate((0, 0), 12345), (0, 0))
        self.assertEqual(model.rotate((1, 0), 0), (4, 0))
        self.assertEqual(model.rotate((0, 1), 0), (0, 4))
        self.assertEqual(model.rotate((2047, 0), 0), ((2047 * 8191 + 1024) >> 11, (2047 * 25 + 1024) >> 11))
        self.assertEqual(model.rotate((-2048, -2048), 0), ((-2048 * 8191 + 2048 * 25 + 1024) >> 11, -8192))
        self.assertEqual(model.rotate((3000, -3000), 1 << 29)[0], 8191)


class Replay(unittest.TestCase):
    def setUp(self):
        rng = random.Random(6)
        self.taps = 6
        self.coef = [[rng.randint(-600, 600) for _ in range(self.taps)] for _ in range(model.PHASES)]
        self.streams = []
        for band in range(4):
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(40 * model.BLOCK_SAMPLES)]
            words = []
            for k in range(40):
                words += model.encode_block(samples[k * 20:(k + 1) * 20], band, k)
            self.streams.append(words)
        self.config = [(ONE - (1 << 20), 1 << 39, 1 << 24, 0), (ONE + 12345, 0, (1 << 32) - (1 << 25), 1 << 30),
                       (3 * ONE // 4, 7, 99, 5), (ONE, ONE - 1, 0, 0)]

    def test_apply_round(self):
        plain = model.replay(self.streams, self.coef, self.config, self.taps, 200)
        steps = [ONE + (1 << 20), ONE, ONE, ONE // 2]
        increments = [0, 1 << 24, 99, 1 << 28]
        applied = model.replay(self.streams, self.coef, self.config, self.taps, 200, apply=(100, steps, increments))
        self.assertEqual(plain[:404], applied[:404])
        self.assertNotEqual(plain[404:], applied[404:])
        self.assertEqual([b for b, _, _ in applied[:8]], [0, 1, 2, 3] * 2)

    def test_upper_taps_unused(self):
        rng = random.Random(9)
        full = [row + [rng.choice([-2048, -1, 1, 2047, rng.randint(1, 2047)]) for _ in range(model.MAX_TAPS - self.taps)] for row in self.coef]
        plain = model.replay(self.streams, self.coef, self.config, self.taps, 100)
        self.assertEqual(model.replay(self.streams, full, self.config, self.taps, 100), plain)
        self.assertNotEqual(model.replay(self.streams, full, self.config, model.MAX_TAPS, 100), plain)

    def test_disabled_band(self):
        plain = model.replay(self.streams, self.coef, self.config, self.taps, 100)
        masked = model.replay(self.streams, self.coef, self.config, self.taps, 100, band_enable=0b1011)
        for a, b in zip(plain, masked):
            self.assertEqual(b, (2, 0, 0) if a[0] == 2 else a)

    def test_disabled_band_formats(self):
        masked = model.replay(self.streams, self.coef, self.config, self.taps, 40, band_enable=0b1011)
        for offset_binary in (False, True):
            zero = 0x2000 if offset_binary else 0
            for swap_iq in (False, True):
                codes = model.dac_format(masked, offset_binary, swap_iq)
                self.assertEqual({code for code in codes if code[0] == 2}, {(2, zero, zero)})
                self.assertTrue(all(code[1] != zero or code[2] != zero for code in codes if code[0] != 2))


class DacFormat(unittest.TestCase):
    def setUp(self):
        rng = random.Random(10)
        self.outputs = [(k % 4, rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for k in range(400)]
        self.outputs += [(0, -8192, 8191), (1, -1, 0), (2, 0, -1), (3, 8191, -8192)]

    def test_reset_is_twos_complement(self):
        codes = model.dac_format(self.outputs)
        self.assertEqual(codes, [(band, i & 0x3FFF, q & 0x3FFF) for band, i, q in self.outputs])

    def test_offset_binary(self):
        pairs = [(0, 0), (-1, 1), (-8192, 8191), (8191, -8192), (1, -1)]
        codes = model.dac_format([(0, i, q) for i, q in pairs], offset_binary=True)
        self.assertEqual([code[1] for code in codes], [0x2000, 0x1FFF, 0x0000, 0x3FFF, 0x2001])
        self.assertEqual([code[2] for code in codes], [0x2000, 0x2001, 0x3FFF, 0x0000, 0x1FFF])
        ordered = sorted(self.outputs, key=lambda output: output[1])
        self.assertEqual([code[1] for code in model.dac_format(ordered, offset_binary=True)],
                         sorted(code[1] for code in model.dac_format(ordered, offset_binary=True)))

    def test_swap(self):
        codes = model.dac_format(self.outputs, swap_iq=True)
        self.assertEqual(codes, [(band, q & 0x3FFF, i & 0x3FFF) for band, i, q in self.outputs])

    def test_fields_commute(self):
        both = model.dac_format(self.outputs, True, True)
        swapped_first = model.dac_format([(band, q, i) for band, i, q in self.outputs], offset_binary=True)
        offset_first = [(band, q, i) for band, i, q in model.dac_format(self.outputs, offset_binary=True)]
        self.assertEqual(both, swapped_first)
        self.assertEqual(both, offset_first)
        self.assertEqual([code[1] ^ 0x2000 for code in both], [code[1] for code in model.dac_format(self.outputs, swap_iq=True)])


if __name__ == "__main__":
    unittest.main()
