SYNC_PATTERN = 0xE3B4
SURVIVOR_DEPTH = 24

GROUP_BITS = 25
BLOCK_DATA_BITS = 720
ID_END = 40
FIRST_WORD_END = 48
LAST_SLOT = 185
LOSS_RUN = 32
LOSS_DELAY = 49  # strobes from a decision to the deframer's edge that takes its detected bit
LOSS_STAGES = LOSS_DELAY - 1  # after signal_lost, which is one strobe late


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Viterbi:
    """Interleaved two-state detector for PR4 (1 - D^2).

    Each interleave is a dicode (1 - D) channel with states "plus" and
    "minus" (the last written level).  The path metrics are kept as one
    difference ``metric = PM_plus - PM_minus`` per interleave, with branch
    metrics 0 for a zero sample and 128 -+ y for a sample of +-256.  The
    add-compare-select then clamps the metric into
    ``[-128 - y, 128 - y]``:

    * ``metric > 128 - y``: state plus is reached from minus (b = 1)
    * ``metric < -128 - y``: state minus is reached from plus (b = 1)
    * otherwise both states keep their own path (b = 0)

    Ties keep the state's own path.  Survivors hold the decoded coded bits b
    (register exchange, ``SURVIVOR_DEPTH`` per interleave).  The bit leaving
    the survivor of the better state (plus when ``metric < 0``) is the output.

    Pipeline per strobe edge: ``upper = 128 - y`` is registered first, the ACS
    of that sample runs at the next edge, and the output bit is registered at
    the edge after that.  The output is therefore the coded bit of the sample
    taken ``2 * SURVIVOR_DEPTH`` strobes earlier, in order, one per strobe.
    ``bit_valid`` rises after ``2 * depth + 2`` edges from reset and stays high.
    """

    def __init__(self, depth=SURVIVOR_DEPTH):
        self.depth = depth
        self.fill_edges = 2 * depth + 2
        self.mask = (1 << depth) - 1
        self.reset()

    def reset(self):
        self.upper = 128
        self.metric_recent = 0
        self.metric_older = 0
        self.plus_recent = 0
        self.minus_recent = 0
        self.plus_older = 0
        self.minus_older = 0
        self.bit_out = 0
        self.fill = 0

    @property
    def bit_valid(self):
        return int(self.fill == self.fill_edges)

    def edge(self, y):
        """One bit-rate clock edge; ``y`` is the signed 10-bit sample."""
        y = _signed(y, 10)
        upper = self.upper
        lower = upper - 256
        metric = self.metric_older
        from_minus = metric > upper
        from_plus = metric < lower
        top = self.depth - 1

        if from_minus:
            metric_new = upper
            plus_new = ((self.minus_older << 1) | 1) & self.mask
        else:
            metric_new = lower if from_plus else metric
            plus_new = (self.plus_older << 1) & self.mask
        if from_plus:
            minus_new = ((self.plus_older << 1) | 1) & self.mask
        else:
            minus_new = (self.minus_older << 1) & self.mask

        if self.metric_recent < 0:
            self.bit_out = (self.plus_recent >> top) & 1
        else:
            self.bit_out = (self.minus_recent >> top) & 1

        self.metric_older = self.metric_recent
        self.plus_older = self.plus_recent
        self.minus_older = self.minus_recent
        self.metric_recent = metric_new
        self.plus_recent = plus_new
        self.minus_recent = minus_new
        self.upper = 128 - y
        if self.fill != self.fill_edges:
            self.fill += 1


