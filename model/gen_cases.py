"""Writes the test cases in tests/cases/ from the reference model."""

import argparse
import math
import pathlib
import random
import sys

import demod_model as dm

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SIZE_LIMIT = 4_000_000
UNIT_RADIUS = 511.0
TURN = 65536

# In-traffic writes are issued this far into a block, so that their epoch is
# floor(k / 256) + 1 whatever the clock phase of the register port.
ISSUE_WINDOW = (16, 160)


class Channel:
    """Desired carrier and own echo with slow phase drift, plus Gaussian noise.

    Phases are in units of 2π/65536 and drifts per symbol. The desired
    amplitude follows DES_AMP of the symbol's epoch times gain_error.
    """

    def __init__(self, noise, gain_error=0.98, desired_phase=1500, desired_drift=0.4,
                 wobble=150, wobble_period=900, own_amplitude=560, own_phase=-2500,
                 own_drift=-0.25):
        self.noise = noise
        self.gain_error = gain_error
        self.desired_phase = desired_phase
        self.desired_drift = desired_drift
        self.wobble = wobble
        self.wobble_period = wobble_period
        self.own_amplitude = own_amplitude
        self.own_phase = own_phase
        self.own_drift = own_drift

    def desired_angle(self, n):
        phase = self.desired_phase + self.desired_drift * n
        phase += self.wobble * math.sin(2 * math.pi * n / self.wobble_period)
        return 2 * math.pi * phase / TURN

    def own_angle(self, n):
        return 2 * math.pi * (self.own_phase + self.own_drift * n) / TURN


class Case:
    def __init__(self, name, seed, symbols, channel, setup, traffic=(), frames=None,
                 tag_errors=()):
        self.name = name
        self.seed = seed
        self.symbols = symbols
        self.channel = channel
        self.setup = setup
        self.traffic = list(traffic)
        self.frames = frames if frames is not None else range(0, symbols, 1024)
        self.tag_errors = set(tag_errors)

    def writes(self):
        for issue, _, _ in self.traffic:
            if not ISSUE_WINDOW[0] <= issue % dm.BLOCK <= ISSUE_WINDOW[1]:
                raise ValueError(f"{self.name}: issue point {issue} lies outside the block window")
        writes = [(dm.SETUP, address, data) for address, data in self.setup]
        writes += [(issue, address, data) for issue, address, data in self.traffic]
        return writes


def init_phase(desired, own):
    return (own & 0xFFFF) << 16 | (desired & 0xFFFF)


def init_gain(rho, scale):
    return scale << 16 | rho


def step(mu_d, mu_o, mu_a, mu_n):
    return mu_n << 24 | mu_a << 16 | mu_o << 8 | mu_d


def mode(modcod, own_mod):
    return own_mod << 4 | modcod


QPSK, PSK8, APSK16 = 0, 1, 2

