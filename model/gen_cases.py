#!/usr/bin/env python3
# =============================================================================
# gen_cases.py    Test-vector folders from the reference model
# =============================================================================

import argparse
import os
import random
import sys

import ple_model as model

LANES = 6
ALIGN = 1000
CONTROL = 0x3


# =============================================================================
# Stimulus helpers
# =============================================================================

def random_matrix(rng):
    return [[rng.randint(-32768, 32767) for _ in range(model.COLUMNS)] for _ in range(model.ACTUATORS)]


def random_steps(rng, magnitude):
    return [rng.randint(-magnitude, magnitude) for _ in range(model.COLUMNS)]


def loop_gains(rng):
    """Gains of a stable loop: positive PD gains, a small bias, a wide limit."""
    return [model.gains_to_word(rng.randint(0, 2047), rng.randint(0, 2047),
                                rng.randint(-2000, 2000), rng.randint(8000, 65535))
            for _ in range(model.ACTUATORS)]


def tracking_samples(rng, noise, record):
    """Samples near the command after the tick's commit, as a closed loop gives."""
    def samples(tick, core):
        values = [model.sat_16(cmd + rng.randint(-noise, noise)) for cmd in core.loop.cmd]
        beats = model.pack_beats(values)
        record.extend(beats)
        return beats
    return samples


def matrix_words(matrix):
    return [model.pack_beat(matrix[r][4 * w:4 * w + 4])
            for r in range(model.ACTUATORS) for w in range(model.ROW_WORDS)]


def shifts(gain_shift, ff_shift):
    return gain_shift | ff_shift << 8


# =============================================================================
# Case writer
# =============================================================================

def write_case(out, name, base, shift_value, hop_offset, gains, matrix, steps, offers, samples, record):
    """Run the model on one scenario and write its folder."""
    coefficient_words = matrix_words(matrix)
    frames = [model.pack_frame(frame) for frame in steps]
    config = [CONTROL, base, shift_value, hop_offset, 0, len(frames), ALIGN, LANES]
    core = model.setup_core(config, gains, coefficient_words)
    result = model.run_scenario(core, frames, offers, samples)
    config[4] = len(result.events)

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "config": config,
        "gains": gains,
        "coef": coefficient_words,
        "frames": [beat for frame in frames for beat in frame],
        "offer": offers,
        "samples": record,
        "forces": [beat for beats in result.forces for beat in beats],
        "events": result.events,
    }
    for file_name, values in files.items():
        model.write_hex(os.path.join(folder, file_name + ".hex"), values, model.CASE_DIGITS[file_name])
    print(f"{name:14s} N = {config[4]:3d}  F = {len(frames):2d}  applies at {result.apply_ticks}")


# =============================================================================
# Cases
# =============================================================================

def step_storm(out):
    rng = random.Random(101)
    base = 36 * rng.randrange(18)
    shift_value = shifts(rng.randint(11, 12), rng.randint(15, 17))
    gains = loop_gains(rng)
    matrix = random_matrix(rng)
    steps = [random_steps(rng, 1024) for _ in range(8)]
    offers = [0] + [model.BACK_TO_BACK] * 7
    record = []
    write_case(out, "step_storm", base, shift_value, 0, gains, matrix, steps, offers,
               tracking_samples(rng, 1500, record), record)


def integrate(out):
    rng = random.Random(102)
    gains = loop_gains(rng)
    matrix = random_matrix(rng)
    excursion = random_steps(rng, 200)
    steps = [
        [100] * model.COLUMNS,
        [0] * model.COLUMNS,
        excursion,
        [-step for step in excursion],
        [3 * c - 1000 for c in range(model.COLUMNS)],
        [500 - 2 * c for c in range(model.COLUMNS)],
    ]
    offers = [0, 6, 9, model.BACK_TO_BACK, 15, model.BACK_TO_BACK]
    record = []
    write_case(out, "integrate", 36, shifts(10, 14), 0, gains, matrix, steps, offers,
               tracking_samples(rng, 500, record), record)


