"""Property checks of the reference model."""

import random
import sys
import unittest

import demod_model as dm

QPSK, PSK8, APSK16 = 0, 1, 2


def symbol_word(y, frame=False, modcod=APSK16):
    return (1 << 31 if frame else 0) | modcod << 24 | (y[1] & 0xFFF) << 12 | (y[0] & 0xFFF)


def own_words_of(labels):
    labels = labels + [0] * (-len(labels) % 4)
    return [sum(labels[4 * w + i] << (4 * i) for i in range(4)) for w in range(len(labels) // 4)]


def llr_bytes(half):
    return [dm.signed(half >> (8 * j), 8) for j in range(4)]


def halves(words):
    for tuser, tdata in words:
        yield tdata & 0xFFFF_FFFF
        if not tuser & 2:
            yield tdata >> 32


class Arithmetic(unittest.TestCase):
    def test_worked_point(self):
        self.assertEqual(dm.phasor(1024, 0), (1023, 6))
        self.assertEqual(dm.phasor(1024, 0x8000), (-1023, -6))
        self.assertEqual(dm.bank_points(APSK16, 1024, 0)[0], (717, 726))
        self.assertEqual(dm.point_product((2047, 2047), (511, 511)), (0, 2047))
        self.assertEqual(dm.point_product((-2048, 2047), (511, 511)), (-2048, -1))

    def test_residual_saturates_at_both_limits(self):
        self.assertEqual(dm.residual((-3000, 3000), (0, 0)), (-1024, 1023))
        self.assertEqual(dm.residual((-1025, 1024), (0, 0)), (-1024, 1023))
        self.assertEqual(dm.residual((-1024, 1023), (0, 0)), (-1024, 1023))
        self.assertEqual(dm.residual((-4095, 4095), (2047, -2048)), (-1024, 1023))

    def test_largest_residual_gives_32768(self):
        self.assertEqual(dm.metric((-1024, -1024)), 32768)
        self.assertEqual(dm.metric((1023, 1023)), 32704)
        _, _, winner = dm.score((-2048, -2048), [(2047, 2047)], [(0, 0)] * 4, 1)
        self.assertEqual(winner[3], 32768)
        self.assertEqual(dm.llr(0, 32768, 4095), 127)
        self.assertEqual(dm.llr(32768, 0, 4095), -128)

    def test_llr_rounds_half_up(self):
        self.assertEqual(dm.llr(0, 1, 2048), 1)
        self.assertEqual(dm.llr(1, 0, 2048), 0)
        self.assertEqual(dm.llr(3, 0, 2048), -1)

    def test_tie_goes_to_lower_label_then_lower_replica(self):
        bank = [(0, 100), (100, 0), (0, 100), (100, 0)]
        cloud = [(7, 7), (0, 0), (9, 9), (0, 0)]
        _, _, winner = dm.score((100, 0), bank, cloud, 2)
        self.assertEqual(winner[1:3], (1, 1))
        keys = sorted(dm.metric(dm.residual((100 - o[0], -o[1]), p)) * 64 + d * 4 + k
                      for k, o in enumerate(cloud) for d, p in enumerate(bank))
        self.assertEqual(winner[0], keys[0])

    def test_lower_metric_beats_lower_label(self):
        bank = [(0, 0), (100, 0)]
        _, _, winner = dm.score((99, 0), bank, [(0, 0)] * 4, 1)
        self.assertEqual(winner[1:3], (1, 0))


class Registers(unittest.TestCase):
    def test_offset_clamp(self):
        registers = dict(dm.RESET_VALUES)
        for written, stored in ((4095, 3840), (3841, 3840), (3840, 3840), (3839, 3839), (0x1005, 5)):
            dm.write_register(registers, dm.OFFSET, written)
            self.assertEqual(registers[dm.OFFSET], stored)

    def test_clamped_offset_pairs_symbol_3840_with_own_zero(self):
        writes = [(dm.SETUP, dm.MODE, 0x00), (dm.SETUP, dm.OFFSET, 4095)]
        own = own_words_of([1, 2, 3, 0])
        symbols = [symbol_word((500, 500), n == 0, QPSK) for n in range(3845)]
        result = dm.run(writes, symbols[:3844], own)
        self.assertEqual(len(result.words), 1922)
        with self.assertRaises(ValueError):
            dm.run(writes, symbols, own)

    def test_non_modelled_register_is_refused(self):
        with self.assertRaises(ValueError):
            dm.run([(dm.SETUP, dm.CTRL, 1)], [], [])


def sign_rule_faults(llrs, labels, bits, scale, hypotheses):
    """Faults against the noise-free sign rule, one string each.

    llrs[n] holds LLR[0..bits-1] of symbol n, built exactly on label
    labels[n]; hypotheses[n] lists the (label, metric) of every joint
    hypothesis of symbol n. An LLR must not have the wrong sign, and may be
    zero only where a hypothesis with the other value of its bit has
    m * s <= 2048.
    """
    faults = []
    for n, values in enumerate(llrs):
        for b in range(bits):
            sent = (labels[n] >> b) & 1
            value = values[b]
            if (sent and value > 0) or (not sent and value < 0):
                faults.append(f"symbol {n} LLR[{b}] = {value} has the wrong sign")
            elif value == 0 and not any(((d >> b) & 1) != sent and m * scale <= 2048
                                        for d, m in hypotheses[n]):
                faults.append(f"symbol {n} LLR[{b}] is zero with no other-bit hypothesis at m * s <= 2048")
    return faults


def joint_hypotheses(y, bank, cloud):
    return [(d, dm.metric(dm.residual((y[0] - replica[0], y[1] - replica[1]), point)))
            for replica in cloud for d, point in enumerate(bank)]


class NoiseFree(unittest.TestCase):
    """Symbols built exactly on a joint hypothesis (sent metric 0).

    Every run asserts the rule of sign_rule_faults, and that the bytes of
    the LLR stream carry LLR[B - 1 - j] in byte j. Where require_nonzero is
    set, every LLR must also be non-zero: that holds at the settings of
    test_signs_equal_sent_bits, and the case of test_zero_llr_at_close_hypothesis
    shows that it does not hold in general.
    """

    def run_exact(self, own_mod, modcod, des_amp=0x400, rho=0x200, scale=0x200, spacing=0x100,
                  theta_d=0, theta_o=0, offset=3, count=200, seed=None, first=None,
                  own_labels=None, require_nonzero=False):
        rng = random.Random(modcod * 16 + own_mod if seed is None else seed)
        writes = [(dm.SETUP, dm.MODE, own_mod << 4 | modcod), (dm.SETUP, dm.OFFSET, offset),
                  (dm.SETUP, dm.STEP, 0), (dm.SETUP, dm.SPACING, spacing),
                  (dm.SETUP, dm.DES_AMP, des_amp), (dm.SETUP, dm.INIT_GAIN, scale << 16 | rho),
                  (dm.SETUP, dm.INIT_PHASE, theta_o << 16 | theta_d)]
        constellation = dm.constellation_of(modcod)
        bits = dm.BITS[constellation]
        bank = dm.bank_points(constellation, des_amp, theta_d)
        phasors = dm.replica_phasors(theta_o, rho, spacing)
        if own_labels is None:
            own_labels = [rng.randrange(16) for _ in range(count)]
        labels = []
        symbols = []
        hypotheses = []
        for n in range(count):
            if n >= offset:
                cloud = dm.replica_cloud(phasors, dm.constellation_of(own_mod), own_labels[n - offset])
            else:
                cloud = [(0, 0)] * 4
            if n == 0 and first is not None:
                d, k = first
            else:
                d, k = rng.randrange(len(bank)), rng.randrange(4)
            y = (bank[d][0] + cloud[k][0], bank[d][1] + cloud[k][1])
            self.assertTrue(all(-2048 <= v < 2048 for v in y), f"symbol {n} {y} does not fit")
            labels.append(d)
            symbols.append(symbol_word(y, n == 0, modcod))
            hypotheses.append(joint_hypotheses(y, bank, cloud))
        result = dm.run(writes, symbols, own_words_of(own_labels))
        self.assertEqual(result.modcod_mismatches, [])

        llrs = []
        for n, half in enumerate(halves(result.words)):
            values = llr_bytes(half)
            self.assertEqual(values[bits:], [0] * (4 - bits), f"symbol {n}")
            llrs.append([values[bits - 1 - b] for b in range(bits)])
        self.assertEqual(len(llrs), count)
        self.assertEqual(sign_rule_faults(llrs, labels, bits, scale, hypotheses), [])
        if require_nonzero:
            for n, values in enumerate(llrs):
                self.assertNotIn(0, values, f"symbol {n}")
        return llrs

    def test_signs_equal_sent_bits(self):
        # Reset amplitudes (DES_AMP 1024, rho 512, s = 512, SPACING 256),
        # OFFSET 3, STEP 0, phases 5000 and 60000, 200 symbols for each pair.
        for modcod, own_mod in ((QPSK, APSK16), (PSK8, QPSK), (APSK16, PSK8), (3, 3)):
            with self.subTest(modcod=modcod, own_mod=own_mod):
                self.run_exact(own_mod, modcod, theta_d=5000, theta_o=60000, require_nonzero=True)

    def test_zero_llr_at_close_hypothesis(self):
        # MODE 0x21, own label 8: y = p3 + o2 = (70, 45) lies 7.2 LSB from
        # p7 + o3 = (66, 39), so m(7, 3) = 52 >> 6 = 0 and LLR[2] = 0, while
        # no other hypothesis lands on y. Labels 3 and 7 differ in bit 2 only.
        settings = dict(des_amp=786, rho=0x35B, scale=0x817, spacing=3676,
                        theta_d=0xE323, theta_o=0xC17A, offset=0)
        bank = dm.bank_points(PSK8, 786, 0xE323)
        phasors = dm.replica_phasors(0xC17A, 0x35B, 3676)
        own_cloud = dm.replica_cloud(phasors, APSK16, 8)
        y = (bank[3][0] + own_cloud[2][0], bank[3][1] + own_cloud[2][1])
        self.assertEqual(y, (70, 45))
        self.assertEqual([m for _, m in joint_hypotheses(y, bank, own_cloud)].count(0), 2)
        self.assertEqual(sum(1 for d in range(8) for k in range(4)
                             if (bank[d][0] + own_cloud[k][0], bank[d][1] + own_cloud[k][1]) == y), 1)

        # The first symbol is the case; the other 199 are random exact symbols.
        rng = random.Random(0x21)
        own_labels = [8] + [rng.randrange(16) for _ in range(199)]
        llrs = self.run_exact(APSK16, PSK8, seed=0x21, first=(3, 2), own_labels=own_labels, **settings)
        self.assertEqual(llrs[0][2], 0)
        self.assertLess(llrs[0][0], 0)
        self.assertLess(llrs[0][1], 0)

    def test_rule_check_finds_faults(self):
        # The rule check must fail on a wrong sign and on an unexplained zero.
        hypotheses = [[(0, 0), (1, 40)]]
        self.assertEqual(sign_rule_faults([[-3]], [1], 1, 512, hypotheses), [])
        self.assertEqual(len(sign_rule_faults([[3]], [1], 1, 512, hypotheses)), 1)
        self.assertEqual(len(sign_rule_faults([[0]], [0], 1, 512, hypotheses)), 1)
        self.assertEqual(sign_rule_faults([[0]], [0], 1, 512, [[(0, 0), (1, 4)]]), [])


class Packing(unittest.TestCase):
    def test_frame_start_on_odd_symbol(self):
        frames = {0, 3, 4, 8}
        symbols = [symbol_word((300 * (n % 3), -200), n in frames) for n in range(10)]
        result = dm.run([], symbols, own_words_of([0] * len(symbols)))
        self.assertEqual([tuser for tuser, _ in result.words], [1, 2, 3, 1, 0, 1])
        self.assertEqual(result.words[1][1] >> 32, 0)
        self.assertEqual(result.words[2][1] >> 32, 0)
        expected = [dm.half_word(llrs) for llrs in result.symbol_llrs]
        self.assertEqual(list(halves(result.words)), expected)
        self.assertIsNone(result.lone_symbol)

    def test_lone_last_symbol_is_held(self):
        result = dm.run([], [symbol_word((300, 300), True)] * 3, own_words_of([0] * 3))
        self.assertEqual(len(result.words), 2)
        self.assertIsNotNone(result.lone_symbol)


class Epochs(unittest.TestCase):
    def test_switch_uses_lead_of_previous_modcod(self):
        writes = [(dm.SETUP, dm.MODE, QPSK),
                  (100, dm.MODE, PSK8),
                  (255, dm.MODE, APSK16),
                  (256, dm.MODE, PSK8),
                  (600, dm.MODE, QPSK)]
        symbols = [symbol_word((700, 700), n == 0) for n in range(1040)]
        result = dm.run(writes, symbols, own_words_of([0] * len(symbols)))
        self.assertEqual(result.epoch_starts, [0, 269, 516, 775, 1037])
        widths = [len(llrs) for llrs in result.symbol_llrs]
        self.assertEqual(widths[268], 2)
        self.assertEqual(widths[269], 4)
        self.assertEqual(widths[515], 4)
        self.assertEqual(widths[516], 3)
        self.assertEqual(widths[774], 3)
        self.assertEqual(widths[775:], [2] * (1040 - 775))
        self.assertEqual([epoch for _, _, epoch in result.write_epochs], [1, 1, 2, 3])

    def test_steps_of_closing_epoch_are_used(self):
        writes = [(dm.SETUP, dm.STEP, 0), (20, dm.STEP, 0xFF00_0000)]
        symbols = [symbol_word((700, 700), n == 0) for n in range(768)]
        result = dm.run(writes, symbols, own_words_of([0] * len(symbols)))
        scales = [word >> 35 for word in result.history]
        self.assertEqual(scales[0], 512)
        self.assertNotEqual(scales[1], 512)


class Tracker(unittest.TestCase):
    def settings(self, step, noise_target):
        registers = dict(dm.RESET_VALUES)
        registers[dm.STEP] = step
        registers[dm.NOISE_TARGET] = noise_target
        return dm.Settings(registers)

    def test_zero_steps_freeze_estimates(self):
        writes = [(dm.SETUP, dm.STEP, 0), (dm.SETUP, dm.INIT_PHASE, 0x1234_5678),
                  (dm.SETUP, dm.INIT_GAIN, 0x0345_0123)]
        symbols = [symbol_word((900, -300), n == 0) for n in range(1024)]
        result = dm.run(writes, symbols, own_words_of([0] * len(symbols)))
        first = 0x567 | 0x123 << 12 | 0x123 << 24 | 0x345 << 35
        self.assertEqual(result.history, [first] * 4)

    def test_clamps_and_wrap(self):
        tracker = dm.Tracker({dm.INIT_PHASE: 0xFFF0_0010, dm.INIT_GAIN: 0x0002_07F0})
        tracker.a_d = -(1 << 31)
        tracker.a_o = (1 << 31) - 1
        tracker.a_r = (1 << 31) - 1
        tracker.a_n = (1 << 24) - 1
        tracker.close(self.settings(0xFFFF_FFFF, 0))
        self.assertEqual(tracker.theta_d, (0x10 - 32768 * 255 // 256) & 0xFFFF)
        self.assertEqual(tracker.theta_o, (0xFFF0 + 32767 * 255 // 256) & 0xFFFF)
        self.assertEqual(tracker.rho, 2047)
        self.assertEqual(tracker.scale, 1)

        tracker = dm.Tracker({dm.INIT_PHASE: 0, dm.INIT_GAIN: 0x0FF0_0005})
        tracker.a_r = -(1 << 31)
        tracker.close(self.settings(0xFFFF_FFFF, 0xFFFF))
        self.assertEqual(tracker.rho, 0)
        self.assertEqual(tracker.scale, 4095)

    def test_history_fields(self):
        tracker = dm.Tracker({dm.INIT_PHASE: 0xBEEF_CAFE, dm.INIT_GAIN: 0x0ABC_0555})
        self.assertEqual(tracker.history_word(), 0xCAF | 0xBEE << 12 | 0x555 << 24 | 0xABC << 35)


if __name__ == "__main__":
    program = unittest.main(exit=False, verbosity=1)
    sys.exit(0 if program.result.wasSuccessful() else 1)
