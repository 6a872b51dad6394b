Run 15: release 1.6, six faults of the RTL mended in every line, each line laid out anew
========================================================================================

Tests at the ports of releases 1.1 and 1.5 showed six faults of the RTL, each present in
every line, and one of the sign-off makefiles (the Gansu-RDC design review, rows 43 to
49). Release 1.6 mends them in the committed RTL, which every line's copy starts from,
reworks the later patches so that each still makes only its own change on the mended
base, and lays each line out anew: the base layout (``make final``, release 1.0's
function) with release 1.1's ECO on it (``make eco``), the fast grade (``make fast``),
and the low-power line, whose build now lays out release 1.5's function in one layout
(``make lp``) in place of release 1.3's layout with the metal-only stage of release 1.4
and the ECO of release 1.5 on it. Those two stages, and the hand-off views, clock
comparisons and power span that rest on them, run at commit ``417e416`` and are no
longer part of the build or CI. The locked files are unchanged, and the locked workload
is read as before: the model writes its four case files again byte for byte.

The mends
---------

* Loss of signal (row 43). The deframer counted the zero run on the slicer's decision,
  which is 49 strobes ahead of the bit that it frames (48 in the detector and one into
  the shifter), so the 32nd zero decision after a block aborted it while about 17 of its
  bits were still on their way. A trailer of 18 bits or fewer lost the last block of a
  track. The loss flag now passes 48 more stages, and a block is aborted only when the
  32nd zero decision falls on one of its coded bits. ``signal_lost`` for adaptation and
  ``SMP_STATUS`` is unchanged. 48 flops.
* Acquisition after a mid-track ``clk_smp`` reset (row 44). The loop restarted with 1,024
  sign decisions, which pull it in only on the preamble tone. A window that opens at
  once after a reset now uses ternary decisions, a lock detector (strobes with
  ``|residual|`` of 64 or more, counted in windows of 64 strobes) qualifies the sync
  search, and four failed windows in a row step the phase by one sample. 19 flops.
* A head gap of exactly 256 samples (row 45). ``track_end`` fired while
  ``front_enable_next`` was already high again, so the acquisition count was not
  cleared. The front end now stops for the cycle after every track end.
* Level excursion (row 46). After a loud track and a weak one, gain control and the LMS,
  which move only on decisions, stopped with the signal under the slicer thresholds.
  Gain and taps now return to their reset values after 512 strobes of signal loss in an
  open window. 9 flops.
* The reader's position at the end of a track (rows 47 and 48). The position counted on
  through 186 to 255 and 0 without waiting for the last word, so a receiver stall on the
  last words made every block of the next track an overrun, and ``a_position_jump``
  fired when ``clk_smp`` stopped across the count. The position now holds at 255 until
  the last word is accepted and steps to 0 with the acknowledgement, the write side
  takes it through one more register (8 flops), and the assertion checks each change of
  the Gray position. The patches of releases 1.1, 1.3, 1.4 and 1.5 were made again on
  the mended base, with the same added and removed lines.
* The clock comparisons (row 49). The makefiles ran without ``pipefail``, so release
  1.4's comparison piped into ``tee`` and release 1.1's into ``tee`` and ``grep`` could
  not fail. Every recipe now runs with ``pipefail``, and each comparison is a recipe of
  its own that its failing demonstration runs. On a report 50 ps late, written to
  stand in for release 1.4's layouts, which this build no longer makes, the recipe of
  ``417e416`` exited 0 and the new one exited 2.

The reference model follows each mend cycle for cycle. The committed cases regenerate
byte for byte but the dropout case, which gained a third dropout of 700 bits that hides
slot 14 and outlasts 512 strobes, so the locked testbench's dropout run reads slots 15 to
19 after a restore. That run fails on a copy whose restore never fires (bit 4 of the
loss count held at 0 stops it at servo value 8), which the mutant draw would otherwise
catch only with the repair bench as an extra bench.

Tests
-----

Each mend has a bench of the project's own that fails on the RTL before it and passes
after it, run in CI with its failing run (``tests/repairs/``):

=============================  ======================================  ==================================================
Target                         After the mend                          Before the mend (``...-before``)
=============================  ======================================  ==================================================
``repair-deframer-loss``       53,196 stream words, 0 mismatches;      242 mismatches, 11 blocks lost that end before
                               0 of 13 blocks of interest lost         the loss (head off tape with trailers of 0 and 16
                                                                       bits, dropouts 0 to 10 bits after a block)
