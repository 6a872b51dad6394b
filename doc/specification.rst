========================
Gansu-RDC specification
========================

Gansu-RDC is the read channel of a helical-scan digital video tape deck. It
takes the 8-bit ADC stream of the head that is on tape, recovers the bits,
decodes the sync blocks and stores one track of them in eight SRAM macros. The
error-correction block then reads the track in ID order on the video system
clock. The channel also gives the servo a pilot tracking error and a pulse for
every sync mark. The deck has one such channel, since only one head reads at a
time.

The block is built in sky130 (sky130_fd_sc_hd cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros) from SystemVerilog RTL to GDS as one
flat level, ``gansu_rdc``. It runs at 83.7 MHz. The plan estimated about
36,000 cells, and release 1.0 has 25,340 cells in run 08's synthesis, as the
table under Size by unit shows. The patched RTL of release 1.1 synthesizes to
25,501 cells (run 09). Its layout keeps every cell of release 1.0 except the
134 that its ECO removed, and adds 299. Release 1.2, the fast grade, is
release 1.1's function with ``clk_smp`` at 104.625 MHz, laid out anew on the
footprint of release 1.0 (see Fast grade). Port timing, the register map and
the outcome wherever requests meet are given in the interface specification.


Data flow
=========

The ADC samples at twice the 41.85 Mb/s channel bit rate, asynchronous to the
tape. Everything up to the buffer write runs on ``clk_smp`` at one sample per
cycle.

* ``adc_data`` is registered at the west pins, scaled by the gain stage and
  filtered by a T/2 FIR equalizer towards the PR4 target at every sample.
* A cubic interpolator computes its Farrow coefficients from the equalized
  stream at every sample and evaluates them at the fractional phase ``mu`` from
  the NCO. The NCO issues one interpolation per recovered bit.
* At each bit strobe the interpolated sample ``y`` goes to the slicer, the
  Viterbi detector, the pilot extractor and the adaptation of gain and taps.
  The residual is ``y`` less the PR4 level that the slicer decision predicts.
* The detector runs two 2-state Viterbi trellises on the even and odd bits. The
  deframer finds the sync pattern, removes the 24/25 code, checks the ID and
  packs the block into 32-bit words.
* The buffer write side stores each block at its slot and keeps a valid map.
  At the end of the read window the map is handed to the read side on
  ``clk_sys``, which streams slots 0 to 185 on the east port and flags missing
  slots as erasures.
* The pilot extractor correlates the residual with the two pilot tones over a
  fixed window and gives the servo one tracking error per window.

Throughput is one bit per strobe. A strobe comes nominally every second cycle,
which is one sync block per 1,500 cycles.


Tape format
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Channel bit rate
     - 41.85 Mb/s, sampled at T/2 on ``clk_smp`` (83.7 MHz)
   * - Sync block on tape
     - SYNC0 SYNC1 ID0 ID1 IDP D0 to D84 (90 bytes, 720 bits), sent MSB first
   * - 24/25 code
     - 30 groups of one inserted bit and 24 data bits, 750 coded bits,
       1,500 samples
   * - Sync pattern
     - 16'hE3B4, in the first coded group after its inserted bit
   * - Precoding
     - written level a(k) = a(k-2) xor b(k), read sample y(k) = a(k) - a(k-2)
       (levels -2, 0, +2), so a nonzero sample means b = 1
   * - ID
     - ID0 is the slot (0 to 185), ID1 the track number modulo 256 and
       IDP = ID0 xor ID1
   * - Track
     - a preamble of coded ones, up to 186 sync blocks, a trailer of coded
       ones, then the head gap (``adc_gap`` high)
   * - Pilots
     - f1 and f2 at 1/90 and 1/60 of the bit rate (465 kHz and 697.5 kHz)
   * - Stored block
     - ID0 ID1 IDP D0 to D84 (88 bytes) in 22 big-endian words, byte i in
       word i/4 at bits [31-8*(i%4) -: 8]


Units
=====

The units are modules under ``gansu_rdc``. Each has a bit-accurate Python
model, which defines its rounding.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Unit
     - Modules
     - Clock region
     - Estimated cells
   * - Equalizer
     - ``rdc_gain``, ``rdc_equalizer`` (``TAPS`` = 16, 8 to 16 allowed),
       ``rdc_lms``
     - front end, updates in bit rate
     - 13,000
   * - Timing recovery
     - ``rdc_interpolator``, ``rdc_timing_loop``
     - front end, strobe ungated
     - 5,000
   * - Detector
     - ``rdc_viterbi``, ``rdc_deframer``
     - bit rate
     - 3,500
   * - Pilot extractor
     - ``rdc_pilot``
     - bit rate, output stage ungated
     - 5,000
   * - Sync-block buffer
     - ``rdc_buffer_write``, ``rdc_buffer_read``, ``rdc_sram`` (eight)
     - buffer write, ``clk_sys``
     - 4,500
   * - Register ring port
     - ``rdc_ring_node``, ``rdc_registers``, ``rdc_handshake``
     - ``clk_ring``, home domains
     - 3,500
   * - Clocking
     - ``rdc_window``, ``rdc_clock_gate``, ``rdc_sync``, ``rdc_reset_sync``
     - all
     - 500


Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Scale and range
   * - ``adc_data``
     - signed 8
     - PR4 level +2 is +64 counts at the nominal level. Tracks are read at
       levels from +56 to +128 counts, in any order of tracks
   * - Gain G
     - unsigned 12
     - 1.0 = 1024, reset 1024, kept in a 20-bit accumulator (G = acc >> 8)
   * - Gain output x
     - signed 10
     - x = sat10((adc * G) >>> 8), so x = 4 * adc at G = 1.0
   * - Equalizer taps
     - signed 12
     - 1.0 = 1024, kept in 20-bit accumulators (tap = acc >> 8)
   * - Equalizer output z
     - signed 10
     - z = sat10(sum >>> 10)
   * - ``y``, interpolated
     - signed 10
     - PR4 levels nominally -256, 0, +256
   * - Decision
     - signed 2
     - -1, 0, +1 from slicer thresholds at -128 and +128
   * - Residual r
     - signed 10
     - r = sat10(y - 256 * decision)
   * - ``mu``
     - unsigned 8
     - fraction of one sample, 0 to 255/256
   * - NCO phase
     - signed 19
     - units of 2^-16 sample, one bit is two samples
   * - ``servo_track_error``
     - signed 16
     - saturated, scaled by ``PILOT_SHIFT``


Gain and equalizer
------------------

The gain stage registers the ADC sample, multiplies it by G and saturates the
result to 10 bits, in three register stages. The equalizer is a 16-tap T/2 FIR
with a delay line of gain outputs, one product stage, an adder tree of groups
of four and a final shift and saturation.

Gain control and the equalizer share the two degrees of freedom of the
response, its amplitude and its delay, with the timing loop. To keep one owner
for each, we fix two things:

* The main tap (index ``TAPS``/2) is fixed at 1024, so only gain control sets
  the amplitude.
* The two taps beside it are one adapted value with one shared gradient, the
  sum of the two sign terms, so they stay equal. The equalizer's delay then
  stays at the main tap and only the timing loop sets the phase.

The other taps adapt freely. Adaptation is sign-data LMS on the residual. At a
strobe each tap accumulator moves by the residual shifted by ``lms_shift``,
with the sign of the delay-line sample that the tap saw for that ``y``. Gain
control moves G by residual times decision, shifted by ``agc_shift``. Both
updates are applied at the strobe after the one that computes them, and only
while ``adapt_ok`` (read window open and no signal loss) and their enable bit
in ``SMP_CONTROL`` are set.

The adapted taps and the pair also leak towards zero. A 5-bit counter in
``rdc_lms`` counts the strobes at which an LMS step is applied. At the first
of them after reset or a restore and at every 32nd after that, each adapted
tap and the pair move by ``-(acc >>> 8)`` in place of their sign step, a decay
of 2^-13 per adapting strobe. The counter runs only while the step is applied
(``adapt_ok`` and ``lms_enable``) and is cleared only by reset and the
restore, so the leak stops with adaptation and the taps hold through a head
gap or with ``lms_enable`` at 0 until a restore. The main tap does not leak.

The leak is needed because the pair and the outer taps change the amplitude
in the signal band as well as the centroid. Sign-data LMS and gain control do
not settle on the same split of the amplitude, and without the leak the pair
and G trade it over a few tracks until the gain stage clips and the timing
loop loses lock (run 06, Tap drift over one second of tape). The leak holds
the equalizer near its shape, so gain control owns the amplitude, and it pulls
the response above the tape's band back towards zero. With the leak, every
track end of that run stays within its bounds at nominal speed and at both
ends of the speed range.

G and the adapted taps return to their reset values (G = 1.0, taps, pair and
leak counter zero) in two cases, whatever the enable bits are (the restore):

* At the first strobe of every read window after a head gap (``restart`` from
  ``rdc_timing_loop``). Every track is then acquired as after reset, whatever
  the level of the track before. Gain and taps set on a track two or three
  times louder or weaker than the next one would otherwise leave its preamble
  under the slicer thresholds or far above them.
* After a lasting loss of signal inside a window. Gain control and the LMS
  move only on decisions, so they cannot bring back a signal that stays under
  the slicer thresholds, and loss of signal holds ``adapt_ok`` low. ``rdc_gain``
  counts the strobes at which the signal is lost while the read window is
  open. The count holds through a head gap and clears at any strobe without
  loss, and its 512th strobe restores. A dropout keeps the adapted state if its
  loss of signal lasts fewer than 512 strobes, so a dropout of up to about 540
  bits does.

The channel reads every block of a track at the levels that Number formats
gives (0.875 to 2 times nominal), in any order of tracks and at tape speeds
that change between tracks within 1% either way. A nominal track (64 counts)
is read from the first block whose sync mark ends 1,100 bits or more after its
read window opens, whatever came before, from silence to 255 counts. This
settling time is that of the timing loop's sign-decision acquisition, the same
as after reset. The figures come from the acquisition benches of run 17 at the
ports of the RTL: 136 tapes of tracks of four blocks with 1,400-bit preambles,
0.5 counts rms of noise, the registers at their reset values, at nominal speed
and 1% either way, and tapes at 0.9% below nominal speed with 1.1 counts rms,
and 40 tapes of tracks of six blocks at 56 to 128 counts and 0 to 1.5 counts
rms whose speed changes between tracks (slow and fast in turn, nominal and fast
in turn, or drawn within 1% for each track). Tracks outside the range of levels
on these tapes are not judged.


