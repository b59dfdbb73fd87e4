import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import mud_model as model

LAYERS = model.LAYERS


def diagonal_system(diagonal=1024):
    gram = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for k in range(LAYERS):
        gram[k][k] = (diagonal, 0)
    return gram


def gram_packet(gram, b, tag, length=16, last_at=15, junk_user=0x5A):
    words = model.pack_gram(gram, b)
    beats = []
    for i in range(length):
        data = words[i] if i < 16 else 0
        beats.append((data, tag if i == 0 else junk_user, i == last_at))
    return beats


def prior_packet(mean, variance, tag, length=4, last_at=3):
    words = model.pack_priors(mean, variance)
    return [(words[i] if i < 4 else 0, tag, i == last_at) for i in range(length)]


class Rounding(unittest.TestCase):

    def test_rnd_ties_and_neighbours(self):
        cases = [(2, 1), (-2, -1), (6, 2), (-6, -2), (1, 0), (-1, 0), (3, 1), (-3, -1), (5, 1), (-5, -1)]
        for z, expected in cases:
            self.assertEqual(model.rnd(z, 2), expected, z)

    def test_rnd_18(self):
        cases = [(1 << 17, 1), (-(1 << 17), -1), ((1 << 17) - 1, 0), (1 - (1 << 17), 0),
                 (3 << 17, 2), (-(3 << 17), -2)]
        for z, expected in cases:
            self.assertEqual(model.rnd(z, 18), expected, z)

    def test_sat_both_ends(self):
        self.assertEqual(model.sat(2047, 12), 2047)
        self.assertEqual(model.sat(2048, 12), 2047)
        self.assertEqual(model.sat(-2048, 12), -2048)
        self.assertEqual(model.sat(-2049, 12), -2048)
        self.assertEqual(model.sat(131072, 18), 131071)
        self.assertEqual(model.sat(-131073, 18), -131072)

    def test_usat_both_ends(self):
        self.assertEqual(model.usat(255, 8), 255)
        self.assertEqual(model.usat(256, 8), 255)
        self.assertEqual(model.usat(0, 8), 0)
        self.assertEqual(model.usat(-1, 8), 0)


class Reciprocal(unittest.TestCase):

    def test_saturating_diagonals(self):
        for diagonal in (1, 2, 511, 512):
            self.assertEqual(model.reciprocal(diagonal), (65535, False), diagonal)

    def test_in_range_diagonals(self):
        self.assertEqual(model.reciprocal(513), (65408, False))
        self.assertEqual(model.reciprocal(1024), (32768, False))
        self.assertEqual(model.reciprocal(1539), (21803, False))
        self.assertEqual(model.reciprocal(2047), (16392, False))

    def test_non_positive_diagonals(self):
        for diagonal in (0, -1, -2048):
            self.assertEqual(model.reciprocal(diagonal), (0, True), diagonal)


