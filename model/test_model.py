"""Unit tests of the reference model."""

import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import blackthorn_model as model  # noqa: E402
import make_cases  # noqa: E402

ALL_TAPS = (7, 9, 11)
EFFECTIVE_FORGETTING = (2 ** 15 / model.LAMBDA_INV) ** 2


def zero_word():
    return [[0] * model.SAMPLES for _ in range(model.COMPONENTS)]


def word_with(samples_for_component):
    return [list(samples_for_component) for _ in range(model.COMPONENTS)]


def single_tap_set(taps, index, coefficient=64):
    cset = model.reset_set(taps)
    cset.ffe = [[coefficient if i == index else 0 for i in range(taps)] for _ in range(3)]
    return cset


class PackageTest(unittest.TestCase):

    def test_constants_match_specification(self):
        package = model.read_package()
        self.assertIn(package["FFE_TAPS"], range(7, 12))
        self.assertEqual(package["HISTORY"], package["FFE_TAPS"] - 2)
        expected = {
            "COMPONENTS": 3, "TRIBUTARIES": 3, "TILES": 16, "SAMPLES": 32, "SAMPLE_BITS": 6,
            "FFE_COEF_BITS": 8, "FFE_OUT_BITS": 10, "FFE_SHIFT": 3, "MIX_COEF_BITS": 12,
            "MIX_SHIFT": 11, "SOFT_BITS": 8, "THRESH_BITS": 8, "SWAP_WINDOW": 4,
            "SWAP_MIN_PERIOD": 5, "RLS_TILE": 13, "RLS_SLOT": 64, "LAMBDA_INV": 33027,
            "KINV": 39797, "CORDIC_STEPS": 14,
        }
        for name, value in expected.items():
            self.assertEqual(package[name], value, name)
        self.assertEqual(package["COEF_FFE_BITS"], 24 * package["FFE_TAPS"])
        self.assertEqual(package["COEF_MIX_BITS"], 108)
        self.assertEqual(package["COEF_SLICE_BITS"], 72)

    def test_derived_engine_constants(self):
        # The stated integer is 2 LSB above the rounded formula; the engine uses the integer.
        self.assertEqual(model.LAMBDA_INV, 33027)
        self.assertEqual(model.LAMBDA_INV, round(2 ** 15 / math.sqrt(1 - 2 ** -6)))
        gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * n)) for n in range(model.CORDIC_STEPS))
        self.assertAlmostEqual(gain, 1.6467602540, places=10)
        self.assertEqual(model.KINV, round(2 ** 16 / 1.6467602540))


class ArithmeticTest(unittest.TestCase):

    def test_rne_hand_examples(self):
        cases = {
            (12, 3): 2, (20, 3): 2, (28, 3): 4, (4, 3): 0, (11, 3): 1, (13, 3): 2,
            (-12, 3): -2, (-20, 3): -2, (-28, 3): -4, (-4, 3): 0, (-11, 3): -1, (-13, 3): -2,
            (3072, 11): 2, (5120, 11): 2, (-3072, 11): -2, (-5120, 11): -2, (1024, 11): 0,
        }
        for (value, shift), expected in cases.items():
            self.assertEqual(model.rne(value, shift), expected, (value, shift))

    def test_rne_against_exact_rounding(self):
        rng = random.Random(7)
        values = list(range(-300, 301)) + [rng.randint(-2 ** 40, 2 ** 40) for _ in range(2000)]
        for shift in (1, 3, 4, 11, 13, 14, 15, 16):
            for value in values:
                exact = Fraction(value, 2 ** shift)
                self.assertEqual(model.rne(value, shift), round(exact), (value, shift))
            array = model.rne_array(np.array(values, dtype=np.int64), shift)
            self.assertEqual(array.tolist(), [model.rne(value, shift) for value in values])

    def test_saturation(self):
        self.assertEqual(model.saturate(600, 10), 511)
        self.assertEqual(model.saturate(-600, 10), -512)
        self.assertEqual(model.saturate(-512, 10), -512)
        self.assertEqual(model.saturate(200, 8), 127)
        self.assertEqual(model.saturate(-129, 8), -128)
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)


