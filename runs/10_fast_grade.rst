Run 10: release 1.2, the fast grade
===================================

Release 1.2 is release 1.1's function with ``clk_smp`` at 9.558 ns (104.625 MHz),
synthesized, placed, clocked and routed anew on release 1.0's footprint. The
grade's copy of the sources is release 1.1's patched copy with the patches of
``fast/patches/`` applied after it, ``make fast`` runs the release flow on it
in ``build/gansu_rdc_fast``, and ``signoff/gansu_rdc_fast.toml`` signs it off
with the same limits, a ``[frozen]`` table on release 1.0's final DEF and the
goals ``period_ns`` at most 9.558 and ``setup_slack_ns`` at least 0.

The layouts 10a to 10c below were built in the working tree on the way. The
figures of the signed-off grade are from run 10 itself, ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit ``0049eb6`` with an empty build
folder, which built and signed off releases 1.0 and 1.1 as well.

Before the grade
----------------

Release 1.0's routed layout, timed at 9.558 ns with its own ss_100C_1v60
extraction and the grade's constraints, misses in every unit of the front end
and the bit-rate region. The plan's estimate was -0.47 ns. Its placement with
ideal clocks misses by up to 1.76 ns, so the shorter period needs a new
netlist and not only repair.

=====================  ====================  ====================  ====================
Worst setup, clk_smp   Release 1.0 placed    Release 1.0 routed    Grade placed (10a)
=====================  ====================  ====================  ====================
``u_timing_loop``      -1.763 ns             -0.433 ns             -0.328 ns (6 ends)
``u_equalizer``        -1.478 ns             -0.434 ns             +0.241 ns
``u_interpolator``     -1.320 ns             -0.347 ns             +0.079 ns
``u_gain``             -1.029 ns             -0.120 ns             +0.335 ns
``u_pilot``            -0.953 ns             -0.096 ns             +0.663 ns
``u_lms``              -0.834 ns             -0.292 ns             +0.736 ns
servo outputs          -0.367 ns             -0.093 ns             +0.052 ns
buffer-write enable    --                    +0.081 ns             --
=====================  ====================  ====================  ====================

Placed figures use ideal clocks and placement estimates, routed ones the
propagated tree and the extraction. The grade's synthesis reads the grade's
constraints, and at 9.558 ns it maps the adders and multiplies of the
equalizer, interpolator and loop for delay. The cell area grows by 2.4%
(237,634 against 232,016 um2 for release 1.1) and the start utilization from
46.08 to 46.22%.

Layouts on the way
------------------

10a. The first grade layout (commit ``36a31b4``). At placement only one class
missed: ``adc_gap`` into ``u_timing_loop.acquire_count``, whose increment is
enabled by ``strobe_next & front_enable_next``, so the input's 5.4 ns budget
ran into an 11-bit carry chain::

   adc_gap (in)                          5.429
   _24166_/X (sky130_fd_sc_hd__and3_1)   6.583
   ...
   _24170_/X (sky130_fd_sc_hd__and4_4)   8.048
   acquire_count[9]/D                    8.837   required 8.509   -0.328

Repair behind the clock tree restructured it (+0.615 ns after the tree) and
the routed layout closed at +0.784 ns in the flow's report, so no RTL change
was made. The buffer-write enable had 1.450 ns at ss. The partial sign-off
run (``--only`` the timing, frozen and goal checks) then failed
``electrical``::

   fail slew/func/ss_100C_1v60: 7 pins over; worst _24046_/S 1.067 ns (at most 1),
     _23889_/B2 1.064 ns (at most 1)

The seven pins are the reset-bypass muxes on the ``test_mode`` net, driven by
one ``inv_8`` at the south pin over about 1,900 um. The post-route repair had
reported no slew miss, because the router's timer leaves a net under case
analysis out of its slew count. The repair stage now counts slew with
``scan_en`` and ``test_mode`` free, as sign-off does, and repairs with them
free: 30 cells, and the seven pins pass. Release 1.0 has no such miss, and its
final DEF rebuilt byte for byte with the change.

The same run gave hold +0.093 ns at ff, on the ADC input ``adc_data[0]`` into
``u_gain.adc_reg[0]``, under the grade's aim of 0.1 ns. The grade's settings
now repair hold to 0.15 ns on estimates and to 0.12 ns on the routed design.

