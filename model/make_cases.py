#!/usr/bin/env python3
"""Write the test cases of the top-level testbench into tests/cases/.

Every case NAME has four files, read with $readmemh. The first line of each is
a comment naming this script, and every other line holds one hex value.

==================  ===========================================================
file                one line per
==================  ===========================================================
NAME.adc.hex        clk_smp cycle from the end of reset, {adc_gap, adc_data[7:0]}
                    in 3 digits. After the last line adc_gap stays high.
NAME.stream.hex     expected east stream word, {slot[7:0], 2'b00, erasure, last,
                    data[31:0]} in 11 digits, 4,092 words for every track read
NAME.servo.hex      expected servo_track_error value, in the order they appear
NAME.meta.hex       figure, 8 digits, in the order of the table below
==================  ===========================================================

====  ========================================================================
meta  content
====  ========================================================================
0     ADC cycles (lines of NAME.adc.hex)
1     expected stream words
2     expected servo values
3     expected servo_sync_mark pulses
4     ADC cycle of the last sync bit of the first measured block
5     the same for the last measured block
6     measured blocks (every block recorded in the first track)
7     clk_sys cycles to keep running after the ADC stream ends
8     tape speed offset in ppm, two's complement
====  ========================================================================

The cases:

==========  ==================================================================
case        tape
==========  ==================================================================
workload    one full track of 186 blocks (slots 0 to 185) at nominal speed,
            so every bank of the buffer holds data. The tracking offset
            ramps from -0.95 to +0.95 along the track, so the servo values
            run from full negative scale to about +12,600
fast        one track of 20 blocks at +1% tape speed
slow        one track of 20 blocks at -1% tape speed
dip         two tracks of 4 blocks whose 3,000-bit preambles fall to 0.5 and
            0.52 of their level for 1,300 bits from bit 1,400 and 1,100,
            after the sign-decision phase, so that the lock detector steps
            the phase into the tone's false lock and out again before the
            data
dropout     one track of 23 blocks: slots 0 to 9, a parity-failing ID naming
            stored slot 3, an in-parity ID naming slot 200, slot 10, slot 5
            again cut by a dropout, slot 11 cut by a dropout, slots 12 to 19
            with slot 14 lost in a dropout of 700 bits, after which gain and
            taps return to their reset values. Slots 5, 11 and 14 stream as
            erasures and slot 3 keeps its first data
gaps        five tracks (8, 8, 7, 6 and 6 blocks from slot 0) with head gaps.
            The first window closes on a cycle with the strobe high and ends
            with no write pending. A short dropout hides the sync of slot 4
            in the second track, so slot 4 streams as an erasure although the
            first track stored it. The third track's fourth pilot window
            closes two cycles before its head gap, and each of the first
            three tracks ends inside a pilot window. In the fourth track a
            dropout hides the sync of slot 4, and the window closes 60 bits
            into slot 5 while the tape signal goes on through the 480-cycle
            gap, so the deframer is still in slot 5 when the drain ends.
            Slots 4 and 5 stream as erasures, and the next window must abort
            the open block before the fifth track's blocks are found
stalls      three tracks of 4 blocks (slots 0 to 3) back to back with short
            gaps, for sb_ready stalls
==========  ==================================================================

Every block of a case is stored except where the table says otherwise. The
dropout case counts two bad IDs, and no case has an overrun or a lost track
without stalls.

The expected stream assumes sb_ready always high and no reset after the
start. Under stalls the testbench derives its own expectation from the
no-stall stream. The stream is still made of whole tracks of 4,092 words in
order, each equal to the expected track that carries the same track number
(ID1 of its valid slots), except that a slot the write side dropped for an
overrun streams as an erasure with zero data, and a track that ended while the
reader still owned the held copy does not appear at all. OVERRUN_COUNT and
LOST_TRACKS count those events.

In the stalls case (tracks 31, 32 and 33) each track_end comes 256 cycles
after the first adc_gap line of its gap. The next track's four blocks start
about 3,300 to 7,800 clk_smp cycles after it, and that track ends about 10,000
cycles after it. A stall that holds the reader at slot p (0 to 3) drops the
blocks of slots p to 3 that start during it, and one that keeps the held copy
past the next track's end loses that track.

Servo values and the sync-mark count come from the chained unit models, with
the control registers at their reset values. Both routes of the model must
agree on the stream and the sync marks, or the script fails. With --no-chain
the servo file stays empty and the sync marks are counted from the recorded
bits.
"""