Interpolator and timing loop
----------------------------

The interpolator is a cubic Lagrange interpolator on four consecutive
equalized samples, in Farrow form. The coefficients are computed at every
sample, and the Horner evaluation at ``mu`` takes four register stages.

The timing loop is decision-directed:

* The slicer and the Mueller-Muller detector share one stage. The timing
  error is y(k) d(k-1) - y(k-1) d(k), and it is forced to zero while
  ``adapt_ok`` is low.
* For the first 1,024 strobes after the front end starts at the end of a
  head gap, the detector uses the sign of ``y`` for d. On the preamble tone
  the ternary decisions have a stable false lock half a bit away, which the
  sign decisions do not. After a reset the window can open in mid-track, so
  the detector uses the ternary decisions from the start.
* A lock detector judges windows of 64 strobes on three counts. A strobe is
  doubtful when ``y`` lies within 64 of a slicer threshold (64 to 192 in
  magnitude) or 192 or more above its level (448 or more in magnitude).
  Samples between 192 and 448 are not doubtful, because G acquired on a
  clipped preamble tone is up to about a fifth too high at the start of the
  data, where every decision is still right. A sign clash is a nonzero
  decision with the same sign as the last nonzero decision of its interleave
  (two strobes back, or further over zero decisions). PR4 alternates the sign
  of the nonzero values in each interleave, so right decisions never clash.
  The third count is of zero decisions.
* A window agrees when it has at most one clash. Two agreeing windows in a
  row with at most two doubtful strobes each set the lock. A window with more
  than three clashes clears it if the window before had more than three as
  well or if more than 16 of its strobes are doubtful, and a stop of the front
  end clears it too. Doubtful strobes alone do not clear the lock: on a loud
  track the first window of data can hold 17 to 28 of them while gain and taps
  settle, with every decision right, whereas random data half a bit off clashes
  four to 14 times a window.
* A window with more than 44 zero decisions is sparse. It has too few nonzero
  decisions for clashes to show a loop that slips bits while it pulls in the
  tape's frequency (blocks of 0x80 bytes give 50 to 57 zero decisions a
  window), so there the doubtful strobes decide as well: a sparse window
  agrees only with at most two doubtful strobes, and one with more than 16
  clears the lock.
* On the preamble tone the ternary decisions have a stable false lock half a
  bit off, in which zero and nonzero decisions alternate and every sample
  sits at its level, so no strobe is doubtful and none clashes. A window in
  which zero and nonzero decisions alternate at all strobes but one is taken
  as that false lock. It never sets the lock, and while the lock is clear and
  outside the sign-decision phase it steps the NCO phase by one sample (half
  a bit) at its end. This is what acquires a preamble when a ``clk_smp`` reset
  ends inside it.
* Outside the sign-decision phase, four windows in a row that do not agree,
  with the lock clear, step the NCO phase by one sample as well, which moves
  the loop off a hang-up. An agreeing window resets the count, so a loop whose
  decisions are right is not stepped while gain and taps settle.
* Coded bits that alternate give the same decisions in true lock, and half
  a bit off they give a nonzero decision at nearly every strobe with every
  sample at its level, which is the tone in true lock. Data can alternate
  through a whole block but its sync and ID (the code sets no rule on the data
  bytes or on the inserted bits), so neither picture tells the phase. A locked
  loop never takes the tone step, and after a ``clk_smp`` reset a phase check
  runs until the phase is confirmed by the first sync mark or by a head gap
  (after which sign decisions acquire the preamble). Half a bit off, the sync
  and ID of a block are a stretch of clashes or doubtful strobes among windows
  of nonzero decisions. The check treats the data as alternating once a
  window has had at most four zero decisions and at most 16 doubtful strobes,
  or once the tone step has been taken. A window with more than three clashes,
  or with more than two doubtful strobes and 2 to 20 zero decisions, starts the
  check if the lock is set, if the data is taken as alternating or if the
  check is already running. The next window with at most four zero decisions
  and at most two doubtful strobes then steps the NCO by one sample and sets
  the lock, unless a sync mark has come first. A window with more than 20 zero
  decisions that agrees is data in true lock. It ends the check
  without a step, and the data is no longer taken as alternating (a four-window
  step ends that as well). The window after any phase step is not judged by
  the check, since the step itself leaves doubtful strobes, and the running
  check does not hold back the four-window step.
* The PI loop filter has two stages. The proportional and integral gains are
  right shifts (``kp_shift``, ``ki_shift`` in ``LOOP_GAIN``). The integrator
  holds its value while the error is forced to zero and returns to zero with
  ``restart``, before the first strobe of every read window after a head
  gap. Every track is therefore acquired from the nominal bit rate, so the
  step that the loop must follow is at most 1%, whatever the speed of the
  track before (a slow track followed by a fast one would otherwise start 2%
  off, and the loop would not settle within the preamble).
* The NCO counts its phase down by one sample each cycle and adds two samples
  (one bit) at every issue, plus the loop filter output and the phase step.
  It issues an interpolation when the phase falls below one sample, and
  ``mu`` is the fraction of the phase. Tape speed offsets of up to 1% either
  way are tracked.

The NCO computes the strobe one cycle ahead. The strobe register is on the
ungated clock and has no logic after it, since it is the enable of the
bit-rate gate. Its next state is forced low whenever ``front_enable`` will be
low (see Read window and drain). ``strobe_delayed`` is the strobe delayed by
one more ungated register. In a strobe cycle the loop presents ``bit_y``,
``bit_decision`` and ``bit_residual``, and the bit-rate region captures them at
the next edge.

Consecutive strobes occur when the tape runs fast, so every bit-rate stage
accepts a strobe in every cycle.


Detector and deframer
---------------------

PR4 is split into two interleaved dicode channels, one for even and one for
odd bits. Each has a 2-state trellis whose add-compare-select completes in one
cycle, with no multicycle path anywhere in the detector. Survivors are kept by
register exchange, 24 bits per interleave, so a bit leaves the detector 48
strobes after its sample. The detector's output is marked valid 50 strobes
after reset.

The deframer searches the detected bit stream for the 16 sync bits, matched
exactly, while the timing loop is locked. Inside a block it does not search.
After the 750th coded bit it
returns to the search. It drops the inserted bit of each group, judges the ID
(it passes if IDP = ID0 xor ID1 and ID0 is at most 185) and hands the buffer
the ID before the first word. Loss of signal is 32 consecutive zero decisions.
A decision reaches the deframer 49 strobes ahead of its detected bit (48
through the detector and one into the deframer), so the deframer delays the
loss by 49 strobes and aborts a block only when the 32nd zero decision falls on
one of the block's coded bits. A block whose 750th bit comes before that
decision is complete. A block is also aborted when the next read window opens
before it is complete. The buffer stops writing such a block already at the
track end. While the signal is lost, adaptation and the loop integrator are
frozen (``adapt_ok`` is the read window with no signal loss).

Events that leave the bit-rate region for logic clocked in every cycle (sync
mark, block start, word ready, block end and abort, pilot window close) are
formed as a register ANDed with ``strobe_delayed``. Each therefore lasts one
cycle at any strobe spacing.


Pilot extractor
---------------

The pilot extractor correlates the residual at each strobe with sine and
cosine references of f1 and f2 (7-bit tables in 2-degree steps) over a window
of 1,800 bits, ten periods of both pilots. The four sums are kept in
carry-save form so that a strobe costs only the Booth select and three adder
levels. At the window close the output stage adds each sum out, takes bits 26
to 11 of the 28-bit result as a magnitude (ones' complemented where it is
negative) saturated at 4,095, forms the difference of the two pilots' powers
(I^2 + Q^2), shifts it right by ``PILOT_SHIFT``, saturates it to 16 bits and
registers it on the servo pins with a one-cycle ``servo_error_valid``. The
output stage and the servo registers are on the ungated clock, so the latency
from window close to the pins is constant.
Correlators and window count freeze while the read window is closed. A window
that the head gap cuts gives no output, and the window restarts when the next
read window opens.


Sync-block buffer
-----------------

The buffer holds one track, 186 slots of 22 words, in 4,092 of the 4,096 words
of the eight macros. The word address is slot x 22 + word. Bits [11:9] select
the macro and bits [8:0] the row. Port 0 (read-write) is used only for writes,
on the buffer-write region of ``clk_smp``. Port 1 (read only) is on ``clk_sys``.
The buffer and its hand-off are described under Sync-block buffer and
hand-off below.


Register ring port
------------------