10b. The testbench at 9.558 ns (``--only design,bench``) failed one run::

   fail run/test=stalls: BENCH FAIL, after: MISMATCH stream at 396082.7 ns:
     no block of a streamed track was dropped for an overrun
   stalls: 0 blocks dropped in streamed tracks, 1 tracks lost
   stalls: first read ended -13067 ns before the second track's end

The stalls case has tracks of four blocks, sized for 11.947 ns. A read of
4,092 words takes about 76 us on ``clk_sys`` at either grade, while the case's
schedule shrinks with ``clk_smp``, so at 9.558 ns the second track ended 13 us
before the first read and was lost whole. The design did what the
specification says, and the run failed its own set-up requirement. The
testbench is locked, so the grade's second patch gives the stalls case tracks
of six blocks. The second track then ends 15.6 us after the first read at
9.558 ns (38.4 us at 11.947 ns), and the run passes at both periods. Releases
1.0 and 1.1 keep the four-block case, and the four-block case still fails at
9.558 ns.

10c. The layout with both fixes (commit ``e1e5eb1``) passed a whole sign-off
run in the working tree, every check but ``record``, which needs the grade's
first row in ``runs/signoff.csv``.

Bounds as sign-off read them
----------------------------

The crossing bound into ``clk_smp`` and the reset-pin bound come from one
variable in the grade's constraints, with the clock. Sign-off's effective
constraints at ss_100C_1v60::

   create_clock -name clk_smp -period 9.558000 [get_ports {clk_smp}]
   set_max_delay -ignore_clock_latency -from [list [get_clocks {clk_ring}] [get_clocks {clk_sys}]]
       -to [get_clocks {clk_smp}] 9.558000
   set_max_delay -ignore_clock_latency -from [list [get_ports {rst_ring_n}] [get_ports {rst_smp_n}]
       [get_ports {rst_sys_n}]] 9.558000

The bounds into ``clk_sys`` (18.518 ns) and ``clk_ring`` (50 ns) are release
1.0's.

Results
-------

========================================  ==============  ====================  ====================
Target                                    Limit or aim    Release 1.1 (run 09)  Grade (run 10)
========================================  ==============  ====================  ====================
``clk_smp`` period                        9.558 ns goal   11.947 ns             9.558 ns
Setup at ss_100C_1v60                     >= 0            +1.915 ns             +1.043 ns
Hold at ff_n40C_1v95                      >= 0, aim 0.1   +0.083 ns             +0.118 ns
``clk_smp`` insertion, ss                 <= 3.5 ns       3.048 ns              3.101 ns
``clk_smp`` skew, ss                      <= 0.6 ns       0.203 ns              0.287 ns
``clk_smp`` region means, ss              within 0.3 ns   0.145 ns              0.138 ns
``clk_sys`` insertion, ss                 <= 3.0 ns       2.865 ns              2.848 ns
``clk_sys`` skew, ss                      <= 0.5 ns       0.215 ns              0.235 ns
Clock pin slew, tt                        <= 150 ps, 135  140.5 ps              131.3 ps
Enable slack, bit-rate gate, ss           >= 0, aim 0.3   7.626 ns              5.713 ns
Enable slack, front-end gate, ss          >= 0, aim 0.3   7.803 ns              4.904 ns
Enable slack, buffer-write gate, ss       >= 0, aim 0.3   2.447 ns              1.399 ns
``clk_smp`` flops behind the gates        >= 75%          86.2%                 86.2%
Timing loop latency                       <= 12 cycles    10                    10
Pilot window to tracking error            <= 8, constant  6                     6
Throughput (``cycles_per_block``)         <= 1,500        1,500                 1,500
Static IR drop                            <= 3%           0.65%                 0.66% (11.9 mV)
Power, workload                           --              72.8 mW               79.6 mW
Synthesized cells                         --              25,501                26,791
Global route, edges over adjusted cap.    --              41 (ECO route)        6, all with free tracks
========================================  ==============  ====================  ====================

Setup and hold are sign-off's, on its own extraction. The flow's final report
reads +0.923 ns for ``clk_smp`` at ss on the same SPEF; sign-off times the
ADC input against a mean-arrival register that it picks itself, which leaves
the ``acquire_count`` path 0.12 ns more. The clock figures are the clock
report's. The buffer-write enable is launched by ``u_window.window_open``: the
gate sees the edge at 0.492 ns and its leaves at 2.907 ns on average, so the
enable keeps 1.399 ns without the change to the RTL that the plan held in
reserve. Synthesis at 9.558 ns builds the OR of requests with fewer levels
than at 11.947 ns, where release 1.1's worst enable path ran from
``track_pending`` through four inverters of its 186-load net and six gates.

