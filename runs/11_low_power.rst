Run 11: release 1.3, the low-power build
========================================

Release 1.3 is release 1.1's function at the nominal clocks with the read side
of ``clk_sys`` and the eight SRAM read ports gated and with spare cells,
synthesized, placed, clocked and routed anew on release 1.0's footprint. Its
copy of the sources is release 1.1's patched copy with the RTL patch of
``lp/patches/`` applied after it, ``make lp`` runs the release flow on it in
``build/gansu_rdc_lp``, and ``signoff/gansu_rdc_lp.toml`` signs it off with the
same limits, release 1.0's constraints, a ``[frozen]`` table on release 1.0's
final DEF and the goals ``power_mw`` at most 61.0 and ``setup_slack_ns`` at
least 0.

The layouts 11a to 11e below were built in the working tree on the way. The
figures of the signed-off build are from run 11 itself, ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit ``0580c26`` with an empty
build folder, which built and signed off releases 1.0 to 1.2 as well.

Where the power goes
--------------------

``make power-breakdown`` sums the sign-off's ``power/instances.tsv`` by clock
domain, unit and kind, adds the limits' 4 mW for each macro, and fails unless
the sum equals the sign-off's ``power_mw`` within 0.1%. Release 1.1's sign-off
output (run 09) and the build's (run 11) give, in mW at tt on the workload:

==========================================  ==================  ==================
Clock domain                                Release 1.1 (run 09)  Build (run 11)
==========================================  ==================  ==================
``clk_smp``                                 24.317              24.101
``clk_sys``                                 3.391               1.194
``clk_ring``                                0.360               0.304
macros (``clk0`` on ``clk_smp``, ``clk1``    12.641              0.743
on ``clk_sys``)
ports only, no load, several, none          0.084               0.046
macro allowance, 8 x 4 mW                   32.000              32.000
total (``power_mw``)                        72.794              58.388
==========================================  ==================  ==================

==========================  ==================  ==================
Kind                        Release 1.1 (run 09)  Build (run 11)
==========================  ==================  ==================
macro                       12.641              0.743
flop                        12.167              10.752
clock tree                  6.610               5.742
other logic                 9.375               9.152
spare cells (418)           --                  0.000
macro allowance             32.000              32.000
==========================  ==================  ==================

The macros' own power falls from 12.641 to 0.743 mW: the ``clk1`` pins drew
11.9 mW of it at every ``clk_sys`` edge, and now see only the 4,092 edges of
the read. On ``clk_sys`` the flops fall from 1.642 to 0.230 mW and the tree
from 1.711 to 0.915 mW, and by unit ``u_buffer_read`` falls from 1.599 to
0.193 mW. What stays on ``clk_sys`` is the chain, the ungated branches and
the status handshake's source. ``clk_smp`` and ``clk_ring`` change by less
than 0.3 mW, the result of the new placement and tree. The spare cells' leakage
is in the figure, at under 1 uW. The whole tables, with the units and the
cell counts, are written by ``make lp-power-breakdown`` and ``make
eco-power-breakdown`` into each build's ``reports/power_breakdown.rst``.

Layouts on the way
------------------

11a. The first build (commit ``542ea73``), with release 1.1's ``clk_sys``
chain of 600 um steps, closed timing but failed the clock report twice::

   FAIL clock tree        missing in clk_sys g_bank[0].u_sram.u_clk1_gate.u_cell (1 of 1 on the root net), ...
   FAIL clk_sys insertion ss_100C_1v60    3.096 ns, limit 3.000

The tree item took each bank gate's macro pin for a sink on a root net, which
is the design here, so the report now accepts a macro alone on its own gate
and fails as before on registers there (``make lp-clock-report-bad-bank``).
The insertion came from the far column: the bank gates of stage 3 cost about
0.1 ns more than the pin buffers they replace, so the balance target rose to
2.995 ns at placement and every branch got delay cells up to it. With 900 um
steps the chain has three stages for four, and ``clk_sys`` insertion fell to
2.746 ns (commit ``b3aba27``). Its power run gave 58.5 mW.

