Run 17: release 1.8, two faults of the timing loop mended in every line, each line laid out anew
==================================================================================================

Tests at the ports of release 1.7 showed two faults of the timing loop, each present in
every line (the Gansu-RDC design review, rows 55 and 56), and the review of the first form
of their mends found two more in its phase check (rows 57 and 58). Release 1.8 mends rows
55 to 57 in the committed RTL, which every line's copy starts from, and lays each line out
anew as release 1.7 did: the base layout (``make final``) with release 1.1's ECO on it
(``make eco``), the fast grade (``make fast``) and the low-power line (``make lp``). The
locked files are unchanged, and the locked workload is read as before: the model writes
its four case files again byte for byte.

The mends
---------

* Tape speed between tracks (row 55). The loop integrator held the last track's
  frequency through the head gap, so a fast track after a slow one started 1.5% to 2%
  off, and the 1,400-bit preamble did not take up the step. In ``speed_steps`` tape 5,
  track 9 (+127.9 counts, +0.94% after -0.94%) had no doubtful strobe in its preamble
  windows and 19 in its first data window, the lock cleared, and the first sync pattern
  reached the deframer with two wrong bits; the four-window steps then kept the lock off
  for about 1,100 bits. The integrator now returns to zero while ``restart`` is high,
  before the first strobe of every read window after a head gap, so every track starts
  at most 1% off, as after reset.
* Reset in alternating data (row 56). Coded bits that alternate give the preamble
  tone's false-lock picture in true lock and the tone's true-lock picture half a bit
  off. After a reset in blocks whose data groups and inserted bits alternate, the tone
  step moved the loop half a bit off, the lock set there, and each block's sync and ID
  gave 3 to 15 doubtful strobes a window, under the 16 that clear the lock, so no later
  block of the track was read. After a reset a phase check now runs until the first
  sync mark (a head gap confirms the phase as well).
* The check's form (row 57). The first form stepped at the end of the window after a
  failing one, whatever that window showed, and a window failed with more than two
  doubtful strobes and two zero decisions while the lock was set. The review ran about
  2,000 tapes of its own at the ports: after a reset on loud data, or during the loop's
  frequency acquisition at 1% off, true lock on random, mixed or 0xFF data leaves 3 to 7
  doubtful strobes in such windows, and 16 tapes that pass on release 1.7 lost blocks, 6
  of them storing a block with 20 to 22 of its words wrong. A failing window now has at
  most 20 zero decisions, the step waits for a window with at most one zero decision and
  at most two doubtful strobes, and a window with more than 20 zero decisions (random
  data) ends the check.

The mends add 11 ``clk_smp`` flops, and chains 0 to 5 hold 498 or 499 flops each in the
base layout, the nominal line and the fast grade (497 in release 1.7) and 504 or 505 in
the low-power line. The model follows both mends (``make unit``: 0 mismatches, now also on
three tapes whose window opens at reset in alternating data, where the check steps the
phase). The servo values of the dip, gaps and stalls cases move with the integrator's
restart. The drift kernel follows the model again (``make drift``: kernel equal to the
model, RTL equal to the model at all 300 track ends of each speed, every track end within
its bounds).

Tests
-----

Each fault has a bench at the ports of ``gansu_rdc`` that fails on the RTL before its mend
and passes after it, run in CI with its failing run (``tests/repairs/acquire_speed.mk``).
The registers stay at their reset values.

=============================  ==============================================  =======================
Target                         Tapes                                           Before the mend
=============================  ==============================================  =======================
``repair-acquire-speed``       40: 16 tapes of 12 six-block tracks, 0.5% to    3 of 40 fail (the
                               1% slow and fast in turn at 56 to 128 counts    integrator held)
                               and 0.5 to 1.1 counts rms; 8 nominal and fast
                               in turn at 100 to 128 counts; 8 of 30 tracks
                               at speeds drawn within 1% at 56 to 72 counts
                               and 0 to 1.5 counts rms; 8 with three named
                               tracks, each after one at another speed
