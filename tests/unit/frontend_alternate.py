#!/usr/bin/env python3
"""frontend_alternate.py OUTPUT_DIR SEED PHASE PPM

Writes the files of frontend_stream.py for a tape whose window opens at the
first sample, at the sync of six blocks whose data groups and inserted bits
alternate, so the phase check after reset steps the loop. A track of random
blocks follows a head gap.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "repairs"))
sys.path.insert(0, HERE)

import acquire_tape  # noqa: E402
import frontend_stream  # noqa: E402
import tape as tape_format  # noqa: E402
from frontend import FrontEnd  # noqa: E402


def main():
    folder, seed, phase, ppm = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
    tape = tape_format.Tape(seed=seed, speed_ppm=ppm)
    blocks = [acquire_tape.alternating_block(tape, slot, 51) for slot in range(6)]
    tape.add_track(51, blocks, preamble=0, trailer=80, phase=phase, inserted=acquire_tape.continue_alternation)
    tape.add_gap(1500)
    tape.add_track(52, [tape.random_block(slot, 52) for slot in range(2)])
    tape.add_gap(300)

    front = FrontEnd(taps=16)
    steps = 0
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "frontend.stim.hex"), "w") as stim, \
         open(os.path.join(folder, "frontend.expect.hex"), "w") as expect:
        stim.write(frontend_stream.HEADER)
        expect.write(frontend_stream.HEADER)
        for sample, flag in zip(tape.adc_data(), tape.adc_gap()):
            stim.write("%03x\n" % (int(flag) << 8 | (int(sample) & 0xFF)))
            out = front.step(int(sample), int(flag))
            steps += front.phase_step
            expect.write("%072x\n" % frontend_stream.pack(out, 16))
    with open(os.path.join(folder, "frontend.length.hex"), "w") as length:
        length.write(frontend_stream.HEADER)
        length.write("%08x\n" % tape.cycles)
    print("cycles %d phase steps %d" % (tape.cycles, steps))
    if steps == 0:
        sys.exit("no phase step on the tape")


if __name__ == "__main__":
    main()