11b. Spare cells with the spine's groups 30 um from the centre line (commit
``c8aab8d`` before its last change) took ``clk_smp`` insertion to 3.623 ns at
ss. The tree of the write region's east branch came out five levels deep
(latency 2.22 to 2.55 ns at placement) against three without spares (1.65 to
1.94 ns), with its root buffer moved 600 um west. With the groups at least
50 um from the centre line the tree has four levels and insertion was
3.119 ns.

11c. The equivalence check on the final netlist gave no answer, since it
found no relation between the registers, and it named the read gate's two
clones as latches without a partner in the RTL. With the three resets held for
four ticks the proof closed, so the build's own equivalence check starts from
reset. The sign-off's equivalence and RTL checks passed without
that.

11d. The scan shift check stopped on chain 6 at a ``bufbuf_8`` that repair had
put on the chain, which the chain tracer did not count as a buffer. It does
now, and all eight chains shift.

11e. A whole sign-off of the layout with spares (commit ``c8aab8d``, the
working tree) passed every check but ``record``, with 58.4 mW. Its clock pin
slew at tt was 137.5 ps, over the aim of 135 ps, on one front-end leaf of 30
pins. Leaf clusters of at most 110 um across, against 150 um, gave 128.5 ps.
At 120 um the worst was 135.3 ps, and at 100 um ``clk_smp`` insertion reached
3.539 ns.

The gate bench found a fault of the first patch: the reader's assertion on
single-bit steps of ``slot_gray`` had moved to the gated clock, and after a
``clk_sys`` reset alone its first gated edge compared against a value from
before the reset, so it fired whenever the reader's position had two or more
Gray bits set. The logic was right. The assertion is back on the free-running
clock, and the bench's ``reset_sys`` run passes at positions 3 and 4.

Results
-------

========================================  ==============  ====================  ====================
Target                                    Limit or aim    Release 1.1 (run 09)  Build (run 11)
========================================  ==============  ====================  ====================
Power, workload at tt                     <= 61.0, 60.0   72.8 mW               58.4 mW
Setup at ss_100C_1v60                     >= 0            +1.915 ns             +1.577 ns
Hold at ff_n40C_1v95                      >= 0, aim 0.1   +0.083 ns             +0.164 ns
``clk_smp`` insertion, ss                 <= 3.5 ns       3.048 ns              3.168 ns
``clk_smp`` skew, ss                      <= 0.6 ns       0.203 ns              0.297 ns
``clk_smp`` region means, ss              within 0.3 ns   0.145 ns              0.147 ns
``clk_sys`` insertion, ss                 <= 3.0, 2.9     2.865 ns              2.715 ns
``clk_sys`` skew, ss                      <= 0.5 ns       0.215 ns              0.220 ns
Clock pin slew, tt                        <= 150 ps, 135  140.5 ps              128.5 ps
``clk_smp`` flops behind the gates        >= 75%          86.2%                 86.2%
``clk_sys`` flops behind the read gates   --              0 of 634              560 of 634 (88.3%)
``clk1`` pins behind gates                --              0 of 8                8 of 8
Least enable slack, ss                    >= 0, aim 0.3   2.447 ns              3.889 ns (write)
Least read-side enable slack, ss          >= 0, aim 0.3   --                    12.42 ns
Static IR drop                            <= 3%           0.65%                 0.49% (8.8 mV)
Throughput (``cycles_per_block``)         <= 1,500        1,500                 1,500
Synthesized cells                         --              25,501                25,611
Spare cells                               about 1.5%      --                    38 groups, 418 cells
========================================  ==============  ====================  ====================

Setup, hold, power, IR drop and slew are the sign-off's, on its own
extraction. The clock figures are the clock report's. At tt the clock report
gives ``clk_sys`` 1.527 ns and ``clk_smp`` 1.770 ns, and at ff 1.007 and
1.167 ns, so every corner meets the limits and the ``clk_sys`` aim of 2.9 ns.

