Run 03: clock trunk, trees and routing
======================================

The first complete layout, from ``make final`` at commit ``cc31617`` (16 taps,
24,677 cells). Every stage ran on 8 threads with fixed seeds.

Placement density
-----------------

The placed logic first sat in a dense clump west of the macros. Trial global
routes of the placed design at three target densities:

=======  =================================================
density  gcell edges over capacity
=======  =================================================
0.60     121 (met1 and met3, in the logic west of the macros)
0.55     40 (in the spine)
0.50     1
=======  =================================================

Slack did not change, so we kept 0.50 with the placer's routability mode off.

Clock structure
---------------

With the trunk alone ending at the tap point, the buffer-write and ungated
leaves in the spine and the east strip arrived late, and the first clock
report failed the insertion targets (ungated branch 7.8 ns at ss, with no tree
below its root). We added ``clkbuf_16`` chains along the spine below each gate
and below the ungated root, joined each sink to its nearest chain stage, built
only local trees below the stages, and balanced the branch means with delay
cells. After routing the clock report passes at every corner:

=========================  =====================  ==================
figure (ss)                after the tree         after routing
=========================  =====================  ==================
clk_smp max insertion      3.820 ns (estimate)    3.471 ns
clk_smp skew               0.172 ns               0.210 ns
clk_sys max insertion      3.416 ns (estimate)    2.946 ns
clk_sys skew               0.207 ns               0.137 ns
region means apart         0.072 ns               0.072 ns
=========================  =====================  ==================

The figures after the tree use placement estimates, which read about 0.35 ns
slower than extraction. The clk_smp insertion has only 29 ps to spare. Its
latest sinks are write-region flops (the valid and held maps) placed in the
east strip, and deframer word registers in the spine.

Routing
-------

Global routing on met1 to met4 with layer adjustments of 0.45, 0.35, 0.1 and
0.1 gave no overflow against real capacity. Antenna repair after global route
found 143 nets and added 56 diodes. Detailed routing ended with 0 violations
and 0 antenna faults. Routed timing from the flow's own extraction:

==========  =========  ==========  =========
corner      group      setup WNS   hold WNS
==========  =========  ==========  =========
ss          clk_smp    +1.479      +0.378
ss          clk_sys    +2.608      +0.581
ss          clk_ring   +23.303     +0.769
ff          clk_smp    +4.811      +0.074
ff          clk_sys    +6.595      +0.129
ff          clk_ring   +26.892     +0.193
==========  =========  ==========  =========

Stage times: synthesis 8 s, floorplan 2 s, power grid 2 s, global placement
11 s, placement 5 s, clock tree 33 s, routing 17 s, finish 19 s, stream 54 s.

Not checked here: metal density (fill is filler cells only).
