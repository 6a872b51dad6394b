"""Tape signal generator for the Gansu-RDC read channel.

A Tape collects head gaps and recorded tracks into one ADC stream, one sample
per clk_smp cycle from the end of reset, and keeps the schedule of what it
wrote: for every block its slot, ID bytes, stored bytes, whether a dropout cut
it, and the cycle at which its sync pattern ends.

Signal chain of one track:

- coded bits: a preamble of all ones, then 750 coded bits per sync block, then
  a trailer of all ones. A 24/25 group is one inserted bit and 24 data bits.
  The inserted bit is the one that leaves the smaller running digital sum of
  the written NRZ levels at the end of the group (zero on a tie).
- precoding a_k = a_{k-2} xor b_k, written level 2a - 1.
- read signal y(u) = sum_k (A_k - A_{k-2}) h(u - k), u in bits, with h a
  raised-cosine Nyquist pulse (roll-off 0.5) plus a post-cursor and a
  pre-cursor of one bit. The extra cursors make identity equalizer taps
  leave residual ISI without closing the eye.
- pilots f1 = 1/90 and f2 = 1/60 cycles per bit, recorded with the track, so
  they follow the tape speed. A positive tracking offset raises f1 and lowers
  f2 by the same fraction. The offset can be fixed or ramp linearly from the
  start of the track to its end.
- dropouts scale data and pilots together to a small residue with short ramps.
- white noise, then ADC scale (PR4 level +2 is 64 counts), rounding and
  clipping to +-127.

The preamble and trailer are all coded ones, so the PR4 samples repeat
+2 +2 -2 -2, a tone at a quarter of the bit rate with every bit sample at a
full level. In the front-end model the timing loop locks to it within the
1,500 bits from reset, at nominal speed and at +-1%. A repeated 1100 pattern was tried as well and
locked more slowly, because its timing-error slope is about a fifth as steep.

Sampling: sample n of a window is taken at u = phase + n * (1 + speed) / 2.
"""

from dataclasses import dataclass, field

import numpy as np

# FORMAT
SYNC = 0xE3B4
SLOTS = 186
DATA_BYTES = 85
BLOCK_BYTES = 90
STORED_BYTES = 88
STORED_WORDS = 22
GROUPS = 30
GROUP_BITS = 24
CODED_BITS = GROUPS * (GROUP_BITS + 1)
SYNC_END_BIT = 16  # coded bit of a block that carries the last sync bit

# SIGNAL
ADC_SCALE = 32.0  # counts per PR4 unit
ADC_LIMIT = 127
PULSE_SPAN = 10
ROLL_OFF = 0.5
POST_CURSOR = 0.10
PRE_CURSOR = 0.05
PILOT_F1 = 1.0 / 90.0
PILOT_F2 = 1.0 / 60.0
DROPOUT_RAMP = 6.0  # bits


def id_parity(id0, id1):
    return (id0 ^ id1) & 0xFF


@dataclass
class Block:
    """One sync block as recorded: ID bytes may be made bad on purpose."""
    slot: int
    track: int
    data: bytes
    id0: int = None
    id1: int = None
    idp: int = None

    def __post_init__(self):
        if self.id0 is None:
            self.id0 = self.slot
        if self.id1 is None:
            self.id1 = self.track & 0xFF
        if self.idp is None:
            self.idp = id_parity(self.id0, self.id1)

    @property
    def id_ok(self):
        return self.idp == id_parity(self.id0, self.id1) and self.id0 < SLOTS

    def stored_bytes(self):
        return bytes([self.id0, self.id1, self.idp]) + bytes(self.data)

    def tape_bytes(self):
        return bytes([SYNC >> 8, SYNC & 0xFF]) + self.stored_bytes()

    def stored_words(self):
        raw = self.stored_bytes()
        return [int.from_bytes(raw[4 * i:4 * i + 4], "big") for i in range(STORED_WORDS)]


def random_block(rng, slot, track):
    return Block(slot=slot, track=track, data=rng.integers(0, 256, DATA_BYTES, dtype=np.uint8).tobytes())


def bytes_to_bits(raw):
    return np.unpackbits(np.frombuffer(bytes(raw), dtype=np.uint8))


def bits_to_bytes(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8)).tobytes()


class Recorder:
    """24/25 coder and precoder with its running state across a track."""

    def __init__(self, inserted=None):
        self.level = [1, 1]  # written bits a_{k-2}, a_{k-1}
        self.rds = 0
        self.last = 1  # last coded bit
        self.inserted = inserted

    def _write(self, bits, level, rds):
        out = []
        for b in bits:
            a = level[0] ^ int(b)
            level = [level[1], a]
            rds += 1 if a else -1
            out.append(a)
        return out, level, rds

    def plain(self, bits):
        written, self.level, self.rds = self._write(bits, self.level, self.rds)
        if len(bits):
            self.last = int(bits[-1])
        return list(bits), written

    def block(self, payload_bits):
        coded = []
        written = []
        for group in range(GROUPS):
            data = [int(b) for b in payload_bits[group * GROUP_BITS:(group + 1) * GROUP_BITS]]
            best = None
            choices = (0, 1)
            if self.inserted is not None:
                forced = self.inserted(group, self.last)
                if forced is not None:
                    choices = (forced,)
            for inserted in choices:
                bits = [inserted] + data
                w, level, rds = self._write(bits, self.level, self.rds)
                if best is None or abs(rds) < abs(best[3]):
                    best = (bits, w, level, rds)
            bits, w, self.level, self.rds = best
            self.last = bits[-1]
            coded += bits
            written += w
        return coded, written