import argparse
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gansu_rdc_model as model  # noqa: E402
import tape as tape_format  # noqa: E402

HEADER = "// generated by model/make_cases.py, do not edit"
READ_MARGIN = 256  # clk_sys cycles for the hand-off and the read pipeline
START_GAP = 64
END_GAP = 1024
CUT_BITS = 60  # coded bits of the cut block inside its window
CUT_GAP = 480  # cycles of tape signal with adc_gap high after the cut


# CASES
def workload():
    tape = tape_format.Tape(seed=101)
    tape.add_gap(START_GAP)
    blocks = [tape.random_block(slot, 1) for slot in range(tape_format.SLOTS)]
    tape.add_track(1, blocks, tracking=(-0.95, 0.95))
    tape.add_gap(END_GAP)
    return tape


def speed_case(seed, speed_ppm, tracking):
    tape = tape_format.Tape(seed=seed, speed_ppm=speed_ppm)
    tape.add_gap(START_GAP)
    tape.add_track(1, [tape.random_block(slot, 1) for slot in range(20)], tracking=tracking)
    tape.add_gap(END_GAP)
    return tape


def fast():
    return speed_case(102, 10000, -0.2)


def slow():
    return speed_case(103, -10000, 0.4)


def dropout():
    tape = tape_format.Tape(seed=104)
    tape.add_gap(START_GAP)
    track = 9
    blocks = [tape.random_block(slot, track) for slot in range(10)]
    bad_parity = tape.random_block(3, track)
    bad_parity.idp ^= 0x10
    blocks.append(bad_parity)
    blocks.append(tape.random_block(200, track))
    blocks.append(tape.random_block(10, track))
    blocks.append(tape.random_block(5, track))
    blocks.append(tape.random_block(11, track))
    blocks += [tape.random_block(slot, track) for slot in range(12, 20)]
    preamble = 1500
    first = [preamble + index * tape_format.CODED_BITS for index in range(len(blocks))]
    # The third dropout hides slot 14 and outlasts 512 strobes of signal loss, so gain
    # and taps return to their reset values before slots 15 to 19 are read.
    cuts = [tape_format.Dropout(start=first[13] + 300, length=160),
            tape_format.Dropout(start=first[14] + 420, length=120),
            tape_format.Dropout(start=first[17], length=700)]
    tape.add_track(track, blocks, tracking=-0.1, preamble=preamble, dropouts=cuts)
    tape.add_gap(END_GAP)
    return tape


def gaps(first_window=None, third_window=None):
    tape = tape_format.Tape(seed=105)
    tape.add_gap(START_GAP)
    tape.add_track(21, [tape.random_block(slot, 21) for slot in range(8)], tracking=0.3,
                   trailer=320, window_cycles=first_window)
    tape.add_gap(1500)
    preamble = 1500
    hidden = tape_format.Dropout(start=preamble + 4 * tape_format.CODED_BITS + 1, length=24)
    tape.add_track(22, [tape.random_block(slot, 22) for slot in range(8)], tracking=0.0,
                   preamble=preamble, dropouts=[hidden])
    tape.add_gap(1200)
    tape.add_track(23, [tape.random_block(slot, 23) for slot in range(7)], tracking=-0.3,
                   trailer=900, window_cycles=third_window)
    tape.add_gap(1200)

    # The window closes CUT_BITS into slot 5 while the head reads on, so the
    # deframer is still in that block when the drain ends and must abort it
    # when the next window opens. The gap stays under 506 cycles because the
    # testbench reads the status in a longer gap and expects no open block.
    # Slot 4's sync is hidden so that no block is open 100 cycles before
    # the cut, where the status is read as well.
    hidden = tape_format.Dropout(start=preamble + 4 * tape_format.CODED_BITS + 1, length=24)
    cut_bit = preamble + 5 * tape_format.CODED_BITS + CUT_BITS
    tape.add_track(24, [tape.random_block(slot, 24) for slot in range(6)], tracking=(0.5, -0.5),
                   preamble=preamble, dropouts=[hidden], window_cycles=2 * cut_bit, read_on=CUT_GAP)
    tape.add_track(25, [tape.random_block(slot, 25) for slot in range(6)], tracking=0.2)
    tape.add_gap(END_GAP)
    return tape


