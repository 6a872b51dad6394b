#!/usr/bin/env python3
import argparse
import csv
import ctypes
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import detector  # noqa: E402
import frontend  # noqa: E402
import tape as tape_format  # noqa: E402

SMP_HZ = 83.7e6
TAPS = 16
MAIN = TAPS // 2
LEAD_GAP = 64
HEAD_GAP = 1500
TRACKING = 0.5  # largest tracking offset at either end of a track

# An interpolation that issues at edge c with phase mu lies at ADC sample
# c - 20 + mu / 256. The gain stage takes 3 edges to the delay line, the
# products, adders and saturation 4, the main tap sits 8 samples down the
# line, and the Farrow window starts 5 edges before the issue.
INTERPOLATION_DELAY = 20
PHASE_SPAN = (8200, 200)  # cycles before the window closes

# Frequencies in cycles per sample: the peak of the PR4 spectrum, and one
# above the tape's band (0.375), where only noise lies.
BAND_PEAK = 0.125
ABOVE_BAND = 0.45

# BOUNDS, checked at every track end
GAIN_RANGE = (768, 1300)  # above 1,300 the gain stage clips 100-count samples
TAP_LIMIT = 256  # every adapted tap, a quarter of the main tap
CENTROID_LIMIT = 0.5  # samples from the main tap
FREQUENCY_LIMIT = 200  # ppm between the loop's speed and the tape's
PHASE_JITTER_LIMIT = 0.05  # bit, standard deviation at the end of a track
PHASE_SPREAD_LIMIT = 0.10  # bit, between the track ends of the run
SLIP_LIMIT = 4  # strobes away from the bits read in a track
RESIDUAL_LIMIT = 20.0  # rms, against PR4 levels of 256

EXCEEDED = 3
MISMATCH = 2

# Leak settings of the model, which are the RTL's
DESIGN = frontend.FrontEnd(taps=TAPS)

TRACE_FIELDS = ("strobe", "strobe_delayed", "bit_y", "bit_decision", "bit_residual", "window_open",
                "front_enable", "track_end", "mu", "issue", "interp_y", "interp_valid", "eq_sample",
                "sample", "gain")


# KERNEL
class Kernel:
    def __init__(self, path, settings):
        self.lib = ctypes.CDLL(str(path))
        lib = self.lib
        pointer = ctypes.POINTER(ctypes.c_int64)
        lib.front_state_size.restype = ctypes.c_size_t
        lib.front_reset.argtypes = [ctypes.c_void_p] + [ctypes.c_int64] * 10
        lib.front_run.restype = ctypes.c_int64
        lib.front_run.argtypes = [ctypes.c_void_p, pointer, pointer, ctypes.c_int64, ctypes.c_int64, pointer]
        lib.front_snapshot.argtypes = [ctypes.c_void_p, pointer]
        lib.front_snapshot_width.restype = ctypes.c_int64
        lib.front_trace_width.restype = ctypes.c_int64
        lib.front_issues.restype = ctypes.c_int64
        lib.front_issues.argtypes = [ctypes.c_void_p, pointer, pointer, ctypes.c_int64]
        lib.front_clear_statistics.argtypes = [ctypes.c_void_p]
        self.state = ctypes.create_string_buffer(lib.front_state_size())
        lib.front_reset(self.state, TAPS, settings["kp_shift"], settings["ki_shift"], settings["lms_shift"],
                        settings["agc_shift"], 1, 1 if settings["agc_enable"] else 0,
                        settings["leak_shift"], settings["leak_period"], 1 if settings["leak_pair"] else 0)

    @staticmethod
    def pointer(array):
        return array.ctypes.data_as(ctypes.POINTER(ctypes.c_int64))

    def run(self, adc, gap, start, trace=None):
        """Step from adc[start] on; returns the next index, just after a track end or at the end."""
        return self.lib.front_run(self.state, self.pointer(adc), self.pointer(gap), start, len(adc),
                                  None if trace is None else self.pointer(trace))

    def snapshot(self):
        values = np.zeros(self.lib.front_snapshot_width(), dtype=np.int64)
        self.lib.front_snapshot(self.state, self.pointer(values))
        names = ("cycle", "gain", "integrator", "control", "tau", "mu", "strobes", "adapted",
                 "residual_square", "residual_peak", "issues", "taps_count")
        result = {name: int(value) for name, value in zip(names, values)}
        result["taps"] = [int(value) for value in values[len(names):len(names) + TAPS]]
        return result

    def issues(self, count=8192):
        cycles = np.zeros(count, dtype=np.int64)
        phases = np.zeros(count, dtype=np.int64)
        found = self.lib.front_issues(self.state, self.pointer(cycles), self.pointer(phases), count)
        return cycles[:found], phases[:found]

    def clear(self):
        self.lib.front_clear_statistics(self.state)


