=============================
Gansu-RDC chip integration
=============================

Gansu-RDC goes into the chip as one hard block, ``gansu_rdc``, with its eight
SRAM macros inside. The ADC stream enters on the west edge, the sync-block
stream and the servo signals leave on the east edge, the register ring passes
the north edge and the scan ports sit on the south edge. These notes give what
the chip needs to place, feed, clock, time and test the block.

Figures come from run 08, the release build of commit ``5550241`` and its
sign-off, unless a sentence names another run. Run 08 passed the sign-off
command and the project's own clock report, scan shift, reset and equivalence
checks. Since run 05 the LMS has gained a tap leak, which changes nothing at
the ports or in the register map.


Release 1.1
===========

Release 1.1 adds the read-only register ``ERASED_SLOTS`` (address 0x3A), the
number of erased slots in the last track read in full, for the deck's
firmware to detect a clogged head. It was made as a functional ECO on the
routed layout of release 1.0 (run 09), and it changes the following for the
chip.

* Masks: the new cells sit in free rows among the release cells, none of which
  moved, fill is placed anew around them, and the changed nets are routed on
  met1 to met4. A layer-by-layer XOR of the two GDS files (``make
  eco-layer-diff``, run 09) finds these mask layers changed: nwell, diff,
  poly, licon1, li1, mcon, met1, via, met2, via2, met3, via3, met4, and the
  nsdm, psdm and npc implants. dnwell, tap, via4, met5 and hvtp are
  unchanged, and so are the block's pin shapes on met2, met3 and met5. The
  run record gives the count of changed polygons on each layer. The outline,
  the pins, their order and the supply straps are those of release 1.0.
* Register map: ``ERASED_SLOTS`` at 0x3A, home sys, reset 0x00. Its rules,
  with a reset of each domain alone and a read in the cycle of an update, are
  in the Gansu-RDC interface.
* Scan: chain 6 (``clk_sys``) grows from 610 to 634 flops and chain 7
  (``clk_ring``) from 146 to 154. The new flops follow the last flop of their
  chain, between it and ``scan_out``, so the release 1.0 flops keep their
  places counted from ``scan_in``, and the first 24 and 8 bits shifted out
  are those of the new flops. The longest chain now takes 634 shift cycles,
  25.4 us at 25 MHz.
* Ports, modes, supplies and constraints are unchanged.

The hand-off views of release 1.1 are built by ``make -f eco/views.mk views``
into ``build/gansu_rdc_eco1/views``, with the same files and read-back checks
as those of release 1.0 (see Hand-off views). The chip must take the release
1.1 abstract, timing models, netlists and SPEF together, since the abstract's
pin shapes are unchanged but the timing and the netlist are not. Figures in
the rest of these notes are release 1.0's unless they name run 09.


Release 1.2
===========

Release 1.2 is the fast grade: release 1.1's function, ``ERASED_SLOTS``
included, with ``clk_smp`` at 9.558 ns (104.625 MHz) in place of 11.947 ns,
for decks whose channel runs up to 25% faster. It is synthesized, placed,
clocked and routed anew on the footprint of release 1.0, so the chip can take
either grade in the same slot.

* Footprint: the die, the core, the pin shapes and their order, the macro
  places and orientations, the power grid and its met5 straps are those of
  release 1.0. The pin table, Outline and orientation, Pins, and the straps
  and strap ends under Supplies hold for the grade as they stand. The
  grade's sign-off compares its final DEF with release 1.0's on ports, pins,
  pin order and outline and on the met5 and via4 layers, and the floorplan
  check compares every macro's origin and orientation with release 1.0's
  DEF.
* Masks: every layer up to met4 is drawn anew apart from the pin shapes, and
  via4 and met5 are release 1.0's.
* Timing: the grade has its own timing views at 9.558 ns and its own
  constraints, ``constraints/gansu_rdc_fast_func.sdc`` for the functional
  mode and the release's ``constraints/gansu_rdc_shift.sdc`` for shift. The
  port budgets under Port timing are unchanged in ns. Inside the block the
  reset pins' paths are held within one ``clk_smp`` period, 9.558 ns.
* Clock balance: the chip balances its interface registers against the
  grade's own mean insertion, in the table below (clock report of run 10),
  not against the figures under Balancing at the chip.
* Scan: the chains are stitched anew on the grade's placement, so the order
  of the flops in each chain comes from the grade's netlist.
* Power: the figures under Supplies and IR drop are release 1.0's at
  11.947 ns. The grade takes 79.6 mW on the workload at 9.558 ns, and its
  static drop is 0.66% (11.9 mV) on each rail, with each macro taken as
  4 mW (run 10).
* Ports, modes, the register map and the supply pins are unchanged.

The grade's hand-off views are built by ``make fast-views``. The chip must
take the grade's abstract, timing models, netlists and SPEF together, since
the abstract's pin shapes are release 1.0's but the timing and the netlist
are not.

.. list-table:: Mean clock insertion of the fast grade (run 10)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_smp``
     - 2.928 ns
     - 1.623 ns
     - 1.081 ns
   * - ``clk_sys``
     - 2.665 ns
     - 1.498 ns
     - 1.005 ns
   * - ``clk_ring``
     - 2.609 ns
     - 1.474 ns
     - 0.991 ns


Release 1.3
===========

