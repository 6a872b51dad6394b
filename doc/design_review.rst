=======================
Gansu-RDC design review
=======================

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step: area and pin counts against the floorplan,
timing budgets across clock boundaries and corners, the clock and power plans,
and the design's own hazards at window edges, resets and full buffers. They
recomputed the budgets and reported only faults that they could show with a
failing case. Faults found more than once are listed once. The plan was then
corrected for every finding (rows 1 to 15).

The corrected plan was reviewed again in the same way, and the six cases it
found are rows 16 to 21.

The plan of release 1.2, the fast grade, was reviewed in the same way against
the requirements, the locked limits and the released design, for faults in its
budgets, limits and mode changes. The setup arithmetic, the kept uncertainty,
the port budgets, hold, clock insertion, the SRAM's minimum period, the shift
mode and the reset of each domain alone held. The five faults it found are
rows 22 to 26, and the plan was corrected for each.

The plan of release 1.3, the low-power build, was reviewed in the same way
against the requirements, the locked limits and the released design's RTL,
constraints, clock tree and instance power. The power arithmetic, the macro's
half-cycle read path, the bank enables from the registered ``csb1``, scan
shift with the test enable, the crossing entries, the resets of ``clk_sys``
and ``clk_ring`` alone, ring writes and stalls held. The four faults it found
are rows 27 to 30, and the plan was corrected for each.

The plan of release 1.4, the metal-only change on the low-power build, was
reviewed in the same way against the requirements, the release 1.3 patch, the
reader and register RTL, the interface, the spare table, run records 09 and 11
and the sign-off command's rules on frozen layouts, equivalence and power. The
qualified enable held through a track start, the ``SYS_CONTROL`` write landing,
the pipeline drain, each reset alone, a stopped ``clk_sys`` and scan shift, and
``hand_ready`` was shown not to be needed. The five faults it found are rows 31
to 35, and the plan was corrected for each.

The first plan of release 1.5 cleared each joined reset synchronizer by its
own pin alone, with its first stage sampling the foreign pin, in metal alone.
It was reviewed in the same way against the requirements, the reset, register,
hand-off and reader RTL, the locked testbench, the specification's and the
interface description's reset rules, the integration notes and run records 11
and 12. The 200 ns minimum pulse, the single-clock registers changing at an
edge, the locked runs' ring writes and the metal edit itself held. The seven
faults it found are rows 36 to 42. The plan was rewritten: the joined networks
stay, and each crossing is retimed at its receiver by a functional ECO.

Six faults of the RTL were later shown at the ports of releases 1.1 and 1.5,
each present in every line, and one in the sign-off makefiles. They are rows
43 to 49. Release 1.6 mends them in every line, and each row's test fails on
the RTL before the mend.

Three faults of the acquisition were then shown at the ports of release 1.6,
each present in every line. They are rows 50 to 52. The plan of their mends
was reviewed in the same way against the requirements, the specification and
the RTL change, with the reference model and the acquisition bench. The
doubtful-sample arithmetic, the model against the RTL, the restore's timing,
gaps of exactly 256 samples and the cost of restoring at every window held.
Its two faults are rows 53 and 54. Release 1.7 mends all five in every line,
and each row's test fails on the RTL before the mend.

Two faults of the timing loop were then shown at the ports of release 1.7,
each present in every line. They are rows 55 and 56. The first form of their
mends was reviewed in the same way against the specification, the interface
description and the RTL change, with the acquisition bench on about 2,000 tapes
of its own (resets in preambles, in sync and ID, in random, mixed, 0xFF and
alternating data at 56 to 128 counts, nominal and 1% either way, and tapes of
constant speed). The integrator's restart held. Its two faults in the phase
check are rows 57 and 58. Release 1.8 mends rows 55 to 57 in every line, and
each row's test fails on the RTL before the mend.

Two faults of the lock detector were then shown at the ports of release 1.8,
each present in every line. They are rows 59 and 60, and they include the
cases of row 58. The first form of their mends was reviewed in the same way
against the requirements, the specification and the RTL change, with the
acquisition bench on about 1,100 tapes of its own (resets in preambles, in
random, mixed and single-byte data, fades and dropouts, at 56 to 128 counts,
nominal and within 1%). The counters' widths, resets and interleave tracking
held. Its one fault is row 61. Release 1.9 mends rows 59 to 61 in every line,
and each row's test fails on the RTL before the mend.