# TAPE
def track_tape(seed, speed_ppm, index, table):
    """One track of 186 blocks and the head gap after it, with a tape of its own."""
    tape = tape_format.Tape(seed=[seed, speed_ppm + 100000, index], speed_ppm=speed_ppm, pulse_table=table)
    if index == 0:
        tape.add_gap(LEAD_GAP)
    number = index + 1
    blocks = [tape.random_block(slot, number) for slot in range(tape_format.SLOTS)]
    ends = tape.rng.uniform(-TRACKING, TRACKING, 2)
    record = tape.add_track(number, blocks, tracking=(float(ends[0]), float(ends[1])))
    tape.add_gap(HEAD_GAP)
    adc = np.ascontiguousarray(tape.adc_data(), dtype=np.int64)
    gap = np.ascontiguousarray(tape.adc_gap(), dtype=np.int64)
    return tape, record, adc, gap


# MEASURES
def centroid(taps):
    weights = np.abs(np.array(taps, dtype=float))
    return float(np.sum((np.arange(TAPS) - MAIN) * weights) / np.sum(weights))


def response(gain, taps, frequency):
    """G times the equalizer's gain at a frequency in cycles per sample, 1.0 = unity."""
    phasors = np.exp(-2j * np.pi * frequency * np.arange(TAPS))
    return float(gain / 1024.0 * abs(np.sum(np.array(taps) / 1024.0 * phasors)))


def loop_speed_ppm(control):
    """Tape speed that the loop's frequency word tracks; control is added once a bit."""
    return -control / (frontend.NCO_PERIOD + control) * 1e6


def sampling_phase(kernel, base, record, speed):
    """Mean and spread of interpolation instants against the recorded bits, in bits."""
    cycles, phases = kernel.issues()
    local = cycles - base
    chosen = (local >= record.end_cycle - PHASE_SPAN[0]) & (local < record.end_cycle - PHASE_SPAN[1])
    position = local[chosen] - INTERPOLATION_DELAY + phases[chosen] / 256.0 - record.start_cycle
    bit = record.phase + position * (1.0 + speed) / 2.0
    offset = bit - np.round(bit)
    return float(offset.mean()), float(offset.std())


# REFERENCE CHECK
def reference_check(options, settings, table, cycles):
    """Kernel against the Python model, every traced register at every edge."""
    pieces = [track_tape(options.seed, options.speed, index, table) for index in range(2)]
    adc = np.concatenate([piece[2] for piece in pieces])[:cycles]
    gap = np.concatenate([piece[3] for piece in pieces])[:cycles]

    kernel = Kernel(options.kernel, settings)
    width = kernel.lib.front_trace_width()
    trace = np.zeros((len(adc), width), dtype=np.int64)
    index = 0
    while index < len(adc):
        index = kernel.run(adc, gap, index, trace[index:])

    model = frontend.FrontEnd(taps=TAPS, kp_shift=settings["kp_shift"], ki_shift=settings["ki_shift"],
                              lms_shift=settings["lms_shift"], agc_shift=settings["agc_shift"],
                              agc_enable=settings["agc_enable"], leak_shift=settings["leak_shift"],
                              leak_period=settings["leak_period"], leak_pair=settings["leak_pair"])
    chain = detector.Detector()
    state = model.outputs()
    for cycle in range(len(adc)):
        seen = chain.cycle(state["strobe"], state["strobe_delayed"], state["bit_y"], state["bit_decision"],
                           state["window_open"])
        state = model.step(int(adc[cycle]), int(gap[cycle]), seen["signal_lost"])
        row = [state[name] for name in TRACE_FIELDS]
        row += [state["integ"], model.tau, chain.deframer.zero_run] + state["taps"]
        if row != trace[cycle].tolist():
            return f"kernel differs from the model at cycle {cycle}: {trace[cycle].tolist()} against {row}"
    return None


# RTL
def compare_rtl(path, rows):
    lines = Path(path).read_text().split("\n")
    states = [[int(field) for field in line.split()] for line in lines if line.strip()]
    if len(states) != len(rows):
        return f"{len(states)} track ends from the RTL, {len(rows)} from the model"
    for row, state in zip(rows, states):
        expected = [row["cycle"], row["gain"], row["integrator"], row["tau"]] + row["taps"]
        if state != expected:
            return f"track {row['track']}: RTL {state} against model {expected}"
    return None