``repair-acquire-alternate``   168 resets released 60 to 660 bits into block   93 of 168 fail (the
                               1's data of eight-block tracks at 64 counts,    check tied off)
                               no noise: data groups and inserted bits that
                               alternate, or 0xAA or 0x55 bytes with random
                               inserted bits; 120 at nominal speed, 48 at 1%
                               either way
=============================  ==============================================  =======================

``mutant-phase-check`` runs the alternate entries on the two mutants of the sign-off draw
that fall in the check (91, the count of zero decisions cleared at every strobe, and 99, a
running check ended at every window that neither steps nor fails): 86 and 6 of the 168
runs fail, as they must. The locked testbench cannot reach them, because every window of
its runs opens after a head gap, and the phase check runs only after the ``clk_smp`` reset
of ``reset_smp``, in a track that the run does not judge. With the first 48 entries the
bench caught 91 but not 99, so it now runs 168.

The other acquisition benches pass as before: reset 48 (23 fail before), preamble 64
(14), level 96 (80), settle 40, fill 56 and gap 10, and the gain restore and release 1.6
benches. The register ranges (``tests/repairs/register_range.py``) were not run again.
Each of their tapes holds one track after a head gap, where the integrator starts at zero
as before and the gap confirms the phase, so the model gives the same runs.

The review's probe and the project's own (tapes of ``acquire_tape.py``, outside CI, run on
the same bench): 2,964 tapes, of which 1,998 are the review's (resets in preambles 60 to
3,100 bits before the first sync, in sync and ID, in random, mixed, 0xFF and alternating
data at 56 to 128 counts, alternating data after head gaps, twelve-track tapes of constant
speed at 1% either way) and 966 the project's (the CI entries of every acquisition bench,
and 564 more seeds of the speed, alternating, random-fill, reset and preamble tapes).

=============================================  ==========  ==========
Release, tapes that lose a block               of 2,964    of which on the mend only
=============================================  ==========  ==========
release 1.7 (``9f30f71``)                      488         --
first form of the check (``ab9559a``)          56          16
release 1.8                                    59          0
=============================================  ==========  ==========

The 59 are resets in random data at 100 to 128 counts (16 of 300, most at 1% off), in sync
and ID (12 of 198), in mixed and 0xFF data (9 of 216) and in alternating data (21 of 420),
and one in a preamble at 126.8 counts and 1% slow. All but three (at 58 to 88 counts) are
on tracks of 102 to 128 counts, and every one fails on release 1.7 as well. They stay open
(the design review, row 58, and the README). Of release 1.7's 488, the mends read 429: 421 resets in alternating
data (0xAA and 0x55 bytes among them) and 8 tapes of tracks at changing speeds.

Layouts
-------

Each line was laid out anew with release 1.7's settings. In the first base layout of the
first form of the mends, ``clk_smp`` insertion reached 3.533 ns at ss, with about 140
buffer write flops between the macro rows; the final RTL placed them so that the tree
stays at 3.386 ns, and no setting changed.

=============================================  ==========  ==========  ==========
Layout, clk_smp insertion at ss                base        fast        low power
=============================================  ==========  ==========  ==========
release 1.7 (run 16)                           3.193 ns    3.149 ns    3.366 ns
first form of the mends                        3.533 ns    --          --
release 1.8                                    3.386 ns    3.222 ns    3.307 ns
=============================================  ==========  ==========  ==========