The fixes are those in the specification and the sign-off configurations.
Every row names the testbench run, unit test, flow check or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The strobe register sat behind the front-end gate. A head gap that
       starts in a strobe cycle froze it high, so the bit-rate gate stayed
       open through the gap and taps and pilot sums took thousands of updates
       from one stale sample.
     - serious
     - The strobe register is ungated and its next state is forced low with
       the front-end enable. Both regions drain for a fixed count with
       adaptation frozen.
     - gaps run (window closing on a strobe cycle, long gap, no write and no
       state change in the gap)
   * - 2
     - The pilot output stage stopped with the front-end gate, so a window
       closing within six cycles of the gap reached the servo one gap late.
       The servo registers in the east strip were also 1 ns late against
       their region.
     - serious
     - The output stage and the servo registers are on the ungated clock.
     - pilot latency unit test (window closing two cycles before the gap)
   * - 3
     - The buffer-write gate opened only for a pending write. A track that
       ended with no write pending never moved its map, so the next track
       streamed the old bits, and the last word of each track waited through
       the gap.
     - serious
     - The enable covers block end, track-end move, acknowledgement and one
       edge after each staging load. The hand-off synchronizers are ungated.
     - gaps run (track end with no write pending, lost block in the next
       track), buffer unit test
   * - 4
     - Words were written before the ID was judged. A parity error reading
       as slot 42 overwrote a stored slot 42, and slot 200 wrapped the
       address onto slots 13 and 14.
     - serious
     - A block writes only after its ID passes parity, range and the overrun
       check.
     - dropout run (parity-failing ID naming a stored slot, in-parity ID
       naming slot 200)
   * - 5
     - The throughput figure divided the whole schedule by the block count,
       which gives 1,550 for 40 blocks and can never meet 1,500. Counting
       erased slots made it meaningless.
     - serious
     - The figure spans the sync marks of the first and last measured blocks
       and divides by one less than the blocks delivered correctly.
     - workload run, ``cycles_per_block`` against the locked goal
   * - 6
     - With the reader stalled at slot 60, a ``clk_smp`` reset alone let the
       next track overwrite unread rows and sent a spurious erased track. A
       ``clk_sys`` reset alone replayed or lost a track and made the Gray
       position jump.
     - serious
     - Each reset reaches the other domain and clears both ends of the
       hand-off. Either reset abandons the track being read.
     - reset_smp and reset_sys runs under stalls, buffer unit test
   * - 7
     - A ring reset after an odd number of writes left the toggles unequal,
       so the channel applied the ring's reset payload. A write flagged as
       dropped while ``clk_sys`` was stopped still landed later.
     - serious
     - Either reset clears both ends of a handshake, payloads are held until
       the acknowledgement, and a slow acknowledgement is flagged as late,
       not as dropped.
     - reset_ring run, ring run (``clk_sys`` stopped and restarted), ring unit
       test
   * - 8
     - The gates sat at different trunk points, so buffer-write leaves
       arrived near 2.7 ns and west leaves near 1.9 ns, 0.8 ns of skew
       against 0.6 ns. The gate delay was 0.6 ns at the slow corner, not
       0.4 ns.
     - serious
     - All gates and the ungated root sit at one tap point, and region means
       lie within 0.3 ns.
     - clock report after the tree and on the routed design, every corner
   * - 9
     - A write handshake to ``clk_sys`` takes about 274 ns, longer than a
       write frame, so a second write found it busy.
     - moderate
     - One-deep queue per domain with a dropped flag, and a minimum spacing
       of 8 ring cycles between writes to one domain.
     - ring run (back-to-back writes to one domain)
   * - 10
     - Four macro rows in R0 with 60 um channels need more than the core
       height, and the outer read pins faced the core edge with under 50 um.
     - moderate
     - Two rows of four macros turned by 90 degrees around a 150 um spine,
       every channel at least 60 um.
     - floorplan check in CI, global route overflow at the trial placement
   * - 11
     - A ring node released in mid-frame forwarded the frame's tail, which
       the next node could decode as a write.
     - moderate
     - After reset nothing is forwarded or decoded until the frame flag is
       seen low, and short frames cause no action.
     - reset_ring run (release in mid-frame), ring unit test
   * - 12
     - Sync mark and word-ready events lasted until the next strobe, one to
       three cycles, so logic clocked in every cycle acted on them twice.
     - moderate
     - Every event leaving the bit-rate region is qualified with the strobe
       delayed by one register.
     - fast and slow runs (one-cycle pulse checks)
   * - 13
     - A ring read after a write returned the old value, since control
       registers in other domains were seen only through the status mirror.
     - moderate
     - Every writable register has a ring-side shadow that answers reads.
     - ring run (read in the frame after a write)
   * - 14
     - The plan gave each interpolator multiply one cycle, though the loop
       used 8 of its 12 cycles and a multiply takes 8 to 9 ns.
     - minor
     - Up to two stages per multiply within the loop budget.
     - trial placement at the slow corner, loop latency unit test
   * - 15
     - A ``dout1`` pin allows 27.6 fF, and the west column's read lines run
       over 1 mm.
     - minor
     - A buffer beside each ``dout1`` pin.
     - electrical check of sign-off
   * - 16
     - A ring write in mid-track opened the gate of the ring-written
       ``clk_smp`` registers, which also clocked the detector once without a
       strobe.
     - serious
     - Ring-written ``clk_smp`` registers sit behind the buffer-write gate,
       where each register loads only under its specific condition. Only the strobe opens
       the bit-rate gate, and only the read window and drain open the front
       end.
     - ring run (writes while reading tape at strobe spacing 1 to 3, no block
       lost and no extra bit, a write in a head gap leaves the loop state
       unchanged)
   * - 17
     - A stored slot that a later block named and then lost in mid-block kept
       its valid bit, so mixed old and new words streamed as good data.
     - serious
     - The valid bit is cleared at the block's start, before its first word,
       and set only when all 22 words are stored.
     - dropout run (a stored slot named again by a cut block streams as an
       erasure), buffer unit test
   * - 18
     - Gain control, equalizer and timing loop adapt three sets of values on
       two degrees of freedom, amplitude and delay, so they could trade them
       and drift.
     - serious
     - The main tap is fixed at unity, so only gain control sets amplitude.
       The taps beside it adapt as a pair with one shared gradient, so the
       delay stays at the main tap and only the timing loop sets phase. The
       pair and the outer taps could still trade amplitude with G, and did
       in the frozen RTL until the loop lost lock in the fourth track. After
       RTL freeze, the adapted taps and the pair leak by 1/256 of their value
       in place of their step at every 32nd adapting strobe, so the
       equalizer holds its shape and gain control owns the amplitude (fixed).
     - workload, fast and slow runs, one track each, and the drift run of
       run 06 (Tap drift over one second of tape), which takes the RTL and
       the model through 300 tracks at nominal speed and at +1% and -1%,
       compares them at every track end and checks every track end against
       the drift bounds
   * - 19
     - The loop budget left out the wait for the next strobe after the
       update, up to two cycles at strobe spacing 3, so the plan's 11 cycles
       could reach 13.
     - serious
     - The ``mu`` to ``y`` path is limited to 5 stages, so the worst case is
       12 cycles at strobe spacing 3.
     - loop latency unit test, measured between actual interpolations at
       spacing 1 to 3
   * - 20
     - A ``clk_smp`` reset withdrew the offered stream word and left a block
       without ``sb_last``.
     - serious
     - The reader holds the offered word until it is taken, finishes the
       block through ``sb_last`` with ``sb_erasure`` set and zero data on the
       remaining words, then abandons the track. ``sb_erasure`` is judged at
       ``sb_last``.
     - reset_smp run under stalls
   * - 21
     - After a reset of one domain, ring reads returned control values that
       were no longer in use.
     - moderate
     - Each shadow resets with its home domain, and each ring-written
       register resets with the ring, so both copies agree after any single
       reset.
     - reset_smp, reset_sys and reset_ring runs (reads in the first frame
       after each reset)
   * - 22
     - The functional constraints bound the crossings into ``clk_smp`` and
       the three reset pins with a literal 11.947 ns. A grade SDC that
       changed only the clock would pass the sign-off, which checks that a
       bound exists but not its value, and crossing paths of up to 11.947 ns
       would pass at a 9.558 ns clock.
     - serious
     - The grade's SDC sets the clock and both bounds from one period.
     - the grade's functional SDC, and run 10's record of the bounds as the
       sign-off read them
   * - 23
     - The buffer-write gate enable had 2.447 ns of slack at ss in release
       1.1, so the same path keeps about +0.06 ns at 9.558 ns. It is an OR of
       about ten registered requests into a gate whose clock arrives about
       2.4 ns before the leaves, and the plan's fixes aimed only at the
       timing loop.
     - serious
     - 0.3 ns of enable slack at ss is the aim on every gate, with the
       request registers and the OR beside the gate, or the enable
       registered one cycle ahead.
     - clock report on the grade's routed layout (run 10)
   * - 24
     - A frozen table of ports, pins, pin order and outline passes a layout
       with a macro row moved by one 6.9 um step, or a grid with another
       strap pitch, so it does not prove the footprint.
     - serious
     - The grade's sign-off configuration freezes met5 and via4, which hold
       only the grid since signals stop at met4. The floorplan check
       compares every macro's origin and orientation with release 1.0's DEF.
     - frozen check of the sign-off, floorplan check and its failing
       demonstration (``make fast-check-floorplan-bad``)
   * - 25
     - The locked limits had been renewed with an added comment, so the
       lock check of every configuration failed against the project's copy.
     - minor
     - The locked file is copied before any other work on the grade.
     - lock check of the sign-off
   * - 26
     - The testbench and the workload run take the ``clk_smp`` period from
       ``design.json``, and the power check needs the workload at the SDC's
       period within 1%. With release 1.1's ``design.json`` the grade's
       bench, workload, power and IR drop would be taken at 11.947 ns.
     - minor
     - The grade has its own ``design.json`` at 9.558 ns.
     - bench and power checks of the sign-off on the grade (run 10)
   * - 27
     - A gate in place of a branch buffer that drives a long run costs about
       0.38 ns more at ss than the ``clkbuf_16`` there. Release 1.0's outer
       group south of stage 2 (twelve flops, about 0.14 pF) would reach about
       3.1 ns against 3.0 ns. Two stages feed two banks from one buffer, so a
       gate for each bank's branch buffer has no place.
     - serious
     - Branches that drive long runs stay ungated, so the capture stage's
       data and bank select stay on ``clk_sys``. One gate per bank stands at
       its ``clk1`` pin on the existing run driver, and each gate's delay is
       stated from its load.
     - clock report of the build's routed layout, with each gate's delay and
       load (run 11)
   * - 28
     - The sys status handshake's source reloads every 10 to 14 ``clk_sys``
       cycles for ever. An enable that takes its load opens the gates about
       one edge in twelve, so no idle span can be shown, and the power
       estimate left out the ungated chain (about 0.33 mW).
     - serious
     - The status source stays ungated and out of the enable. The estimate
       is 59.3 mW, and the gate bench shows at least 1,000 idle cycles
       without an edge.
     - gate bench idle span (``make lp-gate-bench``) and its failing run on
       an enable held open (``make lp-gate-bench-wide``)
   * - 29
     - A ``clk_smp`` reset alone while slot 40 streams with ``sb_ready`` high
       empties the port and releases the held copy while the reader is still
       in ERASE with words 6 to 21 to send. A gate opened only by the listed
       events then closes, and the block never reaches ``sb_last``.
     - serious
     - The enable is the reader not idle, a word in its pipeline or FIFO,
       ``sb_valid``, or a pending request or ``SYS_CONTROL`` write. It has no
       reset term, because a reset net into an enable can glitch it.
     - gate bench run ``reset_smp`` and its failing run without the ERASE
       state (``make lp-gate-bench-erase``)
   * - 30
     - Spare cells with tied inputs and open outputs need not be reported by
       the structure check, and an allowance entry that matches nothing
       fails it.
     - serious
     - The build's configuration has an entry only if the check reports the
       spares. It did not, so there is none.
     - structure check of the sign-off (run 11)
   * - 31
     - The router's incremental mode rips up neighbouring nets, clock nets
       among them, and the frozen clock-tree item compares cells, places and
       sinks, not wires, so wires moved beside the change would go unseen and
       the mask list would grow.
     - serious
     - Every net but the changed ones is held as special wiring while they
       are routed, the release wiring is put back, and the nets that differ
       from release 1.3's DEF are listed beside the mask count.
     - net comparison (``make eco2-nets``, 4 nets, all changed) and its failing
       run (``make eco2-nets-bad``), mask comparison (run 12)
   * - 32
     - The new cell sits in the read gates' enable path and will likely set
       its slack, and new wires beside clock wires moved a clock arrival by
       12 ps and ``clk_sys`` insertion by 35 ps in release 1.1's ECO, so
       figures held within 5 ps of release 1.3 would fail.
     - serious
     - Each enable slack is held to at least 0 (aim 0.3 ns) and its change
       reported, with hold at ff on the changed paths and their slew, and the
       clock figures are compared with release 1.3's within 40 ps.
     - timing of both layouts and the clock comparison (``make
       eco2-reports``) and its failing run (``make eco2-clock-compare-bad``)
   * - 33
     - With one track held and the reader idle, every block of the next
       track is dropped and the track is counted lost, so a proof run that
       expects two tracks to stream fails.
     - minor
     - The run expects ``OVERRUN_COUNT`` and ``LOST_TRACKS`` to rise and one
       track to stream.
     - gate bench run ``read_disabled`` (``make eco2-gate-bench``)
   * - 34
     - A ring reset alone sets ``read_enable`` asynchronously, which has
       reached the reader's ``start`` at its state flops since release 1.0
       and now also reaches the read gate's enable latch.
     - minor
     - A bench run takes that reset in the disabled state, and the
       specification lists the crossing with its window. A later base-layer
       release retimes ``read_enable``.
     - gate bench run ``read_disabled_reset_ring``, specification
       (Reset-domain crossings)
   * - 35
     - No cell may be added or resized, and release 1.1's ECO left a long
       connection at 1.75 ns slew.
     - minor
     - A new connection longer than 600 um needs a pair of spare inverters
       as its repeater, and the netlist edit stops on one. None was needed,
       so the repeater itself is untried.
     - the netlist edit's length check; the longest new connection is 82 um
       (run 12)
   * - 36
     - With each joined synchronizer cleared by its own pin, a ``clk_sys``
       reset alone with the reader mid-slot clears ``slot_gray`` at once while
       ``smp_hand_rst_n`` asserts two ``clk_smp`` edges later, so the write
       side samples a position jump and a false acknowledgement. The locked
       run ``reset_sys`` stops on ``a_position_jump``, and the ring
       handshakes tear in the same way.
     - serious
     - The joined networks are kept, so both ends of every crossing still
       clear together, and each crossing is closed inside its clock by a
       retiming flop at the receiver.
     - locked testbench run ``reset_sys`` on the release's copy (``make
       eco3-bench``, 16 of 16 items)
   * - 37
     - With ``ring_sys_rst_n`` asserting up to two ring edges late, a
       ``SYS_CONTROL`` write decoded at the first edge is accepted and lost,
       and bit 4 of ``RING_STATUS`` is never set.
     - serious
     - The networks are unchanged, and the flags take the accept's own
       sample of the joined network through ``status_set_retimed``, so such a
       write is still dropped and flagged, one ring cycle later.
     - reset bench runs ``smp`` and ``sys`` (``make eco3-reset-bench``)
   * - 38
     - With ``clk_smp`` stopped, a ``clk_sys`` reset alone clears only the
       reader end, so a handed-over track streams again. With ``clk_sys``
       stopped, a ring reset leaves ``read_enable`` at 0 while the register
       reads 0x01.
     - serious
     - The networks are unchanged, and the bench takes each reset alone with
       each other clock stopped.
     - reset bench runs ``sys_stop_smp`` and ``ring_stop_sys``, with the
       other stopped-clock runs
   * - 39
     - The crossing list missed ``smp_load`` into the write gate's enable
       latch and ``position`` into ``complete``, the state, ``TRACKS_READ``
       and ``ERASED_SLOTS``, and a same-clock check would have passed with
       row 36 standing.
     - serious
     - Both rows are added, with the ring's use of ``ring_smp_rst_n`` and
       ``ring_sys_rst_n`` as data. The project's crossing check runs on the
       kept networks, where the crossings are same-clock, and must find
       every row on release 1.4's netlist.
     - ``make eco3-rdc-check`` and its failing run on release 1.4 (``make
       eco3-rdc-check-release14``, 9 of 9 rows found)
   * - 40
     - A ``clk_smp`` reset alone would abandon the track about two
       ``clk_sys`` cycles later.
     - moderate
     - Moot with the networks kept. Each retimed path's extra cycle is given
       in the specification.
     - specification (Resets, Reset-domain crossings)
   * - 41
     - Timing the paths through clear arcs puts the reset pins' delay bound on
       whole reset trees.
     - minor
     - Moot. The paths into the retiming flops start at registers of the same
       clock and are timed as usual.
     - setup and hold of the sign-off (``gansu_rdc_eco3``)
   * - 42
     - A run that resets registers already at their reset values shows no
       crossing.
     - minor
     - Every reset bench run writes non-reset values into every ring
       register that its reset clears before the reset.
     - the checker's failing runs on release 1.4, one for each reset (``make
       eco3-reset-bench-release14``)
   * - 43
     - A block whose 750th bit is followed by 32 zero decisions (a head off
       tape, or a dropout just after the block) is aborted while about 16 of
       its bits are still in the detector, so its slot streams erased.
     - serious
     - Loss of signal aborts a block only when the 32nd zero decision falls
       on one of its coded bits: the flag is delayed by the 48 strobes
       between the slicer and the framed bit.
     - ``make repair-deframer-loss`` and its run on the RTL before
       (``repair-deframer-loss-before``)
   * - 44
     - After a ``clk_smp`` reset in mid-track the loop restarts with 1,024
       sign decisions, which do not pull it in on data, so the next blocks
       are lost and mis-decoded blocks can be stored under an ID that passes
       its parity.
     - serious
     - A window that opens at once after the reset uses ternary decisions, a
       lock detector qualifies the sync search, and four failed windows
       step the phase by half a bit. Blocks are read from 1,000 bits after
       the reset's end (2,000 at a 1% speed offset).
     - ``make repair-acquire-reset`` (eight seeds) and
       ``repair-acquire-reset-before``
   * - 45
     - A head gap of exactly 256 samples ends the track without stopping the
       front end, so the next preamble is read with ternary decisions and
       can lock half a bit off.
     - serious
     - The front end stops for the cycle after every track end, so the
       acquisition count restarts.
     - ``make repair-acquire-gap`` and ``repair-acquire-gap-before``
   * - 46
     - After a loud track and a weak one, gain control and the LMS stop with
       the signal under the slicer thresholds, and nominal tracks are not
       read again until ``rst_smp_n``.
     - serious
     - Gain and taps return to their reset values after 512 strobes of
       signal loss in an open window.
     - ``make repair-gain`` and ``repair-gain-before``, and the locked
       testbench's dropout run, whose third dropout outlasts 512 strobes
   * - 47
     - A receiver stall on the last words of a track lets the reader's
       position wrap to 0 before the acknowledgement, so every block of the
       next track is refused as an overrun.
     - serious
     - The position holds at 255 until the track's last word is accepted and
       steps to 0 with the acknowledgement, and the write side takes it
       through one more register.
     - ``make repair-buffer-finish`` on the copies of releases 1.1 and 1.5,
       ``repair-buffer-finish-before``, and the buffer unit test
   * - 48
     - ``a_position_jump`` fires when ``clk_smp`` stops while the reader
       completes a track, since the reader counts to 0 between two of its
       samples.
     - moderate
     - The assertion checks each change of the reader's Gray position, with
       the same condition.
     - the run ``clock_stop`` of ``make repair-buffer-finish``, and
       ``make assertions-bad-jump``, which still stops on it
   * - 49
     - The clock comparisons of releases 1.4 and 1.1 pipe their script into
       ``tee`` and ``grep``, and the makefiles run without ``pipefail``, so
       neither recipe can fail.
     - moderate
     - Every recipe runs with ``pipefail``, and each comparison is a recipe
       of its own that its failing demonstration runs.
     - ``make eco-check-bad`` in ``make signoff``; release 1.4's comparison
       is no longer built (run 15's record)
   * - 50
     - After a ``clk_smp`` reset released inside a preamble, the ternary
       decisions lock half a bit off on the tone, where no residual reaches
       64, so the lock detector sets the lock and never steps the phase. The
       lock returns about 400 strobes into the data, and the first block is
       lost (8 of 32 resets).
     - serious
     - A window in which zero and nonzero decisions alternate at all but
       four strobes is taken as the tone's false lock. It clears the lock,
       never sets it, and steps the phase by half a bit at its end.
     - ``make repair-acquire-preamble`` (64 resets in preambles, at nominal
       speed and 1% either way) and ``repair-acquire-preamble-before``, and
       the testbench's dip case, whose preambles fall to half their level
       and take the loop into the false lock and out of it
   * - 51
     - The lock detector counts every residual of 64 or more, so at the
       change from the preamble tone to data the gain and taps set on a
       clipped tone, or on a track of another level, leave more than 16 such
       strobes in a window of right decisions. The lock clears and holds the
       sync search past the first sync pattern: a 120-count track loses its
       first one or two blocks, from reset or after a nominal track, and a
       loud track after a weak one or a nominal track at 0.9% below nominal
       speed can lose blocks as well.
     - serious
     - A strobe is doubtful only within 64 of a slicer threshold or 192 or
       more above its level, and the phase steps after four windows in a row
       that neither keep nor set the lock.
     - ``make repair-acquire-level`` (96 tapes across the range of levels,
       at nominal speed and 1% either way) and
       ``repair-acquire-level-before``, and the weak and loud tracks across
       256-sample gaps of ``repair-acquire-gap``
   * - 52
     - After a loud track G is low, and a nominal track that follows loses
       no signal, so no restore starts and gain control has not settled by
       the end of its preamble. Its first block is lost (7 of 8 tapes of
       eight such pairs).
     - serious
     - G and the adapted taps return to their reset values at the first
       strobe of every read window after a head gap.
     - ``make repair-acquire-settle`` (40 tapes of nominal tracks after
       silence and after weak or loud tracks up to 255 counts) and
       ``repair-acquire-settle-before``, and ``repair-gain-before``
   * - 53
     - Data bytes of alternating bits (0xAA, 0x55) give the tone's decisions
       in true lock. A run of 8 such bytes in a locked block cleared the
       lock and stepped the phase, so the block was stored with 9 to 19 of
       its 22 words wrong and no erasure, and often the next block was lost.
     - serious
     - A window is taken for the tone only if zero and nonzero decisions
       alternate at all strobes but one, and a tone window steps the phase
       only while the lock is clear.
     - ``make repair-acquire-fill`` (two tracks with runs of 8 to 85 such
       bytes in every block) and ``repair-acquire-fill-before``
   * - 54
     - After a ``clk_smp`` reset in blocks made of such bytes alone, every
       window of their data passed for the tone, which never sets the lock,
       so no block was read until the next track.
     - moderate
     - The same rule (row 53). Where the inserted bits carry on the
       alternation it was not enough (row 56).
     - ``make repair-acquire-fill`` (24 resets in such data) and
       ``repair-acquire-fill-before``
   * - 55
     - The loop integrator held the last track's frequency through the head
       gap, so a fast track after a slow one started 1.5% to 2% off and the
       loop had not settled by the end of its 1,400-bit preamble. At high
       levels the first data window had about 19 doubtful strobes, the lock
       cleared, and the first sync pattern came with every bit right or with
       two wrong; the four-window steps then held the lock off for over
       1,000 bits. 3 of 16 tapes of slow and fast tracks in turn lost blocks,
       one storing a block with 13 of 22 words wrong.
     - serious
     - The integrator returns to zero before the first strobe of every read
       window after a head gap, so every track is acquired from the nominal
       bit rate, at most 1% off.
     - ``make repair-acquire-speed`` (40 tapes of tracks at speeds that
       change between tracks, 56 to 128 counts) and
       ``repair-acquire-speed-before``
   * - 56
     - Coded bits that alternate give the tone's false-lock picture in true
       lock, and half a bit off a nonzero decision at every strobe, which is
       the tone in true lock. After a ``clk_smp`` reset in blocks whose data
       groups and inserted bits alternate, the tone step took the loop half a
       bit off, the lock set there, and the sync and ID of each block gave 3
       to 15 doubtful strobes a window, under the 16 that clear it. No later
       block of the track was read (24 of 48 resets, also on 0xAA or 0x55
       bytes with random inserted bits at 1% off).
     - serious
     - After a reset a phase check runs until the first sync mark or a head
       gap. A window with more than two doubtful strobes and 2 to 20 zero
       decisions, with the lock set or after a window of nonzero decisions,
       starts it, and the next window of nonzero decisions with at most two
       doubtful strobes steps the phase by half a bit and sets the lock,
       unless a sync mark came first (row 57 for the form).
     - ``make repair-acquire-alternate`` (48 resets, nominal and 1% either
       way) and ``repair-acquire-alternate-before``, and the testbench's
       alternate case, whose window opens in such data at reset
   * - 57
     - The first form of the check stepped at the end of the window after a
       failing one whatever that window showed, and a failing window needed
       only more than two doubtful strobes and two zero decisions with the
       lock set. After a reset on loud data (86 to 127 counts) or during the
       loop's frequency acquisition at 1% off, true lock on random, mixed or
       0xFF data leaves 3 to 7 doubtful strobes in such windows, so the check
       stepped a loop in true lock: 16 of about 2,000 tapes that pass on
       release 1.7 lost blocks, and 6 stored a block with 20 to 22 of its
       words wrong. A sync pattern that ended just before the step reached
       the deframer after it, about 60 bits later, and confirmed the wrong
       phase.
     - serious
     - A failing window has at most 20 zero decisions, and the step waits
       for a window of nonzero decisions with at most two doubtful strobes,
       which random data never gives. A window with more than 20 zero
       decisions ends the check. The check's windows do not count towards the
       four-window step.
     - the review's 1,998 tapes and 966 of the project's own, run on the
       mended RTL and on release 1.7's (run 17): none fails on the mend that
       passes on release 1.7
   * - 58
     - Above about 93 counts the half-bit-off lock on alternating data is
       not caught: the sync and ID windows there have one doubtful strobe or
       none, and no block after the reset is read until the next track (19 of
       120 such resets). Loud tracks after a reset in random data lose blocks
       past the figures as well (16 of 300 resets at 100 to 128 counts, most
       at 1% off). Both fail the same way on release 1.7.
     - moderate
     - Mended in release 1.9 by the sign-clash count (rows 59 and 60).
     - ``make repair-acquire-loud`` and ``repair-acquire-phase`` (rows 59
       and 60)
   * - 59
     - Doubtful strobes alone decided the lock. On a loud track the first
       window of data held 17 to 23 doubtful strobes with every decision
       right, while gain and taps settled from the preamble, so the lock
       cleared three to five strobes before the first sync pattern, and the
       windows that followed (3 to 16 doubtful strobes) neither kept nor set
       it and made the four-window step move the loop half a bit off. After
       a reset on loud data the step came every 256 strobes, each time as the
       loop settled. Half a bit off, loud random data left at most two
       doubtful strobes in some windows, so the lock also set in false lock.
       Release 1.8 loses blocks past the figures in 39 of 600 resets at 96 to
       128 counts and in 107 of 600 in data with runs of one byte value.
     - serious
     - Each window also counts sign clashes, nonzero decisions with the sign
       of the last nonzero decision of their interleave, which right
       decisions never give. Two windows with at most one clash and at most
       two doubtful strobes set the lock, a window with more than three
       clashes clears it only after another such window or with more than 16
       doubtful strobes, and only windows with two or more clashes count
       towards the four-window step (row 61 for sparse windows).
     - ``make repair-acquire-loud`` (tapes of loud tracks at nominal speed,
       on tapes 0.5% to 1% off throughout and with speed steps, and resets in
       loud random and mixed data) and ``repair-acquire-loud-before``
   * - 60
     - The phase check after a reset started only on a window with 2 to 20
       zero decisions right after a window of at most one, and stepped only
       at a window of at most one zero decision. Half a bit off, the sync and
       ID window of a block could hold 21 to 28 zero decisions, spread over
       two windows, or follow a settling window, so the first block whose
       sync and ID showed the wrong phase was often past the figures; on
       0xAA or 0x55 bytes with random inserted bits the windows hold two to
       four zero decisions, so the step waited for thousands of bits.
     - serious
     - A window with more than three clashes starts the check as well. Data
       counts as alternating from a window of at most four zero decisions or
       the tone step until a window of more than 20 zero decisions with at
       most one clash, which also ends the check, and the step comes at a
       window of at most four zero decisions and at most two doubtful strobes.
     - ``make repair-acquire-phase`` (resets in alternating data at 64 and
       at 96 to 128 counts, nominal and within 1%) and
       ``repair-acquire-phase-before``
   * - 61
     - The first form of the mends set the lock on two windows with at most
       four doubtful strobes and no clash, and cleared it on doubtful strobes
       only together with clashes. In blocks whose data bytes are all 0x80
       or 0xDB, a loop still pulling in a speed offset of 0.35% to 1% after a
       reset gives almost no clashes while it slips bits, since 0x80 data
       leaves 50 to 57 zero decisions a window. The lock set during pull-in,
       the deframer found a sync pattern, and the block was stored with 1 to
       19 of its 22 words wrong (5 of 960 such resets).
     - serious
     - The lock sets at most two doubtful strobes a window, as before. A
       window of more than 44 zero decisions agrees only with at most two
       doubtful strobes and clears the lock with more than 16.
     - ``make repair-acquire-loud`` (48 resets in single-byte data within
       1%), and the review's and the project's probes (run 18): no block
       stored with wrong data