def arranged_gaps():
    """Close the first window on a strobe-high cycle and a pilot window two cycles before the third gap.

    The window lengths come from the chained models.
    """
    strobes = []
    model.run_chain(gaps(), trace=lambda cycle, state, seen, servo, closing: strobes.append(state["strobe"]))
    first = gaps().tracks[0]
    shortest = first.end_cycle - first.start_cycle - 24
    first_window = next(length for length in range(shortest, shortest + 8)
                        if strobes[first.start_cycle + length + 1])

    closes = []
    model.run_chain(gaps(first_window),
                    trace=lambda cycle, state, seen, servo, closing: closing and closes.append(cycle))
    last = gaps(first_window).tracks[2]
    fourth = [cycle for cycle in closes if cycle > last.start_cycle][3]
    return gaps(first_window, fourth + 2 - last.start_cycle)


def dip():
    # Each preamble falls to about half its level for 1,300 bits after the sign-decision
    # phase, so the lock detector steps the phase into the tone's false lock and out again.
    tape = tape_format.Tape(seed=107)
    tape.add_gap(START_GAP)
    for track, start, depth in ((41, 1400, 0.5), (42, 1100, 0.52)):
        half = tape_format.Dropout(start=start, length=1300, depth=depth)
        tape.add_track(track, [tape.random_block(slot, track) for slot in range(4)], tracking=0.2,
                       preamble=3000, dropouts=[half])
        tape.add_gap(1500)
    tape.add_gap(END_GAP)
    return tape


def stalls():
    tape = tape_format.Tape(seed=106)
    tape.add_gap(START_GAP)
    for track in (31, 32, 33):
        tape.add_track(track, [tape.random_block(slot, track) for slot in range(4)], tracking=0.1)
        tape.add_gap(400 if track != 33 else END_GAP)
    return tape


CASES = {
    "workload": workload,
    "fast": fast,
    "slow": slow,
    "dip": dip,
    "dropout": dropout,
    "gaps": arranged_gaps,
    "stalls": stalls,
}


# READ-OUT TIME
DRAIN_EDGES = model.DRAIN + 8
SLOT_WORDS = model.SLOTS * model.WORDS


def read_out_cycles(tape):
    """clk_sys cycles after the ADC stream until the last track has streamed."""
    finish = 0.0
    for record in tape.tracks:
        track_end = (record.end_cycle + DRAIN_EDGES) * model.SMP_PERIOD
        finish = max(finish, track_end) + (SLOT_WORDS + READ_MARGIN) * model.SYS_PERIOD
    remaining = finish - tape.cycles * model.SMP_PERIOD
    return max(READ_MARGIN, math.ceil(remaining / model.SYS_PERIOD))


# FILES
def write_hex(path, values, digits):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for value in values:
            out.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(directory, name, tape, expected):
    measured = tape.tracks[0].blocks
    adc = [int(value) for value in tape.adc_words()]
    meta = [
        len(adc),
        len(expected.stream),
        len(expected.servo),
        expected.sync_marks,
        measured[0].sync_cycle,
        measured[-1].sync_cycle,
        len(measured),
        read_out_cycles(tape),
        tape.speed_ppm,
    ]
    write_hex(directory / f"{name}.adc.hex", adc, 3)
    write_hex(directory / f"{name}.stream.hex", expected.stream, 11)
    write_hex(directory / f"{name}.servo.hex", expected.servo, 4)
    write_hex(directory / f"{name}.meta.hex", meta, 8)
    return meta


def build(name, use_chain):
    tape = CASES[name]()
    expected = model.expect_from_tape(tape)
    problems = model.schedule_check(tape, expected.tracks)
    if problems:
        raise SystemExit(f"{name}: recorded blocks do not read back:\n  " + "\n  ".join(problems))
    if use_chain:
        chained = model.run_chain(tape)
        differences = model.compare(expected, chained) + chained.warnings
        if differences:
            print(f"{name}: chained models disagree with the recorded blocks:")
            for line in differences:
                print("  " + line)
            return tape, chained, False
        expected = chained
    return tape, expected, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--no-chain", action="store_true", help="expect from the recorded bits only")
    options = parser.parse_args()

    options.output.mkdir(parents=True, exist_ok=True)
    status = 0
    for name in options.cases:
        start = time.time()
        tape, expected, agreed = build(name, not options.no_chain)
        meta = write_case(options.output, name, tape, expected)
        counters = " ".join(f"{key} {value}" for key, value in expected.counters.items())
        print(f"{name}: {meta[0]} cycles, {meta[1]} words, {meta[2]} servo values, "
              f"{meta[3]} sync marks, {counters}, expected from {expected.source}, {time.time() - start:.1f} s")
        if not agreed:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