The ring is a daisy chain on ``clk_ring`` that carries 8-bit data and a frame
flag each way. The node forwards every byte with one register of delay and
acts on frames that carry its node address (parameter ``NODE_ADDRESS``,
6'h11). The frame format and the register map are given in the interface
specification.

Registers used by ``clk_smp`` or ``clk_sys`` logic live in that domain. Each
has a ring-side shadow written when the ring accepts the write, and ring reads
of writable registers answer from the shadow. A write to another domain goes
through a one-deep queue and a toggle request and acknowledge handshake
(``rdc_handshake``), with address and data held until the acknowledgement. The
ring side never waits on another domain. Status from the other domains is
mirrored into the ring domain by a free-running handshake.

Release 1.1 adds the read-only register ``ERASED_SLOTS`` (0x3A), which the
reader keeps on ``clk_sys``. The sys status word that the handshake carries
widens from 9 to 17 bits for it: ``TRACKS_READ`` in bits [7:0], the reader's
busy bit in bit 8 and ``ERASED_SLOTS`` in bits [16:9]. The ring-side mirror
widens with it, so a read still returns a value no more than 16 ring cycles
old.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Clock
     - Period
     - Edge
     - Content
   * - ``clk_smp``
     - 11.947 ns
     - west
     - front end, timing loop, detector, pilot, buffer write, servo outputs,
       smp control registers
   * - ``clk_sys``
     - 18.518 ns
     - east
     - buffer read side, east stream, sys control register
   * - ``clk_ring``
     - 50.0 ns
     - north
     - ring node, register map, shadows and mirrors

The three clocks are asynchronous. The constraints use no clock groups. Every
crossing gets a maximum delay of at most the destination period, with clock
latency ignored, and a false path for hold, each with its reason. Every
crossing goes through a two-flop synchronizer (``rdc_sync``) or a held-data
handshake whose data is stable when its toggle is sampled.


clk_smp regions
---------------

``clk_smp`` has three regional gates, each a ``sky130_fd_sc_hd__sdlclkp_4``
behind ``rdc_clock_gate`` with its test enable on ``scan_en``. A gate passes
edge N+1 only if its enable is high during cycle N.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Region
     - Enable
     - Opened by
     - Contents
   * - ``clk_front``
     - ``front_enable``
     - the read window and its drain, nothing else
     - gain datapath, equalizer, interpolator, timing loop
   * - ``clk_bit``
     - ``strobe``
     - the strobe, nothing else
     - detector, deframer, pilot correlators, LMS taps, gain accumulator
   * - ``clk_write``
     - ``write_gate_enable``
     - buffer events and ring writes to smp registers
     - write staging, valid map, held copy, buffer counters, macros'
       ``clk0``, ring-written smp registers
   * - ``clk_smp``
     - none (ungated)
     -
     - synchronizers, window and strobe registers, pilot output stage, servo
       registers, status mirror source

The buffer-write enable is the OR of the buffer's requests (block start, word
ready, block end or abort, track end, acknowledgement arrival, and one edge
after each of them to act on the staged value) and the ring's load request
for smp registers. Each
register in ``clk_write`` loads only under its specific condition, so an edge
opened for one purpose changes nothing else. A ring write in mid-track therefore cannot
clock the detector, which sees only strobe edges, or the front end, which sees
only window and drain edges.

All three gates and the root of the ungated branch sit together at one tap
point on the trunk, 40 um west of the macro spine. They see the same trunk
delay, and each region's tree spreads from there. The ungated root gets a
buffer matched to the gate delay. The region means must lie within 0.3 ns of
each other. The tree is built only below the gates and the ungated root, and
the trunk is placed by script.

The trunk is one ``clkbuf_16`` beside the west pin, which drives the 1 mm
run to the tap point on the die's horizontal centre line. Below each gate and
below the ungated root, a chain of ``clkbuf_16`` cells runs east along the
spine in steps of 1,800 um, because the placer puts the valid and held maps,
the deframer's word registers and the servo registers in the east strip. At
the slow corner a ``clkbuf_16`` costs about 0.45 ns over 900 um and about
0.64 ns over 1,800 um (wire included), so long steps take stages out of the path. Each sink
is joined to its nearest chain stage, and the tree builder then builds only
the local trees below the chain stages, with a skew bound of 0.33 ns and leaf
clusters of up to 30 sinks within 150 um. Branches that arrive early get delay
cells until their means at ss match the latest branch.

``clk_sys`` has a chain of ``clkbuf_16`` cells that runs west along the spine
from the east pin in steps of 900 um. Its sinks hang on the nearest stage in
groups by band (the spine, or north or south of it, beyond the macro rows'
centre lines) and by kind (registers or ``clk1`` pins). Each group has a branch
buffer: beside the stage for outer registers, at the pins for macros (with a
driver beside the stage for an outer group), and at the middle of the group for
registers in the spine. ``clk_ring`` has a single tree at the north edge.


Gate enables
------------

Every enable comes from registers on ``clk_smp`` leaves with little logic
after them, and is captured at the gate, whose clock arrives at the tap point
before the leaves. The enable path therefore has the period less the region's
insertion below the tap point:

* ``strobe`` is a register with no logic after it, placed beside the bit-rate
  gate.
* ``front_enable`` is a register in ``rdc_window``.
* ``write_gate_enable`` is an OR of about ten registered requests, some ANDed
  with ``strobe_delayed``.

The sizes of this budget are derived under Sizes and margins.


Gated share
-----------

At least 75% of the ``clk_smp`` flops must sit behind the three gates. The
ungated flops are the reset and data synchronizers, the window, drain and
strobe registers, the acquisition count, the pilot output stage, the servo
registers and the source side of the smp status mirror.

The elaborated RTL, before synthesis removes anything, has 2,788 ``clk_smp``
flops: 1,119 in the front end, 761 in the bit-rate region, 512 behind the
buffer-write gate and 396 ungated, of which the pilot output stage holds 289.
That is 86% gated. On the routed design the clock report finds 2,484 of
2,882 ``clk_smp`` flops behind the gates (86.2%, run 04).


Resets
======

Each domain has its own active-low reset pin (``rst_smp_n``, ``rst_sys_n``,
``rst_ring_n``), asserted asynchronously and released through a two-flop
synchronizer (``rdc_reset_sync``). A reset ends at the second rising edge of
the domain's clock after its pin rises. The minimum pulse is 200 ns (four
``clk_ring`` cycles), and each reset may be asserted alone. Logic that joins
two domains is reset by either of their pins, so both ends of every crossing
reset together.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Net
     - Clock
     - Pins
     - Resets
   * - ``smp_rst_n``
     - ``clk_smp``
     - smp
     - channel, buffer write side
   * - ``smp_hand_rst_n``
     - ``clk_smp``
     - smp, sys
     - held copy and smp end of the hand-off
   * - ``smp_ring_rst_n``
     - ``clk_smp``
     - smp, ring
     - ring-written smp registers, smp end of ring handshakes
   * - ``sys_rst_n``
     - ``clk_sys``
     - sys
     - reader and stream registers
   * - ``sys_hand_rst_n``
     - ``clk_sys``
     - sys, smp
     - sys end of the hand-off
   * - ``sys_ring_rst_n``
     - ``clk_sys``
     - sys, ring
     - ``SYS_CONTROL``, sys end of ring handshakes
   * - ``ring_rst_n``
     - ``clk_ring``
     - ring
     - node, ``RING_STATUS``
   * - ``ring_smp_rst_n``
     - ``clk_ring``
     - ring, smp
     - smp shadows, smp mirror, ring end of smp handshakes
   * - ``ring_sys_rst_n``
     - ``clk_ring``
     - ring, sys
     - sys shadow, sys mirror, ring end of sys handshakes

Each shadow resets with its home domain, and each ring-written register
resets with the ring, so after any single reset the value read on the ring is
the value in use. No port accepts a transfer while the logic behind it is in
reset.

Reset of clk_smp alone
----------------------

* The channel returns to its reset state. G is 1.0, the adapted taps are zero,
  the window is closed and the strobe is low.
* The track being recorded is lost, and the current valid map is cleared.
  Macro contents are kept but not announced.
* The hand-off is reset at both ends, and the reader abandons the track at
  the second ``clk_sys`` edge after the assertion (the third if its
  synchronizer of the smp end resolves late). Words taken before then belong
  to the track as usual. The word at the port then, even the first word of a
  slot, is held until it is accepted, and the reader finishes its block
  through ``sb_last`` with ``sb_erasure`` set and zero data on the remaining
  words, with idle cycles between them (up to five in a block). It then sends
  nothing more of the track, and ``sb_valid`` stays low until the next
  hand-off. The abandoned track does not change ``ERASED_SLOTS`` (release
  1.1).
* ``servo_track_error``, ``servo_error_valid`` and ``servo_sync_mark`` are 0
  from the assertion until the first event after the reset.
* The smp control registers and their shadows return to their reset values,
  the smp status reads 0, and ring writes to smp registers are dropped and
  flagged.
* ``adc_data`` and ``adc_gap`` are ignored. After the reset the window opens
  at the first edge that samples ``adc_gap`` low. If that is in mid-track, the
  timing loop acquires on the data and no block is found before it has
  locked. Blocks are read from the point that the interface description
  gives (First access after each reset), later at a tape speed offset, where
  the loop has to find the frequency as well. The track ends normally at the
  next head gap.
* From release 1.5 on the low-power line, if a track is pending with the
  reader idle in the cycle in which the reset asserts, the reader can start it
  at the next ``clk_sys`` edge on the retimed request and abandons it two
  edges later, when ``hand_ready`` falls. No word of it reaches the port, and
  ``TRACKS_READ`` and ``ERASED_SLOTS`` do not change. A track whose last word
  has been taken completes only if its hand-off end is still out of reset in
  the cycle before the completing edge.

Reset of clk_sys alone
----------------------

* ``sb_valid`` drops at once and the stream outputs are 0. Words not yet
  accepted are lost, and the block in progress ends without ``sb_last``.
* The hand-off is reset at both ends, so the write side sees the held copy
  released. The track being read is abandoned, and the next complete track is
  read normally.
* ``SYS_CONTROL`` and its shadow return to 0x01. ``TRACKS_READ`` and
  ``SYS_STATUS`` read 0, and so does ``ERASED_SLOTS`` in release 1.1. Ring
  writes to ``SYS_CONTROL`` are dropped and flagged.
* The channel, the buffer write side and the servo outputs run on. From
  release 1.5 on the low-power line the write side sees the held copy
  released one ``clk_smp`` cycle after the reset asserts.

Reset of clk_ring alone
-----------------------

* ``ring_out_frame`` and ``ring_out_data`` are 0. After the reset the node
  forwards and decodes nothing until it has seen ``ring_in_frame`` low.
* ``RING_STATUS`` is cleared. The smp and sys control registers and their
  shadows return to their reset values, and the running channel continues
  with those settings.
* Both ends of every ring handshake are cleared, so no request left over from
  before the reset is applied afterwards. The mirrors read 0 until their next
  update.
* The stream, the servo outputs and the buffer are not affected.
* From release 1.5 on the low-power line the channel keeps the control
  registers' old values for one more ``clk_smp`` cycle, and the reader sees
  ``read_enable`` return to 1 one ``clk_sys`` cycle after the register does.

Reset-domain crossings
----------------------

