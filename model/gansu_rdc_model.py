"""Port-level reference model of Gansu-RDC.

Two routes give the expected east stream, servo errors and sync-mark count of
a tape:

- expect_from_tape() reads the recorded coded bits back with ideal timing
  (dropouts read as zeros) through the deframer's rules and stores the blocks
  by the buffer's rules. Where the head reads on after the window closes,
  the bits read until the drain ends are kept and the block still open
  then is aborted.
- run_chain() feeds the ADC stream cycle by cycle through the bit-accurate
  unit models: front end, detector and deframer, buffer write, and pilot.

compare() reports where the two disagree. The read-out side depends only on
the stored map and data, so the stream is the tracks' read-outs in order, 186
slots of 22 words each.
"""

from dataclasses import dataclass, field

import numpy as np

import tape as tape_format
import detector
import frontend
import pilot
from buffer import SyncBlockBuffer

DRAIN = 256
LOSS_BITS = 32
DETECTOR_BITS = 87  # coded bits from the ADC to the deframer
CUT_MARGIN = 32  # coded bits between a drain end and the nearest block boundary
SLOTS = tape_format.SLOTS
WORDS = tape_format.STORED_WORDS
SYNC_BITS = 16
SYNC_ZEROS = (tape_format.SYNC & -tape_format.SYNC).bit_length() - 1  # zeros that end the pattern


@dataclass
class BlockEvent:
    """A block as the deframer reports it."""
    sync_bit: int  # index of the last sync bit (ideal route) or cycle (chain)
    slot: int
    id_ok: bool
    complete: bool
    words: list


@dataclass
class Expected:
    stream: list = field(default_factory=list)  # {slot, 00, erasure, last, data}
    servo: list = field(default_factory=list)
    sync_marks: int = 0
    tracks: list = field(default_factory=list)  # per track: list of BlockEvent
    source: str = ""
    warnings: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


# DEFRAMER RULES ON KNOWN BITS
def read_bits(record):
    """Coded bits of a track that reach the deframer.

    A window that ends inside a block leaves the bits that reach the
    deframer before the drain ends. That point must fall well inside the cut
    block, clear of its sync and its end, because the detector's delay is
    only known to a few bits.
    """
    if not record.window_cut:
        return len(record.coded)
    if record.signal_end < record.end_cycle + DRAIN:
        raise ValueError(f"track {record.track}: the signal stops before the drain ends")
    last = record.cycle_bit(record.end_cycle + DRAIN) - DETECTOR_BITS
    entry = record.blocks[-1]
    if not entry.first_bit + tape_format.SYNC_END_BIT + CUT_MARGIN <= last <= entry.first_bit + tape_format.CODED_BITS - CUT_MARGIN:
        raise ValueError(f"track {record.track}: the deframer stops {last - entry.first_bit} bits into slot {entry.block.slot}")
    return last + 1


def detected_bits(record):
    """Coded bits of a window as an ideal detector sees them."""
    bits = record.coded[:read_bits(record)].copy()
    for dropout in record.dropouts:
        low = int(np.ceil(dropout.start + tape_format.DROPOUT_RAMP))
        high = int(dropout.start + dropout.length - tape_format.DROPOUT_RAMP)
        bits[max(low, 0):max(high, 0)] = 0
    return bits


def deframe(bits):
    """Blocks found in a coded bit stream by the sync search and the loss rule.

    The loss rule counts zero bits from the zeros that end the sync pattern,
    and a block is aborted when the 32nd zero is one of its own bits. The
    deframer counts tentative decisions and delays the loss by the detector's
    latency, which gives the same rule.
    """
    pattern = [(tape_format.SYNC >> (15 - i)) & 1 for i in range(SYNC_BITS)]
    events = []
    shift = 0
    mask = (1 << SYNC_BITS) - 1
    k = 0
    count = len(bits)
    while k < count:
        shift = ((shift << 1) | int(bits[k])) & mask
        if k >= SYNC_BITS - 1 and shift == tape_format.SYNC:
            first = k - SYNC_BITS  # the inserted bit before the sync pattern
            body = bits[k + 1:first + tape_format.CODED_BITS]
            zeros = SYNC_ZEROS
            aborted_at = None
            for offset, bit in enumerate(body):
                zeros = zeros + 1 if bit == 0 else 0
                if zeros >= LOSS_BITS:
                    aborted_at = k + 1 + offset
                    break
            full = np.concatenate(([0], pattern, body))
            complete = aborted_at is None and len(full) == tape_format.CODED_BITS
            if len(full) < tape_format.CODED_BITS:
                full = np.concatenate((full, np.zeros(tape_format.CODED_BITS - len(full), dtype=np.int64)))
            raw = tape_format.decode_block(full)
            stored = raw[2:2 + tape_format.STORED_BYTES]
            id0, id1, idp = stored[0], stored[1], stored[2]
            words = [int.from_bytes(stored[4 * i:4 * i + 4], "big") for i in range(WORDS)]
            id_ok = idp == tape_format.id_parity(id0, id1) and id0 < SLOTS
            events.append(BlockEvent(sync_bit=k, slot=id0, id_ok=id_ok, complete=complete, words=words))
            k = aborted_at + 1 if aborted_at is not None else first + tape_format.CODED_BITS
            shift = 0
            continue
        k += 1
    return events


