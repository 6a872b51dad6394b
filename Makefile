SHELL := /bin/bash
# A check piped into tee or grep must still fail its recipe.
.SHELLFLAGS := -o pipefail -c
DESIGN := gansu_rdc
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS ?= 8
.DEFAULT_GOAL := all

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

FUNC_SDC := constraints/$(DESIGN)_func.sdc

# RTL_STUBS names a folder of stand-ins for units that are not written yet; a file in
# rtl/ always wins over a stand-in of the same name.
RTL_STUBS ?=
RTL := $(wildcard rtl/*.sv)
ifneq ($(RTL_STUBS),)
RTL += $(filter-out $(addprefix $(RTL_STUBS)/,$(notdir $(RTL))),$(wildcard $(RTL_STUBS)/*.sv))
endif

include tools/flow.mk
include tools/checks.mk
include tools/equivalence.mk
include tests/tests.mk
include scripts/doc.mk
include scripts/power.mk
include tests/drift/drift.mk
include tests/repairs/deframer_loss.mk
include tests/repairs/acquire_reset.mk
include tests/repairs/acquire_level.mk
include tests/repairs/acquire_gap.mk
include tests/repairs/acquire_fill.mk
include tests/repairs/acquire_speed.mk
include tests/repairs/acquire_lock.mk
include tests/repairs/gain_restore.mk

TIME := /usr/bin/time -f '%e s, %M KB'

.PHONY: all ci ci-bench ci-layout signoff synth floorplan power global_place place cts route route-eco finish gds final correlation check-floorplan check-floorplan-bad check-floorplan-bad-die picture runtime clean FORCE
all: place check-floorplan picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
power: $(BUILD)/power.def
global_place: $(BUILD)/global_place.def
place: $(BUILD)/place.def
cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
route-eco: $(BUILD)/eco.def
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: gds $(REPORTS)/final_timing.rpt $(REPORTS)/final.png
	$(MAKE) --no-print-directory clock-report

# RUN-TIME KIT COPIES
# The SRAM Liberty with the view's default limit of 0.5 ns on every input pin, in place
# of the 0.04 ns on address and mask that no cell meets, so that repair buffers every
# SRAM input to 0.5 ns. Its LEF with an antenna gate
# area on every input, so that antenna repair protects the macro pins.
$(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib: $(MACRO_DIR)/lib/$(MACRO)_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	awk '/max_transition *: *0\.04 *;/ { next } { print } /direction *: *input *;/ { print "        max_transition : 0.5 ;" }' $< > $@

$(BUILD)/kit/$(MACRO).lef: $(MACRO_DIR)/lef/$(MACRO).lef Makefile
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

KIT := $(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib $(BUILD)/kit/$(MACRO).lef

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes, whatever the
# files' times say.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; \
	  { sha256sum $(sort $(1)) > $$new && echo '$(2)' >> $$new; } || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run a stage, keep its log, and note its run time and peak memory. A constraint that
# matches nothing stops the flow.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): running"
	@$(TIME) -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 || (tail -40 $(LOGS)/$(1).log; exit 1)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(LOGS)/$(1).log; then exit 1; fi
	@echo "$(1): $$(cat $(LOGS)/$(1).time)"
endef

# SYNTHESIS
$(STAMPS)/synth: $(KIT) FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(KIT) tools/synthesis.tcl tools/flow.mk,$(SYNTHESIS))

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call run,synth,$(SYNTHESIS))
	@$(LAYOUT) flow/cell_report.tcl > $(LOGS)/cell_report.log 2>&1 || (tail -20 $(LOGS)/cell_report.log; exit 1)

# FLOORPLAN: outline, macros, rows, taps and pins
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(GRADE_SETTINGS) $(PIN_REFERENCE)
$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FUNC_SDC) $(KIT) $(FLOORPLAN_SCRIPTS),$(LAYOUT))

$(BUILD)/floorplan.def: $(STAMPS)/floorplan
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)

# POWER GRID
$(STAMPS)/power: $(BUILD)/floorplan.def FORCE
	$(call stamp,$(BUILD)/floorplan.def $(KIT) flow/settings.tcl $(GRADE_SETTINGS) flow/libraries.tcl flow/power.tcl,$(LAYOUT))

$(BUILD)/power.def: $(STAMPS)/power
	$(call run,power,$(LAYOUT) flow/power.tcl)

# SCAN SWAP AND GLOBAL PLACEMENT
$(STAMPS)/global_place: $(BUILD)/power.def FORCE
	$(call stamp,$(BUILD)/power.def $(FUNC_SDC) $(KIT) flow/settings.tcl $(GRADE_SETTINGS) flow/libraries.tcl flow/scan_swap.tcl flow/spares.tcl flow/place_global.tcl,$(LAYOUT))

$(BUILD)/global_place.def: $(STAMPS)/global_place
	$(call run,global_place,$(LAYOUT) flow/place_global.tcl)

# SCAN STITCH, CLOCK TAP POINT, REPAIR AND DETAILED PLACEMENT
PLACE_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/libraries.tcl flow/padding.tcl flow/scan_stitch.tcl flow/clock_tap.tcl flow/place.tcl flow/timing_report.tcl
$(STAMPS)/place: $(BUILD)/global_place.def FORCE
	$(call stamp,$(BUILD)/global_place.def $(FUNC_SDC) $(KIT) $(PLACE_SCRIPTS),$(LAYOUT))

$(BUILD)/place.def: $(STAMPS)/place
	$(call run,place,$(LAYOUT) flow/place.tcl)
	@sed -n '1,12p' $(REPORTS)/place_timing.rpt

# CLOCK TREE AND REPAIR AT BOTH CORNERS
CTS_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/padding.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts.tcl flow/corner_report.tcl
$(STAMPS)/cts: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.def $(FUNC_SDC) $(KIT) $(CTS_SCRIPTS),$(LAYOUT))

$(BUILD)/cts.def: $(STAMPS)/cts
	$(call run,cts,$(LAYOUT) flow/cts.tcl)
	@sed -n '1,16p' $(REPORTS)/cts_timing.rpt

# GLOBAL AND DETAILED ROUTE
ROUTE_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/padding.tcl flow/route.tcl flow/corner_report.tcl
$(STAMPS)/route: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.def $(FUNC_SDC) $(KIT) $(ROUTE_SCRIPTS),$(LAYOUT))

$(BUILD)/route.def: $(STAMPS)/route
	$(call run,route,$(LAYOUT) flow/route.tcl)
	@grep -E '^detailed route' $(LOGS)/route.log

# PARASITICS
# Every corner is extracted from a DEF in a run of its own, the three side by side, as
# sign-off extracts. EXTRACTION is set in tools/flow.mk.
EXTRACT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
define extract
	@mkdir -p $(LOGS) $(2)
	@echo "$(3): extracting $(EXTRACT_CORNERS)"
	@pids=""; for corner in $(EXTRACT_CORNERS); do \
	  $(TIME) -o $(LOGS)/$(3)_$$corner.time env EXTRACT_DEF=$(1) EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(2)/$$corner.spef \
	    $(EXTRACTION) flow/extract.tcl > $(LOGS)/$(3)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(3)_*.log; exit 1; fi
	@echo "$(3): $$(cat $(LOGS)/$(3)_ss_100C_1v60.time) for the slow corner"
endef

$(BUILD)/route_spef/done: $(BUILD)/route.def flow/extract.tcl flow/settings.tcl $(GRADE_SETTINGS)
	$(call extract,$(BUILD)/route.def,$(BUILD)/route_spef,extract_route)
	@touch $@

# ECO ON THE ROUTED DESIGN
# Repair with the sign-off extraction. It changes nothing when nothing is left.
ECO_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/padding.tcl flow/eco_state.tcl flow/eco.tcl flow/corner_report.tcl
$(STAMPS)/eco: $(BUILD)/route_spef/done FORCE
	$(call stamp,$(BUILD)/route.def $(addprefix $(BUILD)/route_spef/,$(addsuffix .spef,$(EXTRACT_CORNERS))) $(FUNC_SDC) $(KIT) $(ECO_SCRIPTS),$(LAYOUT))

$(BUILD)/eco.def: $(STAMPS)/eco
	$(call run,eco,$(LAYOUT) flow/eco.tcl)

# FILL AND NETLIST
FINISH_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/finish.tcl
$(STAMPS)/finish: $(BUILD)/eco.def FORCE
	$(call stamp,$(BUILD)/eco.def $(FUNC_SDC) $(KIT) $(FINISH_SCRIPTS),$(LAYOUT))

$(BUILD)/final.def: $(STAMPS)/finish
	$(call run,finish,$(LAYOUT) flow/finish.tcl)

# FINAL PARASITICS AND TIMING
# The clock report and the hand-off views read these SPEF files.
$(BUILD)/spef/done: $(BUILD)/final.def flow/extract.tcl flow/settings.tcl $(GRADE_SETTINGS)
	$(call extract,$(BUILD)/final.def,$(BUILD)/spef,extract_final)
	@touch $@

$(REPORTS)/final_timing.rpt: $(BUILD)/spef/done flow/final_report.tcl flow/eco_state.tcl flow/corner_report.tcl
	$(call run,final_report,$(LAYOUT) flow/final_report.tcl)
	@sed -n '1,16p' $(REPORTS)/final_timing.rpt
	@cat $(REPORTS)/eco.rpt

# CORRELATION
# The final design's timing with the SPEF files in CORRELATION_SPEF_DIR, by default the
# sign-off command's, to set beside the flow's own report.
CORRELATION_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
CORRELATION_NAME ?= correlation
correlation: $(BUILD)/final.def
	$(call run,$(CORRELATION_NAME),env CORRELATION_SPEF_DIR=$(CORRELATION_SPEF_DIR) CORRELATION_NAME=$(CORRELATION_NAME) $(LAYOUT) flow/correlation.tcl)
	@sed -n '1,16p' $(REPORTS)/$(CORRELATION_NAME)_timing.rpt

# NETLISTS WRITTEN BY THE PLACEMENT AND FINISH STAGES
$(BUILD)/place.v: $(BUILD)/place.def ;
$(BUILD)/final.v: $(BUILD)/final.def ;

# GDS
# The kit's cell layouts and the SRAM's are merged into the routed DEF.
KLAYOUT_TECH := $(PLATFORM)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(MACRO_DIR)/gds/$(MACRO).gds
# The SRAM's LEF is a prerequisite: without it the stream draws a dummy macro at the wrong
# origin, and a stream that reports a missing macro fails.
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py $(BUILD)/kit/$(MACRO).lef
	$(call run,gds,env KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(BUILD)/kit/$(MACRO).lef)" CELL_GDS="$(CELL_GDS)" $(STREAM) flow/stream.py)
	@if grep -q 'Macro not found in LEF' $(LOGS)/gds.log; then \
	  grep 'Macro not found in LEF' $(LOGS)/gds.log | head -3; rm -f $@; echo "FAIL gds: a macro is missing from the LEF files"; exit 1; fi

# CHECKS AND PICTURES
check-floorplan: $(BUILD)/place.def
	$(VIEWER) scripts/check_floorplan.tcl

# The check must fail on a layout with one macro turned the wrong way.
check-floorplan-bad: $(BUILD)/place.def
	@sed 's/^\(    - g_bank\\\[5\\\]\.u_sram\.u_macro .*\) FE + HALO/\1 W + HALO/' $(BUILD)/place.def > $(BUILD)/place_bad.def
	@if cmp -s $(BUILD)/place.def $(BUILD)/place_bad.def; then echo "bad layout not made"; exit 1; fi
	@if CHECK_DEF=$(BUILD)/place_bad.def $(VIEWER) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan passed a macro turned the wrong way"; exit 1; \
	else echo "check-floorplan failed on the bad layout, as it must"; fi

# The check must also fail on a die other than the frozen one.
check-floorplan-bad-die: $(BUILD)/place.def
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2988160 1860480 ) ;/' $(BUILD)/place.def > $(BUILD)/place_bad_die.def
	@if cmp -s $(BUILD)/place.def $(BUILD)/place_bad_die.def; then echo "bad layout not made"; exit 1; fi
	@if CHECK_DEF=$(BUILD)/place_bad_die.def $(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/place_bad_die.log 2>&1; then \
	  cat $(BUILD)/place_bad_die.log; echo "check-floorplan passed a die of the wrong size"; exit 1; fi
	@grep '^FAIL frozen die' $(BUILD)/place_bad_die.log
	@echo "check-floorplan failed on the wrong outline, as it must"

picture: $(REPORTS)/place.png
$(REPORTS)/place.png: $(BUILD)/place.def flow/picture.tcl
	$(call run,picture,$(VIEWER) flow/picture.tcl)

$(REPORTS)/final.png: $(BUILD)/final.def flow/picture.tcl
	$(call run,final_picture,env PICTURE_STAGE=final $(VIEWER) flow/picture.tcl)

# README PICTURE
# The README shows the routed layout at 800 pixels wide.
doc/layout.png: $(REPORTS)/final.png
	magick $< -resize 800x $@

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them. Once the four
# patched copies of the sources are made, two lanes run side by side: the sign-off
# command's function checks and the simulator benches in one, the layout steps and their
# checks in the other. They share only those copies, whose stamps are written through a
# file of each shell's own. The layout lane prints as it goes; the bench lane's log is
# printed once both have ended. A lane that ends without its count fails the target.
SIGNOFF := signoff run signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
CI_BENCH_STEPS := function unit eco-function fast-function lp-function lp-cases-bad \
  lp-gate-bench lp-gate-bench-narrow lp-gate-bench-erase lp-gate-bench-wide \
  eco2-gate-bench-release13 \
  eco3-gate-bench eco3-rdc-check eco3-rdc-check-release14 eco3-rdc-check-bad \
  eco3-reset-bench eco3-reset-bench-release14 eco3-reset-bench-release14-count eco3-reset-bench-bad \
  eco3-mutant-answers \
  repair-acquire-reset repair-acquire-reset-before repair-acquire-gap repair-acquire-gap-before \
  repair-acquire-preamble repair-acquire-preamble-before repair-acquire-level repair-acquire-level-before \
  repair-acquire-settle repair-acquire-settle-before repair-acquire-fill repair-acquire-fill-before \
  repair-acquire-speed repair-acquire-speed-before repair-acquire-alternate repair-acquire-alternate-before \
  repair-acquire-loud repair-acquire-loud-before repair-acquire-phase repair-acquire-phase-before \
  mutant-phase-check \
  repair-deframer-loss repair-deframer-loss-before repair-buffer-finish repair-buffer-finish-before
CI_LAYOUT_STEPS := four-state four-state-bad place check-floorplan check-floorplan-bad check-floorplan-bad-die \
  equivalence equivalence-bad early scan-shift-placed \
  fast-place fast-check-floorplan fast-check-floorplan-bad fast-early fast-unit fast-unit-pilot-bad \
  lp-place lp-check-floorplan lp-check-floorplan-bad lp-check-floorplan-bad-spares lp-early
CI_STEPS := $(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS)

# Run every step named in $(1) as make target $(2)STEP, even after a failure, count them,
# and give each step's wall time.
define run_steps
	@passed=0; failed=0; times=""; all=$$(date +%s); \
	for step in $(1); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(2)$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	  times="$$times$$(printf '%-28s %5d s' $$step $$(($$(date +%s) - start)))\n"; \
	done; \
	$(MAKE) --no-print-directory runtime; \
	printf "$$times"; printf '%-28s %5d s\n' total $$(($$(date +%s) - all)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

CI_LOG := $(BUILD)/ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@all=$$(date +%s); \
	echo "== sources"; \
	if $(MAKE) --no-print-directory $(ECO1_SOURCE)/done $(FAST_SOURCE)/done $(LP_SOURCE)/done $(ECO2_SOURCE)/done $(ECO3_SOURCE)/done; then prepared=1; \
	else prepared=0; echo "FAILED sources"; fi; \
	$(MAKE) --no-print-directory ci-bench > $(CI_LOG)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-layout 2>&1 | tee $(CI_LOG)/layout.log; \
	wait $$bench; \
	echo "== bench lane, from $(CI_LOG)/bench.log"; cat $(CI_LOG)/bench.log; \
	passed=$$prepared; failed=$$((1 - prepared)); \
	for lane in bench layout; do \
	  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CI_LOG)/$$lane.log | tail -n 1); \
	  if [ -z "$$count" ]; then echo "FAILED $$lane lane: it ended without its count"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$count; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	done; \
	printf '%-28s %5d s\n' "ci, both lanes" $$(($$(date +%s) - all)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words sources $(CI_STEPS))

ci-bench:
	$(call run_steps,$(CI_BENCH_STEPS),ci-)

ci-layout:
	$(call run_steps,$(CI_LAYOUT_STEPS),ci-)

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(SIGNOFF_CORES)

ci-early: $(BUILD)/place.def
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff/ci_early -j $(SIGNOFF_CORES)

ci-scan-shift-placed: $(BUILD)/place.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/place.v

# The crossing check reads the patched copies' synthesized netlists.

ci-eco3-rdc-check ci-eco3-rdc-check-bad:
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory $(patsubst ci-%,%,$@)

ci-eco3-rdc-check-release14:
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco3-rdc-check-release14

ci-%:
	$(MAKE) --no-print-directory $*

# SIGN-OFF
# Every configuration from a clean checkout: the base layout, the nominal line's ECO on
# it, the fast grade and the low-power line on its footprint, the sign-off command and
# the project's own checks on each routed design, and the checks of the low-power line's
# RTL that compare it with its earlier copies. Every part runs even after a failure, the
# last line counts them, and any failure fails the target. SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := layout command clock-report scan-shift four-state equivalence \
  eco-layout eco-check-bad eco-command eco-clock-report eco-scan-shift eco-four-state eco-equivalence \
  fast-layout fast-check-floorplan fast-command fast-clock-report fast-scan-shift fast-four-state fast-equivalence \
  fast-unit-loop fast-unit-pilot \
  lp-layout lp-check-floorplan lp-command lp-clock-report lp-clock-report-bad-bank lp-scan-shift lp-four-state \
  lp-equivalence lp-equivalence-bad lp-gate-bench lp-mutant-answers lp-power-breakdown eco-power-breakdown \
  lp-power-breakdown-bad \
  eco2-gate-bench-release13 eco2-gate-bench-mutant-98 \
  eco3-gate-bench eco3-synth eco3-rdc-check eco3-rdc-check-bad eco2-synth eco3-rdc-check-release14 \
  eco3-reset-bench eco3-reset-bench-release14 eco3-reset-bench-release14-count eco3-reset-bench-bad eco3-mutant-answers

signoff:
	$(call run_steps,$(SIGNOFF_STEPS),signoff-)

signoff-layout:
	$(MAKE) --no-print-directory final

# The command's own verdict line decides, as well as its exit status.
signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(DESIGN).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(DESIGN).out

signoff-eco-layout:
	$(MAKE) --no-print-directory eco

signoff-eco-command:
	$(MAKE) --no-print-directory eco-signoff-command

signoff-fast-layout:
	$(MAKE) --no-print-directory fast

# The grade's macros and pins against release 1.0's final layout.
signoff-fast-check-floorplan:
	$(MAKE) --no-print-directory fast-check-floorplan FAST_FOOTPRINT_REFERENCE=$(BUILD)/final.def

signoff-fast-command:
	$(MAKE) --no-print-directory fast-signoff-command

signoff-lp-layout:
	$(MAKE) --no-print-directory lp

# The build's macros and pins against release 1.0's final layout.
signoff-lp-check-floorplan:
	$(MAKE) --no-print-directory lp-check-floorplan LP_FOOTPRINT_REFERENCE=$(BUILD)/final.def

signoff-lp-command:
	$(MAKE) --no-print-directory lp-signoff-command

signoff-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(BUILD)/final.v EQUIVALENCE_DIR=$(BUILD)/equivalence_final

signoff-%:
	$(MAKE) --no-print-directory $*

runtime:
	@for stage in synth floorplan power global_place place cts route extract_route_ss_100C_1v60 eco finish extract_final_ss_100C_1v60 final_report gds picture final_picture; do \
	  test -f $(LOGS)/$$stage.time && printf '%-14s %s\n' $$stage "$$(cat $(LOGS)/$$stage.time)"; done; true

clean:
	rm -rf $(BUILD)

FORCE:

include flow/views.mk
include tools/mutants.mk

# RELEASE 1.1
include eco/source.mk
include tools/eco1.mk
include eco/eco.mk
include tests/mutants/answers.mk

# RELEASE 1.2
include fast/source.mk
include fast/fast.mk

# LOW-POWER LINE
# The copies of releases 1.3, 1.4 and 1.5 are made first, since the build lays out release
# 1.5's function and its checks compare it with the earlier copies. The metal-only stage of
# release 1.4 (eco2/eco2.mk, eco2/power_span.mk, tools/eco2.mk) and the ECO stage of release
# 1.5 (eco3/eco3.mk, eco3/layout.mk, tools/eco3_layout.mk) built those releases on the
# layouts of commit 417e416 and are not part of this build.
include lp/source.mk
include eco2/source.mk
include eco3/source.mk
include lp/lp.mk
include lp/spares.mk
include lp/gates.mk
include eco2/gates.mk
include tools/eco3_bench.mk
include eco3/bench.mk
include eco3/mutants.mk
include eco3/rdc_check.mk
include eco3/gates.mk

# REPAIRS
include tests/repairs/buffer_finish.mk
