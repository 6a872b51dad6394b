Runs
====

Slack is the worst setup slack of ``clk_smp`` at ss_100C_1v60 and the worst hold
slack at ff_n40C_1v95 (placed runs: ideal clocks, hold at ss). Area is the
synthesized standard-cell area.

===  ========  ===========  =========  =======  =========  ========  =====  ==========
run  commit    stage        WNS (ns)   TNS      hold (ns)  overflow  DRC    area (um2)
===  ========  ===========  =========  =======  =========  ========  =====  ==========
01   --        placement    +0.117     0        +0.683     not run   --     196,251
02   850e219   placement    +0.434     0        not kept   not run   --     205,283
02   9c5ac8f   placement    +0.608     0        +0.701     not run   --     226,793
03   cc31617   GDS          +1.479     0        +0.074     0         0      226,793
04   cc31617   sign-off     +1.638     0        +0.094     0         0      226,793
05   6343bed   sign-off     +1.638     0        +0.094     0         0      226,793
06   f832776   drift        --         --       --         --        --     --
07   67a1764   GDS          +1.734     0        +0.064     0         0      226,793
08   5550241   sign-off     +1.917     0        +0.066     0         0      230,034
09   e2c9a51   sign-off     +1.915     0        +0.083     0         0      232,016
10   0049eb6   sign-off     +1.043     0        +0.118     0         0      237,634
11   0580c26   sign-off     +1.577     0        +0.164     0         0      232,186
12   fe96ec7   sign-off     +1.577     0        +0.164     0         0      232,186
13   c6f95e8   sign-off     +1.311     0        +0.133     0         0      235,774
14   ca32e5b   sign-off     +1.311     0        +0.133     0         0      235,774
15   c7e7c20   sign-off     +1.690     0        +0.104     0         0      233,619
15   c7e7c20   sign-off     +1.690     0        +0.095     0         0      233,580
15   c7e7c20   sign-off     +0.745     0        +0.151     0         0      239,696
15   c7e7c20   sign-off     +1.739     0        +0.170     0         0      237,041
16   ed93ae2   sign-off     +1.462     0        +0.095     0         0      233,515
16   ed93ae2   sign-off     +0.924     0        +0.094     0         0      235,458
16   30013e7   sign-off     +1.104     0        +0.136     0         0      239,600
16   ed93ae2   sign-off     +1.756     0        +0.142     0         0      237,366
17   9da80a7   sign-off     +1.468     0        +0.084     0         0      234,272
17   96c604b   sign-off     +1.468     0        +0.083     0         0      235,378
17   9da80a7   sign-off     +1.045     0        +0.146     0         0      241,916
17   9da80a7   sign-off     +1.760     0        +0.140     0         0      241,254
18   ca318af   sign-off     +1.876     0        +0.100     0         0      234,734
18   dc1cea5   sign-off     +1.473     0        +0.103     0         0      235,437
18   ca318af   sign-off     +0.875     0        +0.167     0         0      240,863
18   ca318af   sign-off     +1.424     0        +0.164     0         0      238,308
===  ========  ===========  =========  =======  =========  ========  =====  ==========