class Arithmetic(unittest.TestCase):

    def test_product_extremes(self):
        self.assertEqual(model.product((-2048, -2048), (-4095, 4095)), (131040, 0))
        self.assertEqual(model.product((2047, -2048), (-4095, -4095)), (-131009, 31))

    def test_product_truncates_toward_minus_infinity(self):
        self.assertEqual(model.product((1, 0), (127, 0)), (0, 0))
        self.assertEqual(model.product((1, 0), (128, 0)), (1, 0))
        self.assertEqual(model.product((1, 0), (-1, 0)), (-1, 0))
        self.assertEqual(model.product((1, 0), (-128, 0)), (-1, 0))
        self.assertEqual(model.product((1, 0), (-129, 0)), (-2, 0))
        self.assertEqual(model.product((0, 1), (0, 1)), (-1, 0))

    def test_residual_saturates_once(self):
        self.assertEqual(model.residual_step(131071, -1, 0), 131071)
        self.assertEqual(model.residual_step(-131072, 1, 0), -131072)
        self.assertEqual(model.residual_step(131000, -100, 32767), 131071)
        self.assertEqual(model.residual_step(-131000, 100, -32768), -131072)
        self.assertEqual(model.residual_step(131071, -10, -20), 131061)

    def test_scaled_update_ties(self):
        self.assertEqual(model.scaled_update(4, 32768, 0), (1, 1))
        self.assertEqual(model.scaled_update(-4, 32768, 0), (-1, -1))
        self.assertEqual(model.scaled_update(-3, 32768, 0), (0, 0))
        self.assertEqual(model.scaled_update(12, 32768, 0), (2, 2))
        self.assertEqual(model.scaled_update(-12, 32768, 0), (-2, -2))
        self.assertEqual(model.scaled_update(-5, 0, 100), (100, 0))

    def test_scaled_update_saturation(self):
        self.assertEqual(model.scaled_update(131071, 65535, 2047), (2047, 0))
        self.assertEqual(model.scaled_update(-131072, 65535, 2047), (-2048, -4095))
        self.assertEqual(model.scaled_update(131071, 65535, -2048), (2047, 4095))

    def test_output_estimate(self):
        cases = [((2047, 255), 2047), ((-2048, 255), -2047), ((1, 32), 1), ((-1, 32), -1),
                 ((1, 31), 0), ((-1, 31), 0), ((3, 32), 2), ((-3, 32), -2), ((-5, 64), -5),
                 ((2047, 0), 0), ((32, 255), 128), ((-32, 255), -128), ((2047, 65), 2047)]
        for (estimate, gain), expected in cases:
            self.assertEqual(model.output_estimate(estimate, gain), expected, (estimate, gain))

    def test_output_variance(self):
        # noise variance 2^-12 units times reciprocal 2^-14 units, to 2^-8 units
        self.assertEqual(model.output_variance(4096, 8192, False), 128)
        self.assertEqual(model.output_variance(409, 29800, False), 46)
        self.assertEqual(model.output_variance(512, 256, False), 1)
        self.assertEqual(model.output_variance(511, 256, False), 1)
        self.assertEqual(model.output_variance(4064, 16384, False), 254)
        self.assertEqual(model.output_variance(4096, 16384, False), 255)
        self.assertEqual(model.output_variance(0xFFFF, 65535, False), 255)
        self.assertEqual(model.output_variance(1, 65535, False), 1)

    def test_output_variance_flag(self):
        self.assertEqual(model.output_variance(0, 0, True), 255)
        self.assertEqual(model.output_variance(4096, 8192, True), 255)


