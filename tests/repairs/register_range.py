#!/usr/bin/env python3
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gansu_rdc_model as model  # noqa: E402
import make_cases  # noqa: E402
import tape as tape_format  # noqa: E402

WORKERS = 4
BLOCKS = 8
PREAMBLE = 1400
TRAILER = 80
NOISE = 0.5  # counts rms
SPEEDS = (0, 10000, -10000)  # ppm
SEEDS = (1, 2, 3, 4)
SHIFTS = range(16)
RESET = dict(model.REGISTERS)
RUNS = len(SPEEDS) * len(SEEDS)

# One grid varies LOOP_GAIN with ADAPT_STEP at reset, the other the reverse.
GRIDS = (("kp_shift", "ki_shift"), ("lms_shift", "agc_shift"))


# TAPES
def build_tape(speed_ppm, seed, table):
    tape = tape_format.Tape(seed=seed, speed_ppm=speed_ppm, noise=NOISE / tape_format.ADC_SCALE,
                            pulse_table=table)
    tape.add_gap(make_cases.START_GAP)
    track = 40 + seed
    tape.add_track(track, [tape.random_block(slot, track) for slot in range(BLOCKS)],
                   preamble=PREAMBLE, trailer=TRAILER)
    tape.add_gap(make_cases.END_GAP)
    return tape


tapes = []


def load_tapes():
    table = tape_format.PulseTable()
    for speed_ppm in SPEEDS:
        for seed in SEEDS:
            tape = build_tape(speed_ppm, seed, table)
            tapes.append((tape, model.expect_from_tape(tape)))


# A run passes only if the chain finds every recorded block complete with its data
# and streams the same track as the read-back from the recorded bits.
def reads_every_block(settings):
    passed = 0
    for tape, expected in tapes:
        chain = model.run_chain(tape, registers=settings)
        problems = model.schedule_check(tape, chain.tracks, positions=False)
        problems += model.compare(expected, chain) + chain.warnings
        passed += not problems
    return passed


# RANGES
def widest_box(passed, first, second):
    """Largest all-pass rectangle of the grid that holds the reset point."""
    x0, y0 = RESET[first], RESET[second]
    best = None
    for x_low in range(x0 + 1):
        for x_high in range(x0, 16):
            for y_low in range(y0 + 1):
                for y_high in range(y0, 16):
                    area = (x_high - x_low + 1) * (y_high - y_low + 1)
                    if best is not None and area <= best[0]:
                        continue
                    if all(passed[(x, y)] == RUNS for x in range(x_low, x_high + 1)
                           for y in range(y_low, y_high + 1)):
                        best = (area, x_low, x_high, y_low, y_high)
    return best


def print_grid(passed, first, second):
    print(f"\nRuns of {RUNS} that store every block, {first} across, {second} down")
    print(f"{second:>10} | " + " ".join(f"{x:>2}" for x in SHIFTS))
    print("-" * 11 + "+" + "-" * 48)
    for y in SHIFTS:
        print(f"{y:>10} | " + " ".join(f"{passed[(x, y)]:>2}" for x in SHIFTS))


def main():
    start = time.time()
    settings = []
    for first, second in GRIDS:
        for x in SHIFTS:
            for y in SHIFTS:
                point = dict(RESET, **{first: x, second: y})
                if point not in settings:
                    settings.append(point)

    with Pool(processes=WORKERS, initializer=load_tapes) as pool:
        counts = pool.map(reads_every_block, settings, chunksize=1)
    result = {tuple(sorted(point.items())): count for point, count in zip(settings, counts)}

    speeds = ", ".join(f"{speed / 1e4:+.0f}%" for speed in SPEEDS)
    print(f"{len(settings)} settings, each on {RUNS} tracks of {BLOCKS} blocks "
          f"(speeds {speeds}, seeds {', '.join(map(str, SEEDS))}, noise {NOISE} counts rms)")
    summary = []
    for first, second in GRIDS:
        passed = {}
        for x in SHIFTS:
            for y in SHIFTS:
                passed[(x, y)] = result[tuple(sorted(dict(RESET, **{first: x, second: y}).items()))]
        print_grid(passed, first, second)
        box = widest_box(passed, first, second)
        if box is None:
            summary.append(f"{first} and {second}: reset values fail")
        else:
            _, x_low, x_high, y_low, y_high = box
            summary.append(f"{first} {x_low} to {x_high} with {second} {y_low} to {y_high}")

    print("\nEvery block read at every speed and seed: " + ", ".join(summary))
    print(f"Run time {time.time() - start:.0f} s with {WORKERS} workers")
    reset_count = result[tuple(sorted(RESET.items()))]
    if reset_count != RUNS:
        print(f"FAIL: the reset values store every block in only {reset_count} of {RUNS} runs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
