=========================
Gansu-RDC interface
=========================

Gansu-RDC takes ADC samples on its west edge and gives the sync-block stream
and the servo signals on its east edge. Its registers are reached through the
register ring on the north edge, and the scan ports are on the south edge.


Ports
=====

Delays count from the mean clock arrival at the port registers. Every input
is driven by ``sky130_fd_sc_hd__buf_2`` and every output is loaded with
20 fF. In shift mode every port other than the clocks is held to 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 15 40

   * - Port
     - Width
     - Dir
     - Clock
     - Budget (func)
     - Meaning
   * - ``clk_smp``
     - 1
     - in
     -
     - 11.947 ns, fast grade 9.558 ns
     - sample clock, twice the bit rate
   * - ``rst_smp_n``
     - 1
     - in
     - async
     -
     - reset of the ``clk_smp`` domain, low active
   * - ``clk_sys``
     - 1
     - in
     -
     - 18.518 ns
     - video system clock
   * - ``rst_sys_n``
     - 1
     - in
     - async
     -
     - reset of the ``clk_sys`` domain
   * - ``clk_ring``
     - 1
     - in
     -
     - 50 ns
     - register ring clock
   * - ``rst_ring_n``
     - 1
     - in
     - async
     -
     - reset of the ``clk_ring`` domain
   * - ``adc_data``
     - 8
     - in
     - ``clk_smp``
     - input 5.4 ns
     - ADC sample, two's complement
   * - ``adc_gap``
     - 1
     - in
     - ``clk_smp``
     - input 5.4 ns
     - head gap, high outside the read window
   * - ``sb_data``
     - 32
     - out
     - ``clk_sys``
     - output 8.3 ns
     - stream word, zero for an erased slot
   * - ``sb_id``
     - 8
     - out
     - ``clk_sys``
     - output 8.3 ns
     - slot of the word, 0 to 185
   * - ``sb_erasure``
     - 1
     - out
     - ``clk_sys``
     - output 8.3 ns
     - slot not stored, judged at ``sb_last``
   * - ``sb_last``
     - 1
     - out
     - ``clk_sys``
     - output 8.3 ns
     - last word (word 21) of a slot
   * - ``sb_valid``
     - 1
     - out
     - ``clk_sys``
     - output 8.3 ns
     - a word is offered
   * - ``sb_ready``
     - 1
     - in
     - ``clk_sys``
     - input 8.3 ns
     - the receiver takes the offered word
   * - ``servo_track_error``
     - 16
     - out
     - ``clk_smp``
     - output 5.0 ns
     - pilot tracking error, two's complement
   * - ``servo_error_valid``
     - 1
     - out
     - ``clk_smp``
     - output 5.0 ns
     - one-cycle pulse with each new tracking error
   * - ``servo_sync_mark``
     - 1
     - out
     - ``clk_smp``
     - output 5.0 ns
     - one-cycle pulse for each accepted sync pattern
   * - ``ring_in_data``
     - 8
     - in
     - ``clk_ring``
     - input 20 ns
     - ring byte from the previous node
   * - ``ring_in_frame``
     - 1
     - in
     - ``clk_ring``
     - input 20 ns
     - frame flag of ``ring_in_data``
   * - ``ring_out_data``
     - 8
     - out
     - ``clk_ring``
     - output 20 ns
     - ring byte to the next node
   * - ``ring_out_frame``
     - 1
     - out
     - ``clk_ring``
     - output 20 ns
     - frame flag of ``ring_out_data``
   * - ``scan_en``
     - 1
     - in
     - static
     - input 10 ns in shift
     - shift enable, opens every clock gate, 0 in func
   * - ``test_mode``
     - 1
     - in
     - static
     - input 10 ns in shift
     - bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - 8
     - in
     - shift
     - input 10 ns
     - chain inputs, bit n feeds chain n
   * - ``scan_out``
     - 8
     - out
     - shift
     - output 10 ns
     - chain outputs

