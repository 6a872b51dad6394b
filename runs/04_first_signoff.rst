Run 04: first whole sign-off
============================

The whole sign-off command on the routed design of run 03, with no pending
list. It ended SIGNOFF FAIL, with 27 checks passed and three failed:

::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 348 crossings with no [[crossing]] entry
   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 144 pins over; worst
         g_bank[0].u_sram.u_macro/addr0[2] 0.9048 ns (at most 0.04)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for gansu_rdc

Diagnosis and fix
-----------------

* Crossings: the configuration had no ``[[crossing]]`` entries yet. The
  drafts named exactly the design's schemes, so we listed them with their
  reasons: the three reset pins (reset synchronizers), the buffer hand-off
  toggles and the Gray slot position (synchronizers), the ring handshake
  toggles (synchronizers), and the held valid map, ring write words and status
  words (qualified by those toggles).
* Electrical: the SRAM view limits the slew of its address and mask pins to
  0.04 ns, which no sky130 cell can drive. These pins are listed under
  ``[[timing.macro_pin]]`` and held to the constraints' 1.5 ns instead. Their
  slew at ss is 0.90 ns.
* Record: a whole run with ``--record`` writes ``runs/signoff.csv``.

Figures
-------

======================  ============
figure                  run 04
======================  ============
setup slack (ss)        +1.638 ns
hold slack (ff)         +0.094 ns
clock latency (ss)      3.381 ns mean
clock skew              0.156 ns
power (workload)        72.9 mW
IR drop                 0.65%
lines, branches         97.0%, 95.7%
mutants                 86.7%, control 95%
DRC, LVS, routing       0, pass, 0
die                     2,978 x 1,860 um
======================  ============

The rtl check compared 518 of 11,442 points (equalizer sums) over random
cycles only, and drc did not check metal density.
