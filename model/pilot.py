WINDOW_BITS = 1800
PHASE_STEPS = 180
QUADRANT_STEPS = 45
PILOT_STEPS = (2, 3)
PRE_SHIFT = 11
MAGNITUDE_MAX = 4095

# round(127 * sin(2 * pi * j / 180)) for j = 0..45, as typed into the RTL
QUARTER = (
    0, 4, 9, 13, 18, 22, 26, 31, 35, 39, 43, 48, 52, 56, 60, 63,
    67, 71, 75, 78, 82, 85, 88, 91, 94, 97, 100, 103, 105, 108, 110, 112,
    114, 116, 118, 119, 121, 122, 123, 124, 125, 126, 126, 127, 127, 127,
)


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def reference(phase, cosine):
    """Reference value at ``phase`` (0..179, in 2-degree steps).

    The sine is taken from the quarter table with the quadrant's sign; the
    cosine is the sine one quadrant later.
    """
    quadrant = (phase // QUADRANT_STEPS + (1 if cosine else 0)) & 3
    offset = phase % QUADRANT_STEPS
    index = QUADRANT_STEPS - offset if quadrant & 1 else offset
    value = QUARTER[index]
    return -value if quadrant & 2 else value


def magnitude(total):
    """Scaled magnitude of one correlation sum (28-bit signed).

    The sum is shifted right by ``PRE_SHIFT`` (floor), negative values are
    replaced by their ones' complement, and the result is limited to 12 bits.
    """
    scaled = total >> PRE_SHIFT
    if scaled < 0:
        scaled = -scaled - 1
    return min(scaled, MAGNITUDE_MAX)


def square_parts(value):
    """Stage-one partial products of ``value ** 2`` (12 bits, split 6/6)."""
    high = value >> 6
    low = value & 63
    return high * high, high * low, low * low


def power(parts_i, parts_q):
    """Stage-two power I^2 + Q^2 (25 bits) from the partial products."""
    total = 0
    for high_high, high_low, low_low in (parts_i, parts_q):
        total += (high_high << 12) + (high_low << 7) + low_low
    return total


def scale(difference, shift):
    """servo_track_error = sat16(difference >>> shift)."""
    value = difference >> (shift & 31)
    return max(-32768, min(32767, value))


class Pilot:
    """Pilot extractor, bit-accurate per strobe and cycle-accurate on clk_free.

    Bit-rate part (one step per strobe edge): the residual is multiplied by
    sine and cosine references of f1 (period 90 bits, phase step 2 of 180)
    and f2 (period 60 bits, step 3) and added into four sums.  ``count`` is
    the window position of the next bit.  At an edge with ``window_open``
    high the sums take ``(0 if count == 0 else sum) + residual * reference``
    and the count advances, wrapping after 1,800 bits; the edge that takes
    bit 1,799 sets ``close_pending``.  At an edge with ``window_open`` low the
    sums hold, and the count and reference phase return to 0, so the
    window in progress is dropped and the next one starts at phase 0.

    clk_free part (every cycle): ``close_pending & strobe_delayed`` freezes
    the four sums into 12-bit magnitudes, then partial squares, powers
    P1 = I1^2 + Q1^2 and P2, the difference P1 - P2, scaling with
    saturation, and the output register.  ``servo_error_valid`` is high in
    the sixth cycle after the closing edge; ``servo_track_error`` holds
    its value between windows.  ``servo_sync_mark`` is the deframer's
    ``sync_mark`` one cycle later.

    ``cycle`` follows the same convention as ``detector.Detector.cycle``.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.phase = [0, 0]
        self.sums = [0, 0, 0, 0]
        self.close_pending = 0
        self.freeze_valid = 0
        self.magnitudes = [0, 0, 0, 0]
        self.parts = [(0, 0, 0)] * 4
        self.powers = [0, 0]
        self.difference = 0
        self.difference_valid = 0
        self.scaled = 0
        self.scaled_valid = 0
        self.square_valid = 0
        self.power_valid = 0
        self.servo_track_error = 0
        self.servo_error_valid = 0
        self.servo_sync_mark = 0

    def references(self):
        """Sine and cosine of f1, then of f2, for the next bit."""
        values = []
        for phase in self.phase:
            values.append(reference(phase, False))
            values.append(reference(phase, True))
        return values

    def bit_edge(self, residual, window_open):
        """One bit-rate clock edge."""
        residual = _signed(residual, 10)
        if window_open:
            keep = self.count != 0
            self.close_pending = int(self.count == WINDOW_BITS - 1)
            for index, value in enumerate(self.references()):
                base = self.sums[index] if keep else 0
                self.sums[index] = base + residual * value
            self.count = 0 if self.count == WINDOW_BITS - 1 else self.count + 1
            for index, step in enumerate(PILOT_STEPS):
                self.phase[index] = (self.phase[index] + step) % PHASE_STEPS
        else:
            self.close_pending = 0
            self.count = 0
            self.phase = [0, 0]

    def free_edge(self, window_close, output_shift, sync_mark):
        """One clk_free edge; all stages load from the old values."""
        if self.scaled_valid:
            self.servo_track_error = self.scaled
        self.servo_error_valid = self.scaled_valid
        self.servo_sync_mark = 1 if sync_mark else 0

        self.scaled = scale(self.difference, output_shift)
        self.scaled_valid = self.difference_valid
        self.difference = self.powers[0] - self.powers[1]
        self.difference_valid = self.power_valid
        self.powers = [power(self.parts[0], self.parts[1]),
                       power(self.parts[2], self.parts[3])]
        self.power_valid = self.square_valid
        self.parts = [square_parts(value) for value in self.magnitudes]
        self.square_valid = self.freeze_valid
        if window_close:
            self.magnitudes = [magnitude(total) for total in self.sums]
        self.freeze_valid = 1 if window_close else 0

    def cycle(self, strobe, strobe_delayed, residual, window_open,
              output_shift, sync_mark):
        """Return this cycle's servo outputs, then apply the edges ending it.

        ``sync_mark`` is the deframer output of the same cycle.
        """
        result = {
            "servo_track_error": self.servo_track_error & 0xFFFF,
            "servo_error_valid": self.servo_error_valid,
            "servo_sync_mark": self.servo_sync_mark,
        }
        window_close = self.close_pending and strobe_delayed
        self.free_edge(window_close, output_shift, sync_mark)
        if strobe:
            self.bit_edge(residual, window_open)
        return result