Chains 0 to 5 are on ``clk_smp``, chain 6 on ``clk_sys`` and chain 7 on
``clk_ring``. In functional mode ``scan_en`` and ``test_mode`` must be 0.

The fast grade (release 1.2) has the ports, registers and behaviour of
release 1.1 with ``clk_smp`` at 9.558 ns (104.625 MHz). Every budget in the
table keeps its value in ns. Every latency, count and spacing that this
document gives in ``clk_smp`` cycles keeps its number of cycles, so it is 20%
shorter in time.


ADC input
=========

One sample is taken at every ``clk_smp`` edge. ``adc_gap`` is synchronous to
``clk_smp``, and the read window is the time it is low. A head gap ends the
track only if ``adc_gap`` stays high for at least 256 consecutive samples. A
shorter gap joins the two windows into one track. The samples of such a gap
are read as tape with adaptation frozen, a block in progress across it is
aborted, and the pilot window restarts after it.


East stream
===========

Protocol
--------

A word is transferred at a rising edge of ``clk_sys`` at which ``sb_valid``
and ``sb_ready`` are both high. While ``sb_valid`` is high, ``sb_data``,
``sb_id``, ``sb_erasure`` and ``sb_last`` hold until the word is transferred.
``sb_valid`` does not depend on ``sb_ready`` within a cycle, and it falls
without a transfer only at a ``clk_sys`` reset. The receiver may hold
``sb_ready`` low for any time and may change it in any cycle. With
``sb_ready`` high the stream moves one word per cycle, except in the erased
words that finish a block after a ``clk_smp`` reset (see Resets), which can
have idle cycles between them, up to five in a block.

Track and word order
--------------------

Each track is sent as slots 0 to 185 in order, 22 words each, 4,092 words in
all. Tracks follow in the order in which they ended, with ``sb_valid`` low
between them. ``sb_id`` is the slot on every word, and ``sb_last`` is high on
word 21 only. Word w of a stored slot carries bytes 4w to 4w+3 of the stored
block, the first in bits [31:24]. Word 0 is therefore ID0, ID1, IDP and D0,
and word 21 is D81 to D84.

A slot that was not stored in the track is sent as 22 words of zero data with
``sb_erasure`` high. The receiver judges ``sb_erasure`` at the word with
``sb_last``. It is the same on every word of a block except after a
``clk_smp`` reset (see Resets).

The reader starts a new track only while ``read_enable`` (``SYS_CONTROL``
bit 0) is set. Clearing it lets the track in progress finish. The time from a
track end to its first word is not fixed.

The reader releases the held copy at the first ``clk_sys`` edge at which the
last word of slot 185 has been taken and its position has counted on to 255,
which is the 71st edge after the one that issued that word to the macro or
later, and it completes the track at the next edge, where ``TRACKS_READ`` counts it and ``ERASED_SLOTS`` (release
1.1) takes its value. From release 1.5 on the low-power line it completes one
edge later. If a ``clk_smp`` reset clears the hand-off between the taking of
the last word and the completion, the nominal line and the fast grade still
complete and count the track, and the low-power line from release 1.5 on
does not.

Stored and erased slots
-----------------------

A slot is stored, and sent with ``sb_erasure`` low, if the last block written
to it in the track was written in full. In detail:

* A block is written only if its ID passes (IDP = ID0 xor ID1 and ID0 at most
  185) and the overrun check passes. A failing ID increments
  ``BAD_ID_COUNT`` and changes nothing in the buffer.
* The slot's valid bit is cleared at the block's start, before its first
  word, and set when all 22 words are stored. A block cut by loss of signal
  (the 32nd of 32 consecutive zero decisions falls on one of its coded bits)
  or by the end of the track leaves the slot erased, even if an earlier block
  of the track had stored it. A block that ends before that decision is
  stored.
* A block cut before its ID is complete writes nothing, and a stored slot of
  the same number stays as it was.