``repair-acquire-reset``       every block from the figure on stored   seeds 3, 6 and 7 fail: slots 3 and 4 streamed
                               at seeds 1 to 6, +1% and -1%            erased 1,122 and 1,600 bits after the reset, and
                                                                       slot 2 stored with 21 of 22 words wrong
``repair-acquire-gap``         every block of six tracks a seed        seeds 1 and 2 fail: the track after a gap of 256
                               stored, gaps of exactly 256 samples     samples streams erased
``repair-gain``                every nominal block stored on six       5 of 6 tapes lose the nominal tracks after a loud
                               tapes (96, 112, 48, then 64 counts)     and a weak one
``repair-buffer-finish``       no block refused and no assertion in    ``OVERRUN_COUNT`` 17 and 17 erased slots on
                               12 runs on releases 1.1 and 1.5         either release, and ``a_position_jump`` with
                                                                       ``clk_smp`` stopped
=============================  ======================================  ==================================================

The buffer unit test (``make unit``) gained the stall case as well: 52,477 words pass
and the RTL before the mend gives 398 errors. ``make assertions-bad-jump`` still stops
on ``a_position_jump`` in the locked run ``reset_ring``. The repair bench of the gain
restore runs in the sign-off as an extra bench on two committed tapes.

Figures that the documents now state come from these runs:

* After a mid-track ``clk_smp`` reset every block whose sync pattern ends 1,000 bits
  or more after the reset's end is read at nominal speed, and 2,000 bits at a 1% speed
  offset (interface, First access after each reset). In 300 seeds of the model at
  nominal speed lock came at most 707 bits after the reset's end and no block was
  stored with wrong data, and at 1% above and below (60 seeds each) within 1,278 bits.
  On the RTL, 60 further nominal seeds and 20 at each offset pass. In 49 of the 60 the
  very next sync pattern is read.
* Tracks are read at PR4 level +2 from 56 to 128 counts in any order of tracks, and a
  nominal track from the first block whose sync mark ends 1,100 bits into its window
  (specification, Number formats and Gain and equalizer), from the chained models with
  tracks of four blocks and pairs of levels on 4 to 12 tapes. At 48 counts one block of
  four was lost on one tape of twelve.
* ``LOOP_GAIN`` and ``ADAPT_STEP`` (interface, Registers): ``tests/repairs/register_range.py``
  ran 511 settings on 12 tracks of eight blocks each (three speeds, four phases) in
  676 s with four workers. Every block was read for ``kp_shift`` 5 to 8 with
  ``ki_shift`` 7 to 10, and for ``lms_shift`` 8 to 15 with ``agc_shift`` 2 to 15.
  ``LOOP_GAIN`` at 0xFF read every block in 2 runs of 12. The passing area is not a
  rectangle: ``kp_shift`` 9 with ``ki_shift`` 8 to 10 also passes, and ``ki_shift`` 12
  fails at every ``kp_shift``. These tapes are at the nominal level only.

Layouts
-------