Clock report before and after, at ss_100C_1v60 (release 1.1 has no
``clk_sys`` gates; flops, macros, min, mean and max in ns, skew)::

   release 1.1 (run 09)
     clk_sys   ungated          634      8   2.650   2.810   2.865   0.215
   build (run 11)
     clk_sys   read side        560      0   2.653   2.690   2.715   0.061
     clk_sys   bank clk1          0      8   2.495   2.593   2.665   0.170
     clk_sys   ungated           74      0   2.624   2.665   2.700   0.076
     clk_sys   all              634      8   2.495   2.686   2.715   0.220
     gate                                slack ns  CLK ns  leaf ns delay ns  sinks  load fF
     u_gate_read.u_cell                    12.570   1.290    2.691    0.306    514      9.5
     clk_sys_read_gate_1                   12.420   1.761    2.686    0.306     42      8.9
     g_bank[0].u_sram.u_clk1_gate.u_cell   14.780   2.184    2.606    0.422      1      8.7
     g_bank[7].u_sram.u_clk1_gate.u_cell   14.820   2.366    2.665    0.298      1      7.8

No latency in cycles changed. The timing loop and the pilot are release 1.1's
RTL, so their latency benches were not rerun.

.. image:: ../doc/lp_layout.png
   :alt: Routed layout of the low-power build

Sign-off and checks
-------------------

``make signoff SIGNOFF_ARGS=--record`` took 121 minutes and ended ``35 passed,
0 failed``. Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS with the figures of
runs 08 to 10, and their final DEFs were the same byte for byte as before the
build's changes to the flow. The build's configuration, in brief::

   signoff 1.6d: gansu_rdc_lp (block, sky130hd)
   PASS  structure    6 of 6 items passed, 26 s
   PASS  crossings    8 of 8 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  frozen       6 of 6 items passed, 200 s
   PASS  bench        16 of 16 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 396 s
   PASS  slack        45 of 45 items passed, 396 s
   PASS  clocks       22 of 22 items passed, 466 s
   PASS  constrained  19 of 19 items passed, 466 s
   PASS  power        5 of 5 items passed, 502 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 747 s
           note: not a full proof: 504 of 11620 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=25611 power_mw=58.388 period_ns=11.947 setup_slack_ns=1.5772
     hold_slack_ns=0.16425
   SIGNOFF PASS gansu_rdc_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The other checks (design, size, placement, antenna, grid, parasitics,
corners, routing, sdc, exceptions, coverage, macros, gatesim, lvs) passed as
well. The structure check reported nothing of the spare cells, so the
configuration has no allowance for them. The ``constrained`` check passed with
the spare flops' clock pins tied low. The bench check ran the locked
testbench's ten runs on the build's copy. The clone had no locked copy of the
limits beside it, so the lock check was not applicable there. The build's own
checks on its final layout all passed:

* the floorplan check against release 1.0's final DEF, every macro at release
  1.0's origin and orientation, all 115 pins equal and 38 spare groups (29
  west, 4 spine, 5 east), 66 passed, 0 failed
* the clock report, with the figures above, and its failing run on a
  register moved onto a bank gate
* the scan shift: chains 0 to 5 of 481 or 482 flops on ``clk_smp``, chain 6 of
  634 on ``clk_sys`` and chain 7 of 154 on ``clk_ring``, 128 bits returned
  from each
* the four-state check of the build's RTL, no output unknown after reset
* equivalence of the final netlist with the build's RTL from reset
  (proved), and its failing run on a netlist with one gate changed
* the gate bench: no port differs from the forced copy in any run, no gated
  edge with no track pending, and the longest span without one 181,106
  ``clk_sys`` cycles in the workload run::

     PASS workload transparency: 0 stream, 0 servo and 0 ring mismatches in 189065 clk_sys,
       293028 clk_smp and 70022 clk_ring cycles (4092 stream words, 78 servo values, 4551 ring bytes)
     FIGURE workload idle_span 181106
     PASS reset_smp smp reset finish: slot 3 finished from word 6 with sb_last 21 clk_sys
       cycles after the reset (limit 64), 0 errors, 3 tracks after it

