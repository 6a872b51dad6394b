Run 05: sign-off from a clean checkout
======================================

We took commit ``6343bed`` into a fresh clone, ran ``make final`` (synthesis to
GDS in about 3.5 minutes) and the whole sign-off command with ``--record``, then
the project's own checks on the same build. The crossing entries and the SRAM
pin limits of run 04 were in the configuration.

Sign-off
--------

The command ended SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures:

::

   signoff 1.6d: gansu_rdc (block, sky130hd); logs in build/signoff/gansu_rdc
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  crossings    8 of 8 items passed, 106 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 554 s
   PASS  electrical   19 of 19 items passed, 555 s
   PASS  slack        45 of 45 items passed, 556 s
   PASS  corners      12 of 12 items passed, 556 s
   PASS  grid         7 of 7 items passed, 557 s
   PASS  routing      6 of 6 items passed, 598 s
   PASS  macros       7 of 7 items passed, 688 s
   PASS  bench        15 of 15 items passed, 715 s
   PASS  exceptions   3 of 3 items passed, 763 s
   PASS  constrained  19 of 19 items passed, 763 s
   PASS  clocks       22 of 22 items passed, 763 s
   PASS  sdc          22 of 22 items passed, 764 s
   PASS  coverage     3 of 3 items passed, 794 s
   PASS  power        5 of 5 items passed, 842 s
   PASS  gatesim      20 of 20 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1273 s
   PASS  lvs          10 of 10 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2286 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=1500 synth_cells=24669 die_area_um2=5.5406e+06 core_area_um2=5.4386e+06 cell_area_um2=2.8011e+05 wire_length_um=1.6122e+06 power_mw=72.906 period_ns=11.947 setup_slack_ns=1.6376 hold_slack_ns=0.093636 timed_endpoints=22815 exceptions=20 excepted_endpoints=9102 max_delays_ns=120.47
   SIGNOFF PASS gansu_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes printed with the checks that passed: the rtl check proved all but 518
of 11,442 compare points and took the rest (equalizer sums) over 20,000 random
cycles; drc did not check metal density, and treats the SRAM macros as black
boxes; crossings checks structure only, not Gray coding or data stability.

Own checks
----------

The scan shift returned every one of the eight chains (480, 480, 481, 480,
480, 481, 610 and 146 flops), and the four-state check found no unknown
control output after any reset. The clock report, which reads the sign-off
command's parasitics, failed one item:

::

   corner ss_100C_1v60 (max RC)
     domain    region         flops macros  min ns mean ns  max ns skew ns
     clk_smp   front end       1129      0   3.322   3.346   3.370   0.047
     clk_smp   bit rate         843      0   3.335   3.381   3.478   0.142
     clk_smp   buffer write     512      8   3.370   3.427   3.450   0.080
     clk_smp   ungated          398      0   3.403   3.419   3.453   0.050
     clk_smp   all             2882      8   3.322   3.381   3.478   0.156
     clk_sys   ungated          610      8   2.947   2.990   3.058   0.111
     clk_ring  ungated          146      0   2.104   2.118   2.131   0.027

   FAIL clk_sys insertion ss_100C_1v60               3.058 ns, limit 3.000

Every other item passed at ss, tt and ff (clk_smp 3.478 ns at ss against 3.5,
skew 0.156 ns, region means 0.081 ns apart, gated share 86.2%, every gate
enable slack positive).

Diagnosis
---------

The flow balances and checks its trees with its own extraction, which reads
about 4% lower than the sign-off command's. With that extraction the clk_sys
insertion was 2.946 ns, so the flow saw no miss. The whole clk_sys domain sits
near 3.0 ns (2.947 to 3.058 ns): the macro branch reaches the clk1 pins of the
western macros up to 2 mm from the east pin, and the strip branch is delayed
to match it. The miss stands in ``signoff/pending``.

Not checked: metal density.