* A slot written twice in one track holds the later block.
* The valid map is cleared at each track end, so a slot that the next track
  does not store is sent as an erasure in that track.


Servo outputs
=============

``servo_track_error`` holds its value between updates. Each update comes with
a one-cycle ``servo_error_valid``. The pilot window is 1,800 bits (strobes) of
the read window, so an update comes about every 3,600 cycles at nominal
speed. Its value is

  sat16(((I1^2 + Q1^2) - (I2^2 + Q2^2)) >>> PILOT_SHIFT)

where I and Q are the magnitudes of the correlation sums with the two
pilots (f1 = 1/90, f2 = 1/60 of the bit rate): bits 26 to 11 of each 28-bit
sum, ones' complemented where the sum is negative, saturated at 4,095. A
positive error means more f1 than f2.

* The new value and ``servo_error_valid`` are registered at the sixth
  ``clk_smp`` edge after the edge that takes the window's last bit into the
  correlators. This latency is constant, including near and during a head
  gap.
* ``servo_sync_mark`` is high for one cycle, in the second cycle after the
  strobe at which the deframer takes the last sync bit. The detector's
  survivors (24 bits per interleave) put a fixed number of strobes between
  the interpolation of that bit and the pulse, so the delay in cycles varies
  with the tape speed.
* Both pulses last exactly one cycle at any strobe spacing.


Register ring
=============

Frame format
------------