* the answers to the new mutant survivors: 91 proved on the build's reader
  with its failing run, and 98 caught by the gate bench
* the power tables of release 1.1 and of the build, and their failing run on
  a broken instance line and a missing instance file

Mutant draw: 90% caught over all modules and in control logic. The survivors
are 3, 19 and 21 in the detector and the pilot, which the build leaves as
release 1.0 has them, and 91 and 98 in the reader and the read gate.

Release run and views
---------------------

On the same layout, ``signoff run signoff/gansu_rdc_lp.toml --release`` from
the working tree, with the locked files beside it and run 11's rows in
``runs/signoff.csv``, gave SIGNOFF PASS with the lock compared and the record
matched, in 2,313 s with 8 jobs on layouts rebuilt from commit ``aca4c38``
(whose final DEFs of release 1.0 and of the build were the same byte for byte
as run 11's)::

   signoff 1.6d: gansu_rdc_lp (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 317 s
   PASS  bench        16 of 16 items passed, 720 s
   PASS  mutants      2 of 2 items passed, 1283 s
   PASS  lvs          10 of 10 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 2313 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gansu_rdc_lp: 31 passed; not applicable: rebuilt, levels, faults

The other 22 checks passed as in run 11, with the same figures.

``make lp-views`` then built the build's hand-off views on that layout and read
each one back. The abstract's 115 pins and its outline equal release 1.0's,
and the timing models time 108 of 108 ports at each corner::

   PASS reference pins         115 pins against 115 in build/gansu_rdc/views/gansu_rdc.lef; changed: none
   PASS arcs ss_100C_1v60      108 of 108 ports timed through the block, worst setup 1.631 ns
   PASS arcs ff_n40C_1v95      108 of 108 ports timed through the block, worst setup 2.749 ns,
     worst hold 0.167 ns

``make ci`` on a clean clone of ``bb5f923`` with an empty ``HOME`` took 17
minutes and ended ``31 passed, 0 failed``. The build's steps took 139 s of it.
On a clean clone of ``aca4c38``, which adds the build's clock tree settings and
documents, it ended ``31 passed, 0 failed`` again in 31 minutes, with the
release run above beside it on the same 15 cores, and on a clean clone of
``01a73d3`` alone in 30 minutes (1,823 s), of which the build's steps took
313 s. The machine was not the one of the 17-minute run, and the steps were
the same. With the steps in two lanes side by side once the patched sources
are made (commit ``ad5a6b6``), a clean clone ended ``32 passed, 0 failed`` in
909 s: 864 s in the lane of the sign-off command's function checks and the
simulator benches, 805 s in the layout lane.

Not checked, or estimated
-------------------------

* The SRAM has a typical view only, so the macros' power, the largest part of
  the figure, is an estimate, as are macro access, setup and hold at ss and ff.
* The power figure rests on the workload's read duty of about 2.2%.
* Metal density was not checked by the sign-off DRC, and the SRAM macros are
  black boxes to DRC and LVS.
* 504 of 11,620 compare points of the RTL check rest on random cycles (the
  equalizer's sums).
* The build's own equivalence check holds from reset only (11c).
* The gate bench reads banks 1 to 7 only in the workload run, cuts each reset
  at one place, and keeps the front-end and bit-rate gates of its forced copy
  on their enables through a net inside the kit's gate model.
* In every release, and in this build, the timing-driven global placement
  removes the 256 buffers that ``rdc_sram`` puts on the SRAMs' ``dout1`` pins,
  and repair buffers drive the pins instead. The pins meet their load limit in
  sign-off. The released layouts are left as they are.
* The spine's four spare groups stand north of the centre line, and the
  margins north and south of the macro stack and the channels between macro
  columns have none.