The first layouts of the mended RTL with the flow of ``417e416`` missed the clock
limits in two builds (the clock report at ss, with the sign-off's extraction):

========================================  ==========  ==========  ==========  ==========
Layout                                    base        nominal     fast        low power
========================================  ==========  ==========  ==========  ==========
flow of ``417e416``, clk_smp insertion    3.421 ns    3.450 ns    3.239 ns    3.589 ns
flow of ``417e416``, clk_sys insertion    2.933 ns    3.009 ns    2.904 ns    2.797 ns
branch buffer at the sinks' centre        3.555 ns    --          3.418 ns    3.817 ns
spine stages 900 um apart                 3.521 ns    --          3.279 ns    3.524 ns
tree skew limit 0.33 ns                   3.255 ns    3.272 ns,   3.321 ns    3.745 ns
                                                      3.023 ns
and the release leaf span (lp)            --          --          --          3.365 ns
and clk_sys stages 900 um apart           3.206 ns,   3.227 ns,   3.297 ns,   3.365 ns,
                                          2.505 ns    2.607 ns    2.671 ns    2.816 ns
========================================  ==========  ==========  ==========  ==========

In every build the slowest ``clk_smp`` tree is the buffer write region's eastern one
(``clk_write_chain_1``, the valid maps and the macros' ``clk0`` east of the spine's
middle), and the balance pads every other region to it. In release 1.0's layout the
tree builder put that tree's root at the sinks' centre and built three levels (1.67 to
1.93 ns). With the new placements it put the root at the sinks' west edge, went on east
with single-fanout buffers and built five or six levels (2.12 to 2.53 ns). A branch
buffer placed by script at the sinks' centre made the chain wire from the tap 1,900 um
long, and chain stages 900 um apart added a stage, so both were dropped. The builder's
own report asked for a skew limit of about 0.33 ns in place of 0.25 ns; with it the
tree kept four levels in the base layout and the fast grade. The low-power build's leaf
span of 110 um, set in run 11 for its clock pin slew aim, still gave six levels there,
and the release span of 150 um gave four.

On ``clk_sys`` the far macros, reached through three chain stages 600 um apart, set the
balance target, and release 1.1's ECO adds about 70 ps to it, which took the nominal
line to 3.009 and 3.023 ns. With stages 900 um apart, as the low-power build has had
since run 11, the far macros are two stages from the pin. Release 1.1's ECO then
stopped because the repair now ends the scan enable tree near the new flops with an
inverter of a pair; the ECO copies that inverter on the same input, which keeps the
polarity.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on a fresh clone of ``c7e7c20``
with an empty build folder took 6,521 s (109 minutes) and ended ``44 passed, 4
failed``. The sign-off command gave SIGNOFF PASS on all four configurations::

   SIGNOFF PASS gansu_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gansu_rdc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gansu_rdc_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gansu_rdc_lp: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote their figures into ``runs/signoff.csv``. The command took 1,017 to 1,194 s a
configuration and each layout 139 to 222 s. The working tree's layouts of the same
design and flow have the same final DEFs byte for byte (sha256 prefixes)::

   base layout    gansu_rdc        0df7e98b7a391909
   nominal line   gansu_rdc_eco1   b81618f61aeb1335
   fast grade     gansu_rdc_fast   4caa1b712ab98c1b
   low power      gansu_rdc_lp     a4155356d15acd5b

=======================  ==========  ==========  ==========  ==========
Figure (sign-off)        base        nominal     fast        low power
=======================  ==========  ==========  ==========  ==========
setup slack at ss        +1.690 ns   +1.690 ns   +0.745 ns   +1.739 ns
hold slack at ff         +0.104 ns   +0.095 ns   +0.151 ns   +0.170 ns
power on the workload    72.515 mW   72.670 mW   79.924 mW   59.338 mW
synthesized cells        25,570      25,472      26,834      25,868
lines, branches covered  97.2, 96.0  96.8, 95.6  96.5, 95.3  96.9, 95.7
mutants caught           26 of 30,   26 of 30,   26 of 30,   27 of 30,
                         20 of 20    20 of 20    20 of 20    19 of 20
=======================  ==========  ==========  ==========  ==========

Against the releases that they replace, setup moved from +1.915 to +1.690 ns on the
nominal line, from +1.043 to +0.745 ns on the fast grade and from +1.311 to +1.739 ns on
the low-power line, and power from 72.8 to 72.7 mW, 79.6 to 79.9 mW and 58.8 to 59.3 mW.
The survivors are the draw's 4 (``minus_older`` never reset, 3 in earlier draws), 18, 19
and 21 on the base layout, the nominal line and the fast grade, and 4, 19, 21 and 91 on
the low-power line, each answered as before (README, open list).

Four of the project's own steps failed:

* ``fast-scan-shift``: the scan bench generator stopped at a ``bufinv_16`` that the
  repair put on chain 5 of the fast grade, a cell that it did not know. It now takes it
  as an inverter (``64dde78``), and the scan shift passes on all four builds.
* ``lp-mutant-answers`` and ``eco3-reset-bench-bad``: their failing runs list the
  changed lines with ``diff``, whose status of 1 the new ``pipefail`` carried into the
  recipe. The listing now allows that status (``2515be0``), and both pass.
* ``lp-equivalence-bad``: the failing demonstration of the low-power line's
  equivalence check swaps the netlist's first ``nand2_1``, which in this layout is a
  gate of the buffer write gate's request, for a ``nor2_1``. The check gave no answer
  within its budget: ``Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for
  a relation used up its share at 837 s``. Run again on the same netlist with a budget of
  3,600 s, and with the registers that the reset leaves unset chosen after it (the
  option that the verdict names), it gave INCONCLUSIVE both times. With that option the
  check on the final netlist itself stays EQUIVALENT. The row stands in
  ``signoff/pending``, so release 1.6 is not signed off in full.

The first three were run again on the same build at ``64dde78`` and passed, with release
1.1's comparison before routing seen failing through its recipe (``make eco-check-bad``,
new in ``make signoff``)::

   PASS scan shift: 8 chains
   PASS mutant-reader-issue-bad: the miter finds the erased-slot fault at a port, as it must
   PASS eco3-reset-bench-read-gate-open-bad: the gated-edge check fails on a read gate that passes every edge, as it must
   PASS eco-check-bad: the comparison recipe failed on a clk_sys insertion 0.1 ns later, as it must