The ring carries one byte and a frame flag per ``clk_ring`` cycle. A frame is
a run of consecutive bytes with ``ring_in_frame`` high, and frames are
separated by at least one byte with it low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - header: bits [7:6] command (01 write, 10 read, 00 and 11 ignored),
       bits [5:0] node address (6'h11)
   * - 1
     - register address
   * - 2
     - write data, or a placeholder that this node replaces with read data

The node forwards every byte one ``clk_ring`` cycle later, frame flag
included. The only byte it changes is byte 2 of a read frame addressed to it,
which leaves carrying the register's value. Write frames, frames for other
nodes and ignored commands pass unchanged. A frame shorter than 3 bytes causes
no action. A longer frame acts on its first 3 bytes and forwards the rest.

The minimum frame is 3 bytes, and the minimum distance between frame starts
is 4 cycles. Writes to registers of one other domain (``clk_smp`` or
``clk_sys``) must start at least 8 cycles apart. A write takes effect at the
ring edge after the one that samples its byte 2. Read data is the value at
the edge that samples byte 2. From release 1.5 on the low-power line a
``RING_STATUS`` flag is set one ring cycle after its event.

Registers
---------

Bits not listed read 0 and ignore writes. Addresses not listed read 0x00 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 8 50

   * - Addr
     - Name
     - Home
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENT``
     - ring
     - RO
     - 0xA5
     - [7:0] block identity
   * - 0x01
     - ``RING_STATUS``
     - ring
     - RW1C
     - 0x00
     - [0] smp write dropped (queue busy), [1] smp write dropped (domain in
       reset), [2] smp acknowledgement late, [5:3] the same for sys
   * - 0x10
     - ``SMP_CONTROL``
     - smp
     - RW
     - 0x03
     - [0] ``lms_enable``, [1] ``agc_enable``
   * - 0x11
     - ``LOOP_GAIN``
     - smp
     - RW
     - 0xA6
     - [3:0] ``kp_shift``, [7:4] ``ki_shift``. Tracks are read with
       ``kp_shift`` 5 to 8 and ``ki_shift`` 7 to 11. Other values are not
       supported
   * - 0x12
     - ``ADAPT_STEP``
     - smp
     - RW
     - 0x78
     - [3:0] ``lms_shift``, [7:4] ``agc_shift``. Tracks at the nominal
       level are read with ``lms_shift`` 8 to 15 and ``agc_shift`` 2 to 15,
       and other values are not supported. The range of levels and the
       settling after a change of level are given at the reset value only
   * - 0x13
     - ``PILOT_SHIFT``
     - smp
     - RW
     - 0x05
     - [4:0] right shift of the tracking error
   * - 0x20
     - ``SYS_CONTROL``
     - sys
     - RW
     - 0x01
     - [0] ``read_enable``
   * - 0x30
     - ``SMP_STATUS``
     - smp
     - RO
     - 0x00
     - [0] read window open, [1] inside a block, [2] signal lost. Bits 1
       and 2 change only at strobes, so they hold through a head gap and are
       renewed at the first strobe of the next window. Bits [7:3] read 0
   * - 0x31
     - ``BLOCKS_STORED``
     - smp
     - RO
     - 0x00
     - complete blocks stored in the current track, modulo 256
   * - 0x32
     - ``OVERRUN_COUNT``
     - smp
     - RO
     - 0x00
     - blocks dropped by the overrun check, saturating at 255
   * - 0x33
     - ``LOST_TRACKS``
     - smp
     - RO
     - 0x00
     - tracks dropped because the held copy was owned, or because they
       ended while ``rst_sys_n`` held the hand-off in reset (see Resets),
       saturating
   * - 0x34
     - ``BAD_ID_COUNT``
     - smp
     - RO
     - 0x00
     - blocks with a failing ID, saturating
   * - 0x38
     - ``TRACKS_READ``
     - sys
     - RO
     - 0x00
     - tracks completed by the reader (see Track and word order), modulo
       256
   * - 0x39
     - ``SYS_STATUS``
     - sys
     - RO
     - 0x00
     - [0] reader busy with a track
   * - 0x3A
     - ``ERASED_SLOTS``
     - sys
     - RO
     - 0x00
     - slots sent with ``sb_erasure`` high in the last track completed by
       the reader, 0 to 186 (release 1.1)

The settings of ``LOOP_GAIN`` and ``ADAPT_STEP`` at which tracks are read come
from the reference model in run 16 (``tests/repairs/register_range.py``), on
tracks of eight blocks at nominal speed and at 1% above and below it, four
phases each.

The counters and ``BLOCKS_STORED`` change only while their domain runs.
``BLOCKS_STORED`` returns to 0 at each track end. A ``RING_STATUS`` bit is
cleared by writing 1 to it, and an event in the same cycle as the clear wins.

``ERASED_SLOTS`` is new in release 1.1, where 0x3A no longer reads as an
unused address. It takes its new value at the ``clk_sys`` edge at which
``TRACKS_READ`` counts the track, so the two always describe the same track.
A track abandoned by a reset does not update it, and a ``clk_sys`` reset
clears it. The firmware can read it once per track to watch the erasure rate
of the head.

Writes and reads across domains
-------------------------------

* A read of a writable register returns its ring-side shadow, which is written
  when the ring accepts the write. A read in any frame after an accepted write
  returns the written value, even before the home domain has applied it.
* A read of a status register returns a mirror that is no more than 16 ring
  cycles old while both domains run.
* ``TRACKS_READ``, ``SYS_STATUS`` and ``ERASED_SLOTS`` are copied from
  ``clk_sys`` as one word (17 bits from release 1.1), so the three values of a
  mirror belong to one ``clk_sys`` cycle. While both domains run, a later
  read never returns an older word than an earlier one.
* An accepted write to an smp or sys register is applied in its home domain a
  few cycles of that clock after the handshake request arrives, all bits of
  the register at one edge. The channel sees the old value up to that edge and
  the new value after it. From release 1.5 on the low-power line it sees the
  new value one ``clk_smp`` cycle later, and the reader sees a new
  ``read_enable`` one ``clk_sys`` cycle later.


Meetings on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Block of the next track for a slot the reader has not yet passed
     - While the reader owns the held copy, a block whose slot is at or
       beyond the reader's synchronized position is not written. Its slot is
       erased in its track and ``OVERRUN_COUNT`` increments. The position
       steps when a slot's last word is issued to the macro, and the first
       write of a block comes at least eight strobes after its start, so a
       slot is always read before it is written again.
   * - Block start while the reader finishes
     - The held copy is owned until the acknowledgement reaches ``clk_smp``.
       Once the write side has seen the position pass slot 185, it sees 186
       or above until the acknowledgement has arrived, also while the
       receiver holds the track's last word, so the block is written. From
       release 1.5 on the low-power line the write side takes the position
       and the acknowledgement one ``clk_smp`` cycle later.
   * - Track end while the reader owns the held copy
     - The ending track is dropped, ``LOST_TRACKS`` increments and the reader
       continues with its track. The blocks of the dropped track that were
       written stay in the macros but are not sent.
   * - Track end with no write pending
     - The map is moved and cleared all the same. The next track starts from
       an empty map.
   * - Block that names a stored slot and is then cut
     - The slot is erased in this track (see Stored and erased slots).
   * - Block in progress at the track end
     - Its remaining words are not written, and its slot is erased in the
       ending track.
   * - Ring read of ``ERASED_SLOTS`` in the cycle in which a track is
       counted (release 1.1)
     - Returns the value of the previous track or of the new one, since the
       mirror can be up to 16 ring cycles old. Once a read of ``TRACKS_READ``
       has shown the track counted, every later read of ``ERASED_SLOTS``
       returns that track's value, until the next track is counted or a
       ``clk_sys`` reset clears it.
   * - Ring write then read of the same register
     - The read returns the written value if the write was accepted, or the
       old value if it was dropped (``RING_STATUS`` tells which).
   * - Two writes to one domain less than 8 cycles apart
     - The second is accepted if the first one's acknowledgement has
       returned, otherwise it is dropped with bit 0 or bit 3 of
       ``RING_STATUS`` set and changes neither copy. Which of the two happens
       depends on the clock phases and is not specified. At 8 cycles or more
       it is always accepted while the domain's clock runs.
   * - Writes to different domains
     - Independent, in any order and at the minimum frame distance.
   * - Write to a domain in reset
     - Dropped, with bit 1 or bit 4 of ``RING_STATUS`` set. The shadow keeps
       its reset value.
   * - Write to a domain whose clock is stopped
     - Accepted, and the shadow takes the new value. If no acknowledgement
       has been seen at any of the 16 ring edges after the edge at which the
       write takes effect, bit 2 or bit 5 is set at the next edge, the 18th
       after the edge that samples the write's byte 2 (the 19th from release
       1.5 on the low-power line). A read whose byte 2 is sampled 19 or more
       edges after the write's byte 2 (20 from release 1.5) shows it. The
       queue stays busy,
       and the write lands when the clock returns. Further writes to that
       domain meanwhile are dropped as queue busy.
   * - Ring write to an smp register in mid-track
     - Clocks only the registers behind the buffer-write gate, each loading
       only under its specific condition. The detector and the front end take
       no extra edge, and no block or bit is lost or added. From release 1.5
       on the low-power line the smp registers run on the free ``clk_smp``
       and the gate takes no edge for the write.
   * - Ring write during a head gap
     - The register changes, and the loop, tap and pilot state stay as they
       are.
   * - Head gap rising in a strobe cycle
     - The strobe is taken normally. Adaptation, the loop integrator and the
       pilot stop with the first strobe at which the window is closed, and
       the last update computed in the window is applied at that strobe.
   * - Drain
     - For 256 cycles after the window closes, strobes continue with
       adaptation frozen, so the last bits of the track leave the detector.
       Then both the front-end and the bit-rate regions stop until the window
       opens again. No buffer write and no tap or pilot change happens in
       the gap after the drain.
   * - Pilot window cut by the head gap
     - No output, and the next window starts when the read window opens. A
       window that closed before the gap gives its output at the normal
       latency.
   * - Pilot window close at the start of the head gap
     - Output at the normal latency, since the output stage runs on the
       ungated clock.


