import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import rxc_model as arith  # noqa: E402

SQRT2 = math.sqrt(2)


def float_dft(values):
    return [sum(complex(*x) * cmath.exp(-2j * math.pi * k * n / 32) for n, x in enumerate(values))
            for k in range(32)]


def transform_error_bound(windowed):
    # follow the butterflies in floating point and bound the distance of the
    # integer result from the exact transform: rounding of each cmul, the
    # largest quantization of a correctly rounded twiddle and the growth of
    # earlier errors; the table under test is not consulted
    quantization = math.sqrt(0.5) / 16384
    exact = [complex(*x) for x in windowed]
    error = [0.0] * 32
    for stage in range(5):
        half = 16 >> stage
        for group in range(0, 32, 2 * half):
            for i in range(half):
                p = group + i
                q = p + half
                k = i << stage
                u, v = exact[p], exact[q]
                incoming = error[p] + error[q]
                exact[p] = u + v
                exact[q] = (u - v) * cmath.exp(-2j * math.pi * k / 32)
                error[p] = incoming
                if k in (0, 8):
                    error[q] = incoming
                else:
                    error[q] = incoming * (1 + quantization) + abs(u - v) * quantization + SQRT2
    # float rounding of the reference itself
    return [error[arith.bitrev5(k)] + 1e-6 for k in range(32)]


def random_block(rng, level):
    return [(rng.randint(-level, level - 1), rng.randint(-level, level - 1)) for _ in range(32)]


class TableTest(unittest.TestCase):
    def test_window_weights_follow_formula(self):
        self.assertEqual(arith.WINDOW[:16], [arith.window_weight(n) for n in range(16)])
        self.assertEqual(arith.WINDOW, arith.WINDOW[::-1])

    def test_twiddles_follow_formula(self):
        self.assertEqual(arith.TWIDDLE, [arith.twiddle_value(k) for k in range(16)])

    def test_bitrev5(self):
        self.assertEqual([arith.bitrev5(k) for k in (0, 1, 2, 3, 16, 31)], [0, 16, 8, 24, 1, 31])