def decode_block(coded):
    """Drop the inserted bits of 750 coded bits and return the 90 tape bytes."""
    coded = np.asarray(coded).reshape(GROUPS, GROUP_BITS + 1)
    return bits_to_bytes(coded[:, 1:].reshape(-1))


def pulse(t):
    """Raised-cosine Nyquist pulse, t in bits, truncated with a Hann taper."""
    t = np.asarray(t, dtype=float)
    x = 2.0 * ROLL_OFF * t
    with np.errstate(divide="ignore", invalid="ignore"):
        shaped = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / (1.0 - x * x)
    singular = np.isclose(np.abs(x), 1.0)
    shaped = np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF)), shaped)
    taper = np.where(np.abs(t) < PULSE_SPAN, 0.5 + 0.5 * np.cos(np.pi * t / PULSE_SPAN), 0.0)
    return shaped * taper


def channel_pulse(t):
    return pulse(t) + POST_CURSOR * pulse(t - 1.0) + PRE_CURSOR * pulse(t + 1.0)


class PulseTable:
    """channel_pulse() read from a table with linear interpolation.

    At 4,096 points per bit the values stay within 1e-5 of the exact pulse,
    far below one ADC count, and a track is drawn about seven times faster.
    """

    def __init__(self, points_per_bit=4096):
        self.points = points_per_bit
        self.span = PULSE_SPAN + 2
        grid = np.arange(-self.span * self.points, self.span * self.points + 2) / self.points
        self.values = channel_pulse(grid)

    def __call__(self, t):
        x = (np.clip(t, -self.span, self.span) + self.span) * self.points
        index = x.astype(np.int64)
        fraction = x - index
        low = self.values[index]
        return low + fraction * (self.values[index + 1] - low)


@dataclass
class Dropout:
    """Signal loss over coded bits [start, start + length) of a track window."""
    start: int
    length: int
    depth: float = 0.02


@dataclass
class BlockRecord:
    block: Block
    first_bit: int  # coded bit of the window where the block starts
    sync_cycle: int = 0  # ADC cycle of the last sync bit
    end_cycle: int = 0  # ADC cycle of the block's last coded bit
    cut: bool = False  # a dropout or the window's end falls inside it after its sync
    sync_lost: bool = False  # a dropout hides its sync pattern


@dataclass
class TrackRecord:
    track: int
    blocks: list
    coded: np.ndarray
    start_cycle: int  # first cycle with adc_gap low
    end_cycle: int  # first cycle with adc_gap high again
    phase: float
    tracking: object  # offset, or (first, last) of a ramp
    dropouts: list = field(default_factory=list)
    signal_end: int = 0  # first cycle without the track's signal
    speed: float = 0.0
    window_cut: bool = False  # the window ends inside the last block

    def bit_cycle(self, bit, speed):
        step = (1.0 + speed) / 2.0
        return self.start_cycle + int(np.ceil((bit - self.phase) / step - 1e-9))

    def cycle_bit(self, cycle):
        """Last coded bit sampled before the given cycle."""
        step = (1.0 + self.speed) / 2.0
        return int(np.floor(self.phase + (cycle - self.start_cycle) * step - 1e-9))


