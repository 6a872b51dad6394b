Run 13: release 1.5, reset-domain crossings retimed at their receivers
=======================================================================

Release 1.5 is release 1.4 with every reset-domain crossing of the low-power line
retimed at its receiver (specification, Reset-domain retiming), made as a functional ECO
on release 1.4's routed layout. Its copy of the sources is release 1.4's with the RTL
patch of ``eco/reset_retime/`` applied after it, ``make eco3`` edits and routes release
1.4's final layout in ``build/gansu_rdc_eco3``, and ``signoff/gansu_rdc_eco3.toml`` signs
it off with the locked limits, release 1.0's constraints, a ``[frozen]`` table on release
1.4's final DEF (ports, pins, pin order, outline, placement and clock tree, with the new
flops and leaf buffers excepted) and the goals ``cells_added`` at most 200,
``cells_moved`` at most 0, ``power_mw`` at most 59.0 and ``setup_slack_ns`` at least 0.

Release 1.5's figures below are from ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of ``c6f95e8`` with an empty build folder (run 13), which gave the same figures,
byte for byte in ``runs/signoff.csv``, as the earlier ``--record`` run in the working
tree of ``21ce474``. Release 1.5's final DEF has the sha256 prefix
``15fa8b1290d0957e`` in both.

The crossings
-------------

The project's crossing check (``scripts/rdc_check.py``, ``make eco3-rdc-check``) reads a
synthesized netlist, finds the reset pins that can clear each register, latch and gate
enable between edges, and reports each same-clock path from a source whose pins include
one that the receiver's lack. On release 1.4's netlist it fails, as it must, and finds
every row of the specification's table::

   TABLE MATCH: table rows found 9 of 9 (42 of 42 lines), 25 further rows, 0 unexplained
   RDC FAIL build/gansu_rdc_eco2/synth.v: 65 crossings, 0 faults, 7 listed rows, 0 rows retimed at 0 flops, 3677 registers

The 25 further rows are paths of the same nine table rows into other bits of the same
receivers. On release 1.5's netlist it passes::

   retiming flops: 43 verified of 43 named; synchronizer first stages: 29 (2 foreign data inputs not counted)
   RDC PASS build/gansu_rdc_eco3/synth.v: 0 crossings, 0 faults, 7 listed rows, 26 rows retimed at 43 flops, 3720 registers

Its failing run on a broken netlist (one retiming flop put on the hand-off reset,
``make eco3-rdc-check-bad``) fails. The seven listed rows are the shadows and mirrors
that go only to ``ring_out_data``, whose outcome the specification states.

The reset bench (``tests/rdc/``, ``make eco3-reset-bench``) runs each reset alone in
mid-traffic with the other clocks running and with each stopped, with non-reset values
written into every ring register that the reset clears and an access in the first cycle
after the reset. Its nine runs pass on release 1.5 with no receiver change off its clock
edge. On release 1.4's RTL its checker fails once for each reset
(``make eco3-reset-bench-release14``), and the count run fails on a track whose hand-off
end was cleared. Its eight failing runs on broken copies of release 1.5
(``make eco3-reset-bench-bad``) each fail. The locked testbench passes 16 of 16 items on
the patched copy, and the gate bench passes all its runs.

The ECO
-------

``make eco3`` finds the new and changed cones by function in the patched copy's
synthesis and copies them into release 1.4's layout, in gaps beside the logic that they
join:

* 43 retiming flops on their receivers' own resets, and 24 control registers
  (``SYS_CONTROL`` and the smp control registers) moved off their gates onto the free
  running clocks;
* ten leaf buffers of their own, ``eco3_clock_leaf_0`` to ``eco3_clock_leaf_9``, for sink
  groups whose nearest leaf would lose its slew aim;
* 149 cells added, 13 removed, none moved;
* the new flops scan-stitched: chain 3 grows by 34, chain 6 by 3 (to 637) and chain 7 by
  6 (to 160);
* 314 nets routed, with every other net's wiring held and every clock net held as special
  wiring.

Its masks against release 1.4's GDS: 21 of 52 layers differ, the base layers among them
(the integration notes, Release 1.5, give each with its shape count).

Before and after
----------------

All from the sign-off command, but the clock rows from the clock report with the same
parasitics:

===================================  ==================  ==================  ==========
Figure                               Release 1.4         Release 1.5         Change
===================================  ==================  ==================  ==========
Setup, worst, ss                     +1.577 ns           +1.311 ns           -0.266
Hold, ff / ss                        +0.164 / +0.564 ns  +0.133 / +0.629 ns
``clk_smp`` insertion, ss            3.168 ns            3.194 ns            +26 ps
``clk_smp`` skew, ss                 0.297 ns            0.319 ns            +22 ps
``clk_smp`` region means, ss         0.148 ns            0.169 ns            +21 ps
``clk_sys`` insertion, ss            2.716 ns            2.723 ns            +7 ps
``clk_sys`` skew, ss                 0.220 ns            0.224 ns            +4 ps
Clock pin slew, tt                   128.5 ps            128.8 ps            +0.3 ps
``clk_smp`` flops gated              86.2%               84.4%
Enable slack, buffer write gate      3.889 ns            3.795 ns            -0.094
Enable slack, read gate              12.570 ns           12.630 ns           +0.060
Power on the workload, tt            58.388 mW           58.819 mW           +0.431
Synthesized cells                    25,898              26,031
Wire length                          1.707e6 um          1.740e6 um
===================================  ==================  ==================  ==========