class TransformTest(unittest.TestCase):
    def test_impulse_gives_flat_spectrum(self):
        for amplitude in (1000, -32768, 32767):
            samples = [(amplitude, -amplitude // 2)] + [(0, 0)] * 31
            windowed = (amplitude * 2694) >> 15, ((-amplitude // 2) * 2694) >> 15
            self.assertEqual(arith.window_fft(samples), [windowed] * 32)

    def test_constant_input_concentrates_in_bin_zero(self):
        samples = [(20000, -12000)] * 32
        bins = arith.window_fft(samples)
        windowed = arith.apply_window(samples)
        self.assertEqual(bins[0], (sum(x[0] for x in windowed), sum(x[1] for x in windowed)))
        bound = transform_error_bound(windowed)
        reference = float_dft(windowed)
        for k in range(1, 32):
            self.assertLessEqual(abs(complex(*bins[k]) - reference[k]), bound[k])
        self.assertGreater(abs(complex(*bins[1])), 1000)
        self.assertLess(max(abs(complex(*b)) for b in bins[3:30]), 64)

    def test_matches_float_transform(self):
        rng = random.Random(7)
        worst = 0.0
        for trial in range(300):
            level = rng.choice((300, 6000, 32768))
            samples = random_block(rng, level)
            windowed = arith.apply_window(samples)
            bins = arith.window_fft(samples)
            reference = float_dft(windowed)
            bound = transform_error_bound(windowed)
            for k in range(32):
                error = abs(complex(*bins[k]) - reference[k])
                self.assertLessEqual(error, bound[k], f"trial {trial} bin {k}")
                worst = max(worst, error)
        self.assertGreater(worst, 0.5)

    def test_window_rounds_toward_minus_infinity(self):
        samples = [(-1, 1)] * 32
        self.assertEqual(arith.apply_window(samples), [(-1, 0)] * 32)

    def test_full_scale_fits_bin_width(self):
        samples = [(-32768, -32768)] * 32
        bins = arith.window_fft(samples)
        self.assertTrue(all(arith.fits(b[0], 22) and arith.fits(b[1], 22) for b in bins))
        tone = [(arith.signed(round(32767 * math.cos(2 * math.pi * 5 * n / 32)), 16),
                 arith.signed(round(32767 * math.sin(2 * math.pi * 5 * n / 32)), 16)) for n in range(32)]
        peak = arith.window_fft(tone)[5]
        self.assertAlmostEqual(abs(complex(*peak)), 32767 * sum(arith.WINDOW) / 32768, delta=40)

    def test_float_check_catches_a_wrong_twiddle(self):
        bad = list(arith.TWIDDLE)
        bad[3] = (13263, -9102)
        rng = random.Random(11)
        caught = 0
        for _ in range(20):
            windowed = arith.apply_window(random_block(rng, 32768))
            bins = arith.fft32(windowed, bad)
            reference = float_dft(windowed)
            bound = transform_error_bound(windowed)
            caught += any(abs(complex(*bins[k]) - reference[k]) > bound[k] for k in range(32))
        self.assertEqual(caught, 20)


class MatrixTest(unittest.TestCase):
    def test_matches_float(self):
        rng = random.Random(3)
        for _ in range(2000):
            z = [(rng.randint(-2**21, 2**21 - 1), rng.randint(-2**21, 2**21 - 1)) for _ in range(4)]
            c = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
            y = arith.matrix_bin(z, c)
            total = sum(complex(*a) * complex(*b) for a, b in zip(z, c)) / 16384
            for got, want in ((y[0], total.real), (y[1], total.imag)):
                if -2**23 <= want < 2**23 - 1:
                    self.assertTrue(want - 1 < got <= want, (got, want))
                else:
                    self.assertEqual(got, 2**23 - 1 if want > 0 else -2**23)

    def test_identity_and_saturation(self):
        z = [(123456, -654321), (5, 5), (7, 7), (9, 9)]
        self.assertEqual(arith.matrix_bin(z, [(16384, 0), (0, 0), (0, 0), (0, 0)]), (123456, -654321))
        self.assertEqual(arith.matrix_bin(z, [(0, 16384), (0, 0), (0, 0), (0, 0)]), (654321, 123456))
        big = [(2**21, -2**21)] * 4
        self.assertEqual(arith.matrix_bin(big, [(32767, 0)] * 4), (2**23 - 1, -2**23))
        self.assertEqual(arith.matrix_bin([(-1, 0), (0, 0), (0, 0), (0, 0)], [(1, 0)] * 4), (-1, 0))


class InverseTest(unittest.TestCase):
    def test_matches_float(self):
        rng = random.Random(5)
        for _ in range(300):
            y = [(rng.randint(-2**23, 2**23 - 1), rng.randint(-2**23, 2**23 - 1)) for _ in range(32)]
            tones = arith.inverse_tones(y)
            for t in range(8):
                for m in range(3):
                    want = sum(complex(*y[4 * t + i]) * 1j ** (i * m) for i in range(4)) / 4
                    got = tones[t][m]
                    self.assertTrue(want.real - 1 < got[0] <= want.real)
                    self.assertTrue(want.imag - 1 < got[1] <= want.imag)
                    self.assertTrue(arith.fits(got[0], 24) and arith.fits(got[1], 24))

    def test_single_bin_rotates(self):
        y = [(0, 0)] * 32
        y[4 * 2 + 1] = (400, 0)
        tones = arith.inverse_tones(y)
        self.assertEqual(tones[2], [(100, 0), (0, 100), (-100, 0)])
        self.assertTrue(all(tones[t] == [(0, 0)] * 3 for t in range(8) if t != 2))


class IntegrationTest(unittest.TestCase):
    def test_matches_float(self):
        rng = random.Random(9)
        for length in (1, 2, 17, 42):
            weights = [[rng.randint(-32768, 32767) for _ in range(24)] for _ in range(42)]
            kernel = arith.kernel_words(weights)
            blocks = [[[(rng.randint(-2**23, 2**23 - 1), rng.randint(-2**23, 2**23 - 1)) for _ in range(3)]
                       for _ in range(8)] for _ in range(length)]
            results = arith.integrate(blocks, kernel)
            for t in range(8):
                want = sum(complex(*blocks[j][t][m]) * weights[j][3 * t + m]
                           for j in range(length) for m in range(3)) / 32768
                got = results[t]
                self.assertTrue(want.real - 1 < got[0] <= want.real)
                self.assertTrue(want.imag - 1 < got[1] <= want.imag)
                self.assertTrue(arith.fits(got[0], 32) and arith.fits(got[1], 32))

    def test_kernel_layout(self):
        kernel = [0] * 256
        kernel[6 * 3 + 4] = 0x0004_0003_0002_FFFF
        self.assertEqual(arith.kernel_weight(kernel, 3, 16), -1)
        self.assertEqual(arith.kernel_weight(kernel, 3, 19), 4)
        blocks = [[[(0, 0)] * 3 for _ in range(8)] for _ in range(4)]
        blocks[3][5] = [(0, 0), (32768, -65536), (0, 0)]
        results = arith.integrate(blocks, kernel)
        self.assertEqual(results[5], (-1, 2))

    def test_length_limits(self):
        with self.assertRaises(ValueError):
            arith.integrate([], [0] * 256)
        with self.assertRaises(ValueError):
            arith.integrate([[[(0, 0)] * 3] * 8] * 43, [0] * 256)


class PackingTest(unittest.TestCase):
    def test_samples(self):
        word = arith.samples_word((-2, 3), (32767, -32768))
        self.assertEqual(word, 0x8000_7FFF_0003_FFFE)
        self.assertEqual(arith.word_samples(word), [(-2, 3), (32767, -32768)])

    def test_bin(self):
        self.assertEqual(arith.pack_bin((-1, 1)), (1 << 23) | 0x7FFFFF)
        rng = random.Random(1)
        for _ in range(100):
            value = (rng.randint(-2**22, 2**22 - 1), rng.randint(-2**22, 2**22 - 1))
            packed = arith.pack_bin(value)
            self.assertLess(packed, 1 << 46)
            self.assertEqual(arith.unpack_bin(packed), value)
        with self.assertRaises(ValueError):
            arith.pack_bin((2**23, 0))

    def test_coefficient_words(self):
        coefficients = [[[(lane, bin_index), (term, -1), (-lane, 2), (bin_index, -term)]
                         for term, bin_index in enumerate(range(32))] for lane in range(4)]
        words = arith.coefficient_words(coefficients)
        self.assertEqual(arith.unpack_coefficient_words(words), coefficients)
        self.assertEqual((words[2 * 5 + 1] >> (64 * 2)) & 0xFFFFFFFF, 0x0002FFFE)
        self.assertEqual((words[2 * 5] >> (64 * 3 + 32)) & 0xFFFFFFFF, 0xFFFF0005)
        command = arith.coefficient_command(11, words[11])
        self.assertEqual(command[0], 0x20 << 56 | 11)
        self.assertEqual(sum(part << (64 * i) for i, part in enumerate(command[1:])), words[11])

    def test_result_and_header(self):
        self.assertEqual(arith.result_word((-2, 5)), 0x0000_0005_FFFF_FFFE)
        self.assertEqual(arith.unpack_result_word(0x8000_0000_7FFF_FFFF), (2**31 - 1, -2**31))
        header = arith.header_word(0x1234, 0xBEEF, 42, 0b1010, 1, 1, 1, 300)
        self.assertEqual(header, 0xA5FF_7A2A_BEEF_1234)

    def test_commands(self):
        self.assertEqual(arith.window_command(7, 42), 0x1000_0000_002A_0007)
        self.assertEqual(arith.kernel_command(255, 2**64 - 1), [0x3000_0000_0000_00FF, 2**64 - 1])
        self.assertEqual(arith.swap_command(0x10000), 0x4000_0000_0000_0000)
        self.assertEqual(arith.enable_command(0b0101), 0x5000_0000_0000_0005)


if __name__ == "__main__":
    unittest.main()