class VarianceFloor(unittest.TestCase):

    def unfloored(self, noise_var, recip):
        return model.usat((noise_var * recip + (1 << 17)) >> 18, 8)

    def test_every_unfloored_value(self):
        # A reciprocal of 2^14 gives VO = (NV + 8) >> 4, so NV = 16 x VO - 8 is the lowest
        # noise variance of each value and the next one down belongs to the value below.
        for value in range(256):
            for noise_var in (16 * value - 8, 16 * value, 16 * value + 7):
                if noise_var < 0:
                    continue
                self.assertEqual(self.unfloored(noise_var, 16384), value, noise_var)
                self.assertEqual(model.output_variance(noise_var, 16384, False), max(1, value), noise_var)
            if value > 0:
                self.assertEqual(model.output_variance(16 * value - 9, 16384, False), max(1, value - 1))

    def test_floor_as_bit_zero(self):
        # bit 0 set when bits 7 to 1 are clear
        for value in range(256):
            forced = value | int(value >> 1 == 0)
            self.assertEqual(forced, max(1, value), value)

    def test_flagged_stays_255(self):
        for noise_var in (0, 1, 7, 0x1000, 0xFFFF):
            self.assertEqual(model.output_variance(noise_var, 0, True), 255, noise_var)
            self.assertEqual(model.output_variance(noise_var, 65535, True), 255, noise_var)

    def test_saturated_stays_255(self):
        self.assertEqual(model.output_variance(4096, 16384, False), 255)
        self.assertEqual(model.output_variance(4064, 16384, False), 254)
        self.assertEqual(model.output_variance(0xFFFF, 16392, False), 255)
        self.assertEqual(model.output_variance(1023, 65535, False), 255)
        self.assertEqual(model.output_variance(1022, 65535, False), 255)
        self.assertEqual(model.output_variance(1018, 65535, False), 254)

    def test_one_over_4096_floors_every_diagonal(self):
        for diagonal in range(1, 2048):
            recip, flag = model.reciprocal(diagonal)
            self.assertFalse(flag)
            self.assertEqual(self.unfloored(1, recip), 0, diagonal)
            self.assertEqual(model.output_variance(1, recip, flag), 1, diagonal)

    def test_floor_needs_small_noise_variance(self):
        # The largest diagonal has the smallest reciprocal, 16392, and still floors at NV = 7.
        recip, _ = model.reciprocal(2047)
        self.assertEqual(recip, 16392)
        self.assertEqual(self.unfloored(7, recip), 0)
        self.assertEqual(self.unfloored(8, recip), 1)
        self.assertEqual(model.output_variance(7, recip, False), 1)
        self.assertEqual(model.output_variance(8, recip, False), 1)
        self.assertEqual(self.unfloored(7, 65535), 2)

    def test_subcarrier_at_one_over_4096(self):
        gram = diagonal_system(2047)
        gram[1][1] = (1, 0)
        gram[4][4] = (0, 0)
        gram[6][6] = (-3, 0)
        b = [(2048, -2048)] * LAYERS
        _, variance, nonpos = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [0] * LAYERS, 1, 64)
        self.assertEqual(variance, [1, 1, 1, 1, 255, 1, 255, 1])
        self.assertTrue(nonpos)

    def test_estimates_unchanged_by_floor(self):
        gram = diagonal_system(1024)
        b = [(8192, -8192)] * LAYERS
        low = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [0] * LAYERS, 1, 64)
        high = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [0] * LAYERS, 4096, 64)
        self.assertEqual(low[0], high[0])
        self.assertEqual(low[1], [1] * LAYERS)
        self.assertEqual(high[1], [255] * LAYERS)

    def test_floor_not_counted_as_saturation(self):
        counts = {}
        model.subcarrier(diagonal_system(2047), [(0, 0)] * LAYERS, [(0, 0)] * LAYERS, [0] * LAYERS, 1, 64, counts)
        self.assertNotIn("output_variance", counts)


class EstimateClip(unittest.TestCase):

    def test_every_code(self):
        # bit 0 set when bit 11 is set and bits 10 to 1 are clear
        for code in range(1 << 12):
            value = model.signed(code, 12)
            forced = code | int(code >> 1 == 0x400)
            self.assertEqual(model.signed(forced, 12), max(-2047, value), hex(code))
            if code != 0x800:
                self.assertEqual(forced, code, hex(code))
        self.assertEqual(0x800 | 1, 0x801)

    def test_output_range(self):
        for gain in (0, 1, 0x3F, 0x40, 0x41, 0x5B, 0x80, 0xFF):
            for estimate in range(-2048, 2048):
                full = model.sat(model.rnd(estimate * gain, 6), 12)
                result = model.output_estimate(estimate, gain)
                self.assertGreaterEqual(result, -2047, (estimate, gain))
                self.assertEqual(result, -2047 if full == -2048 else full, (estimate, gain))

    def test_output_edges(self):
        cases = [((-2048, 64), -2047), ((-2047, 64), -2047), ((-2046, 64), -2046), ((2047, 64), 2047),
                 ((-1024, 128), -2047), ((-1025, 128), -2047), ((-1440, 0x5B), -2047), ((-1441, 0x5B), -2047),
                 ((-1439, 0x5B), -2046), ((1439, 0x5B), 2046), ((1440, 0x5B), 2047), ((-1, 64), -1)]
        for (estimate, gain), expected in cases:
            self.assertEqual(model.output_estimate(estimate, gain), expected, (estimate, gain))

    def test_inner_estimate_keeps_minus_2048(self):
        # only the result is clipped, so the broadcast change and later sweeps are release 1.4's
        self.assertEqual(model.scaled_update(-131072, 65535, 2047), (-2048, -4095))
        gram = diagonal_system(1024)
        b = [(-16384, 16376)] * LAYERS
        estimate, _, _ = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [0] * LAYERS, 4096, 64)
        self.assertEqual(estimate, [(-2047, 2047)] * LAYERS)
        estimate, _, _ = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [0] * LAYERS, 4096, 32)
        self.assertEqual(estimate, [(-1024, 1024)] * LAYERS)

    def test_clip_not_counted_as_saturation(self):
        counts = {}
        b = [(-16384, -16384)] * LAYERS
        model.subcarrier(diagonal_system(1024), b, [(0, 0)] * LAYERS, [0] * LAYERS, 4096, 64, counts)
        self.assertNotIn("output_estimate", counts)
        model.subcarrier(diagonal_system(1024), b, [(0, 0)] * LAYERS, [0] * LAYERS, 4096, 65, counts)
        self.assertEqual(counts.get("output_estimate"), 2 * LAYERS)

    def test_variances_unchanged_by_clip(self):
        gram = diagonal_system(1024)
        low = model.subcarrier(gram, [(-16384, 0)] * LAYERS, [(0, 0)] * LAYERS, [0] * LAYERS, 409, 64)
        high = model.subcarrier(gram, [(16376, 0)] * LAYERS, [(0, 0)] * LAYERS, [0] * LAYERS, 409, 64)
        self.assertEqual(low[1], high[1])
        self.assertEqual(low[0], [(-2047, 0)] * LAYERS)