Six of the nine reset networks join two pins and assert at once from either
of them. A register on such a network can therefore be cleared by the foreign
pin between edges of its own clock, while logic of the same clock on the
domain's own network runs on and reads it. The receiver then sees a change
that is asynchronous to its clock. Its flops can go metastable or disagree
(the reader's state flops), a multi-bit update that no reset restores can be
torn (the equalizer taps, the loop integrator), and at a clock gate's enable
latch a late change can put a short pulse on the gated clock. The joined
networks themselves stay, because they keep both ends of every handshake and
of the hand-off consistent through a reset of one domain alone, also with
another clock stopped.

Releases 1.0 to 1.4 carry the crossings below. Release 1.5 closes them on the
low-power line (see Reset-domain retiming). Releases 1.1 and 1.2 keep them.

.. list-table::
   :header-rows: 1
   :widths: 8 26 32 34

   * - Pin
     - Source (network)
     - Receivers on the same clock
     - Release 1.5
   * - ring
     - ``SYS_CONTROL`` bit 0, ``read_enable`` (``sys_ring``)
     - reader ``start``, and from release 1.4 the read gates' enable through
       the qualified request
     - ``read_enable_retimed``. The register moves to the free ``clk_sys``.
   * - ring
     - ``sys_load`` (``sys_ring``)
     - read gates' enable, for the edge that loads ``SYS_CONTROL`` (releases
       1.3 and 1.4)
     - term removed, since ``SYS_CONTROL`` no longer sits behind the gate
   * - ring
     - ``SMP_CONTROL``, ``LOOP_GAIN``, ``ADAPT_STEP``, ``PILOT_SHIFT``
       (``smp_ring``)
     - gain and tap adaptation, loop filter, pilot output shift
     - ``smp_control_bits_retimed``, ``loop_gain_retimed``,
       ``adapt_step_retimed``, ``pilot_shift_bits_retimed``
   * - ring
     - ``smp_load`` (``smp_ring``)
     - buffer-write gate's enable (releases 1.3 and 1.4)
     - term removed. The four registers move to the free ``clk_smp``.
   * - smp
     - ``toggle_sync``, ``toggle_seen`` (``sys_hand``)
     - reader ``start``, read gates' enable
     - ``request_retimed``
   * - smp
     - ``position`` (``sys_hand``)
     - ``complete``, and so the reader state, ``TRACKS_READ`` and
       ``ERASED_SLOTS``
     - ``position_zero_retimed``, which also takes ``sys_hand_rst_n`` as data
   * - sys
     - ``ack_sync``, ``ack_seen``, ``held_busy``, ``reader_position``
       (``smp_hand``)
     - block admission and ``OVERRUN_COUNT``, ``LOST_TRACKS``, buffer-write
       gate's enable
     - ``held_busy_retimed``, ``reader_position_retimed``,
       ``ack_arrival_retimed``, ``track_lost_retimed``
   * - smp, sys
     - ``ring_smp_rst_n`` and ``ring_sys_rst_n`` read as data, ring ends of
       the write queues (``ring_smp``, ``ring_sys``)
     - ``RING_STATUS`` flags
     - ``status_set_retimed``
   * - smp, sys
     - shadows and mirrors (``ring_smp``, ``ring_sys``)
     - ``ring_out_data`` through the read multiplexer
     - left as it is. The word goes only to the port, and the one read byte
       that meets a domain's reset can carry a mix of old and reset bits.

The ring's accept terms (``smp_accept``, ``sys_accept``) also read the joined
networks as data, but everything they load is cleared by the same network, so
they are not a crossing. A synchronizer's first stage that samples a network
(``hand_ready`` in both buffer units) is a crossing into a synchronizer and
is not listed.

Each retiming flop sits on its receiver's own network and on the ungated
clock, samples one source signal or one function of source signals, and gives
its receivers a whole cycle. Each retimed path gains one cycle:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Extra cycle
   * - Track start
     - A pending track starts one ``clk_sys`` cycle after the request and
       ``read_enable`` reach the reader, two edges after the synchronized
       toggle and after the edge that loads ``read_enable``.
   * - ``complete``
     - The reader completes a track one ``clk_sys`` cycle later, two edges
       after the edge that wraps its position to 0 and toggles the
       acknowledgement.
   * - Write side's view of the reader
     - The write side takes the reader position and the acknowledgement one
       ``clk_smp`` cycle later, releases the held copy one cycle later, and
       counts a lost track one cycle after its track end.
   * - Channel's use of a ring-written value
     - The channel sees an smp control register's new value one ``clk_smp``
       cycle after the register loads.
   * - Ring's view of a domain's reset
     - A ``RING_STATUS`` flag is set one ``clk_ring`` cycle after its event.
       A write that the queue drops at a domain's reset is flagged from the
       same sample of the joined network that dropped it.

In release 1.4 the ``SYS_CONTROL`` crossing has the following windows. The
event needs a ``clk_ring`` reset alone while the firmware holds
``read_enable`` low and the write side holds a track.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Receiver
     - Window
     - What follows
   * - reader's state flops, through ``start`` (since release 1.0)
     - the change arrives within the flops' setup and hold aperture about a
       rising ``clk_sys`` edge
     - each flop that ``start`` loads may take the change at that edge or at
       the next, or go metastable, and the flops need not agree
   * - enable latch of the read gate and its clones, through the qualified
       request (release 1.4) or ``sys_load`` (releases 1.3 and 1.4)
     - the change arrives within the latch's aperture about a rising
       ``clk_sys`` edge
     - a latch that resolves late can raise its output while ``clk_sys`` is
       high, which puts a short pulse on the gated clock that some flops
       behind the gate may take and others miss


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mode
     - Clocks
     - Static inputs
     - Behaviour
   * - func
     - 11.947, 18.518 and 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - normal operation
   * - shift
     - all three at 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
     - every gate forced open through its test enable, reset synchronizers
       bypassed so the chains never reset themselves, every other port held
       to 10 ns

Capture uses the functional clocks with ``scan_en`` low. The macros are not in
the chains, and their contents are undefined after shifting.


Latency budgets
===============

