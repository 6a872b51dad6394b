Run 12: release 1.4, the metal-only change
==========================================

Release 1.4 is release 1.3 with the read gates' pending-request term qualified by
``read_enable``, made in metal alone on release 1.3's routed layout with one of its
spare cells. Its copy of the sources is release 1.3's with the RTL patch of
``eco/read_enable_gate/`` applied after it, ``make eco2`` edits and routes release
1.3's final layout in ``build/gansu_rdc_eco2``, and ``signoff/gansu_rdc_eco2.toml``
signs it off with the same limits, release 1.0's constraints, a ``[frozen]`` table on
release 1.3's final DEF (base layers, placement, clock tree, ports, pins, pin order,
outline, met5 and via4) and the goals ``power_mw`` at most 58.5 and
``setup_slack_ns`` at least 0.

Steps 12a to 12h below were made in the working tree on the way. Release 1.4's
sign-off figures are from ``signoff run signoff/gansu_rdc_eco2.toml --record`` and the
release run after it, both on the working tree's layouts, which the flow of commit
``fe96ec7`` builds (release 1.3's and release 1.4's final DEFs have the sha256
``8bba27f5ee1c9003`` and ``0847ff191292b110``). Run 12 itself, ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of ``fe96ec7`` with an empty build folder,
rebuilds and signs off all five configurations; its state is given under Sign-off and
checks.

The change
----------

In release 1.3 the request (``toggle_sync`` XOR ``toggle_seen``) reaches the read
gates' enable through ``rebuffer3691`` and pin C of the ``or3_4`` ``_22493_``, which
drives ``u_gate_read`` and, through ``load_slew5016``, its two clones. ``make eco2``
finds that pin by tracing the enable cone from ``u_gate_read.u_cell/GATE`` back to the
XOR of the two toggle registers, so no instance name of release 1.3 is written into
the script. It then takes the free ``a21o_1`` of the group with the least wire to the
three pins that it joins, each signal tapped at the nearest pin of its net or of a
buffered copy:

==================================  ==========================  ============
Pin of ``spare_east_03_a21o_a``     Joins                       Distance
==================================  ==========================  ============
A1                                  ``net3691`` at              39.3 um
                                    ``rebuffer3691/X``
A2                                  ``net1942`` (buffered       81.8 um
                                    ``read_enable``) at
                                    ``_23384_/A``
B1                                  its group's tie net         --
X                                   ``_22493_/C``, net          59.2 um
                                    ``read_request_enabled``
==================================  ==========================  ============

Distances are Manhattan, from the spare's centre to the centre of the cell of the
pin. No connection reached the 600 um at which the stage would stop for a pair of
spare inverters as repeater, so none was used. No cell was added, removed, moved or
resized, and the spare keeps its name.

Nets and masks
--------------

The route held all 30,664 other nets with wiring as special wiring and routed the
four changed nets alone, on met1 to met3. ``make eco2-nets`` compares every net of
release 1.3's DEF with release 1.4's::

   NOTE NETS  net1942               changed  242.0 um (met1 236.8, met2 5.2) -> 325.9 um (met1 0.5, met2 54.0, met3 271.4)
   NOTE NETS  net3691               changed  41.8 um (met1 21.0, met2 20.7) -> 80.0 um (met1 0.6, met2 53.5, met3 26.0)
   NOTE NETS  read_request_enabled  added    no wire -> 58.9 um (met2 53.4, met3 5.5)
   NOTE NETS  spare_east_03_low     changed  37.4 um (met1 34.7, met2 2.7) -> 39.9 um (met1 17.0, met2 7.3, met3 15.6)
   NETS: 30924 nets compared, 4 differ
   SPECIALNETS: 2 nets compared, 0 differ
   PASS net comparison: 4 nets differ, 0 of them outside the 4 changed nets

``net1942`` now runs on met3 where release 1.3 had one long met1 run; the router
routed the whole net again, as it does each changed net. The mask comparison (``make
eco2-masks``, an XOR of both GDS files layer by layer) finds 6 of 52 layers changed:

=========  =========  ===========  ===========
Layer      GDS        Shapes       Area (um2)
=========  =========  ===========  ===========
mcon       67/44      7            0.20
met1       68/20      14           39.07
via        68/44      18           0.36
met2       69/20      16           23.19
via2       69/44      19           0.76
met3       70/20      8            96.54
=========  =========  ===========  ===========

li1, via3, met4, via4, met5, the pin and label layers and all base layers are equal.
The sign-off's frozen check agrees: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` are 0 and ``nets_rerouted`` is 4, and the used
spare needs no ``except`` entry.

Timing, clocks and power
------------------------