class Subcarrier(unittest.TestCase):

    def test_diagonal_system(self):
        gram = diagonal_system()
        b = [(8192, -8192)] * LAYERS
        estimate, variance, nonpos = model.subcarrier(gram, b, [(0, 0)] * LAYERS, [64] * LAYERS, 1024, 64)
        self.assertEqual(estimate, [(1024, -1024)] * LAYERS)
        self.assertEqual(variance, [128] * LAYERS)
        self.assertFalse(nonpos)

    def test_forward_cancellation(self):
        gram = diagonal_system()
        gram[1][0] = (512, 0)
        b = [(0, 0)] * LAYERS
        b[0] = (4096, 0)
        mean = [(0, 0)] * LAYERS
        mean[0] = (256, 0)
        estimate, _, _ = model.subcarrier(gram, b, mean, [0] * LAYERS, 4096, 64)
        self.assertEqual(estimate[0], (512, 0))
        self.assertEqual(estimate[1], (-256, 0))
        self.assertEqual(estimate[2:], [(0, 0)] * (LAYERS - 2))

    def test_saturated_update_broadcasts_applied_change(self):
        gram = diagonal_system()
        gram[0][0] = (1, 0)
        gram[1][0] = (1024, 0)
        b = [(0, 0)] * LAYERS
        b[0] = (32767, 0)
        mean = [(0, 0)] * LAYERS
        mean[0] = (511, 0)
        variance = [0] * LAYERS
        variance[0] = 255
        counts = {}
        estimate, result_variance, nonpos = model.subcarrier(gram, b, mean, variance, 1536, 64, counts)
        self.assertEqual(estimate[0], (2047, 0))
        self.assertEqual(estimate[1], (-2047, 0))
        self.assertEqual(result_variance[0], 255)
        self.assertEqual(result_variance[1], 192)
        self.assertFalse(nonpos)
        self.assertEqual(counts.get("update"), 2)
        self.assertEqual(counts.get("output_variance"), 1)

    def test_non_positive_diagonal_keeps_prior_mean(self):
        gram = diagonal_system()
        gram[2][2] = (-5, 0)
        gram[3][2] = (256, 0)
        mean = [(0, 0)] * LAYERS
        mean[2] = (100, -50)
        estimate, variance, nonpos = model.subcarrier(gram, [(0, 0)] * LAYERS, mean, [128] * LAYERS, 0, 64)
        self.assertEqual(estimate[2], (400, -200))
        self.assertEqual(estimate[3], (-100, 50))
        self.assertEqual(variance[2], 255)
        self.assertEqual(variance[3], 1)
        self.assertTrue(nonpos)

    def test_variance_does_not_depend_on_prior_variance(self):
        gram = diagonal_system(1126)
        b = [(4096, -2048)] * LAYERS
        mean = [(100, -100)] * LAYERS
        first = model.subcarrier(gram, b, mean, [0] * LAYERS, 409, 64)
        for prior_var in ([26] * LAYERS, [255] * LAYERS, list(range(0, 256, 32))):
            self.assertEqual(model.subcarrier(gram, b, mean, prior_var, 409, 64), first)
        # noise variance 0.1 over a diagonal of 0.55: 0.182, or 46.5 in units of 2^-8
        self.assertEqual(first[1], [46] * LAYERS)

    def test_variance_matches_measured_error(self):
        # Unit-energy QPSK symbols of 8 layers seen by 32 antennas with complex noise of
        # variance 0.1. The error of the estimate has the covariance 0.1 x A^-1, whose
        # diagonal the result variance approximates by 0.1 / A[k][k]. Averaged over 300
        # subcarriers, the measured squared error and the reported variance agree within
        # the Neumann approximation, the two sweeps and the formats.
        rng = random.Random(11)
        antennas = 32
        noise = 0.1
        spread = math.sqrt(0.3 / antennas / 2)
        reported = 0.0
        measured = 0.0
        count = 0
        for _ in range(300):
            h = [[complex(rng.gauss(0, spread), rng.gauss(0, spread)) for _ in range(LAYERS)]
                 for _ in range(antennas)]
            x = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2) for _ in range(LAYERS)]
            y = [sum(h[a][k] * x[k] for k in range(LAYERS))
                 + complex(rng.gauss(0, math.sqrt(noise / 2)), rng.gauss(0, math.sqrt(noise / 2)))
                 for a in range(antennas)]
            gram = []
            for j in range(LAYERS):
                row = []
                for k in range(LAYERS):
                    entry = sum(h[a][j].conjugate() * h[a][k] for a in range(antennas))
                    if j == k:
                        entry += noise
                    row.append((round(entry.real * 2048), round(entry.imag * 2048)))
                gram.append(row)
            b = []
            for k in range(LAYERS):
                value = sum(h[a][k].conjugate() * y[a] for a in range(antennas))
                b.append((round(value.real * 32768), round(value.imag * 32768)))
            for row in gram:
                for part in row:
                    self.assertTrue(-2048 <= part[0] < 2048 and -2048 <= part[1] < 2048)
            for part in b:
                self.assertTrue(-32768 <= part[0] < 32768 and -32768 <= part[1] < 32768)
            estimate, variance, nonpos = model.subcarrier(
                gram, b, [(0, 0)] * LAYERS, [rng.randrange(256) for _ in range(LAYERS)],
                round(noise * 4096), 64)
            self.assertFalse(nonpos)
            for k in range(LAYERS):
                error = complex(estimate[k][0], estimate[k][1]) / 2048 - x[k]
                measured += abs(error) ** 2
                reported += variance[k] / 256
                count += 1
        ratio = measured / reported
        self.assertGreater(ratio, 0.85, (measured / count, reported / count))
        self.assertLess(ratio, 1.3, (measured / count, reported / count))

    def test_residual_saturation_counted(self):
        gram = [[(-2048, -2048)] * LAYERS for _ in range(LAYERS)]
        mean = [(-512, -512)] * LAYERS
        counts = {}
        model.subcarrier(gram, [(0, 0)] * LAYERS, mean, [0] * LAYERS, 0, 64, counts)
        self.assertGreater(counts.get("residual", 0), 0)