The loop and pilot latencies are unchanged in cycles, since the grade has no
RTL patch, and their unit benches ran on the grade's copy of the RTL. No
stage was added inside the timing loop, so the drift run was not repeated.

.. image:: ../doc/fast_layout.png
   :alt: Routed layout of the fast grade

Sign-off and checks
-------------------

``make signoff SIGNOFF_ARGS=--record`` took 83 minutes and ended ``21 passed,
0 failed``. Releases 1.0 and 1.1 gave SIGNOFF PASS with the figures of runs 08
and 09, and their final DEFs were the same byte for byte as before the grade's
changes to the flow. The grade's configuration, in brief::

   signoff 1.6d: gansu_rdc_fast (block, sky130hd)
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        45 of 45 items passed, 117 s
   PASS  clocks       22 of 22 items passed, 219 s
   PASS  frozen       6 of 6 items passed, 232 s
   PASS  power        5 of 5 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  lvs          10 of 10 items passed, 815 s
   PASS  rtl          7 of 7 items passed, 1032 s
           note: not a full proof: 476 of 11559 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=26791 power_mw=79.58 period_ns=9.558 setup_slack_ns=1.0434
     hold_slack_ns=0.11842
   SIGNOFF PASS gansu_rdc_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The other checks (design, size, structure, parasitics, corners, equiv,
placement, antenna, bench, constrained, exceptions, sdc, grid, macros,
routing, coverage, gatesim) passed as well. The clone had no locked copy of
the limits beside it, so the lock check was not applicable there. The grade's
own checks on its final layout all passed:

* the floorplan check against release 1.0's final DEF, every macro at release
  1.0's origin and orientation and all 115 pins equal (61 passed, 0 failed)
* the clock report, with the figures above
* the scan shift: chains 0 to 5 of 481 or 482 flops on ``clk_smp``, chain 6 of
  634 on ``clk_sys`` and chain 7 of 154 on ``clk_ring``, 128 bits returned
  from each
* the four-state check of the grade's RTL, no output unknown after reset
* equivalence of the final netlist with the grade's RTL, proved
* the latency benches on the grade's RTL: the loop at most 10 cycles over
  strobe spacings 1 to 3, and the pilot 6 cycles over 8 windows

Release run and views
---------------------

On the same build, ``signoff run signoff/gansu_rdc_fast.toml --release`` from
the working tree, with the locked files beside it and run 10's rows in
``runs/signoff.csv``, took 26 minutes and gave SIGNOFF PASS with nothing open
and every figure equal to the sign-off run's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 288 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gansu_rdc_fast: 31 passed; not applicable: rebuilt, levels, faults

``make fast-views`` then built the grade's hand-off views on that build and
read each one back, without running a layout stage again. The abstract's 115
pins and its outline equal release 1.0's, and the timing models time 108 of
108 ports at each corner::

   PASS reference pins         115 pins against 115 in build/gansu_rdc/views/gansu_rdc.lef; changed: none
   PASS arcs ss_100C_1v60      108 of 108 ports timed through the block, worst setup 0.801 ns
   PASS period ss_100C_1v60    clk_smp 9.558 ns (least 8.38), clk_sys 18.518 ns (least 13.50), ...
   PASS arcs ff_n40C_1v95      108 of 108 ports timed through the block, worst setup 0.946 ns,
     worst hold 0.121 ns

The grade's clock report document, ``make fast-clock-doc``, was written from
the same build.

``make ci`` on a clean clone of ``0049eb6`` with an empty ``HOME`` and 4
threads, beside the sign-off run, took 18 minutes and ended ``20 passed, 0
failed``. The grade's steps took 151 s of it.

Not checked, or estimated
-------------------------

* The SRAM has a typical view only, so macro access, setup and hold at ss and
  ff, and the macros' power, are estimates.
* Metal density was not checked by the sign-off DRC, and the SRAM macros are
  black boxes to DRC and LVS.
* 476 of 11,559 compare points of the RTL check rest on random cycles (the
  equalizer's sums).
* Four mutants of the sign-off's draw survive (3, 18, 19 and 21), the same as
  on release 1.1, which its answers cover (run 09).
* The four-block stalls case of releases 1.0 and 1.1 fails at 9.558 ns for
  the reason given under 10b. It is not run on the grade.