class Deframer:
    """24/25 decoding, sync search, ID check and word packing.

    Registers step once per strobe edge (``edge``).  Events are held in
    registers and qualified by ``strobe_delayed`` in ``outputs``.

    Coded positions in a block run 0..749; position 0 of each 25-bit group
    is the inserted bit and is dropped.  The search compares the last 16
    shifted bits with ``SYNC_PATTERN`` while ``bit_valid`` and the timing
    loop's ``locked`` are high and no block is open.  After the match (coded
    position 16) the block collects data bits 16..719: the ID is judged once
    data bit 39 is in (``block_start``), a word is ready after every 32
    further bits, and the edge after the last word ends the block
    (``block_done``).

    ``zero_run`` counts consecutive zero tentative decisions at strobes,
    saturating at 32; ``signal_lost`` is high while it is 32.  The loss flag
    of an edge (the run at 32 after it) is delayed by ``LOSS_DELAY`` edges,
    through ``signal_lost`` and ``LOSS_STAGES`` bits of ``lost_history``, so
    that it meets the detected bit of the same sample.  An open block is
    aborted at an edge where the delayed flag is set and the block still
    lacks data bits, or where the read window is seen to reopen
    (``window_open`` high at this edge and low at the previous one).  Abort
    takes precedence over every other event of that edge.  The reopening
    edge never matches a sync pattern.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.window_seen = 0
        self.zero_run = 0
        self.lost_history = 0
        self.in_block = 0
        self.group_position = 0
        self.data_count = 0
        self.shifter = 0
        self.sync_pending = 0
        self.start_pending = 0
        self.word_pending = 0
        self.done_pending = 0
        self.abort_pending = 0
        self.slot = 0
        self.id_ok = 0
        self.word_index = 0

    @property
    def signal_lost(self):
        return int(self.zero_run == LOSS_RUN)

    def outputs(self, strobe_delayed):
        """Outputs seen during a cycle with the given ``strobe_delayed``."""
        qualify = 1 if strobe_delayed else 0
        return {
            "sync_mark": self.sync_pending & qualify,
            "block_start": self.start_pending & qualify,
            "slot": self.slot,
            "id_ok": self.id_ok,
            "word": self.shifter,
            "word_index": self.word_index,
            "word_ready": self.word_pending & qualify,
            "block_done": self.done_pending & qualify,
            "block_abort": self.abort_pending & qualify,
            "in_block": self.in_block,
            "signal_lost": self.signal_lost,
        }

    def edge(self, bit_in, bit_valid, decision, window_open, locked=1):
        """One bit-rate clock edge."""
        bit_in = 1 if bit_in else 0
        window_open = 1 if window_open else 0
        reopen = window_open and not self.window_seen

        zero_run = self.zero_run
        if decision == 0:
            zero_run = min(zero_run + 1, LOSS_RUN)
        else:
            zero_run = 0
        framed_lost = (self.lost_history >> (LOSS_STAGES - 1)) & 1

        inserted = self.in_block and self.group_position == 0
        shifter = self.shifter
        if not inserted:
            shifter = ((shifter << 1) | bit_in) & 0xFFFFFFFF

        self.sync_pending = 0
        self.start_pending = 0
        self.word_pending = 0
        self.done_pending = 0
        self.abort_pending = 0

        if self.in_block:
            if reopen or (framed_lost and self.data_count != BLOCK_DATA_BITS):
                self.abort_pending = 1
                self.in_block = 0
            elif self.data_count == BLOCK_DATA_BITS:
                self.done_pending = 1
                self.in_block = 0
            elif self.group_position == 0:
                self.group_position = 1
            else:
                count = self.data_count + 1
                self.data_count = count
                if self.group_position == GROUP_BITS - 1:
                    self.group_position = 0
                else:
                    self.group_position += 1
                if count == ID_END:
                    id0 = (shifter >> 16) & 0xFF
                    id1 = (shifter >> 8) & 0xFF
                    parity = shifter & 0xFF
                    self.start_pending = 1
                    self.slot = id0
                    self.id_ok = int(parity == (id0 ^ id1) and id0 <= LAST_SLOT)
                elif count >= FIRST_WORD_END and (count & 31) == 16:
                    self.word_pending = 1
                    self.word_index = (count - FIRST_WORD_END) >> 5
        elif bit_valid and locked and not reopen and (shifter & 0xFFFF) == SYNC_PATTERN:
            self.sync_pending = 1
            self.in_block = 1
            self.data_count = 16
            self.group_position = 17

        self.shifter = shifter
        self.lost_history = ((self.lost_history << 1) | self.signal_lost) & ((1 << LOSS_STAGES) - 1)
        self.zero_run = zero_run
        self.window_seen = window_open


class Detector:
    """Viterbi detector and deframer chained per clk_smp cycle.

    ``cycle`` takes the inputs as they are during one clk_smp cycle, returns
    the outputs seen during that cycle (registers as they stand, events
    qualified by ``strobe_delayed``), and then applies the clock edge that
    ends the cycle.  The bit-rate registers take that edge only when
    ``strobe`` is high in the cycle, because the clock gate passes edge N+1
    only if its enable is high during cycle N.  The pilot model follows the
    same convention.
    """

    def __init__(self, depth=SURVIVOR_DEPTH):
        self.viterbi = Viterbi(depth)
        self.deframer = Deframer()

    def cycle(self, strobe, strobe_delayed, bit_y, bit_decision, window_open, locked=1):
        """Return this cycle's outputs, then apply the edge ending it.

        The returned dict holds the deframer outputs plus ``detected_bit``
        and ``detected_valid`` (the Viterbi registers).
        """
        viterbi = self.viterbi
        result = self.deframer.outputs(strobe_delayed)
        result["detected_bit"] = viterbi.bit_out
        result["detected_valid"] = viterbi.bit_valid
        if strobe:
            self.deframer.edge(viterbi.bit_out, viterbi.bit_valid,
                               bit_decision, window_open, locked)
            viterbi.edge(bit_y)
        return result
