Run 08: closing sign-off and release build
==========================================

We took commit ``5550241`` into a fresh clone with an empty build folder and
ran ``make signoff SIGNOFF_ARGS=--record``, then ``make views``, then
``signoff run signoff/gansu_rdc.toml --release`` on the same build. The
design is run 07's flow on the RTL with the tap leak of run 06 and the
crossing assertions, which synthesis ignores (the netlist is the same byte
for byte without them). ``make signoff`` took 45 minutes, 37 of them in the
sign-off command, and ended ``6 passed, 0 failed``.

Sign-off
--------

::

   signoff 1.6d: gansu_rdc (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  crossings    8 of 8 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 345 s
   PASS  grid         7 of 7 items passed, 458 s
   PASS  parasitics   3 of 3 items passed, 554 s
   PASS  electrical   19 of 19 items passed, 554 s
   PASS  corners      12 of 12 items passed, 556 s
   PASS  slack        45 of 45 items passed, 556 s
   PASS  bench        15 of 15 items passed, 574 s
   PASS  macros       7 of 7 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 697 s
   PASS  routing      6 of 6 items passed, 700 s
   PASS  power        5 of 5 items passed, 770 s
   PASS  constrained  19 of 19 items passed, 787 s
   PASS  clocks       22 of 22 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 787 s
   PASS  sdc          22 of 22 items passed, 788 s
   PASS  gatesim      20 of 20 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  rtl          7 of 7 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  lvs          10 of 10 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_block=1500 synth_cells=25340 die_area_um2=5.5406e+06
     core_area_um2=5.4386e+06 cell_area_um2=2.9065e+05 wire_length_um=1.6969e+06
     power_mw=72.658 period_ns=11.947 setup_slack_ns=1.9167 hold_slack_ns=0.0661
     timed_endpoints=22857 exceptions=20 excepted_endpoints=9116 max_delays_ns=120.47
   SIGNOFF PASS gansu_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the recorded figures. Against run 05, the cell area
grew by 10,500 um2 (the leak's 529 cells, and SRAM input buffers), setup
slack went from 1.638 to 1.917 ns, and hold slack at ff from 0.094 to
0.066 ns. Other figures from the report: hold 0.364 ns at ss and 0.150 ns at
tt, IR drop 11.6 mV (0.65%), macro power 44.6 of 72.7 mW, port skew 0.117 ns,
clock pin slew 140.5 ps at tt against 150, lines 96.6% and branches 95.2%,
mutants 26 of 30 and 19 of 20.

The notes that the passing checks printed, in brief: the rtl check left 504 of
11,516 compare points (equalizer sums) to 20,000 random cycles; drc did not
check metal density and treats the SRAM as a black box, as lvs does; crossings
checks structure only; power and IR rest on the SRAM's typical view and the
4 mW per macro of the configuration; the SRAM inputs have no antenna gate area
in the kit's LEF, so their antenna ratios were not checked (the flow's copy of
the LEF carries one, so the flow repaired them).

Own checks
----------

The clock report ran twice, in ``make final`` and after the sign-off command,
on the build's own SPEF files. Those equal the sign-off command's
(``diff`` of all three corners, dates aside). At ss:

::

   corner ss_100C_1v60 (max RC)
     domain    region         flops macros  min ns mean ns  max ns skew ns
     clk_smp   front end       1129      0   2.992   3.030   3.048   0.057
     clk_smp   bit rate         850      0   2.836   2.880   2.923   0.086
     clk_smp   buffer write     512      8   2.910   2.932   2.973   0.063
     clk_smp   ungated          398      0   2.853   2.898   2.988   0.135
     clk_smp   all             2889      8   2.836   2.950   3.048   0.212
     clk_sys   ungated          610      8   2.628   2.782   2.830   0.203
     clk_ring  ungated          146      0   2.527   2.545   2.586   0.059
     gate                   region        slack ns  CLK ns  leaf ns  launched by
     u_gate_bit.u_cell      bit rate         7.626   0.495    2.880  u_timing_loop.strobe$_DFF_PP0_
     u_gate_front.u_cell    front end        7.803   0.762    3.030  u_window.front_enable$_DFF_PP0_
     u_gate_write.u_cell    buffer write     2.470   0.495    2.932  u_buffer_write.track_pending$_DFF_PP0_

   clk_smp insertion to the latest sink at ss_100C_1v60
     region          total   trunk    gate   chain    tree balance  largest
     front end       3.048   0.495   0.342   0.000   1.944   0.267  local tree 64 %
     bit rate        2.923   0.495   0.381   0.295   1.563   0.188  local tree 53 %
     buffer write    2.973   0.495   0.405   0.591   1.482   0.000  local tree 50 %
     ungated         2.988   0.495   0.344   0.521   1.270   0.357  local tree 43 %
   PASS clock report

At tt and ff the insertion is 1.697 and 1.121 ns for ``clk_smp`` and 1.580
and 1.054 ns for ``clk_sys``, and 86.2% of the ``clk_smp`` flops are behind
the gates. The Gansu-RDC clock report in ``doc/`` is the full report of this build.

The latest ``clk_smp`` sink is now a front-end register, under the gate's
own tree of 1,129 sinks, and the east strip is no longer the latest branch.
Against the aims of the closure work: ``clk_smp`` has 452 ps to its target
(aim: 3.4 ns or less), ``clk_sys`` 170 ps to its insertion target and 297 ps
to its skew target (aim: 100 ps each), skew and region means are within their
limits at every corner, and every gate enable slack is positive.

The scan shift returned all eight chains (481, 482, 481, 482, 481, 482, 610
and 146 flops), the four-state check found no unknown output after reset, and
equivalence proved the final netlist equal to the RTL.

The ECO stage found nothing to repair:

::

   ECO on the routed design, with the sign-off extraction before and after
                                before      after
   setup WNS (ns)                1.954      1.954
   hold WNS (ns)                 0.077      0.077
   slew violations                   0          0
   cells changed                     0

The worst slew at an SRAM input at ss is 0.342 ns (``addr1``), and 0.309 ns
on ``addr0``, against 0.90 ns on ``addr0`` in run 04.

Crossing assertions
-------------------

The crossing check judges structure only, so the RTL now carries assertions
that run in every run of the testbench (Verilator evaluates them without
``--assert``, and the four-state simulation runs them too). Synthesis ignores
them: the netlist is the same byte for byte with and without.

============================  ==========================================================
assertion                     holds
============================  ==========================================================
``a_position_step``           ``u_buffer_read.slot_gray`` moves by one bit at most per
                              ``clk_sys`` edge outside the reader's reset
``a_position_jump``           the reader's position reaches zero only by its step from
                              ``8'h80``, or while the write side is in reset too
``a_held_map``                ``u_buffer_write.held_map`` is stable from its request
                              toggle until the acknowledgement
``a_held_stable``             each held ring word, write and status in both domains, is
                              stable while its request is outstanding
``a_gate_closed``             a gated edge follows a cycle with the enable (or the test
                              enable) high
============================  ==========================================================

``make assertions-bad`` copies the RTL, breaks it with a ``sed`` script from
``tests/assertions/`` and runs one testbench run on the copy, which must fail
with the assertion's message (11 minutes for all five):

=======  =============================================  ===========  =================
case     break                                          run          first failure
=======  =============================================  ===========  =================
gray     a binary count in place of the Gray code       gaps         196,470 ns
jump     the reader's hand-off reset taken from the     reset_ring   198,607 ns
         ring and system pins
map      ``held_map`` loaded at every write edge        gaps         248,728 ns
word     the held word loaded at every send             stalls       5,945 ns
gate     ``GATE`` of ``u_gate_write`` tied high         stalls       7 ns
=======  =============================================  ===========  =================

Weaknesses: ``a_position_jump`` would fail falsely if ``clk_smp`` stopped while
the reader counted past ``8'h80``, which the bench never does;
``a_gate_closed`` checks the gate cell against its own enable input and would
not see the enable net stuck high ahead of the wrapper; the held-word checks
look at the source side only; none of them exist in the gate-level runs.

Mutants
-------

The sign-off's mutant check passed both bars (26 of 30 over all modules, 19 of
20 in control logic). The survivors and what answers them:

