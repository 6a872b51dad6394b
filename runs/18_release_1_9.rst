Run 18: release 1.9, the lock detector mended in every line, each line laid out anew
=====================================================================================

Tests at the ports of release 1.8 showed two faults of the lock detector in
``rdc_timing_loop``, each present in every line (the Gansu-RDC design review, rows 59 and
60), and the review of the first form of their mends found a third (row 61). Release 1.9
mends all three in the committed RTL, and each line is laid out anew as in release 1.8:
the base layout (``make final``) with release 1.1's ECO on it (``make eco``), the fast
grade (``make fast``) and the low-power line (``make lp``). The locked files are
unchanged, and the locked workload is read as before: the model writes its four case
files again byte for byte.

The faults
----------

* Loud tracks (row 59). Doubtful strobes alone decided the lock. On a loud track the first
  window of data can hold 17 to 28 doubtful strobes while gain and taps settle from the
  preamble, with every decision right. When that window ended a few strobes before block
  0's sync pattern, the lock cleared and the pattern went by. The windows that followed
  (3 to 16 doubtful strobes) neither kept nor set the lock, so the four-window step moved
  a loop in true lock half a bit off. After a reset on loud data the loop could settle
  half a bit off with two or fewer doubtful strobes a window, and the lock set there::

     release 1.8, reset_loud seed 4 (126.2 counts, reset 99 bits into block 3)
     window   doubtful  zeros  clashes  lock
     9971      0        23     11       clear
     10099     5        18      7       set
     10227     2        20      9       set      ... no later block of the track

* The phase check after a reset (row 60). The check started only on a window of 2 to 20
  zero decisions right after one of at most one, and stepped only at a window of at most
  one zero decision. Half a bit off in alternating data, a sync and ID window could hold
  21 to 28 zero decisions, or follow a window that was still settling after the tone step,
  so the first block whose sync and ID showed the wrong phase was past the figures. In
  0xAA or 0x55 bytes with random inserted bits the windows hold two to four zero
  decisions, and the step waited for thousands of bits.
* The first form of the mends (row 61) set the lock on two windows of at most four
  doubtful strobes and at most one clash. In blocks of a single byte value such as 0x80 or 0xDB,
  a loop still pulling in a speed offset after a reset slips bits with almost no clashes,
  and 5 of 960 such resets stored a block with 1 to 19 of its 22 words wrong.

The mend
--------

Each window now also counts sign clashes: nonzero decisions with the same sign as the last
nonzero decision of their PR4 interleave, which right decisions never give. On 87,298
data windows of loud tracks in true lock (the probe's first 100 loud tapes, traced on an
early form of the mend), 99.6% had no clash or one, 24 had three or four, and one had
eight, right after a sync pattern. In the traced false locks of release 1.8 on loud
random data every window had four to 14.

=====================================  =========================================
Rule                                   Release 1.9
=====================================  =========================================
lock set                               two windows in a row, each with at most one
                                       clash and at most two doubtful strobes
lock clear                             more than three clashes after a window with
                                       more than three, or with more than 16
                                       doubtful strobes; in a sparse window (more
                                       than 44 zero decisions) more than 16
                                       doubtful strobes
four-window step                       windows that do not agree (two clashes or
                                       more, or a sparse window with more than two
                                       doubtful strobes), lock clear
phase check start                      more than three clashes, or the old stretch,
                                       with the lock set, the check running or
                                       alternating data seen
alternating data seen                  a window of at most four zero decisions or
                                       the tone step, until an agreeing window of
                                       more than 20 zero decisions
phase check step                       a window of at most four zero decisions and
                                       at most two doubtful strobes
=====================================  =========================================

