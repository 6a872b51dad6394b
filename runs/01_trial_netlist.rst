Run 01: first full-size netlist and placement
=============================================

The first synthesis of the whole RTL at ss_100C_1v60, with 12 equalizer taps and
the sky130 full adders allowed, gave 18,453 cells and 3,400 flops (stubs none, all
units and eight macros present). The first floorplan from it was 2,940 x 1,828 um
of core at 46.0% utilization.

Placed timing with ideal clocks, scan flops, 5% derates and the locked uncertainty
met every clock, but clk_smp had only 0.117 ns to spare. The worst paths ran
through the interpolator's mu-squared product into the curve term, a chain of five
full adders (about 1 ns each at ss):

::

   u_interpolator.mu_square_2[2]  ->  u_interpolator.curve_term[25]
   arrives 11.385, needed 11.388, slack 0.003 (synthesis estimate)
   sky130_fd_sc_hd__fa_1 x 5 on the path

Per unit, from the synthesis report:

=================  ======  =====
unit               cells   flops
=================  ======  =====
equalizer (12)     3,974   477
LMS (12)           1,597   228
interpolator       1,861   313
timing loop        1,027   165
pilot              4,170   591
buffer write       2,150   509
buffer read        1,635   587
registers, node      630   222
Viterbi, deframer    532   208
=================  ======  =====

The design came out at about half of the planned 36,000 cells, because the
detector, deframer and ring port are far smaller than the plan's estimates and
the LMS uses sign-data products.
