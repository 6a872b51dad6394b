#!/usr/bin/env python3
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from detector import Detector, SYNC_PATTERN  # noqa: E402
from pilot import Pilot  # noqa: E402

DRAIN_CYCLES = 256
PILOT_PERIODS = (90.0, 60.0)
NORMAL = {"noise": 14.0, "pilots": ((16.0, 10.0), (16.0, 10.0), (10.0, 16.0), (12.0, 12.0)),
          "shifts": (5, 7, 5, 5)}
STRESS = {"noise": 45.0, "pilots": ((150.0, 40.0), (40.0, 150.0), (90.0, 0.0), (0.0, 300.0)),
          "shifts": (0, 12, 31, 3)}


def block_bits(slot, track, parity_error, rng):
    """720 data bits of one sync block, MSB first."""
    parity = slot ^ track ^ (0x10 if parity_error else 0)
    payload = [SYNC_PATTERN >> 8, SYNC_PATTERN & 0xFF, slot, track, parity]
    payload += [rng.randrange(256) for _ in range(85)]
    bits = []
    for byte in payload:
        bits += [(byte >> (7 - i)) & 1 for i in range(8)]
    return payload[2:], bits


class Tape:
    """Precoder and 24/25 encoder with the running-sum choice of the inserted bit."""

    def __init__(self):
        self.levels = [1, 1]
        self.running_sum = 0

    def write(self, coded):
        samples = []
        for bit in coded:
            level = self.levels[-2] * (-1 if bit else 1)
            samples.append(level - self.levels[-2])
            self.levels.append(level)
            self.running_sum += level
        return samples

    def sum_after(self, coded):
        levels = list(self.levels[-2:])
        total = self.running_sum
        for bit in coded:
            level = levels[-2] * (-1 if bit else 1)
            levels.append(level)
            total += level
        return abs(total)

    def encode(self, data_bits):
        samples = []
        for group in range(30):
            bits = data_bits[24 * group:24 * group + 24]
            choice = min((0, 1), key=lambda b: self.sum_after([b] + bits))
            samples += self.write([choice] + bits)
        return samples


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


class Stream:
    """Cycle schedule: strobes with a spacing pattern, read window and drain."""

    def __init__(self, rng, settings):
        self.rng = rng
        self.settings = settings
        self.cycles = []
        self.bit_index = 0
        self.spacing_mode = 2
        self.pilots = settings["pilots"][0]

    def spacing(self):
        if self.spacing_mode == 0:
            return self.rng.choice((1, 2, 3))
        return self.spacing_mode

    def pilot(self):
        k = self.bit_index
        value = 0.0
        for amplitude, period in zip(self.pilots, PILOT_PERIODS):
            value += amplitude * math.sin(2 * math.pi * k / period + 0.3)
        return value

    def strobe_bit(self, level, window_open, shift):
        y = saturate(int(round(128 * level + self.rng.gauss(0, self.settings["noise"]) + self.pilot())), 10)
        decision = 1 if y >= 128 else (-1 if y <= -128 else 0)
        residual = saturate(y - 256 * decision, 10)
        gap = self.spacing()
        for index in range(gap):
            strobe = 1 if index == gap - 1 else 0
            self.cycles.append((strobe, window_open, y if strobe else 0,
                                decision if strobe else 0,
                                residual if strobe else 0, shift))
        self.bit_index += 1

    def idle(self, count, shift):
        for _ in range(count):
            self.cycles.append((0, 0, 0, 0, 0, shift))


def build(seed, settings):
    rng = random.Random(seed)
    stream = Stream(rng, settings)
    tape = Tape()
    written = []
    shift = settings["shifts"][0]

    tracks = [
        {"mode": 2, "blocks": 12, "bad": {3: "parity", 5: "range"}, "dropout": 8},
        {"mode": 1, "blocks": 10, "bad": {}, "dropout": None},
        {"mode": 3, "blocks": 8, "bad": {2: "parity"}, "dropout": None},
        {"mode": 0, "blocks": 12, "bad": {}, "dropout": 6},
    ]
    for track_number, track in enumerate(tracks):
        stream.spacing_mode = track["mode"]
        stream.pilots = settings["pilots"][track_number]
        for _ in range(300):
            for sample in tape.write([1]):
                stream.strobe_bit(sample, 1, shift)
        for block in range(track["blocks"]):
            slot = (track_number * 37 + block * 11) % 186
            kind = track["bad"].get(block)
            if kind == "range":
                slot = 200
            stored, bits = block_bits(slot, track_number, kind == "parity", rng)
            samples = tape.encode(bits)
            dropped = track["dropout"] == block
            if dropped:
                for position in range(300, 420):
                    samples[position] = 0
            for sample in samples:
                stream.strobe_bit(sample, 1, shift)
            written.append({"stored": stored, "kind": kind, "dropped": dropped})
            if block == 4:
                shift = settings["shifts"][track_number]
        cut_stored, bits = block_bits(100 + track_number, track_number, False, rng)
        samples = tape.encode(bits)
        for sample in samples[:400]:
            stream.strobe_bit(sample, 1, shift)
        written.append({"stored": cut_stored, "kind": None, "dropped": True})
        drain_end = len(stream.cycles) + DRAIN_CYCLES
        while len(stream.cycles) < drain_end:
            stream.strobe_bit(0, 0, shift)
        stream.idle(600 + 97 * track_number, shift)
    return stream.cycles, written