Release 1.3 is the low-power build: release 1.1's function, ``ERASED_SLOTS``
included, at the nominal clocks, with the read side of ``clk_sys`` and the
eight SRAM read ports gated and with 38 groups of spare cells. It is
synthesized, placed, clocked and routed anew on the footprint of release 1.0,
so the chip can take it in the same slot as any other release.

* Footprint: the die, the core, the pin shapes and their order, the macro
  places and orientations, the power grid and its met5 straps are those of
  release 1.0, and so are the pin table, Outline and orientation, Pins, and
  the straps under Supplies. The build's sign-off compares its final DEF with
  release 1.0's on ports, pins, pin order and outline and on met5 and via4,
  and the floorplan check compares every macro's origin and orientation with
  release 1.0's DEF.
* Timing: release 1.0's constraints for both modes, and the port budgets
  under Port timing, unchanged.
* Clock balance: the chip balances its interface registers against the
  build's own mean insertion, in the table below (clock report of run 11).
* Power: 58.4 mW on the workload at tt, against 72.8 mW for release 1.1, and
  a static drop of 0.49% (8.8 mV) on each rail with each macro taken as 4 mW
  (run 11). Of the 14.4 mW saved, 11.9 mW is the SRAMs' ``clk1`` pins and most
  of the rest the ``clk_sys`` tree and flops. The figure depends on the read
  duty, about 2.2% on the workload; a deck that streams for longer draws more.
* Scan: the chains are stitched anew on the build's placement. Chain 6 still
  holds every ``clk_sys`` flop (634), and the read gate opens in shift mode
  through ``scan_en``. The spare flops are on no chain.
* Ports, modes, the register map and the supply pins are unchanged.

The hand-off views are built by ``make lp-views``, which reads them back: 115
pins equal to release 1.0's abstract and 108 of 108 ports timed through the
block at each corner.

.. list-table:: Mean clock insertion of the low-power build (run 11)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_smp``
     - 3.009 ns
     - 1.662 ns
     - 1.106 ns
   * - ``clk_sys``
     - 2.686 ns
     - 1.472 ns
     - 0.971 ns
   * - ``clk_ring``
     - 2.053 ns
     - 1.160 ns
     - 0.777 ns

Release 1.4
===========

Release 1.4 is release 1.3 with the read gates' pending-request term qualified
by ``read_enable``, made in metal alone on release 1.3's routed layout with one
of its spare cells. While the firmware holds ``read_enable`` low and a track
is held, the read side's clock now stops, which saves 2.26 mW in that state
(specification, Metal-only change of the low-power build). On the workload,
where reading is always enabled, the power is release 1.3's.

A chip that took release 1.3 takes release 1.4 in the same slot with new
masks for six layers only. Every cell, fill cell and tap, the clock tree, the
power grid, the pins and the abstract are release 1.3's.

.. list-table:: Masks that differ from release 1.3 (run 12, GDS layer by layer)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - GDS layer
     - Shapes that differ
     - Area that differs
   * - mcon
     - 67/44
     - 7
     - 0.20 um2
   * - met1
     - 68/20
     - 14
     - 39.07 um2
   * - via
     - 68/44
     - 18
     - 0.36 um2
   * - met2
     - 69/20
     - 16
     - 23.19 um2
   * - via2
     - 69/44
     - 19
     - 0.76 um2
   * - met3
     - 70/20
     - 8
     - 96.54 um2

The other 46 layers of the GDS, li1, via3, met4, via4, met5, the pin and
label layers and every base layer among them, are equal to release 1.3's.

The change uses ``spare_east_03_a21o_a`` (``a21o_1``, B1 left on its group's
tie net, so X is A1 and A2). It sits in the east strip beside the reader, 39 um
from the request buffer, 82 um from the nearest pin of ``read_enable`` and
59 um from the enable gate that it now drives. Four nets differ from release
1.3's DEF, each rerouted on met1 to met3: the request (``net3691``), a
buffered copy of ``read_enable`` (``net1942``), the new net
``read_request_enabled`` and the group's tie net.

* Timing: release 1.0's constraints for both modes and the port budgets under
  Port timing, unchanged. Clock insertion, skew, clock pin slew and gate
  delays are release 1.3's within 1 ps, so the mean insertion table of release
  1.3 holds.
* Hand-off views: ``make eco2-views`` writes them from the release's layout and
  compares the abstract with release 1.3's. The timing models are regenerated
  from the new parasitics.
* Reset-domain crossing: a ``clk_ring`` reset alone while reading is disabled
  and a track is held reaches the read gate's enable latch asynchronously
  (specification, Reset-domain crossings). Until a release with base-layer
  changes retimes ``read_enable``, the chip should not assert ``rst_ring_n``
  alone while reading is disabled and a track is held.

Spare cells
-----------

The groups of the low-power line's current layout (release 1.6) are listed
below for the next metal-only change. A change takes a spare's inputs off its
group's tie net and connects its output. The spare flops need a clock net as
well, which is one more wire from the nearest leaf of the clock tree, and a
place in a scan chain if they are to be tested.

The groups were spread over each standard-cell area in proportion to its size,
not where the logic stands, so 23 of the 39 stand in empty core: the west
area's southern and northern bands and the corners of the east strip. A change
in the logic near them needs long wires and, past about 600 um, a spare
inverter pair as a repeater. The 16 groups inside the placed logic are west
groups 9, 10, 12 to 15, 17, 18, 21 and 22, the four spine groups and east
groups 2 and 3. No spare is in use. Release 1.4 used one ``a21o_1`` of east
group 3 of release 1.3's layout, whose groups release 1.6 places anew.