``make eco2-reports`` times release 1.3's layout and release 1.4's with one script,
each corner in a session of its own, from each layout's final extraction. Setup and
hold of every group are unchanged at all three corners but ``clk_sys`` hold at tt,
+0.306 to +0.305 ns (worst setup ``clk_smp`` +1.542 ns at ss, worst hold +0.168 ns
at ff, in the flow's own timing). On the changed nets:

=========================  ============  ==============  ==============  ============
Net                        Corner        Slew 1.3 / 1.4  Setup through   Hold through
=========================  ============  ==============  ==============  ============
``net1942``                ss_100C_1v60  320 / 576 ps    +10.531 ns      +1.729 ns
``net1942``                ff_n40C_1v95  132 / 234 ps    +15.644 ns      +0.528 ns
``net3691``                ss_100C_1v60  215 / 385 ps    +10.769 ns      +2.144 ns
``net3691``                ff_n40C_1v95  90 / 152 ps     +15.691 ns      +0.655 ns
``read_request_enabled``   ss_100C_1v60  -- / 193 ps     +12.654 ns      +3.484 ns
``read_request_enabled``   ff_n40C_1v95  -- / 77 ps      +16.254 ns      +1.088 ns
=========================  ============  ==============  ==============  ============

The least hold on a changed path at ff is +0.528 ns, over the aim of 0.1 ns. The
slews rose with the longer routes and stay far below the 1.5 ns of the library.
The path through the new cell to the read gates has +12.654 ns at ss, so the read
gates' enable slack is still set by the ``SYS_CONTROL`` write (``dst_load``):

================================  ====================  ====================
Gate enable slack at ss           Release 1.3           Release 1.4
================================  ====================  ====================
``u_gate_read.u_cell``            12.570 ns             12.570 ns
``clk_sys_read_gate_1``           12.420 ns             12.420 ns
``clk_sys_read_gate_2``           12.810 ns             12.800 ns
``u_gate_write.u_cell`` (least)   3.889 ns              3.889 ns
================================  ====================  ====================

``make eco2-clock-compare`` compares 99 clock figures of release 1.4 with release
1.3's: insertion, skew and region means by domain, every gate's delay, and the worst
clock-pin slew of sinks and of gates, at three corners. None moved by more than 1 ps,
against 40 ps allowed (``clk_sys`` insertion 2.715 to 2.716 ns at ss, clock-pin slew
128.5 ps at tt in both).

On the locked workload reading is always enabled, so the sign-off's power stays
release 1.3's. The saving is in the state that the change is for. ``make
eco2-power-span`` runs the gate bench's ``read_disabled`` run with each layout's final
netlist beside it, dumps the netlist over 10,000 ``clk_sys`` cycles of the held span,
and reads the dump in OpenROAD with the typical Liberty and each layout's own typical
SPEF (every pin annotated):

=================================  ===========  ===========  ======
mW over the span                   Release 1.3  Release 1.4  Saving
=================================  ===========  ===========  ======
total (macro allowance left out)   27.512       25.256       2.255
clock network                      6.383        5.573        0.810
registers                          11.813       10.368       1.445
read gates and their buffers       0.815        0.004        0.810
registers behind the read gates    1.445        0.000        1.445
=================================  ===========  ===========  ======

The read gates passed 10,000 edges each in release 1.3 and none in release 1.4 over
the span. The estimate was about 2 mW.

Steps on the way
----------------

12a. The first patch tapped the request at the XOR's output and ``read_enable`` at
its register's Q, 303 um away, which changed five nets. The taps now prefer the
request's own net, whose pin into the enable is the one that moves, and any buffered
copy of a signal, so four nets change and the longest new connection is 82 um.

12b. The first route set the signal layers to met1 to met3 with the nets that have
no wiring left ordinary. Global routing stopped on a single-pin net of a macro's
``dout0``, whose pins are on met4 (GRT-0029). Every unchanged net is now held, wired or
not.

12c. With met1 to met4 open and met4 given no capacity in global routing, the new
wires still took 165 um of met4. With met1 to met3 and every other net held they take
none (504 um in all).

12d. The route session counts 31 markers, all among held wires alone (met1 spacing
and met3 minimum width on the patches that grow by a grid step as special wiring).
None is near a changed net. The spliced DEF shows none in the finish stage's check,
and the sign-off's route check passes.

12e. The floorplan check failed on a routed DEF, since its signal-layer item read the
wires with a call that OpenROAD lacks, and counted the spare plan from the patched
RTL's synthesis (25,898 cells, a plan of 39 groups). It now decodes the wires, and the
release's run reads the plan from release 1.3's floorplan and lists the one spare in
use. Read without that list, the check fails on the used spare
(``make eco2-check-floorplan-bad``).

12f. The mask comparison took 28 minutes one layer at a time; with the layers in 8
processes it takes under 5.

12g. The equivalence check's failing run first compared release 1.3's netlist with the
patched RTL. The equivalence checker gave no answer within its budget (1,059 s), so
the failing run is now the final netlist with one gate changed, as for release 1.3,
which it finds not equivalent.

12h. The gate bench's new runs took release 1.3's enable to 11,409 gated edges in the
11,410 held cycles of ``read_disabled`` (``make eco2-gate-bench-release13``) and
release 1.4's to none.

Sign-off and checks
-------------------

In run 12, ``make signoff SIGNOFF_ARGS=--record`` on the fresh clone, the sign-off
command gave SIGNOFF PASS on releases 1.0, 1.1, 1.2 and 1.3, and the rows that it
recorded for them equal those of runs 08 to 11 in ``runs/signoff.csv``. No step had
failed. The final DEFs of releases 1.0, 1.1 and 1.3 were the same byte for byte as
those that release 1.3's commit (``4fd657c``) builds (sha256 ``85c4e2b4061afb98``,
``8dd3ef08ccc95ec9`` and ``8bba27f5ee1c9003``). Release 1.3's own checks and the
steps of release 1.4 were still running when this record was written, so release
1.4's figures below come from the working tree's runs.