* 3, ``u_viterbi.minus_older`` without reset: equivalent at the outputs.
  Equivalence checking of a mutated copy from reset (``make
  mutant-proof-viterbi_reset``) gave no answer in 1,262 s. sby stands in
  (``make mutant-formal``, 6 minutes): up to the 46th bit-rate edge after a
  reset the mutant's decisions are 0 or equal to the design's, and the whole
  detector state is equal from edge 49; deframers fed with such decisions give
  equal outputs in every cycle and equal state from edge 100. That equal
  states stay equal, and that every reset starts the same bounded case, is
  argued, not machine-checked. ``make mutant-formal-bad`` fails on a detector
  that outputs the worse state, as it must.
* 18, the buffer-write gate's enable stuck high: not equivalent, since every
  extra edge costs the gated share. ``a_gate_closed`` catches it in every
  testbench run (case ``gate`` above). The sign-off's mutant runs strip the
  assertions, and no port shows the gated clock, so it still counts there as a
  survivor.
* 19, one bit of one pilot Booth row: a real fault. Two detector streams
  (seeds 11 and 47 of 60 tried) close a pilot window within a few counts of a
  step of the frozen magnitude, where the mutant changes the servo output.
  ``make unit-pilot-edges`` runs them in the unit benches and CI, and
  ``unit-pilot-edges-bad`` fails on the mutated pilot. No top-level case has
  such a window, so the sign-off's draw still counts it as a survivor.
* 21, a carry bit of a pilot correlator: open. Equivalence checking gave no
  answer in 963 s, and an sby search on the condition that reaches the bit ran
  17 minutes without an answer. In 200,000 strobes of an exact model with
  full-scale residuals the condition never arose.
* 91 (control), the reader's ``issue`` stuck at 1 in ``i_slot``: proved
  equivalent by the sign-off in earlier runs, undecided within its minute here.
  Not investigated further.

Views
-----

``make views`` wrote the abstract (68 kB), the logical and LVS netlists, the
Liberty models at the three corners, the SPEF files and the integration SDC of
each mode, and read each back: the abstract and models placed and timed in a
wrapper, each SDC on the netlist with no unmatched name, the SPEF files at
their corners, the LVS netlist with every supply pin joined, and the GDS
against the abstract's outline. It took 2.5 minutes. ``make views-bad`` was
run on run 05's layout, where an abstract without ``sb_valid`` and an SDC
naming ``sb_ready_n`` failed their checks, as they must.

Release run
-----------

``signoff run signoff/gansu_rdc.toml --release`` on the same build, after
``make views``, took 44 minutes and ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gansu_rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

It held no item open, and its figures equal those of the run above. The
``record`` check, which compares them with ``runs/signoff.csv``, passed 16 of
16.

``make clock-doc`` on the same build then wrote the Gansu-RDC clock report.

Not checked here
----------------

Metal density, the inside of the SRAM macros, and timing in the shift mode
beyond the sign-off command's own. The SRAM view is typical only, so macro
access and setup and hold at ss and ff are estimates. Clock pin slew is
140.5 ps at tt against the limit of 150 ps, the least margin in the run; the
larger leaf clusters of run 07 took it up.