.. include:: spare_cells.rst


Release 1.5
===========

Release 1.5 is release 1.4 with every reset-domain crossing of the low-power
line retimed at its receiver (specification, Reset-domain retiming). It was
made as a functional ECO on release 1.4's routed layout (run 13). No port,
pin, pin order, outline, supply strap or macro changes, and no release cell
moved. A chip that took release 1.4 takes release 1.5 in the same slot, with
the abstract of release 1.4, but the ECO adds cells, so base layers change
too.

.. list-table:: Mask layers that differ from release 1.4 (run 13, GDS layer by layer)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - GDS layer
     - Shapes that differ
     - Area that differs
   * - nwell
     - 64/20
     - 31
     - 9.06 um2
   * - diff
     - 65/20
     - 693
     - 907.97 um2
   * - poly
     - 66/20
     - 1,119
     - 647.50 um2
   * - licon1
     - 66/44
     - 5,441
     - 157.24 um2
   * - li1
     - 67/20
     - 2,657
     - 980.20 um2
   * - mcon
     - 67/44
     - 1,169
     - 33.29 um2
   * - met1
     - 68/20
     - 1,863
     - 2,636.91 um2
   * - via
     - 68/44
     - 2,301
     - 51.77 um2
   * - met2
     - 69/20
     - 1,838
     - 2,460.07 um2
   * - via2
     - 69/44
     - 1,391
     - 55.64 um2
   * - met3
     - 70/20
     - 708
     - 5,873.98 um2
   * - via3
     - 70/44
     - 38
     - 1.52 um2
   * - met4
     - 71/20
     - 16
     - 213.70 um2
   * - nsdm
     - 93/44
     - 31
     - 10.05 um2
   * - psdm
     - 94/20
     - 100
     - 171.48 um2
   * - npc
     - 95/20
     - 161
     - 458.74 um2

The pin and label layers of the cells (64/16, 67/16, 68/16 and 122/16) and
the cell boundary layer (236/0) also differ, since cells and fill were added
and removed. tap, hvtp, via4, met5 and the block's pin shapes are equal to
release 1.4's. New wires are on met1 to met3. met4 and via3 differ only where
release wiring of a rerouted net was removed.

* Cells: 149 added (43 retiming flops, 10 clock leaf buffers, 8 scan-enable
  buffers, 34 gates of the new logic and 54 buffers on new and changed nets),
  13 release gates removed, none moved or resized. 314 nets differ from
  release 1.4's DEF, every one of them a changed, removed or repaired net.
* Scan: the new flops follow the last flop of chain 3 (34 on ``clk_smp``),
  chain 6 (3 on ``clk_sys``) and chain 7 (6 on ``clk_ring``). The chains'
  ports and order are otherwise unchanged, and a test program must load the
  longer chains.
* Clocks: the retiming flops and the control registers moved off the read
  and write gates hang on ten new leaf buffers of the free-running trees.
  Every clock figure is within 40 ps of release 1.4's, and ``clk_sys``
  insertion is 2.723 ns at ss. 84.4% of the ``clk_smp`` flops stay gated.
* Ports: as given in the interface description. A ``RING_STATUS`` flag comes
  one ring cycle after its event, the channel takes a ring-written smp
  register one ``clk_smp`` cycle later, and a track starts one ``clk_sys``
  cycle later.
* Spare cells: ``spare_east_03_a21o_a`` stays in use, now taking the
  retimed request and ``read_enable``. No other spare is used, so the groups
  listed under Release 1.4 are still free.
* Hand-off views: ``make eco3-views`` writes them from the release's layout
  and compares the abstract with release 1.4's. In run 14 the abstract was
  release 1.4's byte for byte, and the timing models of the three corners,
  each written in a run of its own, were read back and timed in a wrapper.
* Resets: the restriction on asserting ``rst_ring_n`` alone while reading is
  disabled, given for release 1.4, no longer applies on release 1.5.
  Releases 1.1 and 1.2 keep their crossings (specification, Reset-domain
  crossings).


Release 1.6
===========

Release 1.6 mends six faults of the RTL in every line (the Gansu-RDC design
review, rows 43 to 48): the loss rule of the deframer, the timing loop's
acquisition after a mid-track ``clk_smp`` reset and after a head gap of exactly
256 samples, the restore of gain and taps after a lasting loss of signal, and
the reader's position at the end of a track. Each line is laid out anew (run
15): the nominal line as a base layout of release 1.0's function with release
1.1's ECO on it, the fast grade, and the low-power line with release 1.5's
function in one new layout in place of releases 1.3 to 1.5.

* Footprint: the outline, the pins, their order, the macro places and
  orientations and the supply straps are release 1.0's in every build, and
  the floorplan check compares them with the base layout's final DEF. A chip
  takes a release 1.6 build in the slot of any earlier release of its line.
* Masks: placement, clock tree and routing are new, so every mask layer
  differs from the earlier releases. The chip takes the release 1.6 GDS and
  views whole.
* Ports, modes, supplies, the register map and the constraints are unchanged.
  What the ports show after a mid-track ``clk_smp`` reset, at the end of a
  track under a receiver stall and after a lasting loss of signal is in the
  Gansu-RDC interface.