All figures are in ``clk_smp`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Budget
     - Design
   * - Interpolator output to the first interpolator output whose ``mu`` used
       its update
     - 12 at most
     - slicer and timing detector 1, loop filter 2, NCO 1, wait for the next
       issue 0 to 2, ``mu`` to ``y`` 4 (5 allowed), so 8 to 10
   * - Pilot window close to ``servo_track_error``
     - 8 at most, constant
     - freeze 1, squares 2, difference 1, shift and saturate 1, output
       register 1, so 6 (measured), all on the ungated clock
   * - Add-compare-select
     - 1
     - single-cycle path in each trellis

The loop budget is measured between actual interpolations, including the wait
for the next strobe. At strobe spacing 3 the update can land just after an
issue, and the next issue then comes two cycles later. The budget allows one
stage each for the slicer, the timing detector and the NCO and two for the
loop filter, so the ``mu`` to ``y`` path may take at most 12 - 5 - 2 = 5
stages. The design merges the slicer and the timing detector into one stage
and evaluates in 4 stages, which leaves 2 cycles in hand. Each multiply gets
at most two stages (the design uses one), and the loop must
meet the slow corner with scan flops, OCV and uncertainty, which the trial
synthesis and placement show before the rest of the RTL is tuned. Extra
pipeline stages cannot absorb the interpolator multiplies, since both
latencies are fixed by the loops and the servo.


Read window and drain
=====================

``adc_gap`` is synchronous to ``clk_smp``. ``rdc_window`` registers it on the
ungated clock, and ``window_open`` is the registered inverse. The read window
is the time ``adc_gap`` is low.

* When ``window_open`` falls, ``front_enable`` stays high for 256 more cycles
  (the drain) and then falls. The drain flushes the interpolator, the
  survivors and the deframer.
* LMS, gain and pilot updates and the loop integrator freeze while
  ``window_open`` is 0, so the drain runs with adaptation frozen.
* ``track_end`` is a one-cycle pulse in the last drain cycle. A block not
  complete by then is not stored.
* The strobe's next state is ANDed with the next state of ``front_enable``,
  so the bit-rate gate closes with the front-end gate and cannot stay open
  through a head gap.
* ``front_enable`` is low in the cycle after every track end, so a gap of
  exactly 256 cycles stops the front end for one cycle. It rises again with
  ``window_open``, or one cycle after it in that case. The deframer returns to
  sync search, the pilot window restarts, the timing loop restarts from the
  nominal bit rate with its integrator at zero, and gain and taps restart from
  their reset values (Gain and equalizer).

If ``adc_gap`` falls again before the drain has ended, the drain stops, no
``track_end`` is given and the two windows form one track. A head gap must
therefore last at least 256 cycles to end a track. A block in progress across
such a short gap is aborted when the window reopens.


Sync-block buffer and hand-off
==============================

Write side
----------

The deframer gives the ID before the block's first word. A block's writes are
enabled only if its ID passes and the overrun check passes, so a bad ID never
overwrites a stored block, and an ID naming slot 186 or above never wraps the
address. For such a block:

* The slot's valid bit is cleared at the block start, before its first word.
* Each word is staged in registers on ``clk_write`` and written by the macro
  at the next edge, which the gate opens for it.
* The bit is set only when all 22 words are stored. An aborted block leaves it
  clear, so a stored slot that a cut block names again streams as an erasure.

The write side keeps the 186-bit valid map of the current track. One cycle
after ``track_end`` it clears the map and, if the held copy is free, moves the
map into it and toggles the request to ``clk_sys``. If the reader still owns
the held copy, the track is counted as lost (``LOST_TRACKS``). A block that
completes on the track-end edge still counts for the old track.

Overrun
-------

The reader's slot position returns to ``clk_smp`` as a Gray code through a
synchronizer and one more register. While the reader owns the held copy, a
block whose slot the reader has not passed (position at most the slot) is not
written, its bit stays clear and it is counted in ``OVERRUN_COUNT``. The
synchronized position lags the true one, so the check errs on the safe side.

The position steps when the last word of a slot is issued to the macro, one
``clk_sys`` cycle before the macro reads it. This is safe because a block
writes its first word at least eight strobes after its start, long after the
read. After slot 185 the position counts on to 255 in single Gray steps and
stays there until the last word of slot 185 is accepted, so blocks of the next
track are written while the receiver holds that word. It then steps to 0 at the
edge that toggles the acknowledgement. The two synchronizers can take these
changes a ``clk_smp`` cycle apart, and the extra register makes the write side
see the acknowledgement no later than the 0. A direct jump to 0 could be
sampled on ``clk_smp`` as any slot.

Read side
---------

On a new request, and while ``read_enable`` is set, the reader takes the held
map through the handshake and streams slots 0 to 185 in order, 22 words each.
A slot whose bit is clear is sent with ``sb_erasure`` set and zero data. The
reader toggles the acknowledgement once the last word of slot 185 is accepted
and its position has reached 255, which releases the held copy.
``TRACKS_READ`` counts the track at the next ``clk_sys`` edge. Read data
appears after the falling edge of ``clk1``, so the path from the macro to its
capture register has half a ``clk_sys`` cycle. Only repeaters and the one-hot
select of the eight ``dout1`` buses lie in that path. Each ``dout1`` pin
drives one ``buf_4`` beside the macro, since the pin allows only 27.6 fF.

Erased-slot count
-----------------

Release 1.1 counts the erased slots of each track for ``ERASED_SLOTS``.

* ``erased_count`` is cleared when the reader starts a track and counts each
  slot whose last word is issued while streaming with its valid bit clear.
  Every slot issued while streaming reaches the port unless the track is
  abandoned, so for a track streamed in full the count equals the slots sent
  with ``sb_erasure`` high, 0 to 186.
* ``erased_slots`` takes the count at the edge at which ``TRACKS_READ``
  counts the track, and holds it until the next track is counted.
* The words with which an abandoned track finishes its block are not
  counted, and an abandoned track never reaches that edge, so it leaves
  ``ERASED_SLOTS`` as it was. Counting at the port instead would give an
  erased word still waiting there from an abandoned track to the next one.
* ``rst_sys_n`` clears both registers.

Resets
------

Each domain's reset clears both ends of the hand-off, including the toggles
and the Gray position. Either reset abandons the track being read, as set out
under Resets. The hand-off synchronizers are on the ungated clock, and the
buffer-write enable covers every event that changes the map or the held copy
(block end, track-end move, acknowledgement).


Floorplan
=========

The outline is a rectangle at 1.6:1, long side west to east, at 46% starting
utilization. Utilization is the standard-cell area of the synthesized netlist
plus the macro area, over the core area. The first floorplan used the
estimate below, a core of about 3,108 x 1,942 um. At RTL freeze the outline
was set from the measured cell area (see RTL freeze).

* The macros stand turned by 90 degrees, long side north to south, in two
  rows of four, north and south of a central spine channel 150 um wide. The
  north row is in R90 and the south row is its mirror image. Every port-0
  control edge (``clk0``, ``csb0``, ``web0``, ``addr0``) faces the spine, the
  ``din0`` edges face east and the ``dout1`` edges face west into the channels
  between columns, and the port-1 address and clock edges face the outer
  channels.
* Every macro edge carries pins, so every channel, the core edges included,
  is at least 60 um wide.
* A strip 150 um wide along the east edge holds the read side, the capture
  registers, the stream registers and the servo output registers. The stack
  stands against it.
* Logic is placed west of the macros in data-flow order from the west pins:
  gain and equalizer, interpolator and timing loop, detector and pilot
  extractor, and the buffer write side next to the west end of the spine. The
  ring node sits at the north edge.
* ``clk_smp`` and ``clk_sys`` enter on the die's horizontal centre line. The
  ``clk_smp`` trunk runs along it to the tap point, 40 um west of the macro
  stack on the spine's centre line.

Pins by side:

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Side
     - Ports
     - Count
   * - West
     - ``clk_smp``, ``rst_smp_n``, ``adc_data[7:0]``, ``adc_gap``
     - 11
   * - East
     - ``clk_sys``, ``rst_sys_n``, ``sb_*`` (44), ``servo_*`` (18)
     - 64
   * - North
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*`` (9), ``ring_out_*`` (9)
     - 20
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18


Power grid
==========

Signals use met1 to met4. The grid uses the met1 rails, met4 vertical straps
over the logic and met5 horizontal straps over the whole core, joined to each
macro's met4 ring. The supply pins are the ends of the met5 straps on the
west and east edges, and the drop is judged with the grid fed from those
points only.

The static drop is at most 3% per rail, with each macro taken as 4 mW. The
block is one flat level, so it owns the whole 3% from the strap ends inward.
The chip's drop up to those ends is a separate share. The strap sizes are
derived under Sizes and margins.


Scan
====

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement into eight chains that never mix clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Content
   * - 0 to 5
     - ``clk_smp``
     - all four regions, balanced in length
   * - 6
     - ``clk_sys``
     - read side and ``SYS_CONTROL``
   * - 7
     - ``clk_ring``
     - ring node and register map

``scan_in[n]`` and ``scan_out[n]`` belong to chain n. No chain ends on the
first stage of a synchronizer. The ``clk_smp`` regions may share a chain,
since in shift all gates are open and the regions branch from one tap point.
``scan_en`` gets its own buffer tree. A script shifts a pattern through every
chain on the final netlist. In release 1.1 the new ``clk_sys`` flops join the
end of chain 6 and the new ``clk_ring`` flops the end of chain 7.


Sizes and margins
=================

Core area
---------

One macro is 683.1 x 416.54 um, or 284,538 um2, and the eight take
2,276,308 um2. The first floorplan takes about 0.50 mm2 of standard cells for
36,000 cells. At 46% utilization the core is

  (500,000 + 2,276,308) / 0.46 = 6,035,000 um2,

and at 1.6:1 it is sqrt(1.6 x 6,035,000) = 3,108 um wide and 1,942 um tall.
The measured cell area replaced the estimate at RTL freeze.

RTL freeze
----------

The RTL was frozen at commit ``3365163``. After it, an RTL change needs a
reason from a report, a review or a failing test. The tap leak in ``rdc_lms``
was added because the frozen RTL lost lock within four tracks at every speed in
run 06 (Tap drift over one second of tape). Release 1.6 mends six faults that
tests at the ports showed (the Gansu-RDC design review, rows 43 to 48): the
deframer's loss rule, the acquisition after a mid-track reset and after a gap
of exactly 256 samples, the restore of gain and taps, and the reader's
position at the end of a track with its assertion on the write side. Each is
described in its section here.

The synthesized netlist at freeze has 24,677 cells and 3,641 flops with 16
equalizer taps, and 226,793 um2 of standard cells (run 02 in ``runs/``). The
units came out smaller than the plan's estimates, so the design is well below
the planned 36,000 cells. With the macros, the core at 46% and 1.6:1 is

  (226,793 + 2,276,308) / 0.46 = 5,441,524 um2,

which the floorplan rounds to the row and site grid:

=======  ======================  ==============
outline  size (um)               area (um2)
=======  ======================  ==============
core     2,957.80 x 1,838.72     5,438,566
die      2,978.04 x 1,860.48     5,540,584
=======  ======================  ==============

Starting utilization is 46.03%. Taps, the clock tree and repair bring the
placed utilization to 47.9%.

Size by unit
------------

The first estimate is the one in the Units table. The synthesized figures
are those of run 08's synthesis, the release build, made from the RTL with
16 equalizer taps and the tap leak, as the synthesis report gives them by
unit. A gate counts there with the first register it feeds. The eight macros
(2,276,308 um2) are left out, so the cells add up to 25,340, which with the
macros are the 25,348 instances of the netlist.

==================  ==========  ===========  =====  ==========
unit                estimate    synthesized  flops  area (um2)
==================  ==========  ===========  =====  ==========
Equalizer           13,000      10,854       1,022  87,685
Timing recovery     5,000       3,874        478    33,757
Detector            3,500       534          208    7,335
Pilot extractor     5,000       5,180        591    43,880
Sync-block buffer   4,500       4,199        1,096  48,096
Register ring port  3,500       637          222    8,362
Clocking            500         62           31     919
total               35,000      25,340       3,648  230,034
==================  ==========  ===========  =====  ==========

The unit estimates add up to 35,000 cells, and the plan's total of about
36,000 is the figure behind the 0.50 mm2 of the first floorplan. The pilot
extractor and the buffer came out within 7% of their estimates. The
buffer's figure holds the hand-off synchronizers and the 256 ``buf_4`` cells
beside the ``dout1`` pins, which with one tie cell are all that the SRAM
wrappers add to the macros. The rest differ as follows:

* The equalizer was estimated at 12 taps and has 16, yet it is 2,146 cells
  under the estimate. The main tap is a shift and the pair shares one
  multiplier on the sum of its two samples, so 16 taps need 14 multipliers of
  11 by 12 bits. The sign-data LMS needs no multiplier at all, only an add or
  subtract of one shared step for each tap. Run 02 gives 3,974 and 1,597
  cells for ``rdc_equalizer`` and ``rdc_lms`` at 12 taps with full adders
  allowed, against 7,480 and 2,753 here; the leak's select ahead of each
  tap's adder is most of the 529 cells that ``rdc_lms`` gained after RTL
  freeze.
* The timing recovery is 1,126 cells under. The interpolator, with four
  multipliers and two constant multiplies by 683, came out at 2,861 cells,
  and the slicer, loop filter and NCO at 1,013.
* The detector is about a seventh of its estimate. Each interleave is a
  2-state trellis with 24 bits of register exchange, and the deframer is a
  shift register with its counters.
* The ring port is under a fifth of its estimate. The map holds 14 8-bit
  registers, five of them writable with a shadow, and four handshakes.
* Clocking holds the nine 2-flop reset synchronizers, the three clock gates
  and the window with its drain counter.

Nothing was added to reach the estimate. The outline was set from the
measured area at RTL freeze, so the difference is not held as spare area.

Macro stack
-----------

Turned by 90 degrees, a macro is 416.54 um wide and 683.1 um tall.

* Width: 4 x 416.54 + 3 x 60 = 1,846 um.
* Height: 2 x 683.1 + 150 = 1,516 um. The outer channels are then
  (1,942 - 1,516) / 2 = 213 um each, well above 60 um. They carry the
  ``dout1`` buses east, 128 lines in each at the east end, or about 87 um of
  met3 tracks.
* Four rows in R0 would need 4 x 416.54 + 5 x 60 = 1,966 um, more than the
  core height, which is why the macros are turned.
* West of the stack and the 150 um east strip the logic field is
  3,108 - 1,846 - 150 = 1,112 um wide, or 2.16 mm2. The cells would fill it
  to about 23%, and the spine and the strips add room near the buffer.

Clock insertion
---------------

First estimate at the slow corner for ``clk_smp``: trunk to the tap point
1.0 ns, gate (``sdlclkp_4``) 0.6 ns, regional tree 1.3 ns, 2.9 ns in all. That
leaves 0.6 ns against the 3.5 ns target. Skew must be at most 0.6 ns across
the domain, of which up to 0.3 ns may lie between region means.

The enable of a gate launches from a leaf at about 2.9 ns and is captured at
the gate, whose clock arrives at about 1.0 ns plus the gate's own input delay.
The path has 11.947 - (2.9 - 1.0) - 0.36 = 9.7 ns for clock to output, wire,
logic and the gate's setup. The strobe needs about 1 ns of it and the
buffer-write OR about 2 ns.

``clk_sys`` runs from the east pin to the read side in the strip and to the
eight ``clk1`` pins, at most about 2.1 mm away. We expect about 2 ns against
the 3.0 ns target, with skew at most 0.5 ns.

Macro read
----------

Half a ``clk_sys`` cycle is 9.26 ns. From it we take the setup uncertainty
(0.56 ns), the skew between ``clk1`` and the capture register (0.5 ns at
most) and the capture setup (about 0.15 ns), leaving about 8 ns for the macro
output, the pin buffer, up to 2.1 mm of repeated wire and the one-hot select.
The macro's model gives 0.38 to 0.53 ns from the falling edge, but only at the
typical corner, so we allow 1 ns at the slow corner as an estimate. With about
1.2 ns of wire and 0.6 ns of select the margin is near 5 ns. These figures rest
on a typical-only macro model and are estimates.

Loop latency
------------

Counting from an interpolator output, the slicer and timing detector take it at
the next edge (1), the loop filter takes two edges (3), and the NCO adds the
update at the fourth edge (4). The first issue at or after that edge uses
the update, 0, 1 or 2 cycles later depending on the strobe spacing. The
evaluation at ``mu`` takes four stages, so the new output appears 8 to 10
cycles after the old one. The loop latency unit test measures at most 10
cycles on the RTL at strobe spacings 2 and 3 and at most 9 at spacing 1,
against the budget of 12.

Drain
-----

The last bit of a window leaves the detector 48 strobes after its sample, and
the deframer takes it one strobe later. Samples need about 10 more cycles
through the gain, equalizer and interpolator pipelines. At strobe spacing 2
that is about 110 cycles and at spacing 3 about 160, so the 256-cycle drain
leaves about 100 cycles of margin. The tape's trailer normally flushes the
detector before the gap, and the drain covers a block that ends at the gap.

Throughput
----------

A block is 750 coded bits, or 1,500 samples, so one block arrives every 1,500
cycles (17.92 us) at nominal speed. The workload run reports
``cycles_per_block`` as the number of ``clk_smp`` cycles between the sync marks
of the first and last measured blocks, divided by one less than the number of
them delivered correctly on the east stream. Acquisition and read-out lie
outside that span. It is 1,500 when every block arrives and must not exceed
1,500.

The reader moves one word per ``clk_sys`` cycle, 4,092 words in 75.8 us, while
a track takes 186 x 17.92 = 3.33 ms to record. The write side needs 22 words
per 17.92 us, one per 44 ``clk_sys`` cycles, so the receiver can hold
``sb_ready`` low for most of the time before an overrun occurs.

Power grid
----------

At the slow corner (1.60 V) 3% is 48 mV per rail. The macros draw
8 x 4 mW = 32 mW, and we take the logic as 20 mW until the workload run gives
its activity, about 33 mA per rail in all. We give half the budget (24 mV) to
the met5 straps and the rest to met4, vias and met1. Fed from both ends, a
3,108 um strap set of total width W (met5 at 0.0285 ohm per square) drops at
most I x R / 4 if the whole load sat at the middle, with
R = 0.0285 x 3,108 / W. For 24 mV that needs W of at least 31 um per rail
across the core height. A uniform load gives half that drop.

The grid has 1.6 um met5 straps at a 29.75 um pitch for each rail, about 65
per rail or 104 um, which gives at most 7 mV on met5. The met4 straps are at a
27.14 um pitch. The routed design's IR analysis replaces these estimates.


Test plan
=========

The testbench is self-checking and reads its cases from files that the model
generates. Every run compares the east stream word by word and the
sync-mark count with the model, and the servo values where the model gives
them. It also checks that every event output lasts one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - one full track of 186 blocks at nominal speed, so every buffer bank
       holds data, with a tracking offset that ramps across the track; prints
       ``cycles_per_block`` and gives the activity for power
   * - fast
     - +1% tape speed, consecutive strobes
   * - slow
     - -1% tape speed, strobe spacing 3
   * - dropout
     - a dropout cutting a block, a parity-failing ID naming a stored slot, an
       in-parity ID naming slot 200, a stored slot named again and cut
   * - gaps
     - several tracks with head gaps, the window closing on a strobe cycle, a
       track end with no write pending, a lost block in the next track, and a
       window that closes inside a block while the tape signal goes on through
       the drain, so the next window must abort that block
   * - stalls
     - ``sb_ready`` stalls up to overrun and a lost track
   * - ring
     - reads and writes of every register, read after write, back-to-back
       writes to one domain, a write with ``clk_sys`` stopped and restarted,
       ring writes during tape reading at strobe spacing 1 to 3, a write
       during a head gap, a frame cut by reset
   * - reset_smp
     - ``rst_smp_n`` alone in mid-stream under stalls, an access in the first
       cycle after it ends
   * - reset_sys
     - ``rst_sys_n`` alone in mid-stream under stalls, an access in the first
       cycle after it ends
   * - reset_ring
     - ``rst_ring_n`` alone after an odd number of writes and in mid-frame, an
       access in the first cycle after it ends
   * - erasures
     - one track of 93 blocks in the even slots (release 1.1), so
       ``ERASED_SLOTS`` sets the bits that the other runs leave clear

In release 1.1 the testbench also checks ``ERASED_SLOTS`` after every track
that a run streams in full. It reads ``TRACKS_READ`` and ``ERASED_SLOTS`` in
turn until the track is counted, and each value must be the last track's
count of erased slots, or the one before while ``TRACKS_READ`` has not yet
counted the track. In the runs with an exact stream that count is the model's,
and at the end of the run it must equal the model's register (0 in the
workload, 171 in dropout). The clk_smp and clk_sys reset runs let the first
track stream in full before they hold the second, so that the register holds
a count when the reset comes. The reset runs check:

* reset_smp: ``ERASED_SLOTS`` keeps the first track's count in the second
  frame after the reset and after the cut track has finished.
* reset_sys: it reads 0 in the second frame after the reset and 20 ring
  cycles later.
* reset_ring: a third ring reset in mid-track, once the first track has been
  counted, then a read whose header is in the second cycle after the reset,
  which may return 0 or the count, and the count 20 ring cycles later.

The idle checks expect 0 after the reset that starts each run, and a ring
write to 0x3A must change nothing. The patched testbench is checked against two broken
readers (a count off by one and a count not cleared at the start of a track),
on each of which one run must stop with an ``ERASED_SLOTS`` message.

Unit testbenches cover what the top-level runs cannot see directly:

* Loop latency, measured between actual interpolations at strobe spacings 1,
  2 and 3, at most 12 cycles.
* Pilot latency, constant and at most 8 cycles, including a window that closes
  two cycles before ``adc_gap`` rises.
* Buffer: bad IDs, overrun, lost track, a cut block over a stored slot, a
  track end with no write pending, and each reset alone.
* Ring: frame decoding, short frames, queue overflow, late acknowledgement
  and each reset alone.

Scripts outside the testbench cover the scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, the
clock report and the floorplan checks.


Fast grade
==========

Release 1.2 is a second speed grade of the block, for decks whose channel
runs at up to 1.25 times the nominal bit rate. ``clk_smp`` stays at twice the
bit rate, so it runs at up to 104.625 MHz. The grade has release 1.1's
function, ``ERASED_SLOTS`` included, and is placed, clocked and routed anew on
the footprint of release 1.0, as the chip integration notes give under
Release 1.2. Releases 1.0 and 1.1 are built and signed off as before.

The design is unchanged for the grade, and it has no RTL patch. Its copy of
the sources is release 1.1's patched copy with two patches applied after
release 1.1's. One sets the ``clk_smp`` period in the grade's ``design.json``,
and the other changes the stalls case (see Verification of the grade).


Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Releases 1.0 and 1.1
     - Fast grade
     - Note
   * - ``clk_smp``
     - 11.947 ns (83.7 MHz)
     - 9.558 ns (104.625 MHz)
     - 1.25 times nominal
   * - ``clk_sys``
     - 18.518 ns
     - 18.518 ns
     - unchanged
   * - ``clk_ring``
     - 50.0 ns
     - 50.0 ns
     - unchanged
   * - shift, all three
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - unchanged, timed with the release's shift constraints

* The setup uncertainty of ``clk_smp`` stays at the specification's 0.36 ns.
  That is more than 3% of the new period (0.287 ns), and the sign-off holds
  the constraints to no less than the specification's figure. Hold
  uncertainty stays at 50 ps.
* Two bounds follow the ``clk_smp`` period. The crossings from ``clk_sys``
  and ``clk_ring`` into ``clk_smp`` are bounded by one ``clk_smp`` period, and
  so are the paths from the three reset pins to their synchronizers. Both
  bounds are 9.558 ns in the grade.
* The grade's functional constraints
  (``constraints/gansu_rdc_fast_func.sdc``) set the clock and both bounds
  from one variable. The sign-off checks that a bound exists but not its
  value, so a bound left at 11.947 ns would pass it.
* The grade's ``design.json`` gives the testbench and the workload run the
  same 9.558 ns, so the activity for power and IR drop is taken at the
  grade's period.


Margins at 9.558 ns
-------------------

The period is 11.947 - 9.558 = 2.389 ns shorter. The uncertainty is fixed,
so every setup margin in ns loses the whole of that.

* Setup. Release 1.0 closed ``clk_smp`` with +1.917 ns at ss (run 08). The
  same layout at 9.558 ns would have 1.917 - 2.389 = -0.47 ns, which is why
  the grade is synthesized, placed, clocked and routed anew at its own
  period.
* Ports. The port budgets stay in ns, because the ADC, the error-correction
  block, the servo and the ring keep their own timing whatever our clock.
  Counted from the mean clock arrival, the ADC inputs keep
  9.558 - 5.4 - 0.36 = 3.80 ns for the wire and the input register's setup
  (6.19 ns at 11.947 ns). The servo outputs keep
  9.558 - 5.0 - 0.36 = 4.20 ns for the register's clock to output and the
  wire (6.59 ns). The stream and the ring run on unchanged clocks and keep
  their margins.
* Latencies. Every latency and count in ``clk_smp`` cycles is unchanged. The
  timing loop takes 10 of its 12 cycles and the pilot output 6 of its 8,
  constant, and each add-compare-select one. In time each is 20% shorter
  (9.558 / 11.947 = 0.800). A bit still spans two samples, so the loop keeps
  its stability in cycles, and the servo of a fast deck subtracts the same 6
  cycles of its ``clk_smp``.
* Macro read. ``clk_sys`` is unchanged, so the SRAM read data still has half
  a ``clk_sys`` cycle and the margin under Macro read stands.


Gate enables at 9.558 ns
------------------------

Each regional gate's enable is launched by a register on a leaf of about
2.9 ns insertion at ss and captured at the gate. In the routed layouts the
gate's clock pin sees the edge about 0.49 ns after the block's clock pin,
earlier than the first estimate under Clock insertion. The enable path
therefore has the period less about 2.4 ns, less the uncertainty and the
gate's setup time:

  9.558 - (2.9 - 0.49) - 0.36 = 6.79 ns

for clock to output, wire, logic and the gate's setup, against 9.18 ns at
11.947 ns. The offset between a gate and its leaves does not scale with the
period, so every enable slack loses the whole 2.389 ns.

* ``strobe`` and ``front_enable`` come straight from a register and have room
  to spare.
* ``write_gate_enable`` is an OR of about ten requests. Its 2.447 ns in
  release 1.1 (run 09) would leave 2.447 - 2.389 = +0.06 ns on the same
  layout.

We therefore aim at 0.3 ns of enable slack at ss on every gate. Should the
buffer-write enable miss it, the request registers and the OR are placed
beside the buffer-write gate, or the enable is registered one cycle ahead as
the strobe is.


Clock chains of the grade
-------------------------

The grade's ``clk_smp`` spine chains step 1,200 um in place of 1,800 um. Its
placement puts about 50 buffer write flops between the macro rows, which
with 1,800 um steps hang on the east strip's tree and give it six levels
(3.666 ns of insertion at ss, run 16). With 1,200 um steps they hang on a
branch of their own near the middle of the spine.


Verification of the grade
-------------------------

The grade is judged by release 1.1's testbench and cases. The testbench was
locked before the grade's work began. Two things differ:

* The grade's ``design.json`` runs every testbench run at 9.558 ns, the
  workload included, and the sign-off's power and IR checks take that
  workload's activity.
* The stalls run uses three tracks of six blocks (slots 0 to 5) in place of
  four. Releases 1.0 and 1.1 keep the four-block case. The grade's cases are
  generated again from its own copy of the model.

The stalls run requires, as part of its own set-up, a track that streams with
a block dropped for an overrun. Such a block must start while the reader still
owns the held copy of the track before it. Reading a track takes at least
4,092 ``clk_sys`` cycles at either grade (see Throughput), while the case's
tape schedule shrinks with the ``clk_smp`` period. In the four-block case at
9.558 ns the second track ended 13 us before the read of the first one ended.
The held copy was still owned, so the second track was lost whole, and the
run failed its set-up check. With six blocks the second track ends 15.6 us
after the first read ends at 9.558 ns and 38 us after it at 11.947 ns, and
the run passes at both periods.


Results (run 10)
----------------

Run 10 signed off the grade from a clean checkout. Setup and hold are the
sign-off's, on its own extraction, and the clock figures are the clock
report's.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Target
     - Limit
     - Aim
     - Run 10
   * - Setup slack, ss_100C_1v60
     - at least 0
     -
     - +1.043 ns (release 1.1: +1.915 ns at 11.947 ns, run 09)
   * - Hold slack, ff_n40C_1v95
     - at least 0
     - 0.1 ns
     - +0.118 ns
   * - ``clk_smp`` insertion, ss
     - 3.5 ns
     -
     - 3.101 ns
   * - ``clk_smp`` skew, ss
     - 0.6 ns
     -
     - 0.287 ns
   * - ``clk_smp`` region means, ss
     - within 0.3 ns
     -
     - 0.138 ns apart
   * - ``clk_sys`` insertion, ss
     - 3.0 ns
     -
     - 2.848 ns
   * - ``clk_sys`` skew, ss
     - 0.5 ns
     -
     - 0.235 ns
   * - Clock pin slew, tt
     - 150 ps
     - 135 ps
     - 131.3 ps
   * - ``clk_smp`` flops behind the gates
     - at least 75%
     -
     - 86.2%
   * - Enable slack, bit-rate gate, ss
     - at least 0
     - 0.3 ns
     - 5.713 ns
   * - Enable slack, front-end gate, ss
     - at least 0
     - 0.3 ns
     - 4.904 ns
   * - Enable slack, buffer-write gate, ss
     - at least 0
     - 0.3 ns
     - 1.399 ns
   * - Static IR drop, each rail
     - 3%
     -
     - 0.66% (11.9 mV), at 79.6 mW

The worst buffer-write enable path is launched by ``u_window.window_open``.
The gate's clock pin sees the edge at 0.492 ns, and its leaves at 2.907 ns on
average. The enable met the 0.3 ns aim with no RTL change, because synthesis
at the 9.558 ns target built the OR of requests shallower than at
11.947 ns. For the hold aim, the grade's settings repair hold to 0.15 ns on
estimates and to 0.12 ns on the routed design, where release 1.0's margins
left the ADC input at +0.093 ns.

The post-route repair stage had to buffer the ``test_mode`` net. Seven of its
pins had 1.067 ns of transition against the 1.0 ns limit, which the flow's
timer did not count because the net is under case analysis in the functional
mode. The repair stage now counts slew on the ``scan_en`` and ``test_mode``
nets with the mode ports left free, as the sign-off does.


Low-power build
===============

Release 1.3 is release 1.1's function at the nominal clocks, with the read
side of ``clk_sys`` gated and with spare cells for later metal-only fixes. It
is placed, clocked and routed anew on the footprint of release 1.0, as the
chip integration notes give under Release 1.3. Releases 1.0 to 1.2 are built
and signed off as before.

The build exists for the camcorder's battery. The workload writes one track
(283,688 ``clk_smp`` cycles) and reads it once (4,092 words), so the read side
works for about 2.2% of the time, while ``clk_sys`` runs the reader and the
eight ``clk1`` pins at every edge. The SRAM view charges about 13.8 pJ for
each edge of a clock pin, selected or not, so the eight ``clk1`` pins alone
drew 11.9 mW of release 1.1's 72.8 mW.

The build's copy of the sources is release 1.1's patched copy with the RTL
patch of ``lp/patches/`` applied after it. The patch changes ``rtl/`` only.
The testbench, the model and the cases are release 1.1's, and ``make``
compares the copy's cases with the committed ones before any run.


Read-side gates
---------------

Two kinds of gate are added, both ``rdc_clock_gate`` (``sdlclkp_4``) with the
test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Enable
     - Behind it
   * - ``u_gate_read`` (``clk_sys_read``)
     - ``reader_active | sys_reg_gate_request``
     - every register of ``u_buffer_read`` but those listed below, and
       ``u_registers.sys_control_bit``
   * - ``g_bank[i].u_sram.u_clk1_gate``
     - ``~sram_csb1[i]``
     - the ``clk1`` pin of bank i

``reader_active`` is high when the reader is not in IDLE, when a word is in
its read pipeline (``i_valid``, ``m_valid``, ``c_valid``) or its FIFO, when
``sb_valid`` is high, or when the synchronized track request is pending
(``toggle_sync`` differs from ``toggle_seen``). ``sys_reg_gate_request`` is
the sys write handshake's ``sys_load``, high in the cycle before the edge
that loads ``SYS_CONTROL``. Every register behind the read gate changes only
at an edge after a cycle in which one of these is high, or under reset.
Release 1.4 qualifies the pending request with ``read_enable`` (see Metal-only
change of the low-power build).

The enable has no reset term. The resets clear their flops without an edge,
and a reset net into a gate's enable could glitch it. A ``clk_smp`` reset alone
while a slot streams abandons the track and leaves the reader in ERASE with
the rest of the block to send, which keeps ``reader_active`` high until the
erased words have reached ``sb_last``.

A bank's ``clk1`` gate passes exactly the edges at which the registered
``sram_csb1`` selects that bank, which are the only edges at which the macro
reads. The macro's read data then holds until its next read.

The following ``clk_sys`` flops stay on the free-running clock:

* the synchronizers (``u_toggle_sync``, ``u_hand_sync`` and the destination
  of the sys write handshake) and the reset synchronizers, since they must
  see every edge to pass a change
* the enable logic, that is the sys write handshake's ``dst_load`` register.
  The reader's registers that feed ``reader_active`` sit behind the gate, since
  they hold their values while it is closed.
* the source of the sys status handshake, whose request and held word reload
  every 10 to 14 cycles for ever, so that a gate there would be open about one
  edge in twelve and the enable could not close
* the capture stage's data and bank select (``c_data``, ``m_select``). These
  registers stand by the macros' outer edges at the end of long clock runs,
  where a gate in place of the run driver would cost about 0.38 ns at ss.
  While the reader is idle the select is zero and so is the captured word, so
  they draw clock pin power only.

No port behaves differently, and no latency in cycles changes. A ring read of
``SYS_CONTROL`` still answers from its ring-side shadow, and a ring write to it
still lands about 6 ring cycles later, now through an edge that
``sys_load`` opens.


Clock structure
---------------

``clk_sys`` keeps its chain of ``clkbuf_16`` cells west along the spine, with
steps of 900 um in place of 600 um, so the chain has three stages in place of
four. The longer step wins back the delay that the bank gates add at the far
columns (3.096 ns at ss with 600 um steps, 2.715 ns with 900 um, run 11).

* Each group of gated registers on a chain stage hangs on a clone of the read
  gate, placed where the group's branch buffer stood, and the tree builder
  builds the local tree below it. The clones share the read gate's enable and
  test enable.
* Each bank gate stands at its macro's ``clk1`` pin in place of the pin
  buffer. Where one run driver fed two banks, both gates hang on it.
* Ungated registers keep their branch buffers, the outer groups with a
  ``clkbuf_16`` beside the stage that drives the long run.

No stage is added on any path. A gate's delay follows its load and its input
slew (clock report of run 11, ss_100C_1v60):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gate
     - Load
     - Delay, ss
     - Delay, tt
   * - read gate and its two clones (one tree root each)
     - 8.9 to 9.5 fF
     - 0.30 to 0.31 ns
     - 0.15 ns
   * - bank gates on the stage 1 run drivers (banks 0, 1, 4, 5)
     - 7.9 to 8.7 fF
     - 0.41 to 0.42 ns
     - 0.20 ns
   * - bank gates on the stage 2 run drivers (banks 2, 3, 6, 7)
     - 7.8 to 8.0 fF
     - 0.30 ns
     - 0.14 ns

The bank gates on stage 1 see the slow edge at the end of a long run driven
by one ``clkbuf_16`` for two gates. The branch buffers that the gates replace
cost about 0.3 ns at ss. The enable paths have nearly a whole ``clk_sys``
period, since the gates' clock arrives late in the tree, and every enable
slack is above 12.4 ns at ss.

The leaf clusters are 150 um across, as in the base layout, since clusters of
110 um gave the buffer write region's east tree six levels (run 15). The
``clk_smp`` spine chains step 1,200 um, because about 80 buffer write flops
are placed between the macro rows, and the branch buffer of a middle stage
stands at its sinks' mean x, not at the stage (run 16).


Spare cells
-----------

The build carries 38 groups of ten spare cells, 1.5% of the 25,611 cells of
its netlist. Each group holds two ``nand2_1``, two ``nor2_1``, two ``inv_2``,
one ``mux2_1``, one ``a21o_1`` and two ``sdfxtp_1`` scan flops, with one
``conb_1`` whose low output ties every input of the group. Outputs are open.
The spare flops have CLK, D, SCD and SCE tied low and are on no scan chain.

The groups are spread over the standard-cell area in proportion to its parts:
29 in the logic west of the macros, 4 in the spine and 5 in the east strip. They
are placed and fixed before global placement and held against repair. The
spine groups stand at least 50 um from the core's centre line, clear of the
clock chains and the spine's trees. At 30 um the write region's east tree
came out two levels deeper and ``clk_smp`` insertion reached 3.623 ns at ss.
The integration notes list every group with its place.

A spare flop has no clock, so its clock pin is the one pin that the
constraint checks may list as unclocked. The flow's own check allows exactly
the spare flops' clock pins, and the clock report counts them apart.


Verification of the build
-------------------------

* The locked testbench, with release 1.1's patch, passes all ten runs on the
  build's copy.
* A gate bench of the build (``tests/lp/``) runs two copies of the build on
  the same inputs, one with the power-saving gates forced open, and compares
  every output port on every cycle over the workload, stalls and reset cases.
  The front-end and bit-rate gates are functional enables (the drain and the
  strobe), so the forced copy keeps them on their enables. The bench also
  counts the edges of the read gate and the eight ``clk1`` gates while no track
  is pending, fails on any, and requires a span of at least 1,000 ``clk_sys``
  cycles without one. It checks that a ``clk_smp`` reset alone while a slot
  streams with ``sb_ready`` high finishes the cut block's erased words to
  ``sb_last``, with nothing more of that track after it.
* The bench fails on an enable without the state term, on one without the
  ERASE state, and on one held open.
* Equivalence of the final netlist with the build's RTL is proved from
  reset, since the two clones of the read gate have no partner in the RTL. The
  sign-off's own equivalence and RTL checks compare from matching states.


Metal-only change of the low-power build
========================================

Release 1.4 is release 1.3 with one change to the enable of the read gate. It
is made in release 1.3's routed layout with the build's spare cells. The base
layers are unchanged, and only the masks of the changed metal and via layers
are made anew. The spare cells used and the layout's figures are given in the
chip integration notes and in the release's run record. Releases 1.0 to 1.3
are built and signed off as before.

In release 1.3 ``u_gate_read`` opens whenever a track request is pending,
whether or not the reader may start it. While the firmware holds
``read_enable`` low and the write side holds a track, the gate stays open, and
the 560 gated ``clk_sys`` flops and the clock tree below the read gates take
every edge with nothing in them changing. That costs about 2 mW. Release 1.1,
whose read side is ungated, draws 1.64 mW in its ``clk_sys`` flops and
1.71 mW in the ``clk_sys`` tree, against 0.23 mW and 0.92 mW in release 1.3 at
the workload's 2.2% read duty.

The release's copy of the sources is release 1.3's copy with the RTL patch of
``eco/read_enable_gate/`` applied after release 1.3's. The testbench, the
model and the cases stay release 1.1's.


Read gate enable
----------------

The pending-request term of ``reader_active`` becomes the request qualified
by ``read_enable`` (``request && read_enable``), which ``start`` needs as well.
The other terms stay as listed under Read-side gates, and
``sys_reg_gate_request`` still opens the gate for the edge that loads
``SYS_CONTROL``. After a write that sets ``read_enable``, the next edge sees
the qualified request, and a held track starts at the same edge as in release
1.3.

``start`` also needs ``hand_ready``, but the enable does not. A hand-off reset
clears ``toggle_sync`` and ``toggle_seen`` together, and with them the request.

The following stay as in release 1.3:

* The enable names no reset.
* The bank gates take the registered ``sram_csb1``, which is high while the
  reader is idle, so they are not affected.
* No port behaves differently, and no latency in cycles changes.

The enable now carries ``read_enable``, which a ``clk_ring`` reset alone
returns to 1 asynchronously to ``clk_sys``. If that happens while reading is
disabled and a track is held, the change reaches the read gate's enable latch
as well as the reader's state flops, which have seen it since release 1.0.
Whichever value the latch takes, the track starts at the edge nearest the
change or at the next one. If the latch resolves late, the gated clock can
carry a short pulse. This is a known weakness of release 1.4, and its window
is given under Reset-domain crossings.


Verification of the change
--------------------------

* The locked testbench passes all ten runs on the release's copy.
* The gate bench (``tests/lp/``) gains the run ``read_disabled``. It writes
  ``read_enable`` low, lets one track arrive and be held and loses the next,
  so ``OVERRUN_COUNT`` and ``LOST_TRACKS`` rise. It then writes
  ``read_enable`` high, and the held track streams. The ports must equal the
  forced-open copy's on every cycle. Once the read pipeline has drained, the
  gated ``clk_sys`` registers must see no edge for the whole disabled span,
  which lasts at least 1,000 ``clk_sys`` cycles. The run fails on release
  1.3's enable.
* The gate bench also gains ``read_disabled_reset_ring``, which takes a
  ``clk_ring`` reset alone while reading is disabled and a track is held. The
  reset is applied at zero delay, which checks the function but does not
  exercise the metastability.
* The sign-off's mutant draw is made on the release's patched RTL.


Reset-domain retiming
=====================

Release 1.5 is release 1.4 with every reset-domain crossing of the low-power
line closed at its receiver (see Resets, Reset-domain crossings). It is made
as a functional ECO on release 1.4's routed layout, as release 1.1's ECO was
made on release 1.0's. The joined reset networks, the handshakes, the
synchronizers and every port stay as they are. Releases 1.0 to 1.4 are built
and signed off as before, and the nominal line (release 1.1) and the fast
grade (release 1.2) keep the crossings.

The release's copy of the sources is release 1.4's copy with the RTL patch of
``eco/reset_retime/`` applied after release 1.4's. The testbench, the model
and the cases stay release 1.1's.


Retiming flops
--------------

Each path from a register on a joined network, or from a joined network read
as data, into logic of the same clock on a network that lacks the foreign pin
passes one retiming flop on the receiver's own network. The 43 flops are
listed in the table under Reset-domain crossings. Each runs on the ungated
clock of its domain, since several feed a gate enable and the rest must
sample every cycle, and each is named ``*_retimed``.

Two registers move off their gates, because a gate enable that loads them
would need a joined-network term on the same edge:

* ``SYS_CONTROL`` runs on the free ``clk_sys``, and ``sys_load`` leaves the
  read gates' enable. The reader reads ``read_enable`` through
  ``read_enable_retimed``.
* ``SMP_CONTROL``, ``LOOP_GAIN``, ``ADAPT_STEP`` and ``PILOT_SHIFT`` run on
  the free ``clk_smp``, and ``smp_load`` leaves the buffer-write gate's
  enable. The channel reads them through their retimed copies, which reset to
  the registers' reset values.

The reader's completion term ``position_zero_retimed`` samples ``position ==
0`` together with ``sys_hand_rst_n``, so a hand-off reset in the cycle before
completion stops the track from being completed or counted. The ring's flag
term ``status_set_retimed`` samples the joined networks at the same edge as
the accept terms, so a write that meets a domain's reset is dropped and
flagged one ring cycle later.

Each retimed path gains the one cycle given under Reset-domain crossings. The
outcomes that change with a reset of one domain alone are given in the
sections on each reset.