The equivalence of each final netlist with its RTL passed (EQUIVALENT, the low-power
line's from reset), and so did the clock reports, the four-state checks, the floorplan
checks against the base layout, the loop latency (at most 10 cycles) and pilot latency
(6 cycles) benches of the fast grade, the gate benches, the crossing check (passing on
release 1.5's function and failing on release 1.4's with every row of the table), the
reset bench with its failing runs, and the power tables.

Views, CI and release run
-------------------------

``make views``, ``make -f eco/views.mk views``, ``make fast-views`` and ``make lp-views``
built and read back the four builds' views in the working tree (same DEFs); the fast
grade's and the low-power line's abstracts have the base layout's 115 pins with none
changed, missing or extra. The release run on the low-power line's configuration, in the
clean clone after the four steps above (``signoff run signoff/gansu_rdc_lp.toml --release
-j 8``), gave SIGNOFF PASS::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gansu_rdc_lp: 31 passed; not applicable: rebuilt, levels, faults

and the same on the nominal line's configuration::

   SIGNOFF PASS gansu_rdc_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make ci`` on a clean clone of ``c7e7c20`` with an empty ``HOME`` and 4 threads, beside
the sign-off, ended ``46 passed, 4 failed`` in 997 s: ``lp-gate-bench-narrow``,
``-erase`` and ``-wide`` and ``eco3-reset-bench-bad`` failed on the ``diff`` listing
above. On a clean clone of ``575b110``, with the listing fixed, beside the release run,
it ended ``50 passed, 0 failed`` in 973 s, and with 8 threads on a clean clone of
``f2ed31c``, alone, in 725 s.

Not checked, and weaknesses
---------------------------

* The acquisition, level and register figures rest on the reference model and on
  repair benches of a few seeds (Tests above), not on proofs. The lock thresholds were
  set on the model's tapes, a reset released inside a preamble is not tested, the
  register ranges were taken at the nominal level only, a block open when lock is lost
  is not aborted, and gain control and the LMS adapt before the loop has locked.
* A loss that starts in the last 31 coded bits of a block leaves it stored with the
  detector's bits of the dropout. A block cut by the head gap is aborted about 81
  strobes into the drain, which at three cycles a strobe throughout may end first. No
  run takes that case.
* A loss of 512 strobes or more returns gain and taps to their reset values; a loss
  that keeps breaking off before that is never restored, and a loud track right after
  one below the level range is not read.
* The write side sees the acknowledgement before the position of 0 only while the two
  crossing paths differ by less than about one ``clk_smp`` cycle, which their bounds do
  not guarantee, and a stopped ``clk_sys`` at a track's end is not tested.
* The buffer write region's eastern tree decides every ``clk_smp`` region's insertion,
  and its depth follows the placement: 3.21 to 3.37 ns against 3.5 ns now.
* The low-power line's clock pin slew at tt is 137.1 ps against its aim of 135 ps (limit
  150 ps).
* Release 1.4's clock comparison is no longer built; its recipe was seen failing on a
  stand-in report only. The saving of release 1.4's read gate request was not measured
  again, and the second mutant draw (``--seed 2``) and the one-second drift run were not
  run on release 1.6.
* The nominal line and the fast grade keep the reset-domain crossings that release 1.5
  closed on the low-power line.