* Scan: the repairs add 84 ``clk_smp`` flops. Chains 0 to 5 hold 495 or 496
  flops in the base layout, the nominal line and the fast grade, and 501 or
  502 in the low-power build. Chain 6 (``clk_sys``) holds 610 flops in the
  base layout, 634 in the nominal line and the fast grade and 637 in the
  low-power build, and chain 7 (``clk_ring``) 146, 154 and 160.
* Views: ``make views``, ``make -f eco/views.mk views``, ``make fast-views``
  and ``make lp-views`` build and read back each build's views, as for the
  earlier releases (see Hand-off views).

Release 1.9
===========

Release 1.9 mends two faults of the lock detector in every line (the Gansu-RDC
design review, rows 59 to 61): the lock on loud tracks, and the phase check after
a ``clk_smp`` reset in data whose coded bits alternate. Each line is laid out anew
as in release 1.8 (run 18).

* Footprint, ports, modes, supplies, the register map and the constraints are
  unchanged, and every mask layer differs from release 1.8. The chip takes
  the release 1.9 GDS and views whole.
* The lock detector also counts sign clashes per window. On loud tracks the lock
  now holds through the first data window and the four-window step leaves a loop
  with right decisions alone. What the ports show after a reset is in the
  Gansu-RDC interface (First access after each reset).
* Scan: the mend adds 12 ``clk_smp`` flops. Chains 0 to 5 hold 500 or 501 flops each
  in the base layout, the nominal line and the fast grade, and 506 or 507 in the
  low-power build. Chains 6 and 7 are as in release 1.8.
* Clocks: the structure under Clocks and the settings of release 1.8 are kept.

Release 1.8
===========

Release 1.8 mends two faults of the timing loop in every line (the Gansu-RDC
design review, rows 55 to 57): acquisition after a change of tape speed between
tracks, and acquisition after a ``clk_smp`` reset in data whose coded bits
alternate. Each line is laid out anew as in release 1.7 (run 17).

* Footprint, ports, modes, supplies, the register map and the constraints are
  unchanged, and every mask layer differs from release 1.7. The chip takes
  the release 1.8 GDS and views whole.
* The loop integrator now starts every track at zero, so the channel no longer
  carries one track's tape speed into the next. After a ``clk_smp`` reset a
  phase check runs until the first sync mark. What the ports show after a
  reset is in the Gansu-RDC interface (First access after each reset).
* Scan: chains 0 to 5 hold 498 or 499 flops each in the base layout, the
  nominal line and the fast grade, and 504 or 505 in the low-power build.
  Chains 6 and 7 are as in release 1.7.
* Clocks: the structure under Clocks and the settings of release 1.7 are kept.

Release 1.7
===========

Release 1.7 mends three faults of the timing loop's acquisition and of the
gain's settling in every line (the Gansu-RDC design review, rows 50 to 52): the
false lock on a preamble after a ``clk_smp`` reset released inside it, a lock
criterion that held the sync search on right decisions at the start of a
track's data, and the settling of a nominal track after a loud one. Each line
is laid out anew as in release 1.6 (run 16).

* Footprint, ports, modes, supplies, the register map and the constraints are
  unchanged, and every mask layer differs from release 1.6. The chip takes
  the release 1.7 GDS and views whole.
* Gain and taps now start every track from their reset values, so a track no
  longer inherits the adapted state of the one before. What the ports show
  after a reset and across changes of level is in the Gansu-RDC interface
  and the specification (Gain and equalizer).
* Scan: chains 0 to 5 hold 497 flops each in the base layout, the nominal line
  and the fast grade, and 502 or 503 in the low-power build. Chains 6 and 7
  are as in release 1.6.
* Clocks: in the low-power build the ``clk_smp`` spine chains step 1,200 um in
  place of 1,800 um, so its buffer write region has a branch between the
  macro rows (run 16). The other builds keep the structure under Clocks.

Figures in the rest of these notes are those of the release that they name.
The README gives each release 1.8 build's figures from run 17.

Outline and orientation
=======================

The die is 2,978.04 x 1,860.48 um (5,540,584 um2), and the core inside it is
2,957.80 x 1,838.72 um, inset by 10.12 um on the west and east edges and by
10.88 um on the south and north edges (run 08). The block's origin is its
south-west corner. The die is a whole number of met2 pitches wide
(6,474 x 0.46 um) and of rows high (684 x 2.72 um), and every signal pin lies
on a routing track. Placed in N or FS with its origin on the chip's site grid
(0.46 x 2.72 um), the block keeps its pins on the chip's met2 and met3 tracks.

The chip places the block with its long side west to east. Only N (R0) keeps
all four pin sides as the floorplan of the deck expects them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Orientation
     - Effect
   * - N
     - as designed, the ADC on the west edge, the stream and servo on the
       east edge, the ring on the north edge
   * - FS (mirrored north to south)
     - keeps west and east, and both clock pins stay near the horizontal
       centre line, but the ring moves to the south edge and the scan ports
       to the north edge. Usable if the ring arrives from the south. The
       met5 strap positions mirror too (see Supplies).
   * - S, FN
     - swap west and east, so the ADC input faces away from the data flow
   * - E, W, FE, FW
     - turn the long side north to south

The pin table below is for N.


Pins
====

Every signal pin is a single shape on the die edge, met3 on the west and east
edges and met2 on the north and south edges. The GDS carries each pin shape on
the metal's drawing layer as well as its pin layer, so a chip wire that ends
on it lands on metal. The clock column gives the clock of each port's delays
in the functional constraints.