# BUFFER RULES
def store_tracks(tracks):
    """Stream of tracks of deframer events, each read out before the next ends."""
    buffer = SyncBlockBuffer()
    stream = []
    for events in tracks:
        for event in events:
            buffer.block(event.slot, event.id_ok, event.words, event.complete)
        buffer.track_end()
        stream += [word.packed() for word in buffer.read_track()]
        buffer.acknowledge()
    return stream


def expect_from_tape(tape):
    """Expectation from the recorded bits, without servo values."""
    expected = Expected(source="tape")
    for record in tape.tracks:
        events = deframe(detected_bits(record))
        expected.tracks.append(events)
        expected.sync_marks += len(events)
    expected.stream = store_tracks(expected.tracks)
    return expected


def schedule_check(tape, tracks, positions=True):
    """Problems where the blocks read back differ from what the tape recorded.

    positions compares the sync bit of each block too, which only the
    read-back from recorded bits gives.
    """
    problems = []
    if len(tracks) != len(tape.tracks):
        return [f"{len(tape.tracks)} tracks recorded, {len(tracks)} read"]
    for record, events in zip(tape.tracks, tracks):
        recorded = [entry for entry in record.blocks if not entry.sync_lost]
        if len(recorded) != len(events):
            problems.append(f"track {record.track}: {len(recorded)} blocks recorded, {len(events)} found")
            continue
        for entry, event in zip(recorded, events):
            block = entry.block
            where = f"track {record.track} slot {block.slot}"
            if positions and event.sync_bit != entry.first_bit + tape_format.SYNC_END_BIT:
                problems.append(f"{where}: sync at bit {event.sync_bit}")
            if event.slot != block.id0:
                problems.append(f"{where}: read as slot {event.slot}")
            if event.complete == entry.cut:
                problems.append(f"{where}: cut {entry.cut}, complete {event.complete}")
            if event.complete and event.words != block.stored_words():
                problems.append(f"{where}: data differ")
    return problems


def compare(first, second, limit=10):
    """Lines that describe where two expectations disagree; empty if they agree."""
    lines = []
    if len(first.stream) != len(second.stream):
        lines.append(f"stream length {len(first.stream)} ({first.source}) against {len(second.stream)} ({second.source})")
    for index, (a, b) in enumerate(zip(first.stream, second.stream)):
        if a != b:
            lines.append(f"stream word {index}: {a:011x} ({first.source}) against {b:011x} ({second.source})")
            if len(lines) >= limit:
                break
    if first.sync_marks != second.sync_marks:
        lines.append(f"sync marks {first.sync_marks} ({first.source}) against {second.sync_marks} ({second.source})")
    return lines


# CHAINED UNIT MODELS
SMP_PERIOD = 11.947
SYS_PERIOD = 18.518
HANDOFF_SYS = 8  # clk_sys cycles from track_end to the first word on offer
TIMING_MARGIN = 64  # clk_sys cycles that a case keeps from every reader event

# Control register reset values: the front end's own, and PILOT_SHIFT 0x10
TAPS = 16

REGISTERS = {
    "kp_shift": frontend.KP_SHIFT,
    "ki_shift": frontend.KI_SHIFT,
    "lms_shift": frontend.LMS_SHIFT,
    "agc_shift": frontend.AGC_SHIFT,
    "pilot_shift": 0x05,
}