Release 1.1's ECO on the new base layout removes 112 cells of the read multiplexer's cone
(137 on release 1.7's), which the nominal line's frozen list now names. The repair of the
new base buffers ``sb_ready`` at its pin with a ``clkbuf_2``, and the ECO's port rule
took only ``buf_`` masters for a pin's buffer, so the erased-slot count's gate hung on
the port net, and the sign-off's electrical check failed::

   FAIL  electrical   18 of 19 items passed, 152 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sb_ready

The rule now takes ``clkbuf_`` masters as well (``96c604b``). The ECO then adds 336 cells
in its patch, ten more repair buffers on the buffered net, 338 in all, and the goal
follows that run.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on a fresh clone of ``9da80a7``
with an empty build folder, beside CI with 3 threads for its first 50 minutes::

   SIGNOFF PASS gansu_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL gansu_rdc_eco1 (not signed off): 29 passed; failed: electrical; ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sb_ready
   SIGNOFF PASS gansu_rdc_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gansu_rdc_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The base layout's and the nominal line's final DEFs of the working tree are the same as
the clone's (sha256 ``1ae3da3c7b7aeeef`` and ``ee22e4d90853aa23`` before the ECO fix), so
the clock documents and pictures of ``6a2f1f8`` to ``e544cee`` are those of the clone's
layouts. After the ECO fix (``96c604b``) the nominal line's steps of ``make signoff``
(``eco-layout`` to ``eco-power-breakdown``) ran again in the working tree with
``SIGNOFF_CORES=4``, on the same base layout: ``8 passed, 0 failed``, with::

   SIGNOFF PASS gansu_rdc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and the clock report (3.393 ns of ``clk_smp`` insertion at ss), the scan shift, the
four-state check, the equivalence of the final netlist with its RTL, the failing run of the
ECO's clock comparison and the power breakdown passed.

=======================  ==========  ==========  ==========  ==========
Figure (sign-off)        base        nominal     fast        low power
=======================  ==========  ==========  ==========  ==========
setup slack at ss        +1.468 ns   +1.468 ns   +1.045 ns   +1.760 ns
hold slack at ff         +0.084 ns   +0.083 ns   +0.146 ns   +0.140 ns
clock pin slew at tt     144.1 ps    144.1 ps    141.0 ps    136.8 ps
power on the workload    72.487 mW   72.641 mW   80.452 mW   59.060 mW
synthesized cells        25,672      25,714      27,228      26,428
lines, branches covered  97.3, 96.4  97.4, 96.5  97.4, 96.5  97.5, 96.6
mutants caught           26 of 30,   26 of 30,   26 of 30,   27 of 30,
                         17 of 20    17 of 20    17 of 20    17 of 20
=======================  ==========  ==========  ==========  ==========

Against release 1.7 (run 16), setup moved from +1.462 to +1.468 ns on the base layout and
from +1.104 to +1.045 ns on the fast grade, and clock pin slew at tt from 130.5 to 144.1 ps
and from 134.4 to 141.0 ps. The grade's slew is over its aim of 135 ps (the limit of 150 ps
holds); the routed ECO stage's leaf upsizing, set at 0.213 ns at ss in run 16, was not
tuned again. The survivors on the base layout are the draw's 3 (``minus_older`` never
reset), 18, 19 and 21, and 91, 92 and 99 in control logic: 92 is the reader's slot
register that ``make mutant-reader-issue`` proves harmless, and 91 and 99, in the phase
check, fail ``mutant-phase-check``.

CI
--

``make ci`` on a clean clone of ``9da80a7`` with an empty ``HOME`` and 3 threads, beside
the sign-off, ended ``63 passed, 0 failed`` in 2,973 s over both lanes (the bench lane now
also runs the speed and alternate benches with their failing runs and
``mutant-phase-check``).

Not checked, and weaknesses
---------------------------

* The acquisition figures rest on the benches and the probe above, not on proofs. 59 of
  the probe's 2,964 resets, nearly all on tracks of 102 to 128 counts, lose a block past
  the 1,000 and 2,000-bit figures, as on release 1.7 (row 58). They are not mended.
* The phase check's limits (more than two doubtful strobes, 2 to 20 zero decisions) were
  chosen on the probe's tapes. After a sync mark the phase is not checked again until the
  next head gap.
* The fast grade's clock pin slew at tt, 141.0 ps, is over its aim of 135 ps.
* The register ranges were not run again (see Tests), and the views
  (``make views`` and the lines' own) were not built for release 1.8.
* The low-power line's steps after its sign-off command (clock report, scan shift,
  four-state check, equivalence and ``lp-equivalence-bad``, the gate benches, the mutant
  answers, the power tables and the release 1.4 and 1.5 benches) were still running in the
  clone when this record was written, so run 17 does not count them, and ``make signoff``
  has no closing count yet. The clock report of the same layout passed in the working tree
  (``doc/lp_clock_report.rst``). The low-power line's clock pin slew at tt, 136.8 ps, is
  over its aim of 135 ps.
