"""Per-symbol expectations of the datapath core for one test case, from the reference model."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import demod_model as dm  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    writes = []
    for line in read_hex(folder / "config.hex"):
        writes.append((line >> 44, (line >> 32) & 0xFFF, line & 0xFFFF_FFFF))
    return writes, read_hex(folder / "symbols.hex"), read_hex(folder / "own.hex")


def settings_word(settings):
    fields = [
        (settings.modcod, 2),
        (settings.own_constellation, 2),
        (settings.offset, 12),
        (settings.mu_d, 8),
        (settings.mu_o, 8),
        (settings.mu_a, 8),
        (settings.mu_n, 8),
        (settings.spacing, 12),
        (settings.des_amp, 11),
        (settings.noise_target, 16),
    ]
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    writes, symbols, own_words = read_case(arguments.case)
    result = dm.run(writes, symbols, own_words)
    schedule = dm.epoch_schedule(writes, len(symbols))

    registers = dict(dm.RESET_VALUES)
    setup, _ = dm.split_writes(writes)
    for address, data in setup:
        dm.write_register(registers, address, data)
    tracker = dm.Tracker(registers)

    labels = [(word >> (4 * i)) & 0xF for word in own_words for i in range(4)]
    starts = set(result.epoch_starts)
    mismatches = set(result.modcod_mismatches)

    expected = []
    winners = []
    for n, word in enumerate(symbols):
        llrs = result.symbol_llrs[n]
        frame = (word >> 31) & 1
        flags = frame << 2 | (n in mismatches) << 1 | (n in starts)
        expected.append(flags << 32 | dm.half_word(llrs))
        _, d, k, m, r = result.winners[n]
        residual = (dm.unsigned(r[1], 11) << 11) | dm.unsigned(r[0], 11)
        winners.append(m << 28 | residual << 6 | d << 2 | k)

    init = [tracker.theta_d, tracker.theta_o, tracker.rho, tracker.scale]
    counts = [len(symbols), len(labels), len(schedule), len(result.history)]

    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    write_lines(output / "counts.hex", counts, 8)
    write_lines(output / "symbols.hex", symbols, 8)
    write_lines(output / "labels.hex", labels, 1)
    write_lines(output / "init.hex", init, 4)
    write_lines(output / "settings.hex", [settings_word(settings) for _, settings in schedule], 22)
    write_lines(output / "expected.hex", expected, 9)
    write_lines(output / "winners.hex", winners, 11)
    write_lines(output / "history.hex", result.history, 12)
    return 0


if __name__ == "__main__":
    sys.exit(main())