Resets
======

Each reset pin is asserted asynchronously and may be asserted alone, for at
least 200 ns. A reset ends at the second rising edge of its domain's clock
after the pin rises, and the first cycle after the reset is the cycle after
that edge. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - ``rst_smp_n`` alone
     - ``rst_sys_n`` alone
     - ``rst_ring_n`` alone
   * - ``adc_*``
     - ignored
     - taken
     - taken
   * - ``servo_*``
     - 0 at once, until the first event after the reset
     - run on
     - run on
   * - ``sb_*``
     - the reader sees the reset at the second ``clk_sys`` edge after the
       pin falls (the third if its synchronizer resolves late), and words
       taken before then belong to the track as usual. The word at the port
       then is held until taken, even the first word of a slot, its block is
       finished with ``sb_erasure`` high and zero data, and the track is
       abandoned. So up to two more words of the slot's own data, or a
       further whole slot finished erased, can follow the assertion
     - ``sb_valid`` and all stream outputs 0 at once, the track is abandoned
     - run on
   * - ``ring_*``
     - forwarding continues, smp registers read their reset values, smp status
       reads 0, smp writes dropped with bit 1
     - forwarding continues, ``SYS_CONTROL`` reads 0x01, sys status reads 0,
       sys writes dropped with bit 4
     - outputs 0, ``RING_STATUS`` cleared, the control registers and shadows
       back to their reset values
   * - Buffer
     - current track lost, held copy released
     - held copy released. A track that ends on the ``clk_smp`` side from
       the assertion to the fourth ``clk_smp`` edge after the pin rises is
       dropped, and counted in ``LOST_TRACKS`` unless it ends in the first
       two ``clk_smp`` cycles after the assertion
     - unchanged
   * - ``ERASED_SLOTS`` (release 1.1)
     - unchanged, and the abandoned track does not update it
     - 0, and it reads 0 from the assertion
     - unchanged, and it reads 0 until the mirror's first update

