Run 09: release 1.1, the erased-slot ECO
========================================

Release 1.1 adds ``ERASED_SLOTS`` (0x3A), the count of erased slots in the last
track read in full, as a functional ECO on the final layout of release 1.0.
The committed RTL, testbench, model and flow stay those of release 1.0, so
``make final`` still builds it byte for byte. The change is the patch set in
``eco/erased_slots/``, which ``make eco-source`` applies to a copy under
``build/gansu_rdc_eco1/source``, and ``make eco`` is the ECO stage on the
release layout. It has its own sign-off configuration,
``signoff/gansu_rdc_eco1.toml``, with the same limits and a ``[frozen]`` table.

Builds of the ECO in the working tree before the one signed off are listed
as 09a to 09c under What failed on the way. The figures in the tables are
from run 09, the run of ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit ``e2c9a51`` with an empty build folder. That run built
release 1.0 again, with the same figures as run 08, and the ECO on it.

The change
----------

The reader counts the slots that it issues in STREAM from an erased slot map
entry, clears the count when a track starts, and copies it into
``erased_slots`` at the edge at which ``TRACKS_READ`` counts the track. A
count taken at the port would have given an erased word of an abandoned track,
still waiting for ``sb_ready``, to the next track. The sys status handshake
and the ring's mirror grow from 9 to 17 bits, and the read multiplexer reads
bits 16 to 9 at 0x3A. Synthesis of the patched copy with the release script
gives 32 new registers: ``erased_count`` and ``erased_slots`` (8 each, sys),
bits 9 to 16 of ``u_sys_status.held`` (sys) and of ``sys_mirror`` (ring).

The ECO stage
-------------

1. ``flow/eco1_cones.py`` compares the release and patched netlists. A plain
   structural compare found 2,936 changed registers, because synthesis
   restructured logic well away from the change. The script simulates both
   netlists with the same random values on every register, port and macro
   output (16,384 patterns at once), and takes a register as changed when an
   input differs or reads a new register. It finds the 32 new registers and 8
   changed ones, ``u_ring_node.ring_out_data[0..7]`` (D only), and a cone of
   206 gates. The resets of the new flops have the function of release
   registers' resets, so each new flop takes the reset net of the nearest
   release register of that function instead of a copied cone.
2. ``flow/eco1_patch.tcl`` reads the release database, takes the fill out,
   creates the cone gates and the scan twins of the new flops under their
   register names, reconnects the D pins of the changed registers and sweeps
   the release gates left without a load: 134 gates of the old read
   multiplexer cone. New cells start at the mean of the pins that they
   connect to and are legalized with every release cell locked. The release
   clock wires on met1 near them are kept out of placement, since the route
   holds those wires fixed.
3. Scan: the 24 new sys flops follow the last flop of chain 6 and the 8 ring
   flops that of chain 7, nearest first. Each group of new flops takes its
   scan enable from a buffer of its own, fed where the nearest release enable
   buffer is fed.
4. Clock: the new flops form three groups within the tree's cluster span of
   150 um (8 ring, 16 and 8 sys). Each gets a leaf buffer of its own, placed
   beside the nearest release leaf of its clock and fed from the same branch
   net. Its size is the tree buffer whose sink arrival at ss, from placement
   estimates, comes nearest the release leaf's (clkbuf_8, clkbuf_16 and
   clkbuf_8, within 7 ps).
5. Repair with placement estimates, only on new cells and on nets that the
   ECO changed: 48 buffers (``load_slew*``).
6. Checks before routing (``make eco-check``), all from placement estimates:
   clock-pin slew of the new leaves' sinks at tt, setup and hold into the new
   and changed registers, and the clock report of both layouts, compared
   figure by figure (``flow/eco1_clock_compare.py``; ``eco-check-bad`` shows
   it failing on a clk_sys insertion 0.1 ns later).
7. Route (``flow/eco1_route.tcl``): a session of its own reads the patched
   DEF, turns 390 of the 393 release clock nets into special wiring, and
   routes the 456 changed nets, among them the three branch nets that feed
   the new leaves, in 6 s with no violation and no antenna fault.
   ``flow/eco1_splice.py`` puts the release wiring of the clock nets back.
8. Repair with the routed parasitics (``flow/eco1_repair.tcl``): the first
   route is extracted as sign-off extracts it. It showed 33 slew violations
   on new nets that placement estimates had read as clean, and repair added 7
   buffers and resized 3 new gates. The 25 nets that they touch are routed
   in a second round, again with the clock wires held.
