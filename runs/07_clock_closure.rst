Run 07: clock closure with the sign-off extraction
==================================================

Run 05 signed off with one miss in the project's clock report: ``clk_sys``
insertion was 3.058 ns at ss_100C_1v60 with the sign-off parasitics, against
3.0 ns, while the flow's own figures read 2.946 ns. ``clk_smp`` passed with
22 ps to spare. This run is a series of layouts from the same netlist in one
working build, each judged with the clock report after routing. The last one
is at commit ``67a1764``, and its figures are the "after" column below. The
closing sign-off of the same flow is run 08.

Why the flow read low
---------------------

The flow extracted parasitics with the router's own ``extract_parasitics``,
while the sign-off command extracts in OpenROAD. On the same routed layout
and rules the router's extraction gave 0.148 pF on ``clk_write_chain_1`` at
ss, against 0.177 pF from OpenROAD, and about 4% less clock insertion. The
platform's technology LEF also has no via resistance, which the sign-off run
takes from the kit's nominal technology LEF.

The flow now extracts every corner in OpenROAD from the DEF, with the kit's via
resistances, in three runs side by side (about 30 s). The SPEF files of the
final design equal the sign-off command's apart from their date line, which we
checked with ``diff`` on all three corners. The ECO stage and the final timing
report read them back, and ``make final`` runs the clock report on them.