The worst setup path now ends at ``scan_out[3]``, the new end of chain 3; inside the
block the worst setup is 1.150 ns at ss on ``clk_smp`` (the ECO's own timing). The power
increase by group is clock +0.202 mW and sequential +0.227 mW, and by kind internal
+0.298 mW and switching +0.132 mW; macros and leakage do not change.

Failed steps on the way
-----------------------

13a. The first layout put each new sink group on its nearest leaf and took ``clk_smp``
insertion up by 83 ps and skew by 80 ps at ss. The stage now gives a group a leaf
buffer of its own unless the nearby leaf keeps its slew aim (at most 3 ps added).

13b. The layout's function check was first named ``eco3-function``, which is also the
CI step of the copy's lock and design checks; the later rule replaced the earlier. It is
now ``eco3-function-check``.

13c. The stages' stamps hold the thread count, so a run with ``THREADS=2`` rebuilt the
whole chain of releases 1.3 to 1.5; its final DEF was the same byte for byte.

13d. On a clean checkout the CI crossing-check steps and the synthesis of releases 1.4
and 1.5 failed for want of the low-power build's kit copies; they now build them first
(``2d014d7``).

13e. Run 13's clean checkout streamed release 1.4's GDS before its kit copy of the SRAM
LEF existed. The stream drew dummy SRAMs at the wrong origin, and release 1.4's sign-off
failed DRC and LVS there (16 cells differ between the GDS and the database), while its
other 27 checks passed with the record's figures. The stream now waits for the LEF and
fails when a macro is missing from the LEF files (``d009164``; seen failing on an empty
LEF). On the clean clone the stream redone with that rule gave no warning; release 1.4's
sign-off was not run again on it (see below).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the fresh clone of ``c6f95e8`` took 10,502 s
(175 minutes) with 12 sign-off jobs and ended ``72 passed, 1 failed``: SIGNOFF PASS on
releases 1.0, 1.1, 1.2, 1.3 and 1.5, and SIGNOFF FAIL on release 1.4 for 13e. The final
DEFs of releases 1.0, 1.1, 1.3, 1.4 and 1.5 have the sha256 prefixes
``85c4e2b4061afb98``, ``8dd3ef08ccc95ec9``, ``8bba27f5ee1c9003``, ``0847ff191292b110``
and ``15fa8b1290d0957e``, those of runs 08 to 12 for the first four. Every own check of
every release passed. Release 1.5's configuration::

   PASS  frozen       7 of 7 items passed, 153 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  lvs          10 of 10 items passed, 571 s
   PASS  drc          3 of 3 items passed, 976 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: synth_cells=26031 power_mw=58.819 setup_slack_ns=1.311 hold_slack_ns=0.13267 wire_length_um=1.74e+06
   SIGNOFF PASS gansu_rdc_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone had no locked files beside it, so the lock was not compared in that run. The
release run, ``signoff run signoff/gansu_rdc_eco3.toml --release -j 10`` on the same
build with the locked files beside the clone, gave ``SIGNOFF PASS gansu_rdc_eco3: 31
passed; not applicable: rebuilt, levels, faults`` in about 15 minutes, with the lock
compared (2 of 2), the record matched (16 of 16) and the figures above. ``make ci`` on a
clean clone of ``ca32e5b`` with an empty home folder passed 45 steps with none failed,
each of its two lanes in 542 s, and nothing moved out of it. Neither run's log was
kept, since the machine was replaced; run 14 repeats both.

Open
----

* Release 1.4's sign-off from a clean checkout with the stream fix was not run again in
  run 13 (it takes about 55 minutes); run 14 ran it, with SIGNOFF PASS.
* The hand-off views of release 1.5 (``make eco3-views``) were not built in run 13; run
  14 built them.
* Releases 1.0 to 1.4, and the 1.1 and 1.2 lines, keep the crossings.
* The reset bench runs at zero delay and does not model metastability; it shows a
  change off the clock edge, not its effect.
* A write-gate enable without ``ack_arrival_retimed`` is not caught by the reset bench.
* Checks of the reset bench never seen failing: "ring at release", "smp at release",
  "queued write cleared", "restart" and "stop". The gated-edge check fails only on a
  gate that passes edges by itself.
* Release 1.5's own equivalence check holds from reset only, as release 1.4's does.
