#!/usr/bin/env python3
"""Self-checks of the tape generator, the case files and the chained models.

Run from anywhere: python3 tests/unit/model_check.py [--cases DIR] [--chain]
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gansu_rdc_model as model  # noqa: E402
import make_cases  # noqa: E402
import tape as tape_format  # noqa: E402


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != make_cases.HEADER:
        raise ValueError(f"{path}: first line is not the generator's header")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def float_receiver(adc, record, speed):
    """Cubic interpolation at the known bit instants and a +-1 slicer."""
    window = adc[record.start_cycle:record.signal_end].astype(float) / tape_format.ADC_SCALE
    step = (1.0 + speed) / 2.0
    bits = np.arange(len(record.coded))
    position = (bits - record.phase) / step
    base = np.floor(position).astype(np.int64)
    f = position - base

    def at(index):
        return window[np.clip(index, 0, len(window) - 1)]

    y = (-f * (f - 1) * (f - 2) / 6 * at(base - 1)
         + (f + 1) * (f - 1) * (f - 2) / 2 * at(base)
         - (f + 1) * f * (f - 2) / 2 * at(base + 1)
         + (f + 1) * f * (f - 1) / 6 * at(base + 2))
    return (np.abs(y) > 1.0).astype(np.int64), y


# CHECKS
def check_receiver(name, directory):
    """The ADC file read by the float receiver gives the stream file."""
    tape = make_cases.CASES[name]()
    words = np.array(read_hex(directory / f"{name}.adc.hex"), dtype=np.int64)
    adc = np.where(words & 0x80, (words & 0xFF) - 256, words & 0xFF)
    gap = words >> 8
    problems = []
    tracks = []
    marks = 0
    for record in tape.tracks:
        if gap[record.start_cycle:record.end_cycle].any() or not gap[record.start_cycle - 1]:
            problems.append(f"track {record.track}: adc_gap does not frame the window")
        clean = model.detected_bits(record)
        bits = float_receiver(adc, record, tape.speed)[0][:len(clean)]
        outside = np.ones(len(bits), dtype=bool)
        for dropout in record.dropouts:
            outside[dropout.start:dropout.start + dropout.length] = False
        wrong = np.nonzero((bits != clean) & outside)[0]
        if len(wrong):
            problems.append(f"track {record.track}: {len(wrong)} bit errors, first at coded bit {wrong[0]}")
        events = model.deframe(bits)
        marks += len(events)
        tracks.append(events)
    stream = model.store_tracks(tracks)
    expected = read_hex(directory / f"{name}.stream.hex")
    if stream != expected:
        index = next((i for i, (a, b) in enumerate(zip(stream, expected)) if a != b), min(len(stream), len(expected)))
        problems.append(f"stream differs from {name}.stream.hex at word {index}")
    meta = read_hex(directory / f"{name}.meta.hex")
    if meta[0] != len(words) or meta[1] != len(expected):
        problems.append("meta counts do not match the files")
    if meta[3] != marks:
        problems.append(f"{marks} sync marks read, meta says {meta[3]}")
    if name == "workload" and meta[5] - meta[4] != 1500 * (meta[6] - 1):
        problems.append(f"sync marks {meta[5] - meta[4]} cycles apart over {meta[6]} blocks")
    return problems


def check_eye():
    """Identity taps at ideal timing leave an open eye with margin."""
    tape = make_cases.workload()
    adc = tape.adc_data()
    record = tape.tracks[0]
    bits, y = float_receiver(adc, record, tape.speed)
    ones = np.abs(y[record.coded == 1]).min()
    zeros = np.abs(y[record.coded == 0]).max()
    print(f"  eye: smallest |y| of a one {ones:.2f}, largest |y| of a zero {zeros:.2f}")
    return [] if ones > 1.25 and zeros < 0.75 else ["eye margin below 0.25 of a PR4 unit"]


def check_rds():
    """The inserted bits keep the running digital sum bounded."""
    recorder = tape_format.Recorder()
    rng = np.random.default_rng(7)
    worst = 0
    for slot in range(40):
        block = tape_format.random_block(rng, slot, 1)
        recorder.block(tape_format.bytes_to_bits(block.tape_bytes()))
        worst = max(worst, abs(recorder.rds))
    print(f"  running digital sum within +-{worst} at group ends")
    return [] if worst <= 26 else [f"running digital sum reached {worst}"]


def check_window_cut(tape, blocks, aborts):
    """A window cut inside a block leaves it open through the gap until the next window aborts it."""
    problems = []
    cuts = [index for index, record in enumerate(tape.tracks) if record.window_cut]
    if not cuts:
        return ["no window of the case ends inside a block"]
    for index in cuts:
        record = tape.tracks[index]
        if index + 1 == len(tape.tracks):
            problems.append(f"track {record.track}: the window cut is not followed by another window")
            continue
        opening = tape.tracks[index + 1].start_cycle
        if not all(blocks[record.end_cycle + model.DRAIN + 8:opening]):
            problems.append(f"track {record.track}: the deframer leaves the cut block before the next window")
        if not any(opening <= cycle < opening + 16 for cycle in aborts):
            problems.append(f"track {record.track}: no block abort as the next window opens")
        if opening - record.end_cycle >= model.DRAIN + 250:
            problems.append(f"track {record.track}: gap of {opening - record.end_cycle} cycles after the cut")
    return problems


def check_chain(name, directory):
    """The chained unit models read the ADC file into the recorded blocks and the case's files."""
    tape = make_cases.CASES[name]()
    words = np.array(read_hex(directory / f"{name}.adc.hex"), dtype=np.int64)
    adc = np.where(words & 0x80, (words & 0xFF) - 256, words & 0xFF)
    strobes = []
    closes = []
    blocks = []
    aborts = []

    def trace(cycle, state, seen, servo, closing):
        strobes.append(state["strobe"])
        blocks.append(seen["in_block"])
        if closing:
            closes.append(cycle)
        if seen["block_abort"]:
            aborts.append(cycle)

    chained = model.run_samples(adc, words >> 8, trace=trace)
    problems = model.schedule_check(tape, chained.tracks, positions=False) + chained.warnings
    if name == "gaps":
        first_gap = tape.tracks[0].end_cycle
        third_gap = tape.tracks[2].end_cycle
        if not strobes[first_gap + 1]:
            problems.append(f"strobe low in cycle {first_gap + 1}, the first with the window closed")
        if third_gap - 2 not in closes:
            problems.append(f"no pilot window closes in cycle {third_gap - 2}")
        problems += check_window_cut(tape, blocks, aborts)
    if chained.stream != read_hex(directory / f"{name}.stream.hex"):
        problems.append(f"chained stream differs from {name}.stream.hex")
    if chained.servo != read_hex(directory / f"{name}.servo.hex"):
        problems.append(f"chained servo values differ from {name}.servo.hex")
    if chained.sync_marks != read_hex(directory / f"{name}.meta.hex")[3]:
        problems.append("chained sync-mark count differs from the meta file")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--chain", action="store_true", help="also run the chained unit models")
    parser.add_argument("--only", nargs="*", default=list(make_cases.CASES), help="cases to check")
    options = parser.parse_args()

    checks = [("eye", check_eye), ("rds", check_rds)]
    for name in options.only:
        checks.append((f"receiver {name}", lambda name=name: check_receiver(name, options.cases)))
    if options.chain:
        for name in options.only:
            checks.append((f"chain {name}", lambda name=name: check_chain(name, options.cases)))

    passed = failed = 0
    for label, check in checks:
        try:
            problems = check()
        except Exception as error:  # a crash is a failure
            problems = [f"{type(error).__name__}: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {label}")
            for line in problems:
                print(f"  {line}")
        else:
            passed += 1
            print(f"PASS {label}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