Release 1.4's configuration, with ``--record`` in the working tree (37 minutes,
8 jobs), in brief::

   signoff 1.6d: gansu_rdc_eco2 (block, sky130hd)
   PASS  frozen       9 of 9 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  slack        45 of 45 items passed, 560 s
   PASS  clocks       22 of 22 items passed, 882 s
   PASS  power        5 of 5 items passed, 889 s
   PASS  rtl          7 of 7 items passed, 951 s
           note: not a full proof: 506 of 11620 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=25898 power_mw=58.388 period_ns=11.947 setup_slack_ns=1.5772
     hold_slack_ns=0.16429
   SIGNOFF PASS gansu_rdc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks passed as well, among them placement, antenna, grid, macros,
structure, crossings, electrical, corners, parasitics, sdc, exceptions,
constrained, coverage, gatesim, ir (0.49%, 8.8 mV) and lvs. The frozen check gave
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of 0 and
``nets_rerouted`` of 4, with no ``except`` entry. ``synth_cells`` counts the patched
RTL's own synthesis, which the equivalence check compares with the final netlist; the
layout keeps release 1.3's 25,611 cells. The mutant draw on the patched RTL caught 27
of 30 over all modules and 19 of 20 in control logic (90% and 95%). The survivors are
3, 19 and 21 in the detector and the pilot, which the change leaves as release 1.0 has
them and whose answers stand, and 98, the read gate's enable held high, which the gate
bench catches on the patched copy (``make eco2-gate-bench-mutant-98``).

The release's own checks all passed in the working tree: the floorplan and spare check
(67 passed, the spare in use listed) and its failing run, the clock report with its
comparison and the comparison's failing run, the net comparison's and the finish
check's failing runs, the scan shift through all eight chains, the four-state check of
the patched copy, equivalence of the final netlist with the patched RTL from reset
(proved) and its failing run on one gate changed, the gate bench's seven runs,
its failing run on release 1.3's enable, mutant 98, and the power on the held span with
its failing run.

Release run and views
---------------------

``signoff run signoff/gansu_rdc_eco2.toml --release`` in the working tree, with the
locked files beside it and the record rows of the run above in ``runs/signoff.csv``,
gave SIGNOFF PASS with the lock compared and the record matched, in 41 minutes with 8
jobs::

   signoff 1.6d: gansu_rdc_eco2 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 373 s
   PASS  bench        16 of 16 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gansu_rdc_eco2: 31 passed; not applicable: rebuilt, levels, faults

The other 24 checks passed as in the record run, with the same figures.

``make eco2-views`` built the release's hand-off views and read each one back. The
abstract's 115 pins equal release 1.3's pin for pin (the file lists the supply pins in
another order), and the timing models, regenerated from the new parasitics, time 108 of
108 ports at each corner::

   PASS reference pins         115 pins against 115 in build/gansu_rdc_lp/views/gansu_rdc.lef; changed: none
   PASS arcs ss_100C_1v60      108 of 108 ports timed through the block, worst setup 1.631 ns
   PASS arcs ff_n40C_1v95      108 of 108 ports timed through the block, worst setup 2.749 ns,
     worst hold 0.167 ns

``make ci`` on a clean clone of ``80cd221`` ended ``35 passed, 0 failed`` in 1,072 s
with this run beside it on the same 15 cores. Release 1.4's three steps (the lock and
design checks of its copy, the gate bench with the new runs, and the new run on
release 1.3's enable) took 15 s of it, and nothing moved out.

Not checked, or estimated
-------------------------

* The SRAM has a typical view only, so the macros' power and the power on the held
  span are estimates.
* The power on the held span comes from a zero-delay simulation, so glitches are left
  out, and it includes the write side's activity on the lost track, which is the same
  in both layouts.
* A ``clk_ring`` reset alone while reading is disabled and a track is held reaches the
  read gates' enable latch asynchronously, and a latch that resolves late can put a
  short pulse on the gated clock (specification, Reset-domain crossings). The gate
  bench takes that reset at zero delay, so it shows the function but not the
  metastability. The ring write handshake's ``sys_load`` has reached the same latch in
  the same way since release 1.3.
* The gate bench's two new runs stop once the held track has streamed, and the ring
  reset run's held span is 1,200 cycles.
* The route session's 31 markers among held wires were not judged there; the spliced
  DEF was.
* The release's own equivalence check holds from reset only, as for release 1.3.
* Release 1.4 adds no repeater, so the repeater path of the stage (an inverter pair
  past 600 um) is untried.