9. Fill, netlist, GDS and the extraction of all three corners, as for release
   1.0.

Checks before routing, all from placement estimates (``make eco-check``):

::

   PASS clock-pin slew, new leaves               113.7 ps at u_buffer_read.erased_slots\[3\]$_DFFE_PP0P_
   note clock-pin slew, all sinks, estimated 150.2 ps (release 1.0 in the same estimate: 150.2 ps)
   PASS setup into new and changed registers     3.449 ns, 40 endpoints
   PASS hold into new and changed registers      0.354 ns
   PASS clk_sys insertion ss_100C_1v60                  3.022 ->    3.022 (+0.000)
   PASS clk_sys skew ss_100C_1v60                       0.218 ->    0.211 (-0.007)
   PASS clock comparison

The estimate reads every release clock pin 10 ps above its extracted slew, so
the note compares the two layouts in the same estimate rather than against
the limit. For the same reason the clock report runs on both layouts and its
figures are compared: on estimates the release layout itself reads 3.022 ns
of ``clk_sys`` insertion, over the 3.0 ns limit that its extraction meets
with 2.830 ns.

The first route held 390 clock nets and routed 456 changed nets in 6 s, with
no violation and no antenna fault. Its wiring differs from the patched DEF's
on 644 nets, the 456 and 188 neighbours that the router moved. The repair
with the routed parasitics:

::

                                before      after
   setup WNS (ns)                1.954      1.954
   hold WNS (ns)                 0.083      0.083
   slew violations                  33          0
   capacitance violations            0          0
   cells added 7, resized 3, nets to route again 25

and the second route held 396 clock nets (all 393 of the release, with the
three branch nets that the first route had rerouted, and the three new leaf
nets) and routed the 25 with no violation.

What failed on the way
----------------------

* 09a. New flops and nets kept the synthesis names with plain brackets, while
  the release names carry escaped ones. The netlist writer then wrote new
  nets as bits of a bus, the scan check's tracer could not follow chain 6
  ("load_slew7185 has no input on the chain"), and the sign-off found 76 nets
  with partial parasitics and could not run power and IR ("net
  u_buffer_read.erased_count\[4\]$_DFFE_PP0P_ not found"). The same build
  passed DRC, LVS, the rtl and equiv checks, crossings, antenna, placement,
  grid and frozen, and printed the exceptions now in the configuration. New
  names take escaped brackets since.
* 09a, electrical: a nand4_1 of the copied cone drove 58 fF with a slew of
  1.75 ns at ss. The two cells stand 116 um apart in one row, and the router
  took 269 um to join them, through the spine's wiring; the placement
  estimate had given 20 fF. A second repair round with the routed
  parasitics was added (step 8). Repairing every new net to 40% of the slew
  limit before routing instead took 172 buffers and was dropped.
* 09b. Holding every unchanged net as special wiring, not only the clock
  nets, left 203 pins of new cells with no point where the router could reach
  them. Only clock nets are held.
* 09b, 09c. The new flops' scan enables first went to the enable net of the
  chain's last flop, then to that of the nearest release flop. Either way one
  enable buffer took eight or more new loads, and 21 and then 25 scan enable
  pins went over the 1 ns slew limit at ss (1.119 and 1.067 ns). The enable
  buffers of their own (step 3) cleared them.
* 09a to 09c. The clock leaves first stood at the centre of their flops, up
  to 88 um from the release leaf, and the branch nets grew by up to 155 um.
  ``clk_sys`` insertion at ss rose from 2.830 to 2.893 ns and its skew from
  0.203 to 0.243 ns. Placed beside the release leaf, the rise is to 2.865 ns
  and 0.215 ns. What remains is the reroute of the three branch nets and the
  coupling of new wires beside the held clock wires: the arrival at the first
  chain buffer's input, on a net that the ECO did not touch, moved by 12 ps.

Sign-off
--------

``make signoff`` took 88 minutes and ended ``12 passed, 0 failed``: for each
release the layout, the sign-off command, the clock report, the scan shift,
the four-state check and equivalence of the final netlist with its RTL. The
release 1.0 half gave SIGNOFF PASS with 29 checks and run 08's figures. The
ECO's configuration, in brief:

::

   signoff 1.6d: gansu_rdc_eco1 (block, sky130hd)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 293 s
           note: placement: frozen.except allows 134 changes
           note: clock_tree: frozen.except allows 35 changes
   PASS  electrical   19 of 19 items passed, 360 s
   PASS  slack        45 of 45 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  bench        16 of 16 items passed, 474 s
   PASS  clocks       22 of 22 items passed, 474 s
   PASS  gatesim      22 of 22 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  lvs          10 of 10 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 1500 s
           note: not a full proof: 516 of 11559 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=25501 cell_area_um2=2.9246e+05 wire_length_um=1.7183e+06
     power_mw=72.794 setup_slack_ns=1.9146 hold_slack_ns=0.083161 cells_added=299
     cells_removed=134 cells_resized=0 cells_moved=0 nets_rerouted=786
   SIGNOFF PASS gansu_rdc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (design, size, structure, antenna, crossings, grid,
placement, parasitics, corners, macros, constrained, sdc, exceptions,
routing, coverage, power) passed as well. The ECO's own checks passed on its
final layout: the clock report, the scan shift (chain 6 634 flops, chain 7
154, 128 bits returned from each of the eight chains), the four-state check
of the patched RTL, and equivalence of the final netlist with the patched RTL
by the equivalence checker. ``make -f eco/views.mk views``
built the release 1.1 views and every read-back check passed; the abstract
with the timing models timed 108 of 108 ports at each corner, worst setup
1.916 ns at ss and worst hold 0.084 ns at ff.

Release run
-----------

Run 09's build folder was not kept, so the release run of the sign-off
command is on a rebuild: a fresh clone of commit ``74d6c9b``, which holds the
design, flow and configurations of ``e2c9a51`` and adds run 09's recorded
figures, the mask-layer comparison and the pending row on the locked size.
``make eco`` built release 1.0 and the ECO again in 7 minutes, with the same
clock report figures as run 09. ``signoff run signoff/gansu_rdc_eco1.toml
--release`` on that build, 21 minutes, gave SIGNOFF PASS, with every figure
equal to run 09's to the digits printed (excerpt):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  slack        45 of 45 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=1.9146 hold_slack_ns=0.083161 ...
   SIGNOFF PASS gansu_rdc_eco1: 31 passed; not applicable: rebuilt, levels, faults

A first release run on the same build, from a clone with no locked copy of
the limits beside it, gave the same verdict with the lock check not
applicable (30 passed).

Frozen figures: 299 cells added, 134 removed, none resized or moved, and 786
nets with other wiring than release 1.0's (the 456 changed nets, the 25 of
the second route, and the neighbours that the router moved).