The table is generated from the routed DEF by ``make pin-table``, and the one
below is from run 08. Pin positions are set at placement and moved between
run 05 and run 08 within the same sides, so the chip must take them from the
release abstract (see Hand-off views) and not from an earlier table.

.. include:: pin_table.rst


Supplies
========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V nominal. The
macros' ``vccd1`` and ``vssd1`` are joined to them inside the block.

The supply pins are the two ends of the met5 straps. There are 62 straps of
each net, 1.6 um wide, running the whole width of the die. Each ``VDD`` strap
has its ``VSS`` strap 3.40 um above it (1.8 um between their edges), and the
pairs repeat every 29.75 um. In orientation N the ``VDD`` centres lie at
y = 16.66 + 29.75 k um (k = 0 to 61, up to 1,831.41 um) and the ``VSS``
centres at y = 20.06 + 29.75 k um (up to 1,834.81 um). Each strap end is a
1.6 x 1.6 um pin shape at the west or east die edge, 124 shapes per net
(run 08). Under the straps, met4 straps at a 27.14 um pitch and the met1 rails
feed the cells, and each macro's met4 ring is joined to the met5 straps above
it.

The chip must feed every strap at both ends. Either the chip's own met5 straps
continue the block's at the same y, or each strap end is extended on met5 to
``VDD`` and ``VSS`` bars of the chip on met4 beside the west and east edges.
The IR analysis took all 124 ends of each net as ideal supplies, so a strap
fed from one end only, or not at all, gives more drop than the figures under
IR drop.

.. list-table:: Supply current (run 08)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Power at the workload
     - 72.66 mW, testbench run ``workload`` (one full track), functional
       mode, corner tt_025C_1v80
   * - Current per supply
     - 40.4 mA into ``VDD`` and out of ``VSS`` (72.66 mW / 1.8 V)
   * - Mean per strap end
     - 0.33 mA, over 124 ends per net
   * - Of it, the eight macros
     - 44.64 mW

The current is a mean over the workload, from an activity run without cell
delays, so glitch power is left out. The macros' share rests on their typical
view and on the 4 mW per macro set in the sign-off configuration, so it is an
estimate. Power at ss and ff and the peak current were not analysed.


Routing over the block
======================

The block routes its signals on met1 to met4 across the whole outline, up to
the pins on the die edge, and the macros obstruct met1 to met4 over their own
area. The chip must put nothing on li1 and met1 to met4 over the block. The
release abstract closes those layers over the whole outline, so the chip's
router reaches the block only at its pin shapes. The three placement blockages
in the DEF are soft and internal to the block.

On met5 the block has only the strap pairs, and the abstract obstructs met5
at the straps alone. A pair takes 5.0 um, which leaves 24.75 um free between
pairs, 15.86 um below the lowest pair and 24.87 um above the highest. The chip
may route west to east on met5 in those gaps, at the kit's met5 spacing from
the straps. The block's timing was extracted with nothing above met4, so such
wires add coupling to the block's met4 nets that its sign-off did not see. We
would keep them to a few quiet or slow nets, and time the block again with the
chip's parasitics if more are needed.


Clocks
======

The three clocks are asynchronous to each other. Each enters on its own pin
and has its own tree inside the block. ``clk_smp`` (11.947 ns) enters on the
west edge and ``clk_sys`` (18.518 ns) on the east edge, both near the die's
horizontal centre line, and ``clk_ring`` (50 ns) enters on the north edge.
``clk_smp`` reaches the eight macros' ``clk0`` pins and ``clk_sys`` their
``clk1`` pins.

Each clock pin drives one ``clkbuf_16`` near it. For ``clk_smp`` that
buffer drives a single run of about 1 mm to a tap point on the spine, where
the three regional gates and the ungated root sit. Below each of them a chain
of ``clkbuf_16`` cells runs east along the spine in steps of 1,800 um (1,200 um
in the fast grade and the low-power build from release 1.7), and local trees
hang on the chain stages. ``clk_sys`` has one chain running west from its pin
along the spine in steps of 900 um (600 um in the base layout up to release
1.5), with its sinks grouped by band and kind on the nearest stage.
``clk_ring`` has a single tree at the north edge. The specification gives the structure under Clocking.

Clock insertion
---------------

Insertion is counted from the clock pin, driven by ``sky130_fd_sc_hd__buf_2``
as the constraints assume, to every flop and macro clock pin of the domain.
The figures come from the project's clock report on the run 08 layout. The
flow now extracts as the sign-off command does, and its SPEF files of run 08
equal the sign-off command's at all three corners apart from the date line.

.. list-table:: Clock insertion (run 08)
   :header-rows: 1
   :widths: 14 18 12 12 12 12 20

   * - Clock
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Limit on max
   * - ``clk_smp``
     - ss_100C_1v60
     - 2.836
     - 2.950
     - 3.048
     - 0.212
     - 3.5 ns
   * - ``clk_smp``
     - tt_025C_1v80
     - 1.564
     - 1.635
     - 1.697
     - 0.133
     - 3.5 ns
   * - ``clk_smp``
     - ff_n40C_1v95
     - 1.037
     - 1.086
     - 1.121
     - 0.084
     - 3.5 ns
   * - ``clk_sys``
     - ss_100C_1v60
     - 2.628
     - 2.782
     - 2.830
     - 0.203
     - 3.0 ns
   * - ``clk_sys``
     - tt_025C_1v80
     - 1.484
     - 1.557
     - 1.580
     - 0.095
     - 3.0 ns
   * - ``clk_sys``
     - ff_n40C_1v95
     - 0.982
     - 1.039
     - 1.054
     - 0.072
     - 3.0 ns
   * - ``clk_ring``
     - ss_100C_1v60
     - 2.527
     - 2.545
     - 2.586
     - 0.059
     - none
   * - ``clk_ring``
     - tt_025C_1v80
     - 1.414
     - 1.425
     - 1.450
     - 0.036
     - none
   * - ``clk_ring``
     - ff_n40C_1v95
     - 0.942
     - 0.949
     - 0.964
     - 0.022
     - none