# BOUNDS
def violations(rows):
    found = []

    def check(row, ok, text):
        if not ok:
            found.append(f"track {row['track']}: {text}")

    for row in rows:
        check(row, GAIN_RANGE[0] <= row["gain"] <= GAIN_RANGE[1],
              f"gain {row['gain']} outside {GAIN_RANGE[0]} to {GAIN_RANGE[1]}")
        adapted = [value for k, value in enumerate(row["taps"]) if k not in (MAIN, MAIN + 1)]
        worst = max(adapted, key=abs)
        check(row, abs(worst) <= TAP_LIMIT, f"tap {worst} beyond +-{TAP_LIMIT}")
        check(row, abs(row["centroid"]) <= CENTROID_LIMIT,
              f"centroid {row['centroid']:+.3f} beyond +-{CENTROID_LIMIT}")
        error = row["loop_error"]
        check(row, abs(error) <= FREQUENCY_LIMIT, f"loop speed {error:+.0f} ppm from the tape")
        check(row, row["phase_sd"] <= PHASE_JITTER_LIMIT,
              f"sampling phase spread {row['phase_sd']:.3f} bit, not locked")
        check(row, abs(row["slip"]) <= SLIP_LIMIT, f"{row['slip']:+d} strobes against the bits read")
        check(row, row["residual_rms"] <= RESIDUAL_LIMIT, f"residual {row['residual_rms']:.1f} rms")
    phases = [row["phase"] for row in rows]
    if rows and max(phases) - min(phases) > PHASE_SPREAD_LIMIT:
        found.append(f"sampling phase moved {max(phases) - min(phases):.3f} bit over the run")
    return found


# OUTPUT
COLUMNS = ["track", "cycle", "gain", "centroid", "band_gain", "upper_gain", "phase", "phase_sd", "loop_ppm",
           "loop_error", "integrator", "control", "tau", "mu", "strobes", "slip", "residual_rms", "residual_peak"]
COLUMNS += [f"tap_{k}" for k in range(TAPS)]
RANGES = [("gain", "d"), ("centroid", "+.3f"), ("band_gain", ".3f"), ("upper_gain", ".3f"), ("phase", "+.4f"),
          ("phase_sd", ".4f"), ("loop_ppm", "+.0f"), ("loop_error", "+.0f"), ("integrator", "d"), ("tau", "d"),
          ("mu", "d"), ("slip", "+d"), ("residual_rms", ".2f"), ("residual_peak", "d")]


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            values = [row[name] for name in COLUMNS if not name.startswith("tap_")] + row["taps"]
            writer.writerow([f"{value:.5f}" if isinstance(value, float) else value for value in values])