Before and after, both from the sign-off command and the clock report on the
sign-off's extraction:

=============================  ==========  ======================  ======================
figure                         corner      release 1.0 (run 08)    release 1.1 (run 09)
=============================  ==========  ======================  ======================
setup slack                    ss          +1.917 ns               +1.915 ns
hold slack                     ss          +0.364 ns               +0.367 ns
hold slack                     ff          +0.066 ns               +0.083 ns
clock-pin slew                 tt          140.5 ps                140.5 ps
clk_smp insertion              ss          3.048 ns                3.048 ns
clk_smp skew                   ss          0.212 ns                0.203 ns
clk_smp region means apart     ss          0.150 ns                0.145 ns
clk_sys insertion              ss          2.830 ns                2.865 ns
clk_sys skew                   ss          0.203 ns                0.215 ns
enable slack, buffer write     ss          2.470 ns                2.447 ns
clk_smp gated share            --          86.2%                   86.2%
IR drop                        tt          0.65%                   0.65%
power                          tt          72.66 mW                72.79 mW
=============================  ==========  ======================  ======================

From the ECO's clock report:

::

   PASS clk_smp insertion ss_100C_1v60               3.048 ns, limit 3.500
   PASS clk_smp skew ss_100C_1v60                    0.203 ns, limit 0.600
   PASS clk_sys insertion ss_100C_1v60               2.865 ns, limit 3.000
   PASS clk_sys skew ss_100C_1v60                    0.215 ns, limit 0.500
   PASS clk_smp region means ss_100C_1v60            0.145 ns apart, limit 0.300
   PASS enable slack u_gate_write ss_100C_1v60       2.447 ns, limit 0.000
     clk_sys   ungated          634      8   2.650   2.810   2.865   0.215