Every insertion and skew is within the specification's limits. Within
``clk_smp`` the four regions (three gated and one ungated) have means 0.150 ns
apart at ss, 0.085 ns at tt and 0.051 ns at ff. The block's port registers lie
within 0.117 ns of their domain's mean at every corner (run 08).

Balancing at the chip
---------------------

The chip balances each clock at its interface registers against the block's
mean insertion, not against the block's clock pin. A chip register that
exchanges data with the block should see the edge when the block's port
registers do, which is the arrival at the block's clock pin plus the mean in
the table above.

``clk_smp`` matters most, because the deck's servo block takes
``servo_track_error``, ``servo_error_valid`` and ``servo_sync_mark`` on it.
Its ``clk_smp`` branch needs a delay equal to the block's mean insertion after
the point where it splits from the branch to the block's pin: 2.950 ns at ss,
1.635 ns at tt and 1.086 ns at ff (run 08). The specification's bound of
3.5 ns on ``clk_smp`` insertion at every corner is the figure the chip can
plan that delay against. The delay should be built of clock buffers and wire
like the block's tree, so that it scales between corners as the block does
(2.7 times from ff to ss). Whatever the match misses at a corner comes out of
the servo's 5.0 ns output budget if the servo clock is early, or out of its
hold margin if it is late.

The same holds for the error-correction block on ``clk_sys`` and for the ring
neighbours on ``clk_ring``, whose budgets are wider (see Port timing).


Port timing
===========

Every port delay in the constraints counts from the mean clock arrival at the
block's registers. Once the tree is built, each delay refers to the register
whose clock arrives nearest the mean of its domain, at every corner. For the
chip, an input budget starts when the edge reaches the block's registers, one
mean insertion after it reaches the block's clock pin, and an output budget
ends at the next such edge.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1
   :widths: 14 34 11 14 14

   * - Interface
     - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ADC
     - ``adc_data[7:0]``, ``adc_gap``
     - ``clk_smp``
     - 5.4 / 0.0
     -
   * - Servo
     - ``servo_track_error[15:0]``, ``servo_error_valid``,
       ``servo_sync_mark``
     - ``clk_smp``
     -
     - 5.0 / 0.0
   * - Stream
     - ``sb_ready`` in, ``sb_data[31:0]``, ``sb_id[7:0]``, ``sb_erasure``,
       ``sb_last``, ``sb_valid`` out
     - ``clk_sys``
     - 8.3 / 0.0
     - 8.3 / 0.0
   * - Ring
     - ``ring_in_data[7:0]``, ``ring_in_frame`` in, ``ring_out_data[7:0]``,
       ``ring_out_frame`` out
     - ``clk_ring``
     - 20.0 / 0.0
     - 20.0 / 0.0
   * - Scan, idle
     - ``scan_in[n]``, ``scan_en``, ``test_mode`` in, ``scan_out[n]`` out
     - chain n's clock (``clk_smp`` for the enables)
     - 5.0 / 0.0
     - 5.0 / 0.0
   * - Resets
     - ``rst_smp_n``, ``rst_sys_n``, ``rst_ring_n``
     - asynchronous
     - no budget
     -

In shift mode all three clocks run at 40 ns and every other port has 10 ns
in and out. Each input is assumed driven by ``sky130_fd_sc_hd__buf_2`` and each
output loaded with 20 fF, with a 1.0 ns maximum transition everywhere. A chip
net with more load than 20 fF on an output needs a buffer near the pin.

An input's max delay is the latest time after the block's mean arrival at
which the chip's data may still change. With the chip's launching register
balanced to that arrival, its clock to output and wire must fit in the max
delay at ss. The min delay of 0.0 says that the data never changes before the
mean arrival. If the chip launches from an earlier clock, for example at the
branch point ahead of the block's pin, its path delay must exceed that
difference, because the inputs carry the block's smallest hold slack at ff
and tt and come close to it at ss.

.. list-table:: Smallest hold slack (run 08, sign-off)
   :header-rows: 1
   :widths: 18 16 66

   * - Corner
     - Slack (ns)
     - Path and the next inputs
   * - ff_n40C_1v95
     - +0.066
     - ``ring_in_frame``, then ``sb_ready`` (+0.120) and ``adc_data[2]``
       (+0.145)
   * - tt_025C_1v80
     - +0.150
     - ``ring_in_frame``, then ``sb_ready`` (+0.224) and ``adc_data[2]``
       (+0.253)
   * - ss_100C_1v60
     - +0.364
     - a reset removal inside the ring node, then ``ring_in_frame`` (+0.386)

An output's max delay is the time the chip needs before the next edge at the
mean arrival, for its wire and its capture register's setup. The min delay of
0.0 covers a chip capture register clocked at the mean arrival. A later capture
clock eats into the block's output hold margin.