CASE_LIST = [
    Case("apsk16_workload", 11, 2048, Channel(noise=140),
         [(dm.MODE, mode(APSK16, APSK16)), (dm.OFFSET, 5), (dm.STEP, step(160, 160, 16, 16)),
          (dm.SPACING, 0x100), (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1300, -2300)), (dm.INIT_GAIN, init_gain(520, 64))]),

    Case("qpsk_blocks", 12, 1600, Channel(noise=380, desired_drift=-0.6, own_amplitude=700),
         [(dm.MODE, mode(QPSK, PSK8)), (dm.OFFSET, 37), (dm.STEP, step(64, 160, 24, 24)),
          (dm.SPACING, 0x0C0), (dm.DES_AMP, 1100), (dm.NOISE_TARGET, 600),
          (dm.INIT_PHASE, init_phase(1800, -2800)), (dm.INIT_GAIN, init_gain(680, 40))]),

    Case("psk8_blocks", 13, 1600, Channel(noise=200, own_amplitude=480, own_drift=0.3),
         [(dm.MODE, mode(PSK8, QPSK)), (dm.OFFSET, 200), (dm.STEP, step(160, 160, 16, 20)),
          (dm.SPACING, 0x140), (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 185),
          (dm.INIT_PHASE, init_phase(1200, -2600)), (dm.INIT_GAIN, init_gain(500, 48))]),

    Case("frame_odd", 14, 700, Channel(noise=140),
         [(dm.MODE, mode(APSK16, APSK16)), (dm.OFFSET, 12), (dm.STEP, step(160, 160, 16, 16)),
          (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1400, -2400)), (dm.INIT_GAIN, init_gain(540, 64))],
         frames=[0, 101, 333, 334, 500], tag_errors=[57, 333, 334, 611]),

    Case("reg_traffic", 15, 2320, Channel(noise=140, desired_drift=0.6),
         [(dm.MODE, mode(APSK16, QPSK)), (dm.OFFSET, 20), (dm.STEP, step(160, 160, 16, 16)),
          (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1400, -2400)), (dm.INIT_GAIN, init_gain(540, 64))],
         traffic=[(40, dm.STEP, step(96, 64, 24, 32)),
                  (300, dm.MODE, mode(PSK8, APSK16)),
                  (310, dm.NOISE_TARGET, 120),
                  (560, dm.OFFSET, 300),
                  (600, dm.SPACING, 0x0A0),
                  (830, dm.DES_AMP, 900),
                  (1100, dm.MODE, mode(QPSK, PSK8)),
                  (1120, dm.NOISE_TARGET, 125),
                  (1300, dm.STEP, step(0, 0, 0, 0)),
                  (1310, dm.OFFSET, 3),
                  (1400, dm.STEP, step(48, 80, 16, 24)),
                  (1600, dm.MODE, mode(APSK16, QPSK)),
                  (1610, dm.DES_AMP, 1024),
                  (1620, dm.NOISE_TARGET, 115),
                  (1850, dm.SPACING, 0x180),
                  (2100, dm.STEP, step(32, 32, 8, 8))]),

    Case("offset_max", 16, 4400, Channel(noise=380, desired_drift=-0.3, own_amplitude=650),
         [(dm.MODE, mode(QPSK, QPSK)), (dm.OFFSET, 4095), (dm.STEP, step(64, 160, 24, 24)),
          (dm.DES_AMP, 1100), (dm.NOISE_TARGET, 600),
          (dm.INIT_PHASE, init_phase(1600, -2600)), (dm.INIT_GAIN, init_gain(640, 40))]),

    Case("offset_zero", 17, 600, Channel(noise=200),
         [(dm.MODE, mode(PSK8, PSK8)), (dm.OFFSET, 0), (dm.STEP, step(160, 160, 16, 16)),
          (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 185),
          (dm.INIT_PHASE, init_phase(1400, -2400)), (dm.INIT_GAIN, init_gain(540, 48))]),

    Case("restart", 18, 300, Channel(noise=140, desired_phase=300, wobble=60, own_amplitude=520, own_phase=-200),
         [(dm.INIT_PHASE, init_phase(200, -150)), (dm.INIT_GAIN, init_gain(512, 64))]),

    Case("frozen", 19, 600, Channel(noise=140, own_amplitude=500),
         [(dm.MODE, mode(3, 3)), (dm.OFFSET, 64), (dm.STEP, 0),
          (dm.DES_AMP, 1000), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1500, -2500)), (dm.INIT_GAIN, init_gain(500, 64))]),

    # Both carriers turn fast enough for the estimates to cross quadrants, and
    # the desired phase wraps through zero.
    Case("phase_wrap", 20, 3600, Channel(noise=300, desired_phase=58000, desired_drift=5, wobble=0,
                                         own_amplitude=600, own_phase=40000, own_drift=-4),
         [(dm.MODE, mode(QPSK, QPSK)), (dm.OFFSET, 9), (dm.STEP, step(200, 200, 24, 24)),
          (dm.SPACING, 0x1D0), (dm.DES_AMP, 1100), (dm.NOISE_TARGET, 250),
          (dm.INIT_PHASE, init_phase(58000, 40000)), (dm.INIT_GAIN, init_gain(600, 24))]),

    # A weak input makes every metric small, so the LLR scale works in its
    # upper range and falls from 2000 through the blocks.
    Case("low_level", 21, 1200, Channel(noise=35, desired_phase=1500, desired_drift=0.1, wobble=40,
                                        own_amplitude=110, own_phase=-2500, own_drift=-0.05),
         [(dm.MODE, mode(PSK8, APSK16)), (dm.OFFSET, 100), (dm.STEP, step(255, 255, 64, 160)),
          (dm.SPACING, 0x100), (dm.DES_AMP, 200), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1500, -2500)), (dm.INIT_GAIN, init_gain(104, 2000))]),

    # One 16APSK frame of 676 words, which wraps the 512-word LLR buffer and
    # ends 164 words into it. The own carrier is QPSK.
    Case("frame_tail", 22, 1352, Channel(noise=140, own_amplitude=520),
         [(dm.MODE, mode(APSK16, QPSK)), (dm.OFFSET, 24), (dm.STEP, step(160, 160, 16, 16)),
          (dm.SPACING, 0x100), (dm.DES_AMP, 1024), (dm.NOISE_TARGET, 115),
          (dm.INIT_PHASE, init_phase(1400, -2400)), (dm.INIT_GAIN, init_gain(540, 64))],
         frames=[0]),

    # A QPSK far terminal against a 16APSK uplink, so own labels use all four
    # bits while the received ones use two.
    Case("own_apsk16", 23, 600, Channel(noise=380, desired_drift=-0.5, own_amplitude=650),
         [(dm.MODE, mode(QPSK, APSK16)), (dm.OFFSET, 50), (dm.STEP, step(64, 160, 24, 24)),
          (dm.SPACING, 0x0C0), (dm.DES_AMP, 1100), (dm.NOISE_TARGET, 600),
          (dm.INIT_PHASE, init_phase(1600, -2600)), (dm.INIT_GAIN, init_gain(650, 40))]),
]


# Channel

def round_half_up(value):
    return math.floor(value + 0.5)


def twelve_bits(value):
    return dm.saturate(round_half_up(value), 12) & 0xFFF