def saturation(out):
    rng = random.Random(103)
    low, high = -32768, 32767

    # Full-scale rows and rows that overflow and return into range
    matrix = [[low] * model.COLUMNS for _ in range(12)]
    matrix += [[high] * model.COLUMNS for _ in range(12)]
    matrix += [
        [low] * 520 + [high] * 152,
        [high] * 520 + [low] * 152,
        [low] * 512 + [0] * 160,
        [low] * 511 + [0] * 161,
    ]
    matrix += random_matrix(rng)[:8]

    steps = [[low] * model.COLUMNS, [low] * model.COLUMNS,
             [high] * model.COLUMNS, [high] * model.COLUMNS, [high] * model.COLUMNS,
             random_steps(rng, 32767),
             [low if c % 2 else high for c in range(model.COLUMNS)],
             [low] * model.COLUMNS]
    offers = [0] + [model.BACK_TO_BACK] * 7

    extremes = [high, low, 0, 1, -1]
    limits = [0, 1, 100, 32767, 32768, 65535]
    gains = [model.gains_to_word(rng.choice(extremes + [rng.randint(low, high)]),
                                 rng.choice(extremes + [rng.randint(low, high)]),
                                 rng.choice([high, low, 0, rng.randint(low, high)]),
                                 limits[i % len(limits)])
             for i in range(model.ACTUATORS)]

    record = []

    def samples(tick, core):
        values = []
        for cmd in core.loop.cmd:
            choice = rng.randrange(3)
            if choice == 0:
                values.append(rng.choice([low, high]))
            elif choice == 1:
                values.append(rng.randint(low, high))
            else:
                values.append(model.sat_16(cmd + rng.randint(-100, 100)))
        beats = model.pack_beats(values)
        record.extend(beats)
        return beats

    write_case(out, "saturation", 612, shifts(0, 0), 11, gains, matrix, steps, offers, samples, record)


def base648(out):
    rng = random.Random(104)
    shift_value = shifts(rng.randint(11, 12), rng.randint(15, 17))
    gains = loop_gains(rng)
    matrix = random_matrix(rng)
    steps = [random_steps(rng, 1024) for _ in range(5)]
    offers = [1, 2, model.BACK_TO_BACK, 9, 12]
    record = []
    write_case(out, "base648", 648, shift_value, 23, gains, matrix, steps, offers,
               tracking_samples(rng, 1500, record), record)


def ff_resolution(out):
    rng = random.Random(105)

    # One small coefficient per watched row
    watched = {0: (5, 100), 7: (300, -100), 13: (671, 1), 20: (0, -1), 27: (400, 255), 35: (100, 37)}
    matrix = [[0] * model.COLUMNS for _ in range(model.ACTUATORS)]
    for row, (column, value) in watched.items():
        matrix[row][column] = value

    # Watched actuators show ff >>> 8 as their force
    gains = loop_gains(rng)
    for row in watched:
        gains[row] = model.gains_to_word(0, 0, 0, 65535)

    steps = [[1] * model.COLUMNS for _ in range(48)]
    offers = [0] + [model.BACK_TO_BACK] * 47
    record = []
    write_case(out, "ff_resolution", 180, shifts(10, 8), 0, gains, matrix, steps, offers,
               tracking_samples(rng, 300, record), record)


def shift_limits(out):
    rng = random.Random(106)
    gains = [model.gains_to_word(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                                 rng.randint(-32768, 32767), rng.randint(0, 65535))
             for _ in range(model.ACTUATORS)]
    matrix = random_matrix(rng)
    steps = [random_steps(rng, 32767) for _ in range(4)]
    offers = [0, model.BACK_TO_BACK, 3, model.BACK_TO_BACK]
    record = []

    def samples(tick, core):
        values = [rng.randint(-32768, 32767) for _ in range(model.ACTUATORS)]
        beats = model.pack_beats(values)
        record.extend(beats)
        return beats

    write_case(out, "shift_limits", 324, shifts(31, 31), 5, gains, matrix, steps, offers, samples, record)


CASES = {
    "step_storm": step_storm,
    "integrate": integrate,
    "saturation": saturation,
    "base648": base648,
    "ff_resolution": ff_resolution,
    "shift_limits": shift_limits,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test-vector folders")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    options = parser.parse_args()
    unknown = [name for name in options.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASES)}")
    for name in options.cases or CASES:
        CASES[name](options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
