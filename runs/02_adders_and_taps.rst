Run 02: full adders barred, 16 equalizer taps
=============================================

Cause and fix
-------------

The full-adder cells set the clk_smp margin in run 01. We barred ``fa_*`` and
``fah*`` in synthesis, so sums are built from xor and and-or cells. That cost
4.6% more cell area and moved the placed clk_smp slack from 0.117 to 0.434 ns.
No path now misses by far, so synthesis does not relax the clock.

The cell count was then 22,116 at 12 taps. The taps are the one size parameter
that the specification leaves open (8 to 16). We set 16, the value nearest the
planned 36,000 cells; nothing else was added to reach a size.

Figures
-------

=======================  =========  =========  =========
                         run 01     12 taps    16 taps
=======================  =========  =========  =========
cells                    18,453     22,116     24,677
flops                    3,400      3,397      3,641
cell area (um2)          196,251    205,283    226,793
placed clk_smp WNS (ns)  +0.117     +0.434     +0.608
placed clk_sys WNS (ns)  +2.614     +2.96      +2.634
core (um)                2,940 x    2,945 x    2,958 x
                         1,828      1,831      1,839
=======================  =========  =========  =========

The equalizer went from 3,974 to 7,404 cells and the LMS from 1,597 to 2,224.
The timing loop latency is unchanged (the taps are outside it). The test cases
were made again with 16 taps in the reference model.

Not checked here: hold with a real clock tree, routing.
