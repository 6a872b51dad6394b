# LOW-POWER BUILD
# Release 1.5's function at the nominal clocks, with the read side's clocks gated and
# spare cells, on release 1.0's footprint: the copy of release 1.5 (the low-power patch,
# the read gates' request and the reset-domain retiming on release 1.1's copy). The
# release flow runs again in the build's own folder, with release 1.0's constraints, that
# copy of the RTL and the build's settings file (flow/lp_settings.tcl), from synthesis to
# GDS.
LP_RELEASE_SOURCE := $(ECO3_SOURCE)
LP_RELEASE_RTL := $(ECO3_RTL)
LP_SDC := constraints/gansu_rdc_func.sdc
LP_SETTINGS := flow/lp_settings.tcl
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL="$(LP_RELEASE_RTL)" FUNC_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(LP_SETTINGS) PIN_REFERENCE=$(BUILD)/floorplan.def \
  CHECK_DESIGN_DIR=$(LP_BUILD) CLOCK_SDC=$(LP_SDC)

.PHONY: lp lp-place lp-route lp-check-floorplan lp-check-floorplan-bad lp-check-floorplan-bad-spares lp-clock-report \
  lp-clock-report-bad-bank lp-clock-doc lp-views lp-views-bad
lp: $(LP_RELEASE_SOURCE)/done $(BUILD)/floorplan.def
	$(LP_FLOW) final CLOCK_NAME=lp_clock_report

lp-place: $(LP_RELEASE_SOURCE)/done $(BUILD)/floorplan.def
	$(LP_FLOW) place picture

lp-route: $(LP_RELEASE_SOURCE)/done $(BUILD)/floorplan.def
	$(LP_FLOW) route

# The floorplan check, with every macro's origin and orientation and every pin's shapes
# compared with release 1.0's floorplan, and the spare groups counted by area.
# LP_FOOTPRINT_REFERENCE names another DEF of the release: sign-off gives its final.def.
LP_FOOTPRINT_REFERENCE ?=
lp-check-floorplan: lp-place
	$(if $(LP_FOOTPRINT_REFERENCE),FOOTPRINT_REFERENCE=$(LP_FOOTPRINT_REFERENCE) )$(LP_FLOW) check-floorplan