Each shadow resets with its home domain and each ring-written register with
the ring, so the value read after any single reset is the value in use. Either
of the smp and sys resets also drops a track that was handed over but not yet
started, and the next complete track is read normally.

First access after each reset
-----------------------------

* ``clk_smp``: the sample in the first cycle is taken. If ``adc_gap`` is low
  in it the window opens at once. The timing loop then acquires on whatever
  the tape carries, data or preamble, and no block is stored before it has
  locked. Every block whose sync pattern ends 1,000 bits or more after the
  reset's end is read at nominal speed, and 2,000 bits or more at a tape
  speed offset of up to 1%, wherever the reset ends (run 18, the acquisition
  benches at the ports: resets in random, mixed, single-byte and alternating
  data and in preambles, at 56 to 128 counts, at nominal speed and within 1%
  either way). The figures are measured, not proved, and a loop that pulls in
  a speed offset on data with little timing content can take longer (the
  README's open list). The first ``servo_error_valid`` follows a full
  pilot window.
* ``clk_sys``: ``sb_valid`` stays low until the next track has ended on the
  ``clk_smp`` side. ``sb_ready`` in the first cycle has no effect.
* ``clk_ring``: nothing is decoded or forwarded until a byte with
  ``ring_in_frame`` low has been taken. That byte leaves as 0 with the frame
  flag low, and bytes are forwarded from the next one. If that byte is in the
  first cycle, a frame whose header is in the second cycle is decoded. A frame
  that is already running when the reset ends is dropped whole, and the next
  node sees nothing of it. A frame cut by the reset's assertion reaches the
  next node shortened, and that node acts on it only if its first 3 bytes got
  through.
* Ring access to a domain just out of reset: the ring sees the reset end at
  the second ring edge after the pin rises, which can be later than the
  domain itself. A write in that interval is dropped with bit 1 or bit 4.
  The status mirrors read 0 until their first update.
