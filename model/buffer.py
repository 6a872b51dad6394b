from dataclasses import dataclass

SLOTS = 186
WORDS = 22


@dataclass(frozen=True)
class StreamWord:
    """One word of the east stream."""

    slot: int
    erasure: int
    last: int
    data: int

    def packed(self):
        """Value of the word in a stream file: {slot, 2'b00, erasure, last, data}."""
        return (self.slot << 36) | (self.erasure << 33) | (self.last << 32) | self.data

    def hex(self):
        """The packed value as 11 hex digits."""
        return f"{self.packed():011x}"


def erased_block(slot, first_word=0):
    """Stream words of an erased slot, from first_word through the last word."""
    return [StreamWord(slot, 1, int(word == WORDS - 1), 0) for word in range(first_word, WORDS)]


class SyncBlockBuffer:
    """Write side, held copy and reader of the sync-block buffer.

    The model works on blocks, tracks and stream words, without clock
    cycles. The caller applies events in the order in which the hardware
    sees them and supplies the one input that depends on timing, the
    reader's slot position at each block start.

    Write side events: block_start, word, block_done, block_abort,
    track_end. Reader events: reader_position (progress through the held
    track), read_track (stream of the held track) and acknowledge (reader
    finished, held copy released). Resets: smp_reset and sys_reset, with
    cut_by_smp_reset and cut_by_sys_reset giving the words that the port
    sends of the track being read.
    """

    def __init__(self):
        self.memory = {}
        self.tracks_read = 0
        self.bad_id_count = 0
        self.overrun_count = 0
        self.lost_tracks = 0
        self._reset_write_side()

    # WRITE SIDE

    def _reset_write_side(self):
        self.valid_map = [0] * SLOTS
        self.held_stream = None        # stream of the held copy, None when free
        self.position = 0              # reader's slot in the held copy
        self.blocks_stored = 0
        self.block_slot = None         # slot of an enabled block in progress
        self.block_words = 0

    def reader_position(self, slot):
        """Set the reader's slot position as the write side sees it.

        The position only matters while the held copy is owned. Slots below
        it have been read. It is 0 when the reader has not started the held
        track, and 186 once it has read every slot.
        """
        self.position = slot

    def block_start(self, slot, id_ok, position=None):
        """A block's ID has been judged. Returns 'enabled', 'bad_id' or 'overrun'.

        A bad ID (id_ok false or slot above 185) and an overrun (held copy
        owned and position <= slot) disable the block's writes and leave its
        slot's valid bit as it was. An enabled block clears the bit before its
        first word.
        """
        if position is not None:
            self.position = position
        self.block_slot = None
        self.block_words = 0
        if not id_ok or not 0 <= slot < SLOTS:
            self.bad_id_count = min(self.bad_id_count + 1, 255)
            return "bad_id"
        if self.held_stream is not None and self.position <= slot:
            self.overrun_count = min(self.overrun_count + 1, 255)
            return "overrun"
        self.block_slot = slot
        self.valid_map[slot] = 0
        return "enabled"

    def word(self, index, value):
        """A stored word of the current block (index 0 to 21, in order)."""
        if self.block_slot is None or not 0 <= index < WORDS:
            return
        self.memory[self.block_slot * WORDS + index] = value & 0xFFFFFFFF
        if index == self.block_words:
            self.block_words += 1

    def block_done(self):
        """The block ended normally. Its bit is set only if all 22 words were stored."""
        stored = self.block_slot is not None and self.block_words == WORDS
        if stored:
            self.valid_map[self.block_slot] = 1
            self.blocks_stored = (self.blocks_stored + 1) % 256
        self.block_slot = None
        return stored

    def block_abort(self):
        """The block was cut. Its bit stays clear."""
        self.block_slot = None

    def block(self, slot, id_ok, words, complete=True, position=None):
        """A whole block: start, its words in order, then done (or abort if not complete)."""
        outcome = self.block_start(slot, id_ok, position)
        for index, value in enumerate(words):
            self.word(index, value)
        if complete:
            self.block_done()
        else:
            self.block_abort()
        return outcome

    def track_end(self, sys_in_reset=False):
        """End of the read window. Returns 'moved' or 'lost'.

        A free held copy takes the map and the reader is requested. The
        stream is fixed at this point: the overrun rule keeps the next
        track's blocks out of every slot that the reader has not read yet.
        A track that ends while the held copy is owned, or while rst_sys_n
        holds the hand-off in reset (sys_in_reset), is counted as lost.
        """
        self.block_slot = None
        self.blocks_stored = 0
        if self.held_stream is not None or sys_in_reset:
            self.lost_tracks = min(self.lost_tracks + 1, 255)
            outcome = "lost"
        else:
            self.held_stream = self._stream_of(self.valid_map)
            self.position = 0
            outcome = "moved"
        self.valid_map = [0] * SLOTS
        return outcome

    def _stream_of(self, valid_map):
        stream = []
        for slot in range(SLOTS):
            if valid_map[slot]:
                for word in range(WORDS):
                    data = self.memory.get(slot * WORDS + word, 0)
                    stream.append(StreamWord(slot, 0, int(word == WORDS - 1), data))
            else:
                stream.extend(erased_block(slot))
        return stream

    # READER

    def read_track(self):
        """The full stream of the held track (4,092 words), or None when nothing is held."""
        return self.held_stream

    def acknowledge(self):
        """The last word of slot 185 was accepted: the held copy is released."""
        if self.held_stream is not None:
            self.held_stream = None
            self.tracks_read = (self.tracks_read + 1) % 256

    # RESETS

    def smp_reset(self):
        """rst_smp_n alone: the write side and the held copy are cleared.

        The track being read is abandoned (see cut_by_smp_reset) and is not
        counted as read. Stored words stay in the macros but no valid bit
        refers to them.
        """
        self.bad_id_count = 0
        self.overrun_count = 0
        self.lost_tracks = 0
        self._reset_write_side()

    def sys_reset(self):
        """rst_sys_n alone: the reader stops and the held copy is released.

        The valid map of the track being written is kept, so that track is
        read normally when it ends. The reader's counter is cleared.
        """
        self.held_stream = None
        self.position = 0
        self.tracks_read = 0

    @staticmethod
    def cut_by_smp_reset(stream, offered):
        """Words sent of a track abandoned by rst_smp_n.

        offered is the number of words that had reached the port (the word
        on offer included) when the reader saw the reset. Those words go out
        unchanged, then the rest of the same block as erased words with zero
        data, through its last word. Nothing more of the track follows.
        """
        sent = list(stream[:offered])
        if sent and not sent[-1].last:
            done = sum(1 for word in sent if word.slot == sent[-1].slot)
            sent.extend(erased_block(sent[-1].slot, done))
        return sent

    @staticmethod
    def cut_by_sys_reset(stream, accepted):
        """Words sent of a track abandoned by rst_sys_n: only those accepted before it."""
        return list(stream[:accepted])