The reset pins are asynchronous. Inside the block their paths to the
synchronizers are held within one ``clk_smp`` period with clock latency
ignored, and the chip owes them no timing relation to any clock.


Hand-off views
==============

``make views`` writes the block's views for the chip into
``build/gansu_rdc/views`` and reads each one back with the tool that uses it
before it passes. The GDS stays where the flow writes it
(``build/gansu_rdc/final.gds``). The views of run 08 passed every check. In
one of them the abstract is placed in a wrapper and timed with the models and
the integration SDC. It timed 108 of 108 ports through the block at every
corner, with a worst setup slack of 1.919 ns at ss and a worst hold slack of 0.068 ns at ff,
close to the sign-off's 1.917 ns and 0.066 ns.
The same check holds each clock of the integration SDC to the least period that
the models give its pin at that corner. In the release 1.0 views the least
``clk_smp`` period is 9.99 ns at ss, against the 11.947 ns clock.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``gansu_rdc.lef``
     - abstract with every pin shape and its antenna areas, li1 and met1 to
       met4 obstructed over the whole outline, and met5 obstructed at the
       straps only
   * - ``gansu_rdc_ss_100C_1v60.lib``, ``gansu_rdc_tt_025C_1v80.lib``,
       ``gansu_rdc_ff_n40C_1v95.lib``
     - timing model at each corner, with the block's SPEF of that corner
   * - ``gansu_rdc.v``
     - logical netlist, without taps, fill and decap cells
   * - ``gansu_rdc_lvs.v``
     - LVS netlist, every cell with its supply connections
   * - ``spef/ss_100C_1v60.spef`` and the other two corners
     - the block's parasitics, as the sign-off extracted them
   * - ``gansu_rdc_func.sdc``, ``gansu_rdc_shift.sdc``
     - integration SDC of each mode

The timing models leave out the following, and the chip must allow for it:

* They are written in functional mode only. Shift is timed with the
  integration SDC of the shift mode on the netlist and SPEF.
* The model writer drops the crossing exceptions given with ``-through`` or
  ``-to``. The crossings lie inside the block and were signed off there.
* The constraints' derates (5% on cells and nets, 10% on the macros) are
  already in the model's delays, so the chip must not derate the block's arcs
  again.
* The models carry no power data. The block's power is given under Supplies.
* The early times of each arc stand in a timing group of their own, marked
  with an ``sdf_cond``, beside the group with the late times. The chip's timer
  must read both groups to check hold against the block.

The integration SDC gives every port budget as a plain number from the clock
edge at the block's port, in place of the mean arrival at the registers that
the project's constraints count from. Max delays take the reference
register's arrival at ss and min delays at ff. Its output budgets are up to
0.25 ns tighter than the project SDC's, because the clock path that a
launching register shares with the reference register is no longer credited.
For example, the ADC inputs of run 08 get 8.497 ns max and 1.032 ns min from
the edge at the ``clk_smp`` pin, which are the 5.4 ns and 0.0 ns of the
project's constraints plus the reference register's derated arrival at ss and
at ff.

The fast grade's views are built by ``make fast-views`` into
``build/gansu_rdc_fast/views``, from the grade's layout in
``build/gansu_rdc_fast``. They have the same file names as release 1.0's, and
the folder tells the grades apart. The macro and the libraries inside the
models keep release 1.0's names (``gansu_rdc``, ``gansu_rdc_ss_100C_1v60`` and
so on), so that the chip can take either grade in the same slot, but it must
not load the models of both grades in one run. The functional SDC and the
timing models are made from the grade's constraints with ``clk_smp`` at
9.558 ns, and the shift SDC from release 1.0's shift constraints. The block
check also compares the grade's abstract with release 1.0's: the size and
every pin, supplies included, must match in layer and shape, while antenna
areas may differ. The grade's views of run 10 passed every check, with the
figures below.

.. list-table:: Block check of the fast grade's views
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Ports timed
     - Worst slack
     - Least ``clk_smp`` period
   * - ss_100C_1v60
     - 108 of 108
     - 0.801 ns setup
     - 8.38 ns
   * - tt_025C_1v80
     - 108 of 108
     - 1.005 ns setup
     - 4.55 ns
   * - ff_n40C_1v95
     - 108 of 108
     - 0.946 ns setup, 0.121 ns hold
     - 3.13 ns


Resets
======

Each domain has its own active-low reset pin. A reset is asserted
asynchronously, must last at least 200 ns, and ends at the second rising edge
of its domain's clock after the pin rises, so that clock must run for the
release. Any reset may be asserted alone, and no order is required among
them. The full rules, with the first access after each reset, are in the
interface description, Resets.

At power-up the chip holds all three pins low together and may release them
in any order. The block then runs on its register reset values, with reading
enabled, and needs no ring write to start. A ring write to an smp or sys
register is accepted only once the ring has seen that domain's reset end,
which is the second ``clk_ring`` edge after the domain's pin rises and can be
later than the domain's own release. A write before that is dropped and
flagged in ``RING_STATUS`` (bit 1 for smp, bit 4 for sys).

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Effect
   * - ``rst_smp_n``
     - The channel returns to its reset state and the track being recorded
       is lost. The reader finishes the block at the port with ``sb_erasure``
       set and zero data, then abandons its track. The servo outputs are 0
       until the first event after the reset, and the smp registers return
       to their reset values.
   * - ``rst_sys_n``
     - ``sb_valid`` and every stream output drop to 0 at once, and the track
       being read is abandoned. ``SYS_CONTROL`` returns to 0x01. The channel,
       the buffer write side and the servo run on.
   * - ``rst_ring_n``
     - The ring outputs are 0, and the node forwards nothing until it has
       seen ``ring_in_frame`` low. ``RING_STATUS`` and the control registers
       return to their reset values, and the channel continues with those.
       The stream, the servo and the buffer are not affected.