class Packing(unittest.TestCase):

    def test_gram_bit_positions(self):
        gram = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
        gram[0][0] = (1, -1)
        gram[3][0] = (-2048, 2047)
        gram[4][0] = (5, 6)
        b = [(0, 0)] * LAYERS
        b[0] = (0x1234, -1)
        words = model.pack_gram(gram, b, ignored=[0xDEADBEEF] * LAYERS)
        self.assertEqual(words[0], (0xFFFF1234 << 96) | (0x7FF800 << 72) | 0xFFF001)
        self.assertEqual(words[1], (0xDEADBEEF << 96) | 0x006005)
        self.assertEqual(model.unpack_gram(words), (gram, b))

    def test_priors_bit_positions(self):
        mean = [(0, 0)] * LAYERS
        mean[0] = (-512, 511)
        mean[1] = (1, -1)
        variance = [0] * LAYERS
        variance[0] = 255
        words = model.pack_priors(mean, variance, ignored=[0xF] * LAYERS)
        self.assertEqual(words[0], (0xF00FFC01 << 32) | 0xFFF7FE00)
        self.assertEqual(model.unpack_priors(words), (mean, variance))

    def test_result_bit_positions(self):
        estimate = [(0, 0)] * LAYERS
        estimate[0] = (-2048, 2047)
        estimate[1] = (1, -1)
        variance = [0] * LAYERS
        variance[0] = 255
        variance[1] = 1
        words = model.pack_result(estimate, variance)
        self.assertEqual(words[0], 0x01FFF001FF7FF800)
        self.assertEqual(words[1:], [0, 0, 0])
        self.assertEqual(model.unpack_result(words), (estimate, variance))

    def test_result_user(self):
        self.assertEqual(model.result_user(0xAB, True, False, True, False), 0x5AB)
        self.assertEqual(model.result_user(0x01, False, True, False, True), 0xA01)