class DatapathTest(unittest.TestCase):

    def test_unit_centre_tap_gives_eight_s(self):
        for taps in ALL_TAPS:
            centre = (taps - 1) // 2
            for sample in range(-32, 32):
                window = [[sample if i == centre else 0 for i in range(taps)] for _ in range(3)]
                self.assertEqual(model.ffe_output(window, model.reset_set(taps).ffe), [8 * sample] * 3)

    def test_identity_inverse_gives_four_s(self):
        identity = model.identity_inverse()
        for sample in range(-32, 32):
            soft = model.soft_values([8 * sample] * 3, identity)
            self.assertEqual(soft, [4 * sample] * 3)
        self.assertEqual(model.soft_values([-256, 0, 0], identity)[0], -128)

    def test_pam4_levels_with_reset_set(self):
        cset = model.reset_set(9)
        for level, sample in enumerate((-24, -8, 8, 24)):
            window = [[sample if i == 4 else 0 for i in range(9)] for _ in range(3)]
            y = model.ffe_output(window, cset.ffe)
            soft = model.soft_values(y, cset.inverse)
            self.assertEqual(soft, [(-96, -32, 32, 96)[level]] * 3)
            self.assertEqual(model.tile_levels(window, cset), [level] * 3)

    def test_ffe_ties(self):
        taps = [1, 0, 0, 0, 0, 0, 0]
        for sample, expected in ((12, 2), (20, 2), (-12, -2), (-20, -2), (28, 4), (4, 0)):
            window = [[sample] + [0] * 6 for _ in range(3)]
            self.assertEqual(model.ffe_output(window, [taps] * 3)[0], expected, sample)

    def test_mix_ties(self):
        inverse = [[1024, 0, 0], [3, 0, 0], [-1024, 0, 0]]
        self.assertEqual(model.soft_values([3, 0, 0], inverse), [2, 0, -2])
        self.assertEqual(model.soft_values([5, 0, 0], inverse), [2, 0, -2])
        self.assertEqual(model.soft_values([1, 0, 0], inverse), [0, 0, 0])

    def test_saturation_in_datapath(self):
        taps = 9
        high = [[127] * taps for _ in range(3)]
        low = [[-128] * taps for _ in range(3)]
        self.assertEqual(model.ffe_output([[31] * taps] * 3, high), [511] * 3)
        self.assertEqual(model.ffe_output([[-32] * taps] * 3, high), [-512] * 3)
        self.assertEqual(model.ffe_output([[-32] * taps] * 3, low), [511] * 3)
        inverse = [[2047, 2047, 2047], [-2048, -2048, -2048], [2047, 0, 0]]
        self.assertEqual(model.soft_values([511, 511, 511], inverse), [127, -128, 127])
        self.assertEqual(model.soft_values([-512, -512, -512], inverse), [-128, 127, -128])

    def test_threshold_order_and_equality(self):
        for soft in range(-128, 128):
            sorted_level = model.slice_level(soft, [-64, 0, 64])
            for order in ([64, -64, 0], [0, 64, -64], [64, 0, -64]):
                self.assertEqual(model.slice_level(soft, order), sorted_level)
        self.assertEqual(model.slice_level(0, [-64, 0, 64]), 2)
        self.assertEqual(model.slice_level(-64, [-64, 0, 64]), 1)
        self.assertEqual(model.slice_level(-65, [-64, 0, 64]), 0)
        self.assertEqual(model.slice_level(64, [-64, 0, 64]), 3)
        self.assertEqual(model.slice_level(5, [10, 10, 10]), 0)
        self.assertEqual(model.slice_level(10, [10, 10, 10]), 3)

    def test_gray_code_and_packing(self):
        self.assertEqual([model.gray(level) for level in range(4)], [0b00, 0b01, 0b11, 0b10])
        levels = [[0] * 3 for _ in range(model.TILES)]
        levels[5][2] = 3
        self.assertEqual(model.pack_fec(levels), 0b10 << (32 * 2 + 2 * 5))
        levels[0][1] = 2
        self.assertEqual(model.pack_fec(levels), (0b10 << 74) | (0b11 << 32))
        rng = random.Random(3)
        for _ in range(20):
            levels = [[rng.randrange(4) for _ in range(3)] for _ in range(model.TILES)]
            self.assertEqual(model.unpack_fec(model.pack_fec(levels)), levels)

    def test_adc_packing(self):
        samples = zero_word()
        samples[2][31] = -1
        samples[1][0] = 5
        self.assertEqual(model.pack_adc(samples), (0x3F << (192 * 2 + 6 * 31)) | (5 << 192))
        rng = random.Random(4)
        samples = [[rng.randint(-32, 31) for _ in range(32)] for _ in range(3)]
        self.assertEqual(model.unpack_adc(model.pack_adc(samples)), samples)

    def test_tap_to_sample_mapping(self):
        for taps in ALL_TAPS:
            samples = list(range(-16, 16))
            datapath = model.Datapath(taps)
            datapath.push(word_with([0] * 32))
            windows = datapath.push(word_with(samples))
            for tap in range(taps):
                cset = single_tap_set(taps, tap)
                for k in range(model.TILES):
                    index = 2 * k + 1 - tap
                    expected = samples[index] if index >= 0 else 0
                    self.assertEqual(model.ffe_output(windows[k], cset.ffe), [8 * expected] * 3)

    def test_first_word_after_reset_sees_zero_history(self):
        for taps in ALL_TAPS:
            cset = single_tap_set(taps, taps - 1)
            datapath = model.Datapath(taps)
            first = word_with([7 + (j % 5) for j in range(32)])
            second = word_with([-3] * 32)
            windows = datapath.push(first)
            self.assertEqual(model.ffe_output(windows[0], cset.ffe), [0] * 3)
            windows = datapath.push(second)
            expected = first[0][32 + 2 - taps]
            self.assertEqual(model.ffe_output(windows[0], cset.ffe), [8 * expected] * 3)

    def test_history_advances_on_valid_words_only(self):
        rng = random.Random(11)
        taps = 9
        words = [make_cases.random_word(rng) for _ in range(12)]
        valid = [1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0]
        core = model.Core(taps)
        outputs = []
        for flag, word in zip(valid, words):
            fec_valid, data = core.step(bool(flag), word)
            if fec_valid:
                outputs.append(data)
        for _ in range(6):
            fec_valid, data = core.step(False, make_cases.random_word(rng))
            if fec_valid:
                outputs.append(data)
        kept = [word for flag, word in zip(valid, words) if flag]
        self.assertEqual(outputs, model.word_outputs(kept, model.reset_set(taps), taps))

    def test_bulk_path_matches_scalar_path(self):
        rng = random.Random(5)
        for taps in ALL_TAPS:
            words = [make_cases.random_word(rng) for _ in range(6)]
            cset = model.CoefficientSet(
                [[rng.randint(-128, 127) for _ in range(taps)] for _ in range(3)],
                [[rng.randint(-2048, 2047) for _ in range(3)] for _ in range(3)],
                [[rng.randint(-128, 127) for _ in range(3)] for _ in range(3)])
            y = model.ffe_array(model.window_array(words, taps), cset.ffe)
            levels = model.levels_array(y, cset.inverse, cset.thresholds)
            scalar = [model.unpack_fec(data) for data in model.word_outputs(words, cset, taps)]
            self.assertEqual(levels.tolist(), scalar)