Run 01 is the first netlist (12 taps, full adders allowed), made with the flow
as it stood before its first commit. Run 02 bars the full adders and then sets
16 taps. Run 03 adds the clock tree and routing, and run 04 is the first whole
sign-off on it (figures from the sign-off command's own extraction). Run 05
repeats it from a clean checkout with the configuration completed, and passes.

Run 06 runs one second of tape through the model and the RTL at three tape
speeds. The frozen RTL lost lock by the fourth track, and the tap leak that
fixed it is the one change of the RTL after freeze. Run 07 is a series of
layouts that close the clock targets with the sign-off extraction, now the
flow's own, and add the ECO stage; its row is the last layout of the series,
with the flow's timing on the sign-off SPEF. Run 08 is the closing sign-off
and the release build, from a clean checkout, with the views and the release
run of the sign-off command. Run 09 is release 1.1, a functional ECO on run
08's layout that adds ``ERASED_SLOTS``, signed off together with release 1.0
from a clean checkout. Its area is the synthesized area of the patched RTL,
and its overflow and DRC columns are those of the ECO's routing, whose global
route found 41 gcell edges over the adjusted capacity, each with free tracks.
Run 10 is release 1.2, the fast grade, synthesized, placed and routed anew on
release 1.0's footprint and signed off with releases 1.0 and 1.1 from a clean
checkout. Its slack is at its own ``clk_smp`` period of 9.558 ns, and its
global route found 6 gcell edges over the adjusted capacity, each with free
tracks. Run 11 is release 1.3, the low-power build, placed and routed anew on
release 1.0's footprint with the read side's clocks gated and spare cells,
and signed off with releases 1.0 to 1.2 from a clean checkout. Its global
route found 761 gcell edges over the adjusted capacity, each with free tracks.
Run 12 is release 1.4, a metal-only change of run 11's layout with one spare
cell, signed off with releases 1.0 to 1.3 from a clean checkout. Its netlist is
release 1.3's with the spare connected, so its area is release 1.3's. Its
overflow and DRC columns are those of the route of the four changed nets,
whose global route wrote no congestion report (it writes one only on
overflow), and of the finish stage's check of the spliced DEF.
Run 13 is release 1.5, a functional ECO of run 12's layout that retimes every
reset-domain crossing of the low-power line at its receiver (149 cells added,
none moved), signed off with releases 1.0 to 1.3 from a clean checkout, where
release 1.4's sign-off failed on a GDS streamed before its SRAM LEF copy
existed (run 13's record). Its area is the synthesized area of the patched
RTL, and its overflow and DRC columns are those of the route of the 314
changed nets and of the finish stage's check.
Run 14 repeats run 13's clean-checkout sign-off with the stream fix, and
signs off all six configurations with their own checks; it also builds the
hand-off views and makes release 1.5's release run. Its row is release 1.5's,
the same as run 13's.
Run 15 is release 1.6: six faults of the RTL mended in every line, and each
line laid out anew and signed off from a clean checkout. Its rows are the base
layout, the nominal line (release 1.1's ECO on the base layout), the fast grade
at its own period of 9.558 ns, and the low-power line with release 1.5's
function. Global routing found 49, 193 and 805 gcell edges over the
adjusted capacity in the base layout, the fast grade and the low-power line,
and the nominal line's ECO route 2, each with free tracks.

Run 16 is release 1.7: five faults of the acquisition mended in every line, and
each line laid out anew and signed off from a clean checkout. Its rows are the
base layout, the nominal line, the fast grade and the low-power line, as in
run 15. The fast grade's row is from the same clone after its clock leaf fix,
at ``30013e7``. Global routing found 110, 223 and 365 gcell edges over the
adjusted capacity in the base layout, the fast grade and the low-power line,
and the nominal line's ECO route 19, each with free tracks.

Run 17 is release 1.8: two faults of the timing loop mended in every line, and
each line laid out anew and signed off from a clean checkout of ``9da80a7``. Its
rows are the base layout, the nominal line (its ECO fixed at ``96c604b`` and its
steps run again in the working tree), the fast grade and the low-power line.

Run 18 is release 1.9: two faults of the lock detector mended in every line, and each
line laid out anew and signed off from a clean checkout of ``ca318af``. Its rows are the
base layout, the nominal line (its ECO repair fixed at ``f24c1b7`` and its steps run
again in a clean clone of ``dc1cea5``), the fast grade and the low-power line.

Global routing reports the gcell edges over the capacity left after the
layer adjustments (1,826 tracks on 1,489 edges in run 08). Every such edge
still has free tracks, so the overflow column, which counts tracks beyond the
layer's real capacity, is 0.