The worst hold at ff is on the same path in both releases, ``ring_in_frame``
into ``u_ring_node.aligned``, and rose from 0.066 to 0.083 ns. The ring
ports' budgets are set against the ``clk_ring`` sink nearest the domain's mean
arrival. The ECO's eight ring flops and their leaf load the upper ring tree,
and that reference moved from ``u_registers.smp_mirror[13]`` to
``u_registers.loop_gain_shadow[0]``, 23 ps later at ff in the flow's
extraction (0.913 and 0.935 ns), so the data starts later. The capture clock
at ``u_ring_node.aligned`` is 23 ps later as well, and the port's input
buffer drives a third gate, of the copied cone, which adds 7 ps. The flow's
extraction gives 0.077 and 0.084 ns on this path; the sign-off command prints
only the slack, so its larger rise of 17 ps was not taken apart. The
clock-pin slew limit is
met with the same 9.5 ps as before, since the new leaves' sinks (113.7 ps
estimated) are faster than the release's slowest.

.. image:: ../doc/eco1_detail.png
   :alt: The spine between the north and south macro rows, with the ECO's new cells in green

The picture shows the area that holds the new cells, in green: the copied
read multiplexer cone and the sys flops along the spine between the macro
rows, the ring-side mirror flops north of the stack, and the clock leaves
beside the release leaves. The README's picture shows the whole die.

Mask layers, by ``make eco-layer-diff`` (``scripts/layer_diff.py``, an XOR
of each layer over the whole top cell) on the two GDS files of the release
run's build:

=========  =======  ==========  ============
mask       GDS      polygons    area (um2)
=========  =======  ==========  ============
nwell      64/20    32          9.35
dnwell     64/18    0           0
diff       65/20    1,322       1,478.23
tap        65/44    0           0
poly       66/20    1,828       890.43
licon1     66/44    8,888       256.72
li1        67/20    4,309       1,459.30
mcon       67/44    2,058       59.35
met1       68/20    2,856       3,185.05
via        68/44    4,086       91.94
met2       69/20    2,913       3,836.73
via2       69/44    1,846       73.84
met3       70/20    1,200       5,031.94
via3       70/44    528         21.12
met4       71/20    260         2,941.34
via4       71/44    0           0
met5       72/20    0           0
nsdm       93/44    32          10.37
psdm       94/20    130         158.27
npc        95/20    323         579.29
hvtp       78/44    0           0
=========  =======  ==========  ============

Sixteen mask layers change; dnwell, tap, via4, met5 and hvtp do not. The
other differences in the report are on layers that make no mask: the pin
datatypes of the standard cells (nwell, li1, met1 and pwell pins, 2,025,
3,030, 4,064 and 2,016 polygons) and the cell boundary layer 236/0 (230
polygons). The remaining layers that either file uses do not differ: the
cfom and cp1m mask adjustments, the pin datatypes of met2, met3 and met5,
which hold the block's pins, the label and text layers, the area
identification layers, 235/0 and 14/0.

Mutants
-------

The sign-off's draw on the patched design caught 26 of 30 mutants over all
modules and 20 of 20 in control logic. The four survivors are release 1.0's
3, 18, 19 and 21; none lies in code that the patch added or changed. In the
release 1.0 half of the same run the draw was run 08's, with 91 surviving as
well. ``make eco-bench-bad`` breaks the patched reader twice (a
count one too high, and no clear when a track starts), and the patched
testbench stops with its ``ERASED_SLOTS`` message on each.

Two of release 1.0's survivors now have proofs, both with sby and both
answered for release 1.1 as well, since the patch leaves their logic as it
was.

* 21, a carry bit of pilot correlator 0: proved equivalent. The mutant changes
  something only when bit 26 of ``early_sum`` and of ``early_carry`` are both
  set. Three k-induction proofs (``make mutant-pilot-carry``, about 2
  minutes) show that this never happens after a reset. The timing loop's
  residual stays within -256 to 255, and correlator 0's sum stays within 256
  times the reference magnitudes of its window (37,232,640). Under that bound,
  four rules on the top digits of the carry-save pair hold and exclude the
  case. ``make mutant-pilot-carry-bad`` fails each part on a broken input: a
  slicer threshold of 384, Booth rows at four times the residual, and
  full-scale residuals. A unit bench shows that full-scale residuals, which
  the slicer never produces, make the mutant change the servo output (2873
  against 3482). The bound part starts from a reset; a start of zeros, with
  the phase registers one bit behind, is argued and not machine-checked.