def summary_lines(options, settings, rows, seconds, checks, problems):
    leak = (f"leak 1/2^{settings['leak_shift']} every {settings['leak_period']} adapting strobes"
            f"{'' if settings['leak_pair'] else ', outer taps only'}" if settings["leak_shift"] else "no leak")
    cycles = rows[-1]["cycle"] if rows else 0
    lines = [f"{options.name}: tape speed {options.speed:+d} ppm, {len(rows)} tracks, {cycles} cycles "
             f"({cycles / SMP_HZ:.3f} s of tape), lms_shift {settings['lms_shift']}, "
             f"agc_shift {settings['agc_shift']}{'' if settings['agc_enable'] else ' (gain control off)'}, "
             f"{leak}, run time {seconds:.0f} s"]
    lines += checks
    lines.append("quantity        min        max")
    for name, style in RANGES:
        values = [row[name] for row in rows]
        if values:
            lines.append(f"{name:<13} {format(min(values), style):>10} {format(max(values), style):>10}")
    for k in range(TAPS):
        values = [row["taps"][k] for row in rows]
        if values:
            lines.append(f"tap_{k:<9} {min(values):>10d} {max(values):>10d}")
    if problems:
        lines.append(f"FAIL {len(problems)} bounds exceeded, first: {problems[0]}")
    else:
        lines.append("PASS every track end within the bounds")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--speed", type=int, default=0, help="tape speed offset in ppm")
    parser.add_argument("--name", default="nominal")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kernel", type=Path, required=True)
    parser.add_argument("--tracks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=18)
    parser.add_argument("--lms-shift", type=int, default=frontend.LMS_SHIFT)
    parser.add_argument("--agc-shift", type=int, default=frontend.AGC_SHIFT)
    parser.add_argument("--leak-shift", type=int, default=DESIGN.leak_shift, help="0 turns the leak off")
    parser.add_argument("--leak-period", type=int, default=DESIGN.leak_period)
    parser.add_argument("--outer-leak-only", action="store_true")
    parser.add_argument("--gain-frozen", action="store_true", help="gain control off, G stays 1.0")
    parser.add_argument("--check-cycles", type=int, default=400000)
    parser.add_argument("--rtl", type=Path, help="simulator of the RTL front end, fed the same tape")
    options = parser.parse_args()

    settings = {"kp_shift": frontend.KP_SHIFT, "ki_shift": frontend.KI_SHIFT, "lms_shift": options.lms_shift,
                "agc_shift": options.agc_shift, "agc_enable": not options.gain_frozen,
                "leak_shift": options.leak_shift, "leak_period": options.leak_period,
                "leak_pair": DESIGN.leak_pair and not options.outer_leak_only}
    options.out.mkdir(parents=True, exist_ok=True)
    table = tape_format.PulseTable()
    started = time.time()
    checks = []
    status = 0

    # KERNEL AGAINST THE MODEL
    if options.check_cycles:
        problem = reference_check(options, settings, table, options.check_cycles)
        if problem:
            print(f"FAIL {options.name}: {problem}")
            return MISMATCH
        checks.append(f"PASS kernel equals the model at every edge of the first {options.check_cycles} cycles "
                      f"({time.time() - started:.0f} s)")

    # ONE SECOND OF TAPE
    simulator = None
    if options.rtl:
        rtl_log = open(options.out / f"{options.name}.rtl.txt", "w")
        simulator = subprocess.Popen([str(options.rtl)], stdin=subprocess.PIPE, stdout=rtl_log)
    kernel = Kernel(options.kernel, settings)
    rows = []
    base = 0
    for index in range(options.tracks):
        tape, record, adc, gap = track_tape(options.seed, options.speed, index, table)
        if simulator:
            simulator.stdin.write(((gap << 8) | (adc & 0xFF)).astype("<u2").tobytes())
        kernel.clear()
        stop = kernel.run(adc, gap, 0)
        if stop >= len(adc):
            raise RuntimeError(f"track {index + 1}: no track end")
        state = kernel.snapshot()
        phase, phase_sd = sampling_phase(kernel, base, record, tape.speed)
        loop_ppm = loop_speed_ppm(state["integrator"] / 256.0)
        bits = (record.end_cycle - record.start_cycle + frontend.DRAIN) * (1.0 + tape.speed) / 2.0
        rows.append({
            "track": index + 1,
            "cycle": state["cycle"],
            "gain": state["gain"],
            "centroid": centroid(state["taps"]),
            "band_gain": response(state["gain"], state["taps"], BAND_PEAK),
            "upper_gain": response(state["gain"], state["taps"], ABOVE_BAND),
            "phase": phase,
            "phase_sd": phase_sd,
            "loop_ppm": loop_ppm,
            "loop_error": loop_ppm - options.speed,
            "integrator": state["integrator"],
            "control": state["control"],
            "tau": state["tau"],
            "mu": state["mu"],
            "strobes": state["strobes"],
            "slip": state["strobes"] - int(round(bits)),
            "residual_rms": (state["residual_square"] / max(state["adapted"], 1)) ** 0.5,
            "residual_peak": state["residual_peak"],
            "taps": state["taps"],
        })
        if kernel.run(adc, gap, stop) != len(adc):
            raise RuntimeError(f"track {index + 1}: a second track end in the head gap")
        base += len(adc)
        if (index + 1) % 50 == 0:
            print(f"{options.name}: {index + 1} tracks, {time.time() - started:.0f} s", flush=True)

    # RTL AGAINST THE KERNEL
    if simulator:
        simulator.stdin.close()
        if simulator.wait() != 0:
            print(f"FAIL {options.name}: the RTL simulation ended with {simulator.returncode}")
            return MISMATCH
        rtl_log.close()
        problem = compare_rtl(options.out / f"{options.name}.rtl.txt", rows)
        if problem:
            checks.append(f"FAIL RTL differs from the model: {problem}")
            status = MISMATCH
        else:
            checks.append(f"PASS RTL equals the model at all {len(rows)} track ends "
                          "(gain, integrator, NCO phase, every tap)")

    # BOUNDS
    problems = violations(rows)
    write_csv(options.out / f"{options.name}.csv", rows)
    lines = summary_lines(options, settings, rows, time.time() - started, checks, problems)
    (options.out / f"{options.name}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if status:
        return status
    return EXCEEDED if problems else 0


if __name__ == "__main__":
    sys.exit(main())