class RlsTest(unittest.TestCase):

    @staticmethod
    def random_inputs(rng):
        weights = [[rng.randint(-20000, 20000) for _ in range(3)] for _ in range(3)]
        factor = [[rng.randint(-3000, 3000) if j < i else rng.randint(500, 20000) if i == j else 0
                   for j in range(3)] for i in range(3)]
        y = [rng.randint(-512, 511) for _ in range(3)]
        levels = [rng.randrange(4) for _ in range(3)]
        return weights, factor, y, levels

    def test_factor_stays_lower_triangular(self):
        rng = random.Random(21)
        for _ in range(300):
            weights, factor, y, levels = self.random_inputs(rng)
            partial = model.rls_update(weights, factor, y, levels, model.DEFAULT_TARGETS, 0)
            full = model.rls_update(weights, factor, y, levels, model.DEFAULT_TARGETS, 0, full_column=True)
            self.assertEqual(partial.factor, full.factor)
            self.assertEqual(partial.weights, full.weights)
            for i in range(3):
                for j in range(i + 1, 3):
                    self.assertEqual(full.factor[i][j], 0)

    def test_single_update_against_double_precision(self):
        weights = model.rls_reset_weights()
        factor = model.diagonal_factor(4096)
        y = [64, 0, 0]
        result = model.rls_update(weights, factor, y, [3, 2, 0], model.DEFAULT_TARGETS, 1024)
        self.assertFalse(result.skipped)
        self.assertEqual(result.x, [4096, 0, 0])
        self.assertEqual(result.d, [12288, 4096, -12288])
        self.assertEqual(result.error, [8192, 4096, -12288])
        self.assertEqual(result.a, [model.rne(model.rne(4096 * 33027, 15) * 4096, 15), 0, 0])
        reference_weights, reference_factor = model.float_iqrrls_update(
            np.eye(3), np.eye(3), [0.125, 0, 0], [0.375, 0.125, -0.375], EFFECTIVE_FORGETTING)
        self.assertTrue(np.allclose(np.array(result.weights) / 16384, reference_weights, atol=1e-3))
        self.assertTrue(np.allclose(np.array(result.factor) / 4096, reference_factor, atol=1e-3))
        self.assertLess(abs(result.g0 / 4096 - math.sqrt(1 + (516 / 4096) ** 2)), 5e-3)
        self.assertEqual(result.inverse, model.inverse_from_weights(result.weights))

    def test_float_reference_matches_conventional_rls(self):
        rng = np.random.default_rng(1)
        forgetting = 1 - 2.0 ** -6
        weights = np.zeros((3, 3))
        factor = np.eye(3) * 0.8
        covariance = factor @ factor.T
        conventional = np.zeros((3, 3))
        for _ in range(50):
            x = rng.normal(size=3) * 0.2
            d = rng.normal(size=3) * 0.1
            weights, factor = model.float_iqrrls_update(weights, factor, x, d, forgetting)
            gain = covariance @ x / (forgetting + x @ covariance @ x)
            conventional = conventional + np.outer(d - conventional @ x, gain)
            covariance = (covariance - np.outer(gain, x @ covariance)) / forgetting
        self.assertTrue(np.allclose(weights, conventional, atol=1e-9))
        self.assertTrue(np.allclose(factor @ factor.T, covariance, atol=1e-9))
        self.assertTrue(np.allclose(np.triu(factor, 1), 0))

    def test_converges_on_noiseless_channel_like_double_precision(self):
        channel, gain = make_cases.rls_channel()
        targets = (-72, -24, 24, 72)
        unit = targets[2]
        true_inverse = np.array(make_cases.inverse3(channel)) * unit / (4 * gain)
        rng = random.Random(31)
        weights = model.rls_reset_weights()
        factor = model.diagonal_factor(0x1800)
        reference_weights = np.eye(3)
        reference_factor = np.eye(3) * 1.5
        for _ in range(300):
            levels = [rng.randrange(4) for _ in range(3)]
            mixed = make_cases.matvec(channel, [make_cases.LEVELS[level] for level in levels])
            y = [8 * make_cases.quantize_sample(gain * value) for value in mixed]
            result = model.rls_update(weights, factor, y, levels, targets, 1024)
            weights, factor = result.weights, result.factor
            reference_weights, reference_factor = model.float_iqrrls_update(
                reference_weights, reference_factor, [value / 512 for value in y],
                [targets[level] / 256 for level in levels], EFFECTIVE_FORGETTING)
            fixed = np.array(weights) / 16384
            self.assertLess(np.abs(fixed - reference_weights).max(), 2e-3)
            self.assertLess(np.abs(np.array(factor) / 4096 - reference_factor).max(), 1e-2)
        self.assertLess(np.abs(reference_weights - true_inverse).max(), 0.02)
        self.assertLess(np.abs(fixed - true_inverse).max(), 0.02)
        first_error = np.abs(np.eye(3) - true_inverse).max()
        self.assertLess(np.abs(fixed - true_inverse).max(), 0.05 * first_error)

    def test_energy_floor_skip(self):
        weights = model.rls_reset_weights()
        factor = model.diagonal_factor(4096)
        result = model.rls_update(weights, factor, [0, 0, 0], [2, 2, 2], model.DEFAULT_TARGETS, 1024)
        self.assertTrue(result.skipped)
        result = model.rls_update(weights, factor, [31, 5, 0], [2, 2, 2], model.DEFAULT_TARGETS, 987)
        self.assertTrue(result.skipped)
        result = model.rls_update(weights, factor, [32, 0, 0], [2, 2, 2], model.DEFAULT_TARGETS, 1024)
        self.assertFalse(result.skipped)

    def test_loss_of_light_without_floor_saturates(self):
        weights = model.rls_reset_weights()
        factor = model.diagonal_factor(0x1000)
        growth = model.LAMBDA_INV / 2 ** 15
        self.assertLess(abs(growth - 1 / math.sqrt(63 / 64)), 1e-4)
        previous = [0x1000] * 3
        saturated_at = None
        for update in range(300):
            result = model.rls_update(weights, factor, [0, 0, 0], [2, 2, 2], model.DEFAULT_TARGETS, 0)
            self.assertFalse(result.skipped)
            weights, factor = result.weights, result.factor
            diagonal = [factor[i][i] for i in range(3)]
            for before, value in zip(previous, diagonal):
                self.assertGreaterEqual(value, before)
                if value < 32000:
                    self.assertLess(abs(value - before * growth), 2 + before * 3e-4)
            if max(diagonal) < 32000:
                for i in range(3):
                    for j in range(i):
                        self.assertLess(abs(factor[i][j]), 8 + 0.05 * max(diagonal))
            if saturated_at is None and min(diagonal) == 32767:
                saturated_at = update
            previous = diagonal
        expected_updates = math.log(32767 / 4096) / math.log(growth)
        self.assertIsNotNone(saturated_at)
        self.assertLess(abs(saturated_at - expected_updates), 4)
        self.assertEqual(previous, [32767] * 3)

    def test_reciprocal_and_commit_load(self):
        inverse = [[1023, -2048, 7], [0, 2047, -1], [5, 6, -7]]
        self.assertEqual(model.inverse_from_weights(model.weights_from_inverse(inverse)), inverse)
        result = model.rls_update(model.rls_reset_weights(), model.diagonal_factor(4096), [0, 0, 0],
                                  [2, 2, 2], model.DEFAULT_TARGETS, 0)
        self.assertEqual(result.reciprocal, min(2 ** 28 // result.g0, 65535))
        self.assertEqual(model.inverse_from_weights([[32767] * 3] * 3), [[2047] * 3] * 3)
        self.assertEqual(model.inverse_from_weights([[8, 24, -8]] * 3), [[0, 2, 0]] * 3)


class RegisterFileTest(unittest.TestCase):

    def test_reset_values(self):
        registers = model.RegisterFile(9)
        expected = {0x000: 0x42540002, 0x004: 0, 0x008: 0, 0x00C: 0, 0x010: 0, 0x014: 0x1000,
                    0x018: 1024, 0x01C: 0x6020E0A0, 0x040: 0, 0x044: 0, 0x048: 0, 0x04C: 0,
                    0x050: 0x4000, 0x054: 0, 0x070: 0x4000, 0x080: 0x400, 0x0A0: 0x400,
                    0x0B0: 0x1000, 0x0B4: 0, 0x0B8: 0x1000, 0x0C4: 0x1000, 0x020: 0, 0xFFC: 0}
        for address, value in expected.items():
            self.assertEqual(registers.read(address)[:2], (model.OKAY, value), hex(address))

    def test_byte_lane_merges(self):
        registers = model.RegisterFile(9)
        self.assertEqual(registers.write(0x01E, 0x00110000, 0), model.OKAY)
        self.assertEqual(registers.read(0x01C)[1], 0x6011E0A0)
        self.assertEqual(registers.write(0x01C, 0x0000ABCD, 1), model.OKAY)
        self.assertEqual(registers.read(0x01C)[1], 0x6011ABCD)
        self.assertEqual(registers.write(0x01A, 0xFFFF0000, 1), model.OKAY)
        self.assertEqual(registers.read(0x018)[1], 0x001F0400)
        self.assertEqual(registers.write(0x007, 0xFF000000, 0), model.OKAY)
        self.assertEqual(registers.read(0x004)[1], 0)

    def test_refused_swap_periods(self):
        registers = model.RegisterFile(9)
        for period in range(1, 5):
            self.assertEqual(registers.write(0x010, period), model.ERROR)
            self.assertEqual(registers.write(0x010, period, 1), model.ERROR)
            self.assertEqual(registers.write(0x010, period, 0), model.ERROR)
            self.assertEqual(registers.write(0x010, 0x00010000 | period), model.ERROR)
            self.assertEqual(registers.read(0x010)[1], 0)
        self.assertEqual(registers.write(0x010, 5), model.OKAY)
        self.assertEqual(registers.write(0x010, 0x0104), model.OKAY)
        self.assertEqual(registers.write(0x011, 0x0000, 0), model.ERROR)
        self.assertEqual(registers.read(0x010)[1], 0x0104)
        self.assertEqual(registers.write(0x010, 0x00, 0), model.OKAY)
        self.assertEqual(registers.write(0x011, 0x0000, 0), model.OKAY)
        self.assertEqual(registers.read(0x010)[1], 0)
        self.assertEqual(registers.write(0x010, 5, 3), model.ERROR)
        self.assertEqual(registers.read(0x010)[1], 0)

    def test_staging_set_round_trip(self):
        rng = random.Random(9)
        for taps in ALL_TAPS:
            registers = model.RegisterFile(taps)
            cset = model.CoefficientSet(
                [[rng.randint(-128, 127) for _ in range(taps)] for _ in range(3)],
                [[rng.randint(-2048, 2047) for _ in range(3)] for _ in range(3)],
                [[rng.randint(-128, 127) for _ in range(3)] for _ in range(3)])
            for address, data in cset.register_writes():
                self.assertEqual(registers.write(address, data), model.OKAY)
            self.assertEqual(registers.staging_set(), cset)
            last_word = 0x100 + 4 * ((taps - 1) // 4)
            lanes_used = (taps - 1) % 4 + 1
            registers.write(last_word, 0xFFFFFFFF)
            self.assertEqual(registers.read(last_word)[1], (1 << (8 * lanes_used)) - 1)
            registers.write(0x10C, 0xFFFFFFFF)
            self.assertEqual(registers.read(0x10C)[1], 0)

    def test_commit_takes_staging_and_configuration(self):
        registers = model.RegisterFile(9)
        cset = make_cases.datapath_case(9, lines=120)["sets"]["b"]
        config = model.CoreConfig(swap_period=7, engine_enable=1, targets=(-90, -30, 30, 90),
                                  floor=77, rls_init=0x0C00)
        for address, data in config.register_writes() + cset.register_writes():
            self.assertEqual(registers.write(address, data), model.OKAY)
        self.assertEqual(registers.write(0x00C, 0xF), model.OKAY)
        self.assertEqual(registers.read(0x008)[1] & 1, 1)
        commit = registers.take_commit()
        self.assertEqual(registers.read(0x008)[1] & 1, 0)
        self.assertEqual((commit.select, commit.staging, commit.config), (0xF, cset, config))

    def test_unknown_staging_bytes(self):
        registers = model.RegisterFile(9)
        registers.write(0x141, 0x00000500, 0)
        response, data, known = registers.read(0x140)
        self.assertEqual((response, data, known), (model.OKAY, 0x500, 0xFFFFFF00))


class CoreTimingTest(unittest.TestCase):
    """Swap, bank and engine timing of the cycle model."""

    @classmethod
    def setUpClass(cls):
        cls.taps = 9
        cls.case = make_cases.datapath_case(cls.taps, lines=260)

    def run_core(self, commits, period, extra=12):
        """Commits given as {edge: set name}; returns output words and the core."""
        case = self.case
        core = model.Core(self.taps)
        config = model.CoreConfig(swap_period=period)
        outputs = []
        lines = [(bool(line >> 576), model.unpack_adc(line)) for line in case["stimulus"]]
        lines += [(False, zero_word())] * extra
        for edge, (flag, samples) in enumerate(lines):
            if edge in commits:
                name, select = commits[edge]
                core.request_commit(model.Commit(select, case["sets"][name], config))
            fec_valid, data = core.step(flag, samples)
            if fec_valid:
                outputs.append(data)
        return outputs, core, lines

    def capture_edges(self, lines):
        return [edge for edge, (flag, _) in enumerate(lines) if flag]

    def used_set(self, index, data):
        names = [name for name, values in self.case["expected"].items() if values[index] == data]
        self.assertEqual(len(names), 1, index)
        return names[0]

    def test_whole_sets_change_at_the_swap(self):
        for period in (5, 7, 16):
            outputs, core, lines = self.run_core({20: ("a", 15), 90: ("b", 7), 150: ("a", 7)}, period)
            self.assertEqual(len(outputs), self.case["words"])
            captured = self.capture_edges(lines)
            landed = core.commit_edges
            phases = set()
            for index, data in enumerate(outputs):
                edge = captured[index]
                swaps = [swap for swap in core.swap_edges if swap <= edge]
                commits = [c for c in landed if swaps and c <= swaps[-1] - 1]
                phases.add(len(commits))
                expected = ["reset", "a", "b", "a"][len(commits)]
                self.assertEqual(self.used_set(index, data), expected, (period, index, edge))
            self.assertEqual(phases, {0, 1, 2, 3})

    def test_swap_strobe_restarts_with_the_commit(self):
        outputs, core, _ = self.run_core({20: ("a", 15)}, 9)
        self.assertEqual(core.commit_edges, [20])
        self.assertEqual(core.swap_edges[:3], [29, 38, 47])
        outputs, core, _ = self.run_core({20: ("a", 15), 41: ("b", 15)}, 9)
        self.assertEqual(core.commit_edges, [20, 41])
        self.assertEqual(core.swap_edges[:3], [29, 38, 50])

    def test_shadow_writes_deferred_by_the_window(self):
        for offset, landing in ((-1, -1), (0, 3), (1, 3), (2, 3), (3, 3)):
            swap = 29
            outputs, core, lines = self.run_core({20: ("a", 15), swap + offset: ("b", 7)}, 9)
            self.assertEqual(core.commit_edges, [20, swap + landing])
            captured = self.capture_edges(lines)
            first_b = swap if landing == -1 else swap + 9
            for index, data in enumerate(outputs):
                edge = captured[index]
                if edge < swap:
                    expected = "reset"
                elif edge < first_b:
                    expected = "a"
                else:
                    expected = "b"
                self.assertEqual(self.used_set(index, data), expected, (offset, edge))

    def test_period_zero_stops_swaps(self):
        outputs, core, _ = self.run_core({20: ("a", 15)}, 0)
        self.assertEqual(core.swap_edges, [])
        self.assertTrue(all(self.used_set(i, data) == "reset" for i, data in enumerate(outputs)))

    def test_latency_is_five_edges_inclusive(self):
        core = model.Core(self.taps)
        events = []
        for edge in range(12):
            fec_valid, _ = core.step(edge == 3, zero_word())
            events.append(fec_valid)
        self.assertEqual(events.index(True), 3 + 4)
        self.assertEqual(events.count(True), 1)


class EngineTimingTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.taps = 9
        config = model.CoreConfig(swap_period=16, engine_enable=1, targets=(-72, -24, 24, 72),
                                  floor=2048, rls_init=0x1800)
        cls.scenario = make_cases.build_rls_scenario(cls.taps, 2002, 6, (), config)
        cls.scenario.run_engine(6)

    def run_core(self, commit_edge, second=None, write_edge=model.RLS_WRITE_EDGE):
        scenario = self.scenario
        core = model.Core(self.taps, write_edge)
        for edge, (flag, samples) in enumerate(scenario.lines + [(False, None)] * 80):
            if edge == commit_edge:
                core.request_commit(model.Commit(0xF, scenario.first_set, scenario.config))
            if second and edge == second[0]:
                core.request_commit(second[1])
            core.step(flag, samples)
        return core

    def test_captures_follow_slots(self):
        core = self.run_core(5)
        self.assertEqual(core.engine.captures,
                         [line + 3 for line in self.scenario.capture_lines(6)])
        self.assertEqual([w - c for w, c in zip(core.engine_writes, core.engine.captures)], [58] * 6)
        self.assertEqual(core.engine.updates, 6)

    def first_capture(self, earliest_edge):
        line = earliest_edge - 3
        while not self.scenario.valid[line]:
            line += 1
        return line + 3

    def test_hold_until_first_use(self):
        for commit_edge in (44, 45, 46, 50, 60):
            core = self.run_core(commit_edge)
            first_swap = commit_edge + 16
            self.assertEqual(core.swap_edges[0], first_swap)
            self.assertEqual(core.engine.captures[0], self.first_capture(max(64, first_swap + 3)))

    def test_commit_discards_engine_write(self):
        reference = self.run_core(5)
        write = reference.engine_writes[0]
        thresholds_only = model.Commit(0x4, self.scenario.first_set, self.scenario.config)
        core = self.run_core(5, (write, thresholds_only))
        self.assertEqual(core.commit_edges[1], write)
        self.assertEqual(core.engine_discards, [write])
        self.assertEqual(core.engine.updates, 5)

    def test_inverse_commit_cancels_update(self):
        inverse_commit = model.Commit(0x2, self.scenario.first_set, self.scenario.config)
        core = self.run_core(5, (100, inverse_commit))
        self.assertEqual(core.commit_edges, [5, 100])
        self.assertEqual(core.engine_writes[0] > 100, True)
        self.assertEqual(core.engine.hold, False)
        self.assertGreaterEqual(core.engine.captures[1], 100 + 16 + 3)
        self.assertEqual(core.engine.updates, 5)

    def test_energy_floor_counts_skips(self):
        dark = make_cases.build_rls_scenario(self.taps, 5, 4, (), self.scenario.config, dark_everywhere=True)
        dark.run_engine(4)
        self.assertEqual([row.key() for row in dark.rows], [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4)])
        self.assertTrue(all(row.factor == dark.rows[0].factor for row in dark.rows))


class ClippedTest(unittest.TestCase):
    """The sticky CLIPPED flag, ENGINE_STATUS[4], of release 1.1."""

    TAPS = model.FFE_TAPS
    LIMIT = [[2047, 0, 0], [0, 1024, 0], [0, 0, 1024]]
    SAMPLES = (1, 0, 0)

    # RLS_INIT values that take w[0][0] from 32752 to 32760 and to 32759 in one
    # update of the regressor (8, 0, 0) towards level 3 at 96; the testbench
    # uses the same constants
    INIT_CLIPS = 0x384
    INIT_JUST_BELOW = 0x380

    def clip_set(self, inverse=None):
        cset = model.reset_set(self.TAPS)
        cset.inverse = [list(row) for row in (inverse or self.LIMIT)]
        cset.thresholds = [[-128] * 3 for _ in range(3)]
        return cset

    @staticmethod
    def config(init, floor=0, target=96, period=8, enable=1):
        return model.CoreConfig(swap_period=period, engine_enable=enable, targets=(-96, -32, 32, target),
                                floor=floor, rls_init=init)

    def drive(self, commits, edges, core=None):
        """Constant words on every edge; commits as {edge: Commit}, requested before that edge."""
        core = core or model.Core(self.TAPS)
        word = [[self.SAMPLES[c]] * model.SAMPLES for c in range(model.COMPONENTS)]
        flags = []
        for _ in range(edges):
            if core.edge in commits:
                core.request_commit(commits[core.edge])
            core.step(True, word)
            flags.append(core.engine.clipped)
        return core, flags

    def first_update(self, init):
        weights = model.weights_from_inverse(self.LIMIT)
        return model.rls_update(weights, model.diagonal_factor(init), [8 * s for s in self.SAMPLES],
                                [3, 3, 3], (-96, -32, 32, 96), 0)

    @staticmethod
    def engine_status(core):
        return model.core_registers(core)[model.REG_ENGINE_STATUS]

    def test_only_the_top_of_the_range_clips(self):
        self.assertEqual(model.rne(32760, 4), 2048)
        self.assertEqual(model.rne(32759, 4), 2047)
        for value, clips in ((32760, True), (32767, True), (32759, False), (32752, False),
                             (-32768, False), (-32767, False), (0, False)):
            weights = [[0] * 3 for _ in range(3)]
            weights[1][2] = value
            self.assertEqual(model.inverse_clips(weights), clips, value)
        self.assertEqual(model.inverse_from_weights([[32760, -32768, 0]] * 3)[0], [2047, -2048, 0])

    def test_limit_constants(self):
        clipping = self.first_update(self.INIT_CLIPS)
        self.assertEqual(clipping.weights[0][0], 32760)
        self.assertTrue(clipping.clipped)
        below = self.first_update(self.INIT_JUST_BELOW)
        self.assertEqual(below.weights[0][0], 32759)
        self.assertFalse(below.clipped)
        for result in (clipping, below):
            self.assertTrue(all(value < 32760 for row in result.weights for value in row[1:]))
            self.assertTrue(all(value < 32760 for row in result.weights[1:] for value in row))

    def test_set_by_a_landed_write_at_the_limit(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_CLIPS))}, 200)
        write = core.engine_writes[0]
        self.assertEqual(flags.index(True), write)
        self.assertEqual(core.engine.history[1][1].weights[0][0], 32760)
        self.assertEqual(self.engine_status(core) & 0x10, 0x10)

    def test_limit_write_that_does_not_clip(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_JUST_BELOW))}, 260)
        first, second = core.engine_writes[:2]
        landed = [snapshot for edge, snapshot in core.engine.history if edge in (first, second)]
        self.assertEqual(landed[0].weights[0][0], 32759)
        self.assertEqual(landed[1].updates, 2)
        # back only with the second update
        self.assertEqual(flags.index(True), second)

    def test_held_through_writes_that_do_not_clip(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_CLIPS)),
                                126: model.Commit(0x8, None, self.config(self.INIT_CLIPS, target=-96))}, 400)
        self.assertGreaterEqual(core.engine.updates, 4)
        later = [snapshot for edge, snapshot in core.engine.history if edge > 126]
        self.assertGreaterEqual(len(later), 3)
        self.assertFalse(any(model.inverse_clips(snapshot.weights) for snapshot in later))
        self.assertTrue(all(flags[core.engine_writes[0]:]))

    def test_cleared_by_an_inverse_commit(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000)),
                                150: model.Commit(0x2, self.clip_set(), None)}, 400)
        self.assertIn(150, core.commit_edges)
        self.assertTrue(flags[149])
        self.assertFalse(flags[150])
        # set again only by the next landed write, which clips
        next_write = min(edge for edge in core.engine_writes if edge > 150)
        self.assertFalse(any(flags[150:next_write]))
        self.assertTrue(flags[next_write])

    def test_inverse_commit_with_swaps_stopped(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000)),
                                150: model.Commit(0xA, self.clip_set(), self.config(0x1000, period=0))}, 600)
        self.assertFalse(any(flags[150:]))
        self.assertTrue(core.engine.hold)
        self.assertFalse([edge for edge in core.engine_writes if edge > 150])
        self.assertEqual(self.engine_status(core) & 0x12, 0x02)

    def test_cleared_by_core_reset(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000))}, 200)
        self.assertTrue(core.engine.clipped)
        core.reset()
        self.assertFalse(core.engine.clipped)
        self.assertEqual(self.engine_status(core), 0)
        self.assertEqual(model.RegisterFile(self.TAPS, core).read(model.REG_ENGINE_STATUS)[1], 0)

    def test_skipped_update_does_not_set(self):
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, floor=65))}, 300)
        self.assertGreaterEqual(core.engine.skips, 3)
        self.assertEqual(core.engine.updates, 0)
        self.assertFalse(any(flags))
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, floor=64))}, 200)
        self.assertTrue(core.engine.clipped)

    def discarding(self, first_commit, select, which_write):
        """The clipping write which_write meets a commit of select on its edge."""
        reference, _ = self.drive({0: first_commit}, 300)
        write = reference.engine_writes[which_write]
        other = model.Commit(select, self.clip_set(), self.config(0x1000))
        core, flags = self.drive({0: first_commit, write: other}, write + 1)
        self.assertEqual(core.engine_discards, [write])
        self.assertEqual(core.commit_edges[1], write)
        return core, flags, write

    def test_discarded_write_does_not_set(self):
        first = model.Commit(0xF, self.clip_set(), self.config(0x1000))
        for select in (0x1, 0x4, 0x8):
            core, flags, write = self.discarding(first, select, 0)
            self.assertFalse(flags[write])
            self.assertEqual(core.engine.updates, 0)

    def test_commit_on_the_write_edge(self):
        first = model.Commit(0xF, self.clip_set(), self.config(0x1000))
        # a taps-only commit leaves the flag set
        core, flags, write = self.discarding(first, 0x1, 1)
        self.assertTrue(flags[write - 1])
        self.assertTrue(flags[write])
        self.assertEqual(core.engine.updates, 1)
        # an inverse commit clears it
        core, flags, write = self.discarding(first, 0x2, 1)
        self.assertTrue(flags[write - 1])
        self.assertFalse(flags[write])

    def test_negative_end_is_not_clipping(self):
        negative = [[-2048, 0, 0], [0, 1024, 0], [0, 0, 1024]]
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(negative), self.config(0x1000, target=-96))}, 400)
        self.assertGreaterEqual(core.engine.updates, 4)
        self.assertTrue(all(snapshot.weights[0][0] == -32768 for _, snapshot in core.engine.history))
        self.assertTrue(all(snapshot.inverse[0][0] == -2048 for _, snapshot in core.engine.history))
        self.assertFalse(any(flags))
        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, target=96))}, 200)
        self.assertEqual(core.engine.history[1][1].weights[0][0], 32767)
        self.assertTrue(core.engine.clipped)


class CasesTest(unittest.TestCase):

    def test_cases_for_every_tap_count(self):
        for taps in ALL_TAPS:
            rls = make_cases.rls_case(taps, verify=False)
            self.assertEqual(rls.rows[-1].key(), (42, 6))
            self.assertLess(rls.distances[1], rls.distances[0])
            datapath = make_cases.datapath_case(taps, lines=300)
            self.assertGreater(datapath["words"], 200)


if __name__ == "__main__":
    unittest.main()
