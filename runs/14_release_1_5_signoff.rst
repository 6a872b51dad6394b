Run 14: release 1.5, clean-checkout sign-off of all six configurations, views and release run
==============================================================================================

Run 13's clean checkout failed release 1.4's sign-off on a GDS streamed before its SRAM
LEF copy existed (run 13's record, 13e). Run 14 repeats ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on a fresh clone of ``ca32e5b``, which holds the
stream fix (``d009164``), with an empty build folder, then builds the hand-off views of
releases 1.0, 1.3, 1.4 and 1.5 on that build and runs the release run of the sign-off
command on release 1.5's configuration. Nothing in the design, the flow or the
constraints changed between runs 13 and 14 but the stream rule.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on the fresh clone took
17,096 s (285 minutes; views were built beside it from the point that each release's
layout was done) and ended ``73 passed, 0 failed``. The sign-off command gave SIGNOFF
PASS on all six configurations, and every own check of every release passed, the
failing runs among them failing as they must. The sign-off command took 31 to 39
minutes a configuration, the longest step; release 1.5's ECO stage took 877 s. The
records that it wrote equal those in ``runs/signoff.csv`` byte for byte, so the file did
not change.

The final DEFs are those of run 13 byte for byte (sha256 prefixes)::

   release 1.0   gansu_rdc        85c4e2b4061afb98
   release 1.1   gansu_rdc_eco1   8dd3ef08ccc95ec9
   release 1.2   gansu_rdc_fast   d88c2226a9019421
   release 1.3   gansu_rdc_lp     8bba27f5ee1c9003
   release 1.4   gansu_rdc_eco2   0847ff191292b110
   release 1.5   gansu_rdc_eco3   15fa8b1290d0957e

Release 1.4's configuration now passes DRC and LVS on the GDS streamed after its kit
copy of the SRAM LEF, with the figures of run 12::

   PASS  lvs          10 of 10 items passed, 1140 s
   figures: synth_cells=25898 ... power_mw=58.388 period_ns=11.947 setup_slack_ns=1.5772
     hold_slack_ns=0.16429
   SIGNOFF PASS gansu_rdc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.5's configuration, in brief. The clone had the locked files beside it in
this run, so the lock was compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 292 s
   PASS  bench        16 of 16 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  lvs          10 of 10 items passed, 1121 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: synth_cells=26031 ... power_mw=58.819 period_ns=11.947 setup_slack_ns=1.311
     hold_slack_ns=0.13267
   SIGNOFF PASS gansu_rdc_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Its crossing check, on the patched copy's synthesis and on release 1.4's::

   RDC PASS build/gansu_rdc_eco3/synth.v: 0 crossings, 0 faults, 7 listed rows, 26 rows retimed at 43 flops, 3720 registers
   TABLE MATCH: table rows found 9 of 9 (42 of 42 lines), 25 further rows, 0 unexplained
   RDC FAIL build/gansu_rdc_eco2/synth.v: 65 crossings, 0 faults, 7 listed rows, 0 rows retimed at 0 flops, 3677 registers
   RDC FAIL build/rdc_check/bad/moved_reset.v: 10 crossings, 1 faults, 7 listed rows, 24 rows retimed at 42 flops, 3720 registers

The ECO stage routed 300 changed nets and then 2 more after repair, with 30,519 and
30,814 nets held as special wiring. The router's check found 0 markers by changed nets
and 0 antenna violations. It also found 1,861 and 2,036 markers among held wires only,
which come from the held wires' conversion to special wiring in the router's run;
the spliced DEF gets the full check in the finish stage, and the sign-off DRC passes on
the GDS.

Hand-off views
--------------

On the same build, ``make views``, ``make lp-views``, ``make eco2-views`` and ``make
eco3-views`` built each release's abstract, timing models (one corner a run), netlists,
parasitics and integration SDCs and read each one back; each ended ``PASS views``.
Release 1.5's block check places its abstract in a wrapper and times it with its
models::

   PASS reference pins         115 pins against 115 in build/gansu_rdc_eco2/views/gansu_rdc.lef; changed: none; missing: none; extra: none
   PASS arcs ss_100C_1v60      108 of 108 ports timed through the block, worst setup 1.003 ns; untimed: none
   PASS arcs tt_025C_1v80      108 of 108 ports timed through the block, worst setup 2.487 ns; untimed: none
   PASS arcs ff_n40C_1v95      108 of 108 ports timed through the block, worst setup 2.764 ns, worst hold 0.127 ns; untimed: none
   PASS views in build/gansu_rdc_eco3/views

Release 1.5's abstract equals release 1.4's byte for byte (sha256 prefix
``7843d5b3de375f81`` for both). ``make eco3-views-bad`` failed each check on its broken
view, as it must: a pin dropped from the abstract, ``clk_smp`` at half its period, a
port that the block lacks in the SDC and a pin moved by one met3 track against release
1.4's abstract.

Release run
-----------

``signoff run signoff/gansu_rdc_eco3.toml --release -j 8`` on the same build, with the
locked files beside the clone and the record rows of the run above in
``runs/signoff.csv``, gave SIGNOFF PASS with the lock compared and the record matched, in
about 40 minutes beside the CI run below::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 2305 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=26031 ... power_mw=58.819 period_ns=11.947 setup_slack_ns=1.311
     hold_slack_ns=0.13267
   SIGNOFF PASS gansu_rdc_eco3: 31 passed; not applicable: rebuilt, levels, faults

CI
--

``make ci`` on a clean clone of ``ca32e5b`` with an empty home folder passed 45 steps
with none failed, both lanes in 1,124 s; it ran beside the release run, whereas run
13's 542 s had the machine to itself. Nothing moved out of it.

Open
----

Run 14 closes run 13's two open items (release 1.4's clean-checkout sign-off and release
1.5's views). The rest of run 13's list stands: releases 1.0 to 1.4 and the 1.1 and 1.2
lines keep the crossings, the reset bench runs at zero delay, a write-gate enable
without ``ack_arrival_retimed`` is not caught by it, five of its checks were never seen
failing, and release 1.5's equivalence check holds from reset only.