# The check must fail on a copy of the build's placement with one macro moved east by
# 6.9 um (15 sites), on the line that compares it with release 1.0.
lp-check-floorplan-bad: lp-place
	@perl -pe 's/^(    - g_bank\\\[5\\\]\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(\d+)/$$1.($$2 + 6900)/e' \
	  $(LP_BUILD)/place.def > $(LP_BUILD)/place_moved.def
	@if cmp -s $(LP_BUILD)/place.def $(LP_BUILD)/place_moved.def; then echo "FAIL lp-check-floorplan-bad: bad layout not made"; exit 1; fi
	@if CHECK_DEF=$(LP_BUILD)/place_moved.def $(LP_FLOW) check-floorplan > $(LP_BUILD)/place_moved.log 2>&1; then \
	  cat $(LP_BUILD)/place_moved.log; echo "FAIL lp-check-floorplan-bad: the check passed a macro moved by 6.9 um"; exit 1; fi
	@grep '^FAIL' $(LP_BUILD)/place_moved.log
	@grep -q '^FAIL footprint macro  *g_bank\[5\]\.u_sram\.u_macro at ' $(LP_BUILD)/place_moved.log \
	  || { echo "FAIL lp-check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "PASS lp-check-floorplan-bad: the check failed on g_bank[5] moved by 6.9 um, as it must"

lp-clock-report:
	$(LP_FLOW) clock-report CLOCK_NAME=lp_clock_report

# The report must fail on a copy of the routed layout with one register moved onto the
# clk1 gate of g_bank[0].
lp-clock-report-bad-bank:
	$(LP_FLOW) clock-report-bad-bank

# The floorplan check must fail on the build's placement without its east strip's spares.
lp-check-floorplan-bad-spares: lp-place
	$(LP_FLOW) check-floorplan-bad-spares

# The build's clock report as a document, from its own SPEF files.
lp-clock-doc:
	$(LP_FLOW) clock-doc CLOCK_DOC=doc/lp_clock_report.rst CLOCK_DOC_NAME=lp_clock_doc \
	  CLOCK_DOC_COMMAND="make lp-clock-doc" CLOCK_DOC_TITLE="Gansu-RDC clock report, low-power build"

# HAND-OFF VIEWS
# Written into the build's own folder from release 1.0's SDCs, and its abstract compared
# with release 1.0's, since the build must fit the same slot.
LP_VIEWS = $(LP_FLOW) VIEW_REFERENCE_LEF=$(VIEWS_DIR)/$(DESIGN).lef

lp-views: $(LP_RELEASE_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(LP_VIEWS) views

lp-views-bad: $(LP_RELEASE_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(LP_VIEWS) views-bad

# OWN CHECKS ON THE BUILD'S LAYOUT
# Equivalence of the final netlist with release 1.5's copy, from reset since the clones
# of the read gate have no partner in the RTL, the scan shift through all eight chains
# and the four-state check of the copy. The layout checks need make lp first.
.PHONY: lp-equivalence lp-equivalence-bad lp-scan-shift lp-four-state lp-signoff-command lp-function lp-bench lp-early
lp-equivalence: $(LP_RELEASE_SOURCE)/done
	$(call require_files,$(LP_BUILD)/final.v,lp-equivalence)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(LP_BUILD)/final.v \
	  EQUIVALENCE_DIR=$(LP_BUILD)/equivalence_final EQUIVALENCE_RTL="$(LP_RELEASE_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

# The check, from reset as above, must fail on a copy of the final netlist with one gate
# changed.
lp-equivalence-bad: $(LP_RELEASE_SOURCE)/done
	$(call require_files,$(LP_BUILD)/final.v,lp-equivalence-bad)
	$(LP_FLOW) equivalence-bad EQUIVALENCE_NETLIST=$(LP_BUILD)/final.v EQUIVALENCE_RTL="$(LP_RELEASE_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

lp-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LP_BUILD)/final.v SCAN_DIR=$(CHECK_DIR)/lp_scan

lp-four-state: $(LP_RELEASE_SOURCE)/done
	$(MAKE) --no-print-directory four-state CHECK_RTL="$(LP_RELEASE_RTL)" FOUR_STATE_DIR=$(CHECK_DIR)/lp_four_state

# The sign-off command on the build's configuration; its verdict line decides.
lp-signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/$(LP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(LP).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(LP).out

# CONTINUOUS INTEGRATION
# The build's lock and design checks on its source copy, and the constraints and taps on
# its placement.
lp-function: $(LP_RELEASE_SOURCE)/done
	signoff run signoff/$(LP).toml --only lock,design --out build/signoff/ci_lp_function -j $(SIGNOFF_CORES)

# The locked testbench's ten runs on the build's copy.
LP_BENCH_OUT ?= build/signoff/lp_function_bench
lp-bench: $(LP_RELEASE_SOURCE)/done
	signoff run signoff/$(LP).toml --only design,bench --out $(LP_BENCH_OUT) -j $(SIGNOFF_CORES)

lp-early: lp-place
	signoff run signoff/$(LP).toml --early $(LP_BUILD)/place.def --out build/signoff/ci_lp_early -j $(SIGNOFF_CORES)

# SPARE TABLE
# Written from the build's routed layout into the integration notes' table.
.PHONY: lp-spare-table
lp-spare-table: $(LP_BUILD)/final.def
	$(LP_FLOW) spare-table SPARE_TABLE_DEF=$(LP_BUILD)/final.def

# README PICTURE
# The build's routed layout at 800 pixels wide.
doc/lp_layout.png: $(LP_BUILD)/reports/final.png
	magick $< -resize 800x $@

# POWER BREAKDOWN
# The sign-off's instance power of release 1.1 and of the build, by clock domain, unit
# and kind, from each configuration's own sign-off output.
.PHONY: lp-power-breakdown eco-power-breakdown lp-power-breakdown-bad
lp-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=build/signoff/$(LP) POWER_DEF=$(LP_BUILD)/final.def \
	  POWER_TABLE=$(LP_BUILD)/reports/power_breakdown.rst

eco-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=build/signoff/gansu_rdc_eco1 \
	  POWER_DEF=build/gansu_rdc_eco1/final.def POWER_TABLE=build/gansu_rdc_eco1/reports/power_breakdown.rst

lp-power-breakdown-bad:
	$(MAKE) --no-print-directory power-breakdown-bad POWER_OUT=build/signoff/$(LP) POWER_DEF=$(LP_BUILD)/final.def

# MUTANT SURVIVORS
# Of the sign-off's draw on the build, 3, 19 and 21 are release 1.0's survivors in units
# that the build leaves unchanged, and keep their answers. 91 loads the reader's slot
# register at every edge, which the miter proves changes no port of the build's reader. 98
# holds the read gate's enable high, which only the gate bench sees.
.PHONY: lp-mutant-answers
lp-mutant-answers: $(LP_SOURCE)/done lp-gate-bench-mutant-98
	$(MAKE) --no-print-directory mutant-reader-issue READER_ISSUE_RTL=$(LP_SOURCE)/rtl/rdc_buffer_read.sv
	$(MAKE) --no-print-directory mutant-reader-issue-bad READER_ISSUE_RTL=$(LP_SOURCE)/rtl/rdc_buffer_read.sv