class Framing(unittest.TestCase):

    def setUp(self):
        self.gram = diagonal_system()
        self.b = [(8192, -8192)] * LAYERS
        self.mean = [(0, 0)] * LAYERS
        self.variance = [64] * LAYERS
        expected = model.subcarrier(self.gram, self.b, self.mean, self.variance, 4096, 64)
        self.beats = model.pack_result(expected[0], expected[1])

    def gram_beats(self, tag, **kind):
        return gram_packet(self.gram, self.b, tag, **kind)

    def prior_beats(self, tag, **kind):
        return prior_packet(self.mean, self.variance, tag, **kind)

    def run_pairs(self, grams, priors):
        return model.run_stream(grams, priors, 4096, 64)

    def assert_clean(self, result, tag):
        self.assertEqual(result.user, tag)
        self.assertTrue(result.specified)
        self.assertEqual(result.beats, self.beats)

    def test_well_formed(self):
        results = self.run_pairs(self.gram_beats(1) + self.gram_beats(2),
                                 self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual(len(results), 2)
        self.assert_clean(results[0], 1)
        self.assert_clean(results[1], 2)

    def test_gram_early_tlast(self):
        grams = self.gram_beats(1, length=10, last_at=9) + self.gram_beats(2)
        results = self.run_pairs(grams, self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual(len(results), 2)
        self.assertEqual(results[0].user, 0x101)
        self.assertFalse(results[0].specified)
        self.assert_clean(results[1], 2)

    def test_gram_single_beat(self):
        results = self.run_pairs(self.gram_beats(7, length=1, last_at=0), self.prior_beats(7))
        self.assertEqual([(r.user, r.specified) for r in results], [(0x107, False)])

    def test_gram_tlast_missing_discards_next_packet(self):
        grams = self.gram_beats(1, last_at=-1) + self.gram_beats(2) + self.gram_beats(3)
        results = self.run_pairs(grams, self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual(len(results), 2)
        self.assertEqual(results[0].user, 0x101)
        self.assertFalse(results[0].specified)
        self.assertEqual(results[1].user, 0x803)
        self.assertTrue(results[1].specified)

    def test_gram_overlong(self):
        grams = self.gram_beats(1, length=17, last_at=16) + self.gram_beats(2)
        results = self.run_pairs(grams, self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual(len(results), 2)
        self.assertEqual(results[0].user, 0x101)
        self.assertFalse(results[0].specified)
        self.assert_clean(results[1], 2)

    def test_discard_ends_at_next_tlast(self):
        junk = [(0, 0x77, False), (0, 0x77, False), (0, 0x77, True)]
        grams = self.gram_beats(1, last_at=-1) + junk + self.gram_beats(2)
        results = self.run_pairs(grams, self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual([r.user for r in results], [0x101, 2])

    def test_priors_early_tlast(self):
        priors = self.prior_beats(1, length=2, last_at=1) + self.prior_beats(2)
        results = self.run_pairs(self.gram_beats(1) + self.gram_beats(2), priors)
        self.assertEqual(results[0].user, 0x201)
        self.assertFalse(results[0].specified)
        self.assert_clean(results[1], 2)

    def test_priors_overlong(self):
        priors = self.prior_beats(1, length=5, last_at=4) + self.prior_beats(2)
        results = self.run_pairs(self.gram_beats(1) + self.gram_beats(2), priors)
        self.assertEqual(results[0].user, 0x201)
        self.assertFalse(results[0].specified)
        self.assert_clean(results[1], 2)

    def test_dropped_priors_shifts_pairing(self):
        other_mean = [(100, 0)] * LAYERS
        grams = self.gram_beats(1) + self.gram_beats(2) + self.gram_beats(3)
        priors = self.prior_beats(1) + prior_packet(other_mean, self.variance, 3)
        results = self.run_pairs(grams, priors)
        self.assertEqual(len(results), 2)
        self.assert_clean(results[0], 1)
        self.assertEqual(results[1].user, 0x802)
        self.assertTrue(results[1].specified)
        expected = model.subcarrier(self.gram, self.b, other_mean, self.variance, 4096, 64)
        self.assertEqual(results[1].beats, model.pack_result(expected[0], expected[1]))

    def test_differing_tags(self):
        results = self.run_pairs(self.gram_beats(5), self.prior_beats(6))
        self.assertEqual(results[0].user, 0x805)
        self.assertTrue(results[0].specified)
        self.assertEqual(results[0].beats, self.beats)

    def test_tag_from_first_beat(self):
        results = self.run_pairs(self.gram_beats(9, junk_user=0x10), self.prior_beats(9))
        self.assert_clean(results[0], 9)

    def test_incomplete_packet_gives_no_result(self):
        grams = self.gram_beats(1) + self.gram_beats(2, length=5, last_at=-1)
        results = self.run_pairs(grams, self.prior_beats(1) + self.prior_beats(2))
        self.assertEqual(len(results), 1)

    def test_non_positive_diagonal_flag(self):
        self.gram[6][6] = (0, 0)
        results = self.run_pairs(self.gram_beats(4), self.prior_beats(4))
        self.assertEqual(results[0].user, 0x404)
        self.assertTrue(results[0].specified)


class StoredVarianceCases(unittest.TestCase):

    def test_limits_alt_floors_every_unflagged_layer(self):
        subcarriers = gen_cases.limit_subcarriers(2001)
        grams, priors = gen_cases.well_formed(2002, subcarriers, 0)
        results = model.run_stream(grams, priors, 0x0001, 0x00)
        floored = 0
        flagged = 0
        for subcarrier, result in zip(subcarriers, results):
            _, variance = model.unpack_result(result.beats)
            for k in range(LAYERS):
                if subcarrier[0][k][k][0] > 0:
                    self.assertEqual(variance[k], 1)
                    floored += 1
                else:
                    self.assertEqual(variance[k], 255)
                    flagged += 1
        self.assertEqual((floored, flagged), (374, 138))

    def test_variance_mix_kinds(self):
        subcarriers = gen_cases.variance_mix_subcarriers(2201, 40)
        self.assertEqual(gen_cases.variance_mix_problems(subcarriers), [])
        wanted = {"flagged": lambda unfloored: 255, "saturated": lambda unfloored: 255,
                  "floored": lambda unfloored: 1, "ordinary": lambda unfloored: unfloored}
        for noise_var, _ in (gen_cases.VARIANCE_MIX_CONFIG, gen_cases.VARIANCE_MIX_LOW):
            for gram, b, mean, variance in subcarriers:
                _, result_variance, _ = model.subcarrier(gram, b, mean, variance, noise_var, 64)
                for k in range(LAYERS):
                    recip, _ = model.reciprocal(gram[k][k][0])
                    unfloored = (noise_var * recip + (1 << 17)) >> 18
                    kind = gen_cases.variance_kind(noise_var, gram[k][k][0])
                    self.assertEqual(result_variance[k], wanted[kind](unfloored), (noise_var, kind))


class StoredClipCases(unittest.TestCase):

    def cases(self):
        return ((gen_cases.clip_subcarriers(2301, gen_cases.CLIP_ESTIMATES, (-32768, 32767)), gen_cases.CLIP_CONFIG),
                (gen_cases.clip_subcarriers(2401, gen_cases.CLIP_GAIN_ESTIMATES), gen_cases.CLIP_GAIN_CONFIG))

    def test_no_problems(self):
        for subcarriers, config in self.cases():
            self.assertEqual(gen_cases.clip_problems("case", subcarriers, config), [])

    def test_every_field_reaches_minus_2048(self):
        for subcarriers, config in self.cases():
            fields = set()
            for subcarrier in subcarriers:
                unclipped = gen_cases.unclipped_estimates(subcarrier, config)
                estimate, _, _ = model.subcarrier(*subcarrier, *config)
                for k in range(LAYERS):
                    for part in range(2):
                        if unclipped[k][part] == -2048:
                            fields.add((k, part))
                            self.assertEqual(estimate[k][part], -2047)
            self.assertEqual(len(fields), 2 * LAYERS, config)

    def test_first_result_all_clipped(self):
        for subcarriers, config in self.cases():
            unclipped = gen_cases.unclipped_estimates(subcarriers[0], config)
            estimate, _, _ = model.subcarrier(*subcarriers[0], *config)
            self.assertEqual(unclipped, [(-2048, -2048)] * LAYERS)
            self.assertEqual(estimate, [(-2047, -2047)] * LAYERS)

    def test_gain_case_reaches_minus_2048_both_ways(self):
        # -1440 x 91 / 64 is -2047.5 and rounds to -2048; -1441 gives -2049 and saturates
        gain = gen_cases.CLIP_GAIN_CONFIG[1]
        self.assertEqual(model.rnd(-1440 * gain, 6), -2048)
        self.assertEqual(model.rnd(-1441 * gain, 6), -2049)
        self.assertIn(-1440, gen_cases.CLIP_GAIN_ESTIMATES)
        self.assertIn(-1441, gen_cases.CLIP_GAIN_ESTIMATES)

    def test_release_cases_change_only_at_minus_2048(self):
        subcarriers = gen_cases.limit_subcarriers(2001)
        clipped = 0
        for subcarrier in subcarriers:
            unclipped = gen_cases.unclipped_estimates(subcarrier, (0xFFFF, 0xFF))
            estimate, _, _ = model.subcarrier(*subcarrier, 0xFFFF, 0xFF)
            for k in range(LAYERS):
                for part in range(2):
                    if unclipped[k][part] == -2048:
                        clipped += 1
                    self.assertEqual(estimate[k][part], max(-2047, unclipped[k][part]))
        self.assertGreater(clipped, 0)


class StoredFramingCase(unittest.TestCase):

    def test_every_flag_appears(self):
        grams, priors = gen_cases.framing_streams(3001)
        results = model.run_stream(grams, priors, 0x0C00, 0x50)
        self.assertEqual(len(results), 39)
        flags = [(r.user >> 8, r.specified) for r in results]
        self.assertIn((0b0001, False), flags)
        self.assertIn((0b0010, False), flags)
        self.assertIn((0b1011, False), flags)
        self.assertIn((0b0100, True), flags)
        self.assertIn((0b1000, True), flags)
        self.assertIn((0b1001, False), flags)
        self.assertEqual(results[-1].user >> 11, 1)


if __name__ == "__main__":
    unittest.main()