class Tape:
    """ADC stream under construction, with its schedule of tracks."""

    def __init__(self, seed, speed_ppm=0, noise=0.04, pilot=0.10, pulse_table=None):
        self.rng = np.random.default_rng(seed)
        self.channel = channel_pulse if pulse_table is None else pulse_table
        self.speed_ppm = speed_ppm
        self.speed = speed_ppm * 1e-6
        self.noise = noise
        self.pilot = pilot
        self.samples = []
        self.gaps = []
        self.tracks = []
        self.cycles = 0

    def random_block(self, slot, track):
        return random_block(self.rng, slot, track)

    def add_gap(self, cycles):
        noise = self.rng.normal(0.0, self.noise, cycles)
        self._append(noise, np.ones(cycles, dtype=np.int64))

    def _append(self, signal, gap):
        codes = np.clip(np.round(signal * ADC_SCALE), -ADC_LIMIT, ADC_LIMIT).astype(np.int64)
        self.samples.append(codes)
        self.gaps.append(gap)
        self.cycles += len(codes)

    def add_track(self, track, blocks, tracking=0.0, preamble=1500, trailer=300,
                  dropouts=(), phase=None, window_cycles=None, read_on=0, scale=1.0, inserted=None):
        """Record one track window. Dropouts are given in coded bits of the window.

        window_cycles cuts the window (adc_gap low) to an exact length, which
        must not cut a block unless read_on is given. read_on keeps the
        track's signal for that many more cycles with adc_gap high, as when
        the head goes on reading after the window has closed. The window may
        then end inside the last block, which counts as cut. scale multiplies the
        track's signal, data and pilots, but not the noise (1.0 puts PR4
        level +2 at 64 counts). inserted, if given, is called with the group
        and the last coded bit and returns the group's inserted bit, or None
        for the coder's own choice.
        """
        recorder = Recorder(inserted)
        coded, written = recorder.plain([1] * preamble)
        records = []
        for block in blocks:
            records.append(BlockRecord(block=block, first_bit=len(coded)))
            c, w = recorder.block(bytes_to_bits(block.tape_bytes()))
            coded += c
            written += w
        c, w = recorder.plain([1] * trailer)
        coded += c
        written += w
        coded = np.array(coded, dtype=np.int64)

        if phase is None:
            phase = float(self.rng.uniform(0.0, 1.0))
        level = 2.0 * np.array(written, dtype=float) - 1.0
        symbol = level - np.concatenate(([1.0, 1.0], level[:-2]))
        bits = len(symbol)

        step = (1.0 + self.speed) / 2.0
        count = int(np.ceil((bits - phase) / step))
        if window_cycles is not None:
            count = max(count, window_cycles + read_on)
        position = phase + np.arange(count) * step
        base = np.floor(position).astype(np.int64)
        data = np.zeros(count)
        for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
            k = base + offset
            inside = (k >= 0) & (k < bits)
            value = np.where(inside, symbol[np.clip(k, 0, bits - 1)], 0.0)
            data += value * self.channel(position - k)

        phases = self.rng.uniform(0.0, 2.0 * np.pi, 2)
        if np.isscalar(tracking):
            offset = np.full(count, float(tracking))
        else:
            offset = np.interp(position, [0.0, bits], tracking)
        amplitude1 = self.pilot * (1.0 + offset)
        amplitude2 = self.pilot * (1.0 - offset)
        pilots = (amplitude1 * np.sin(2.0 * np.pi * PILOT_F1 * position + phases[0])
                  + amplitude2 * np.sin(2.0 * np.pi * PILOT_F2 * position + phases[1]))

        envelope = np.ones(count)
        for dropout in dropouts:
            low = dropout.start
            high = dropout.start + dropout.length
            edge = np.minimum(position - low, high - position) / DROPOUT_RAMP
            dip = np.clip(edge, 0.0, 1.0)
            envelope = np.minimum(envelope, 1.0 - (1.0 - dropout.depth) * dip)

        signal = (data + pilots) * envelope * scale + self.rng.normal(0.0, self.noise, count)
        window = count
        if window_cycles is not None:
            window = window_cycles
            count = window_cycles + read_on
            signal = signal[:count]
        start = self.cycles
        self._append(signal, (np.arange(count) >= window).astype(np.int64))

        record = TrackRecord(track=track, blocks=records, coded=coded, start_cycle=start,
                             end_cycle=start + window, phase=phase, tracking=tracking,
                             dropouts=list(dropouts), signal_end=self.cycles, speed=self.speed)
        for entry in records:
            if record.bit_cycle(entry.first_bit + CODED_BITS, self.speed) >= record.end_cycle:
                if not read_on or entry is not records[-1]:
                    raise ValueError(f"track {track}: the window cuts slot {entry.block.slot}")
                if record.bit_cycle(entry.first_bit + SYNC_END_BIT, self.speed) >= record.end_cycle:
                    raise ValueError(f"track {track}: the window closes before the sync of slot {entry.block.slot}")
                entry.cut = True
                record.window_cut = True
            entry.sync_cycle = record.bit_cycle(entry.first_bit + SYNC_END_BIT, self.speed)
            entry.end_cycle = record.bit_cycle(entry.first_bit + CODED_BITS - 1, self.speed)
            for dropout in dropouts:
                low = dropout.start
                high = dropout.start + dropout.length
                if low < entry.first_bit + CODED_BITS and high > entry.first_bit + SYNC_END_BIT:
                    entry.cut = True
                if low <= entry.first_bit + SYNC_END_BIT and high > entry.first_bit:
                    entry.sync_lost = True
        self.tracks.append(record)
        return record

    def adc_gap(self):
        return np.concatenate(self.gaps)

    def adc_data(self):
        return np.concatenate(self.samples)

    def adc_words(self):
        """{gap, adc_data[7:0]} per cycle, as the case file holds them."""
        return (self.adc_gap() << 8) | (self.adc_data() & 0xFF)

    def blocks(self):
        return [entry for record in self.tracks for entry in record.blocks]