Correlation, flow against sign-off, with the slack of each clock group from
``make correlation`` (the flow's timing script on the sign-off SPEF files) and
insertion from the clock report:

=====================  ======  ===============  ===============  ===============
figure                 corner  run 05 flow      run 05 sign-off  run 07 both
=====================  ======  ===============  ===============  ===============
clk_smp insertion      ss      3.471            3.478            3.302
clk_smp skew           ss      0.210            0.156            0.257
clk_sys insertion      ss      2.946            3.058            2.496
clk_sys skew           ss      0.137            0.111            0.192
clk_smp insertion      ff      1.273            1.295            1.212
clk_smp skew           ff      0.100            0.081            0.110
clk_sys insertion      ff      1.079            1.151            0.942
clk_sys skew           ff      0.065            0.061            0.074
clk_smp setup WNS      ss      1.479            1.636            1.734
clk_sys setup WNS      ss      2.608            2.488            3.087
clk_smp hold WNS       ff      0.074            0.080            0.064
clk_sys hold WNS       ff      0.129            0.129            0.141
=====================  ======  ===============  ===============  ===============

In run 07 the two columns are one, since the SPEF files are the same. The
timer of the flow and the sign-off command's still differ slightly on hold:
the sign-off command gave 0.094 ns at ff for run 05, where the flow's script
on the same SPEF gives 0.080 ns for ``clk_smp``.

clk_sys
-------

In run 05 the read side hung on one root buffer by the east pin and the eight
``clk1`` pins on another, so the macro tree spanned 2 mm and the strip was
padded to meet it. Now a chain of ``clkbuf_16`` cells runs west along the
spine in 900 um steps, and the sinks hang on the nearest stage in groups by
band and kind. A first version drove each outer macro group from a buffer
beside the stage, which left 0.67 ns of slew at ``clk1`` at ss. Buffers at the
pins, driven straight from the chain, loaded the chain with the runs to the
outer edges and raised the insertion to 3.297 ns (this attempt failed the
report). A driver beside the stage with a buffer at the pins gave 2.735 ns,
and ``clk1`` slew of 0.24 ns.

On the netlist with the tap leak (run 06) the read side spread further west,
and 146 registers hung on the second stage's spine group, whose tree spanned
900 um of spine: 2.901 ns, which left less than the 100 ps we aim to keep.
With 600 um steps the spine groups are shorter, and the same netlist gave
2.830 ns. A strong buffer for the spine groups gained 40 ps in the placement
estimate and was not kept. Hanging a spine group straight on a chain net that
also drives other branch buffers made the tree builder treat those buffers as
sinks (5.3 ns), so each group keeps its own branch buffer.

clk_smp
-------

The breakdown of the latest sink at ss with the sign-off parasitics showed
the trunk, the spine chains and the local trees, with balancing delay cells
making up the rest of each early branch:

==============  ======  =====  =====  =====  =====  =======
run             total   trunk  gate   chain  tree   balance
==============  ======  =====  =====  =====  =====  =======
05 (flow SPEF)  3.471   0.761  0.329  0.278  1.033  1.070
07              3.302   0.490  0.379  0.562  0.872  1.000
==============  ======  =====  =====  =====  =====  =======

The latest sink in run 05 was a buffer-write register padded to the branch of
the east strip. The padding itself was the largest share, so we cut the
branches that set it, in three steps:

* The trunk was two ``clkbuf_16`` stages over 1 mm. One buffer beside the pin
  now drives the whole run: 0.49 ns against 0.76 ns.
* The spine chains stepped 900 um, so the east strip was two chain stages
  from the gates. With 1,800 um steps it is one: the east strip's branch
  went from 3.478 to 3.402 ns in the placement estimate.
* The east strip's tree had four levels below the chain with about 12 sinks a
  leaf. Leaf clusters of up to 30 sinks within 150 um brought that branch to
  3.289 ns in the estimate. A longer distance between tree buffers (400 um)
  made it 4.0 ns, and we left it.

Two attempts did not help. Splitting every chain's sinks into bands with a
branch buffer at each group's middle loaded the gate outputs with long wires
and reached 4.7 ns in the estimate. A strong buffer for each band at the end
of the east chain added a stage and came to 3.500 ns against 3.437. Both were
dropped. A delay cell of 0.33 ns (``clkdlybuf4s18_2``) was added to the
balancing table for finer steps.

The insertion still moves with placement: the same flow gave 3.43 ns on a
netlist synthesized with the earlier constraints. The branch that is padded
last arrives about 0.05 ns after the branch it was padded to, because the
delay cells are timed on placement estimates, which price the east chain's
long wire a few percent above extraction.

Results of run 07 at ss with the sign-off parasitics: ``clk_smp`` 3.302 ns
(aim 3.4, target 3.5), skew 0.257 ns, region means within 0.078 ns; ``clk_sys``
2.496 ns, skew 0.192 ns. At tt and ff every figure is lower. The gate enable
slacks are 7.361 (bit rate), 7.548 (front end) and 2.382 ns (buffer write) at
ss, and larger at tt and ff.

SRAM input slew
---------------

The run-time copy of the SRAM view now gives every input pin the view's
default limit of 0.5 ns in place of 0.04 ns on address and mask, so that
placement, tree and route repair buffer them. The first layout after the
change left 100 slew misses to the new ECO stage, because the stages after
synthesis did not list the view among their inputs; they do now, and the
ECO found nothing left. Worst slew at an SRAM input at ss:

=========  ======  ======
pin        run 04  run 07
=========  ======  ======
addr0      0.90    0.26
addr1      --      0.33
din0       --      0.31
csb1       --      0.28
web0       --      0.27
=========  ======  ======

The constraints can set a transition limit on the design or a clock but not on
a pin, so the listed macro pins are held to the design's limit. The worst slew
of the routed design is 0.90 ns (a scan input), and the limit is now 1.0 ns in
place of 1.5 ns.

ECO stage
---------

The ECO stage reads the routed database with the sign-off extraction, and
runs each repair only on a real miss. Its report on run 07:

::

   ECO on the routed design, with the sign-off extraction before and after
                                before      after
   setup WNS (ns)                1.734      1.734
   hold WNS (ns)                 0.064      0.064
   slew violations                   0          0
   capacitance violations            0          0
   fanout violations                 0          0
   cells changed                     0
   cells removed                     0

On the layout that still had the old stage inputs it buffered the 100 SRAM
pins (125 cells) and routed them clean. A first version ran the repair on
every design and padded 17 hold endpoints that met already, and ran antenna
repair on all nets; both were taken out.

Not checked here
----------------

Clock pin slew, electrical limits and the rest of sign-off were judged by the
whole sign-off run of run 08, not in this series. The SRAM view is typical
only, so macro setup and hold at ss and ff are estimates.