Scan
====

The block has eight scan chains that never mix clocks. ``scan_in[n]`` and
``scan_out[n]`` belong to chain n, and all scan ports are on the south edge.
The macros are not in the chains, and their contents are undefined after
shifting.

.. list-table:: Scan chains (runs 08 and 09)
   :header-rows: 1
   :widths: 20 30 25 25

   * - Chain
     - Clock
     - Flops, release 1.0
     - Flops, release 1.1
   * - 0 to 5
     - ``clk_smp``
     - 481, 482, 481, 482, 481, 482
     - unchanged
   * - 6
     - ``clk_sys``
     - 610
     - 634
   * - 7
     - ``clk_ring``
     - 146
     - 154

The chains hold 3,645 flops in release 1.0 and 3,677 in release 1.1. The
longest, chain 6, takes 610 shift cycles (24.4 us at the 25 MHz shift clock)
in release 1.0 and 634 (25.4 us) in release 1.1. The lengths are those that
the scan shift check traced from each release's final netlist, and it shifted
a pattern through every chain of both.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Conditions
   * - func
     - 0
     - 0
     - functional clocks, the chip ties or drives both pins low
   * - shift
     - 1
     - 1
     - all three clocks at 40 ns, every clock gate forced open, the reset
       synchronizers bypassed, the three reset pins held high

Capture uses the functional clocks with ``scan_en`` low, as the specification
gives under Modes. With ``test_mode`` low as well, capture is the functional
mode and is timed as such. Capture with ``test_mode`` high was not timed.

In shift, ``test_mode`` takes each reset pin straight to its flops, which is
why the pins must stay high for the chains to keep their data. ``scan_en`` has
its own buffer tree inside the block.


IR drop
=======

The sign-off IR analysis is static, at 1.8 V with the workload's power at
tt_025C_1v80, fed at all 124 strap ends of each net.

.. list-table:: Static IR drop (run 08)
   :header-rows: 1
   :widths: 14 18 18 50

   * - Rail
     - Worst drop
     - Of 1.8 V
     - Place
   * - ``VSS``
     - 11.6 mV
     - 0.65%
     - macro ``g_bank[1]``, near (1,656, 1,347) um
   * - ``VDD``
     - 11.2 mV
     - 0.62%
     - macro ``g_bank[1]``, near (1,656, 1,347) um

The specification's limit is 3% per rail, and it is judged from the strap
ends inward. In the chip the drop of the chip's grid up to the strap ends adds
to the block's. If the chip holds the whole path from its supply pads to any
cell at 3%, its own grid may drop at most 3% - 0.65% = 2.35% (about 42 mV at
1.8 V) up to the block's strap ends (run 08).


SRAM timing model
=================

The kit gives the SRAM macro a typical view only (tt, 1.8 V, 25 C). At ss and
ff the macro's access time, the setup and hold at its pins and its clock pin
checks are the typical values with a 10% derate each way, so every path into
or out of a macro at those corners is an estimate. This covers the half-cycle
read from ``dout1`` to the capture registers on ``clk_sys`` and the writes on
``clk_smp``, and the block's timing models inherit these estimates. The
macro's power, and so its share of the IR drop, is an estimate as well.

The view limits the slew at the address and mask pins to 0.04 ns, which no
cell can drive. The flow repairs every SRAM input to 0.5 ns instead, the
view's default limit, and the worst SRAM input slew is 0.34 ns at ss
(``addr1[4]`` of ``g_bank[7]``, run 08, from the sign-off's slew report). The
constraints cannot set a limit on a pin, so the sign-off holds these pins to
the design's limit of 1.0 ns.


Not checked
===========

* Metal density. The GDS has filler cells but no metal fill, and the sign-off
  DRC ran without the kit's density rules, which apply after fill. The chip's
  fill and density check must cover the block, and fill inside its outline
  must keep clear of the block's metal on met1 to met4.
* The inside of the SRAM macros, which DRC and LVS take as the kit's black
  boxes.
* Antenna rules on chip nets into the block. The abstract gives the gate area
  of every input and the diffusion area of every output, so the chip's own
  antenna check can cover them. Inside the block the sign-off antenna check
  skipped the SRAM inputs, whose kit LEF gives no gate area.
* Chip-level timing with the chip's parasitics over the block and the real
  clock balance at each interface.
* Dynamic IR drop, electromigration, crosstalk, and power at ss and ff.
* Capture with ``test_mode`` high, test generation and fault coverage. Only
  the shift through every chain was simulated, and equivalence was checked
  with ``scan_en`` and ``test_mode`` low and the scan outputs left out.
* In the sign-off's comparison of the routed netlist with the RTL, 504 of
  11,516 compare points (equalizer sums) rest on 20,000 random cycles rather
  than a proof. The project's own equivalence check proved the whole routed
  netlist equal to the RTL under the same conditions (run 08).
* The sign-off crossing check judges structure only, not Gray coding, pulse
  widths or data stability, and it does not see the crossing inside each
  macro, whose two ports run on unrelated clocks. The testbench's assertions
  check the Gray steps and the held words in simulation.