* 91, the reader's ``i_slot`` loaded at every edge: proved equivalent. A miter
  of the reader and its mutated copy is proved by k-induction from any common
  start state with both resets free (``make mutant-reader-issue``, about 30
  seconds). Every register agrees except the slot numbers of the read
  pipeline, which agree wherever their stage is valid, and every port agrees
  in every cycle. The same proof passes on the release 1.1 reader
  (``READER_ISSUE_RTL`` set to the patched copy), where the erased-slot count
  is compared as well. ``make mutant-reader-issue-bad`` finds a copy that
  sends erased slots with the previous slot number, at ``sb_id``, five cycles
  from a common start. A property-directed search of the same miter without
  the invariants did not converge in 8 minutes.

The sign-off's own draw still counts 21 and 91 as survivors when its
one-minute proof leaves them undecided, since it does not read these proofs.

Second mutant draw
------------------

A second draw (``signoff run ... --only mutants --seed 2``) was run on the
build of the release run, as a review. It put one mutant on a new bit of the
sys status word (6, ``held[10]`` inverted), which the patched testbench
caught. It left 6 survivors of 30 over all modules (80%, under the draw's bar
of 85%) and 4 of 20 in control logic, all in release 1.0 logic, and the
sign-off's one-minute proofs decided none of them. The same draw on run 09's
build had been noted as 30 of 30 and 19 of 20 with 108 the only survivor; that
report was not kept, and two runs here, one beside other runs and one alone,
gave the figures above. Each survivor now has a unit bench that catches it or
a proof, each with its failing case (``make mutant-answers-second-draw``, a
few seconds once the patched copy is built):

=====  =========================================  =========================================
draw   mutant                                     answer
=====  =========================================  =========================================
2      interpolator's positive limit 511 made     bench: a full-scale square wave saturates
       479                                        at 511 out of reset
8      deframer's ``word_last`` without its       proof: a block starts at a count of 16,
       block-count term                           so the count of 15 never occurs in one
11     ``gain_step`` without its reset            bench: a step pending at a reset in
                                                  mid-run is applied after it
18     ``window_open`` dropped from               bench: a one-sample window after a gap
       ``front_enable_next``                      of 255 cycles loses its drain
22     last word of a track taken outside         bench: a word held across a ``clk_smp``
       FINISH                                     reset counts the next track early (both
                                                  readers)
28     bit 6 of the failing-ID count inverted     bench: 300 failing IDs, count checked
                                                  after each
91     ``window_open`` dropped from               bench: a gap of 255 cycles gives a
       ``track_end``                              track end
104    first flop of the ring-to-sys request      proof: the ring side leaves reset after
       synchronizer without its reset             the sys side, with the ring side
                                                  modelled on ``clk_sys`` edges
105    bit 7 of the failing-ID count cleared      bench: as for 28, to saturation
108    second flop of the ring-to-smp request     proof: the reset synchronizer holds the
       synchronizer without its reset             reset over an edge
=====  =========================================  =========================================

Seven of the ten change an output that the testbench of release 1.0 does not
reach: a gap of exactly 255 cycles, full-scale input, a reset with a gain
step pending, an odd number of failing IDs, and a last word held across a
``clk_smp`` reset. The testbench stays as it was, since it is frozen with
release 1.0, and the sign-off's own draw does not run these benches. The
mutated copies are written by hand after the mutated netlist, and may differ
from the sign-off's own mutation in form.

Not checked
-----------

* The checks before routing rest on placement estimates, which read the
  release clock tree pessimistically and new nets optimistically (see above).
  The limits are judged on the extracted layout only.
* The changed registers are found by random simulation of the two netlists;
  a register that the patch changed only in rare cases could be missed. The
  equivalence of the final netlist with the patched RTL, by the project's
  check and the sign-off's rtl check, is what shows that none was.
* The ECO keeps the release clock wires but not the coupling around them:
  new wires beside them moved ``clk_sys`` insertion at ss from 2.830 to
  2.865 ns, within its limit.
* After a ``clk_smp`` or ``clk_sys`` reset, the patched testbench's first ring
  frame reads the domain's control register, as release 1.0's does, and
  ``ERASED_SLOTS`` is read in the second frame, about 5 ring cycles later.
  After a ring reset ``ERASED_SLOTS`` is the first frame.
* The proof of second-draw mutant 104 rests on a model of the ring side on
  ``clk_sys`` edges, which holds because ``clk_ring`` is the slower clock; it
  is not a proof over both clocks.
* As for release 1.0: the SRAM has a typical view only, metal density is not
  checked, the rtl check leaves the equalizer's sums to random simulation,
  and the Liberty models of the views are functional mode only.