class Reader:
    """Read-out of held tracks without sb_ready stalls, in clk_sys time.

    The reader streams one word per clk_sys cycle from HANDOFF_SYS cycles
    after track_end. Its position and the release of the held copy are
    estimates, so every block start and track end must keep TIMING_MARGIN
    clk_sys cycles from a position step that would change its outcome.
    """

    def __init__(self):
        self.start = None
        self.warnings = []

    def elapsed(self, cycle):
        return cycle * SMP_PERIOD / SYS_PERIOD - self.start

    def track_end(self, cycle):
        self.start = cycle * SMP_PERIOD / SYS_PERIOD + HANDOFF_SYS

    def released(self, cycle, judged=False):
        if self.start is None:
            return True
        left = self.elapsed(cycle) - SLOTS * WORDS
        if judged and abs(left) < TIMING_MARGIN:
            self.warnings.append(f"cycle {cycle}: track end {left:.0f} clk_sys cycles from the release of the held copy")
        return left > 0

    def position(self, cycle, slot):
        elapsed = self.elapsed(cycle)
        boundary = elapsed - (slot + 1) * WORDS
        if abs(boundary) < TIMING_MARGIN:
            self.warnings.append(f"cycle {cycle}: reader {boundary:.0f} clk_sys cycles from slot {slot}")
        return max(0, min(SLOTS, int(elapsed // WORDS)))


def run_chain(tape, registers=None, trace=None):
    return run_samples(tape.adc_data(), tape.adc_gap(), registers, trace)


def run_samples(adc, gap, registers=None, trace=None):
    """Feed an ADC stream through the unit models, one clk_smp cycle a step."""
    settings = dict(REGISTERS, **(registers or {}))
    front = frontend.FrontEnd(taps=TAPS, kp_shift=settings["kp_shift"], ki_shift=settings["ki_shift"],
                              lms_shift=settings["lms_shift"], agc_shift=settings["agc_shift"])
    chain_detector = detector.Detector()
    chain_pilot = pilot.Pilot()
    buffer = SyncBlockBuffer()
    reader = Reader()
    expected = Expected(source="chain")
    events = []
    current = None

    adc = [int(value) for value in adc]
    gap = [int(value) for value in gap]
    state = front.outputs()
    for cycle in range(len(adc)):
        closing = chain_pilot.close_pending and state["strobe_delayed"]
        seen = chain_detector.cycle(state["strobe"], state["strobe_delayed"], state["bit_y"],
                                    state["bit_decision"], state["window_open"], state["locked"])
        servo = chain_pilot.cycle(state["strobe"], state["strobe_delayed"], state["bit_residual"],
                                  state["window_open"], settings["pilot_shift"], seen["sync_mark"])
        if servo["servo_error_valid"]:
            expected.servo.append(servo["servo_track_error"])
        expected.sync_marks += servo["servo_sync_mark"]
        if trace is not None:
            trace(cycle, state, seen, servo, closing)

        if buffer.held_stream is not None and reader.released(cycle):
            buffer.acknowledge()
        if seen["block_start"]:
            position = reader.position(cycle, seen["slot"]) if buffer.held_stream is not None else None
            buffer.block_start(seen["slot"], seen["id_ok"], position)
            current = BlockEvent(sync_bit=cycle, slot=seen["slot"], id_ok=bool(seen["id_ok"]),
                                 complete=False, words=[])
            events.append(current)
        if seen["word_ready"]:
            buffer.word(seen["word_index"], seen["word"])
            if current is not None:
                current.words.append(seen["word"] & 0xFFFFFFFF)
        if seen["block_done"]:
            buffer.block_done()
            if current is not None:
                current.complete = True
            current = None
        if seen["block_abort"]:
            buffer.block_abort()
            current = None
        if state["track_end"]:
            reader.released(cycle, judged=True)
            if buffer.track_end() == "moved":
                expected.stream += [word.packed() for word in buffer.read_track()]
                reader.track_end(cycle)
            else:
                expected.warnings.append(f"cycle {cycle}: track lost")
            expected.tracks.append(events)
            events = []
            current = None

        state = front.step(adc[cycle], gap[cycle], seen["signal_lost"], seen["sync_mark"])

    expected.warnings += reader.warnings
    expected.counters = {
        "bad_id": buffer.bad_id_count,
        "overrun": buffer.overrun_count,
        "lost_tracks": buffer.lost_tracks,
        "tracks_read": buffer.tracks_read + (buffer.held_stream is not None),
    }
    if events:
        expected.warnings.append(f"{len(events)} blocks after the last track end")
    return expected