The mend adds 12 ``clk_smp`` flops (the two sign registers, the clash count and the last
window's clash flag), and chains 0 to 5 hold 500 or 501 flops each in the base layout,
the nominal line and the fast grade (498 or 499 in release 1.8) and 506 or 507 in the
low-power line. The model and the drift kernel follow it: ``make unit-frontend``
gives 0 mismatches, and ``make drift`` passes at three speeds. Of the case files only the
dip case's servo values move, because its second track now rides its dip in lock instead
of stepping into the tone's false lock and out (its first track still does).

Tests
-----

Each fault has a bench at the ports of ``gansu_rdc`` that fails on the RTL with the mend
undone, in CI with its failing run (``tests/repairs/acquire_lock.mk``). The registers stay
at their reset values.

=============================  ==============================================  =======================
Target                         Tapes                                           With the mend undone
=============================  ==============================================  =======================
``repair-acquire-loud``        227: 19 tapes of twelve tracks whose first      18 of 227 fail
                               data window on the loud tracks (118 to 128      (``acquire_loud_``
                               counts) ends at its own distance before         ``before.sed``: the
                               block 0's sync pattern; 8 tapes of loud         lock and the step on
                               tracks at nominal speed and 8 on tapes 0.5%     doubtful strobes
                               to 1% off; 120 resets in loud random data and   alone)
                               60 in data with runs of one byte value,
                               nominal and within 1%; 12 resets in sparse
                               single-byte data
``repair-acquire-phase``       225 resets 60 to 660 bits into block 1 of       31 of 225 fail
                               alternating data or 0xAA/0x55 bytes with        (``acquire_phase_``
                               random inserted bits, at 64 counts and at 96    ``before.sed``: the
                               to 128, 150 at nominal speed and 75 within 1%   check as in release
                                                                               1.8)
=============================  ==============================================  =======================

``mutant-phase-check`` answers the two survivors of the sign-off draw in the lock detector,
which the locked testbench cannot reach (its runs open every window after a head gap, and
none has sparse data): mutant 91, the zero count cleared as if the front end had stopped,
fails 3 of the 168 alternate entries, and mutant 99, a sparse window that agrees with more
than two doubtful strobes, fails 12 of the 227 loud entries.

Before the benches were fixed, the mend was judged on a probe of tapes from the same tape
script, outside CI, run on the bench with release 1.8's RTL and with the final RTL. The
probe's seeds 1 to 300 were run on both; seeds 301 to 450 were added after the limits were
chosen and run on the final RTL only.

=============================================  =========  ===========  ==========
Tapes (probe)                                  final RTL  fail         release 1.8
=============================================  =========  ===========  ==========
resets in loud random data, nominal            450        0            30 of 300
resets in loud random data, within 1%          450        1            9 of 300
resets in mixed data, nominal and within 1%    900        0            107 of 600
resets in alternating data at 64 counts        900        0            49 of 600
resets in alternating data at 96 to 128        700        0            63 of 400
resets in single-byte data, nominal            240        1            57 of 240
resets in single-byte data, within 1%          480        16           78 of 480
loud tracks, first data window before sync     512        0            3 of 512
resets of release 1.6 to 1.8 kinds             1,300      0            3 of 1,000
=============================================  =========  ===========  ==========

No tape of the probe stored a block with wrong data on the final RTL. Release 1.8 stored
two (single-byte data). The one failing reset in loud random data (124.2 counts, 0.88%
fast) is not a false lock: with gain and taps from their reset values the windows keep 9
to 25 doubtful strobes and clash for about 2,300 bits while the loop pulls in, and block
3, whose sync pattern ends 2,111 bits after the reset's end, is lost. The single-byte
failures are of the same kind (pull-in past 2,000 bits at 0.6% to 1% off), and one at
nominal speed is in 0x99 data. Release 1.8 fails 13 of these 17; the other four (seeds
15, 208, 216 and 319 at 0.78% to 0.96% fast, in 0x6D, 0x40, 0xFF and 0x99 data) pass on
it and lose one to three blocks at 2,061 to 3,547 bits on the final RTL, so on those
tapes the mend is a loss. 64 more resets in sparse single-byte data at nominal speed (``reset_sparse``) fail 3 on the final RTL and 25 on
release 1.8: in blocks of 0x04 bytes the loop can settle half a bit off, where the sync
and ID give one clashing window per block and the data none, so neither the lock nor the
phase check moves it. They stay open (``make repair-acquire-byte``, outside CI).

The rest of the probe, 2,754 tapes without a reset in the kinds above (loud tracks at
nominal speed and on tapes 0.5% to 1% off, tracks at speeds that step between tracks,
levels, settling, gaps and fills, among them every entry of the release 1.6 to 1.8
benches), all pass on the final RTL. In all, the final RTL fails 18 of 8,686 probe tapes.

Layouts
-------

Each line was laid out anew with release 1.8's settings, in a clean clone of ``ca318af``
(``make final``, ``make fast`` and ``make lp`` side by side with 8 threads each, then
``make eco``), and ``make signoff`` then found those layouts up to date.

=============================================  ==========  ==========  ==========
Layout, clk_smp insertion at ss                base        fast        low power
=============================================  ==========  ==========  ==========
release 1.8 (run 17)                           3.386 ns    3.222 ns    3.307 ns
release 1.9                                    3.196 ns    3.154 ns    3.098 ns
=============================================  ==========  ==========  ==========

Release 1.1's ECO on the new base layout removes 119 cells of the read multiplexer's
cone (112 on release 1.8's) and groups its new flops under three clock leaves (four
before), so the nominal line's frozen list follows that run (``ca318af``). The first
ECO feeds a new scan enable buffer from a release enable net that already drives two
reset synchronizer flops, and sign-off's electrical check failed::

   FAIL  electrical   17 of 19 items passed, 121 s
           fail slew/func/ss_100C_1v60: 13 pins over; worst u_rst_ring_smp.meta$_DFF_PN0_/SCE
                1.173 ns (at most 1), u_rst_smp_ring.meta$_DFF_PN0_/SCE 1.173 ns (at most 1)

The ECO's repair counted slew with ``scan_en`` under case analysis, which leaves the
enable nets out, so it saw two violations where there were 17. It now counts them as
the base layout's ECO stage does and mends them with the mode ports free (``f24c1b7``):
three buffers, and the ECO adds 307 cells, at its new goal.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on a clean clone of ``ca318af``,
beside CI with 3 threads for its first 30 minutes, ended ``47 passed, 2 failed`` after
121 minutes::

   SIGNOFF PASS gansu_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL gansu_rdc_eco1 (not signed off): 29 passed; failed: electrical; ...
   SIGNOFF PASS gansu_rdc_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gansu_rdc_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The two failed steps are the nominal line's command (above) and ``lp-equivalence-bad``,
whose netlist's first ``nand2_1`` left the check INCONCLUSIVE at its budget, as in runs
15 and 16. Every other step passed: the clock reports with the
low-power line's failing bank run, the scan shifts, the four-state checks, the
equivalence of each final netlist with its RTL, the floorplan checks against the base
layout, the grade's loop and pilot benches, the gate benches, the mutant answers, the
power tables and the release 1.4 and 1.5 benches. After the ECO fix the nominal line's
eight steps (``eco-layout`` to ``eco-power-breakdown``) ran again in a clean clone of
``dc1cea5`` on a copy of the same base layout, with the ECO stages from its patch on
redone, and ended ``7 passed, 1 failed``: ``eco-check-bad`` found no patch estimate,
which the copy had left behind in the first clone's check folder. With that report
copied over (the patch DEF is the same byte for byte) it passed::

   SIGNOFF PASS gansu_rdc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

=======================  ==========  ==========  ==========  ==========
Figure (sign-off)        base        nominal     fast        low power
=======================  ==========  ==========  ==========  ==========
setup slack at ss        +1.876 ns   +1.473 ns   +0.875 ns   +1.424 ns
hold slack at ff         +0.100 ns   +0.103 ns   +0.167 ns   +0.164 ns
clock pin slew at tt     143.1 ps    143.1 ps    136.5 ps    137.2 ps
power on the workload    73.07 mW    73.22 mW    80.58 mW    59.20 mW
synthesized cells        25,666      25,710      26,944      25,978
lines, branches covered  97.4, 96.4  97.4, 96.5  97.4, 96.5  97.5, 96.6
mutants caught           26 of 30,   26 of 30,   26 of 30,   27 of 30,
                         17 of 20    17 of 20    17 of 20    17 of 20
=======================  ==========  ==========  ==========  ==========

Against release 1.8 (run 17), setup moved from +1.468 to +1.876 ns on the base layout
and from +1.045 to +0.875 ns on the fast grade, and the fast grade's clock pin slew from
141.0 to 136.5 ps, still over its aim of 135 ps, as is the low-power line's 137.2 ps.
The survivors on the base layout are the draw's 3, 18, 19 and 21, and 91, 92 and 99 in
control logic: 92 is the reader's slot register that ``make mutant-reader-issue`` proves
harmless, and 91 and 99, in the lock detector, fail ``mutant-phase-check``.

CI
--

``make ci`` on a clean clone of ``82e75e0`` with an empty ``HOME`` and 3 threads, beside
the sign-off, ended ``66 passed, 1 failed`` in 1,856 s over both lanes. The failure was
``equivalence-bad``: the placed netlist's first ``nand2_1`` now drives the reader's
state, and the check ended INCONCLUSIVE at its budget (points differ, no trace to a
port), not with a difference. The failing run now changes the first ``nand2_1`` on the
ring node's read frame (``26ab9cf``), and gives a difference. The low-power line's
failing run, which takes the same recipe, gave a difference on its final netlist as well
at ``dc1cea5`` (``make lp-equivalence-bad`` in the sign-off clone after the run), so its
row, pending since run 15, has left ``signoff/pending``.

``make ci`` on a clean clone of ``dc1cea5`` with an empty ``HOME`` and 4 threads, beside
the nominal line's second run, ended ``67 passed, 0 failed`` in 1,538 s over both lanes.

Not checked, and weaknesses
---------------------------

* The acquisition figures rest on the benches and the probe, not on proofs. 18 of the
  probe's 8,686 tapes lose a block past the 1,000 and 2,000-bit figures (see Tests): a
  reset on a loud track 0.88% fast, 16 resets in single-byte data at 0.6% to 1% off and
  one at nominal speed in 0x99 data, four of which pass on release 1.8; and 3 of 64
  resets in 0x04 data at nominal speed lock half a bit off. Blocks of 0x00 or 0x01 bytes
  alone are never read, in this release and in 1.8. These stay open.
* The lock detector's limits were chosen on the probe's seeds 1 to 300. After a sync
  mark the phase is not checked again until the next head gap.
* The fast grade's and the low-power line's clock pin slew at tt (136.5 and 137.2 ps)
  are over their aim of 135 ps.
* The register ranges (``tests/repairs/register_range.py``) were not run again; every
  tape there holds one track after a head gap, where the detector sets its lock on the
  preamble as before. The views (``make views`` and the lines' own) were not built for
  release 1.9.
* The nominal line's second run used a copy of the first clone's base layout and ECO
  folders, not a build from its own checkout; the base flow is the same at both commits.