def settings_by_symbol(schedule, count):
    starts = [start for start, _ in schedule if start < count]
    settings = []
    epoch = 0
    for n in range(count):
        if epoch + 1 < len(starts) and n == starts[epoch + 1]:
            epoch += 1
        settings.append(schedule[epoch][1])
    return settings


def generate(case):
    rng = random.Random(case.seed)
    channel = case.channel
    schedule = dm.epoch_schedule(case.writes(), case.symbols)
    per_symbol = settings_by_symbol(schedule, case.symbols)

    # Own labels, whole transfers of four
    own_count = max([n - s.offset + 1 for n, s in enumerate(per_symbol)] + [0])
    own_count = -(-own_count // 4) * 4
    own_labels = [rng.randrange(16) for _ in range(own_count)]
    own_words = [sum(own_labels[4 * w + i] << (4 * i) for i in range(4)) for w in range(own_count // 4)]

    symbols = []
    labels = []
    frames = set(case.frames)
    for n, settings in enumerate(per_symbol):
        points = dm.CONSTELLATIONS[settings.constellation]
        label = rng.randrange(len(points))
        labels.append(label)
        amplitude = settings.des_amp * channel.gain_error / UNIT_RADIUS
        angle = channel.desired_angle(n)
        c_i, c_q = points[label]
        y_i = amplitude * (c_i * math.cos(angle) - c_q * math.sin(angle))
        y_q = amplitude * (c_i * math.sin(angle) + c_q * math.cos(angle))

        position = n - settings.offset
        if position >= 0:
            own_points = dm.CONSTELLATIONS[settings.own_constellation]
            o_i, o_q = own_points[own_labels[position] & (len(own_points) - 1)]
            amplitude = channel.own_amplitude / UNIT_RADIUS
            angle = channel.own_angle(n)
            y_i += amplitude * (o_i * math.cos(angle) - o_q * math.sin(angle))
            y_q += amplitude * (o_i * math.sin(angle) + o_q * math.cos(angle))

        y_i += rng.gauss(0.0, channel.noise)
        y_q += rng.gauss(0.0, channel.noise)

        # Tag bits 30:26 carry random values because the block ignores them.
        # A wrong tag names another constellation, so code 3 never decides it.
        tag_modcod = settings.modcod
        if n in case.tag_errors:
            tag_modcod = rng.choice([code for code in range(4)
                                     if dm.constellation_of(code) != settings.constellation])
        tag = (1 << 7 if n in frames else 0) | rng.randrange(32) << 2 | tag_modcod
        symbols.append(tag << 24 | twelve_bits(y_q) << 12 | twelve_bits(y_i))

    result = dm.run(case.writes(), symbols, own_words)
    if result.lone_symbol is not None:
        raise ValueError(f"{case.name}: the last symbol waits alone for its word")
    files = {
        "config": [f"{issue:05X}{address:03X}{data:08X}" for issue, address, data in case.writes()],
        "symbols": [f"{word:08X}" for word in symbols],
        "own": [f"{word:04X}" for word in own_words],
        "llr": [f"{tuser << 64 | tdata:017X}" for tuser, tdata in result.words],
        "history": [f"{word:012X}" for word in result.history],
    }
    counts = [len(files[name]) for name in ("symbols", "own", "config", "llr", "history")]
    files["counts"] = [f"{count:08X}" for count in counts]
    return files, result, labels


# Statistics

def summary(case, result, labels):
    values = [value for llrs in result.symbol_llrs for value in llrs]
    total = len(values)
    wrong = sum(1 for llrs, label in zip(result.symbol_llrs, labels)
                for b, value in enumerate(llrs) if (value < 0) != bool((label >> b) & 1))
    seen_one = 0
    seen_zero = 0
    for tuser, tdata in result.words:
        word = tuser << 64 | tdata
        seen_one |= word
        seen_zero |= ~word
    toggled = bin(seen_one & seen_zero & ((1 << 66) - 1)).count("1")

    def share(count):
        return f"{100.0 * count / total:5.2f}%"

    return (f"{case.name:16s} symbols {case.symbols:5d}  words {len(result.words):5d}  "
            f"epochs {len(result.epoch_starts):2d}  history {len(result.history):2d}  "
            f"llr +127 {share(values.count(127))}  -128 {share(values.count(-128))}  "
            f"zero {share(values.count(0))}  sign errors {share(wrong)}  "
            f"values {len(set(values))}/256  bits toggled {toggled}/66  "
            f"mismatches {len(result.modcod_mismatches)}")


def text_of(lines):
    return "".join(line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare tests/cases with the model instead of writing it")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()

    total_size = 0
    failures = 0
    for case in CASE_LIST:
        files, result, labels = generate(case)
        folder = arguments.output / case.name
        for name, lines in files.items():
            path = folder / f"{name}.hex"
            text = text_of(lines)
            total_size += len(text)
            if arguments.check:
                if not path.is_file() or path.read_text() != text:
                    print(f"{path}: differs from the model")
                    failures += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(summary(case, result, labels))

    print(f"total size {total_size} bytes")
    if total_size > SIZE_LIMIT:
        print(f"total size exceeds {SIZE_LIMIT} bytes")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