def run_models(cycles):
    detector = Detector()
    pilot = Pilot()
    outputs = []
    strobe_delayed = 0
    for strobe, window_open, y, decision, residual, shift in cycles:
        found = detector.cycle(strobe, strobe_delayed, y, decision, window_open)
        servo = pilot.cycle(strobe, strobe_delayed, residual, window_open, shift,
                            found["sync_mark"])
        found.update(servo)
        outputs.append((strobe_delayed, found))
        strobe_delayed = strobe
    return outputs


def check_blocks(outputs, written):
    """Compare the blocks the models delivered with the blocks written."""
    finished = []
    current = None
    for _, found in outputs:
        if found["block_start"]:
            current = {"slot": found["slot"], "id_ok": found["id_ok"], "words": []}
        if found["word_ready"] and current is not None:
            assert found["word_index"] == len(current["words"]), "word order"
            current["words"].append(found["word"])
        if found["block_done"]:
            finished.append(("done", current))
            current = None
        if found["block_abort"]:
            finished.append(("abort", current))
            current = None
    errors = 0
    if len(finished) != len(written):
        print(f"FAIL {len(finished)} blocks ended, {len(written)} written")
        return 1
    for (how, block), expected in zip(finished, written):
        if expected["dropped"]:
            if how != "abort":
                print("FAIL a cut block was not aborted")
                errors += 1
            continue
        stored = bytes(expected["stored"])
        data = b"".join(word.to_bytes(4, "big") for word in block["words"])
        good_id = expected["kind"] is None
        if how != "done" or data != stored or block["id_ok"] != good_id or block["slot"] != stored[0]:
            print(f"FAIL block slot {stored[0]} ended {how}, id_ok {block['id_ok']}")
            errors += 1
    return errors


def pack_inputs(cycle, strobe_delayed):
    strobe, window_open, y, decision, residual, shift = cycle
    value = strobe
    value = (value << 1) | strobe_delayed
    value = (value << 1) | window_open
    value = (value << 2) | (decision & 3)
    value = (value << 10) | (y & 0x3FF)
    value = (value << 10) | (residual & 0x3FF)
    value = (value << 5) | shift
    return value


EXPECT_FIELDS = (
    ("detected_bit", 1), ("detected_valid", 1), ("sync_mark", 1), ("block_start", 1),
    ("slot", 8), ("id_ok", 1), ("word", 32), ("word_index", 5), ("word_ready", 1),
    ("block_done", 1), ("block_abort", 1), ("in_block", 1), ("signal_lost", 1),
    ("servo_track_error", 16), ("servo_error_valid", 1), ("servo_sync_mark", 1),
)


def pack_outputs(found):
    value = 0
    for name, width in EXPECT_FIELDS:
        value = (value << width) | (found[name] & ((1 << width) - 1))
    return value


# The stress stream has heavy noise, pilots that saturate the correlator
# magnitudes and output shifts from 0 to 31. It serves the bit-exact
# comparison only, so its blocks are not checked against the tape.
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: detector_stream.py OUTPUT_DIR [SEED [stress]]")
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    stress = len(sys.argv) > 3 and sys.argv[3] == "stress"
    cycles, written = build(seed, STRESS if stress else NORMAL)
    started = time.time()
    outputs = run_models(cycles)
    elapsed = time.time() - started
    print(f"models: {len(cycles)} cycles in {elapsed:.1f} s")

    counts = {}
    for _, found in outputs:
        for name in ("sync_mark", "block_start", "word_ready", "block_done",
                     "block_abort", "servo_error_valid", "servo_sync_mark"):
            counts[name] = counts.get(name, 0) + found[name]
    print(" ".join(f"{name}={count}" for name, count in counts.items()))
    bad_ids = sum(1 for _, found in outputs if found["block_start"] and not found["id_ok"])
    print(f"bad_id={bad_ids}")
    servo = [found["servo_track_error"] for _, found in outputs if found["servo_error_valid"]]
    print("servo values: " + " ".join(str(v - 65536 if v > 32767 else v) for v in servo))

    errors = 0 if stress else check_blocks(outputs, written)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write("// generated by tests/unit/detector_stream.py, do not edit\n")
        for cycle, (strobe_delayed, _) in zip(cycles, outputs):
            handle.write(f"{pack_inputs(cycle, strobe_delayed):08x}\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write("// generated by tests/unit/detector_stream.py, do not edit\n")
        for _, found in outputs:
            handle.write(f"{pack_outputs(found):019x}\n")
    with open(os.path.join(folder, "length.hex"), "w") as handle:
        handle.write("// generated by tests/unit/detector_stream.py, do not edit\n")
        handle.write(f"{len(cycles):08x}\n")
    if errors:
        print(f"FAIL {errors} blocks decoded wrongly by the models")
        sys.exit(1)
    if not stress:
        print("PASS models decode every written block")


if __name__ == "__main__":
    main()
