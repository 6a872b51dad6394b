# FAST GRADE
# Release 1.1's function with clk_smp at 9.558 ns, on release 1.0's footprint. The release
# flow runs again in the grade's own build folder, with the grade's constraints, its copy
# of the RTL and its settings file (flow/fast_settings.tcl), from synthesis to GDS.
FAST_SDC := constraints/gansu_rdc_fast_func.sdc
FAST_SETTINGS := flow/fast_settings.tcl
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL="$(FAST_RTL)" FUNC_SDC=$(FAST_SDC) \
  GRADE_SETTINGS=$(FAST_SETTINGS) PIN_REFERENCE=$(BUILD)/floorplan.def \
  CHECK_DESIGN_DIR=$(FAST_BUILD) CLOCK_SDC=$(FAST_SDC)

.PHONY: fast fast-place fast-route fast-check-floorplan fast-check-floorplan-bad fast-clock-report fast-clock-doc fast-views fast-views-bad
fast: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) final CLOCK_NAME=fast_clock_report

fast-place: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) place picture

fast-route: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) route

# The floorplan check, with every macro's origin and orientation and every pin's shapes
# compared with release 1.0's floorplan (footprint_reference in flow/fast_settings.tcl).
# FAST_FOOTPRINT_REFERENCE names another DEF of the release: sign-off gives its final.def.
FAST_FOOTPRINT_REFERENCE ?=
fast-check-floorplan: fast-place
	$(if $(FAST_FOOTPRINT_REFERENCE),FOOTPRINT_REFERENCE=$(FAST_FOOTPRINT_REFERENCE) )$(FAST_FLOW) check-floorplan

# The check must fail on a copy of the grade's placement with one macro moved east by
# 6.9 um (15 sites), on the line that compares it with release 1.0.
fast-check-floorplan-bad: fast-place
	@perl -pe 's/^(    - g_bank\\\[5\\\]\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(\d+)/$$1.($$2 + 6900)/e' \
	  $(FAST_BUILD)/place.def > $(FAST_BUILD)/place_moved.def
	@if cmp -s $(FAST_BUILD)/place.def $(FAST_BUILD)/place_moved.def; then echo "FAIL fast-check-floorplan-bad: bad layout not made"; exit 1; fi
	@if CHECK_DEF=$(FAST_BUILD)/place_moved.def $(FAST_FLOW) check-floorplan > $(FAST_BUILD)/place_moved.log 2>&1; then \
	  cat $(FAST_BUILD)/place_moved.log; echo "FAIL fast-check-floorplan-bad: the check passed a macro moved by 6.9 um"; exit 1; fi
	@grep '^FAIL' $(FAST_BUILD)/place_moved.log
	@grep -q '^FAIL footprint macro  *g_bank\[5\]\.u_sram\.u_macro at ' $(FAST_BUILD)/place_moved.log \
	  || { echo "FAIL fast-check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "PASS fast-check-floorplan-bad: the check failed on g_bank[5] moved by 6.9 um, as it must"

fast-clock-report:
	$(FAST_FLOW) clock-report CLOCK_NAME=fast_clock_report

# The grade's clock report as a document, from its own SPEF files.
fast-clock-doc:
	$(FAST_FLOW) clock-doc CLOCK_DOC=doc/fast_clock_report.rst CLOCK_DOC_NAME=fast_clock_doc \
	  CLOCK_DOC_COMMAND="make fast-clock-doc" CLOCK_DOC_TITLE="Gansu-RDC clock report, fast grade"

# HAND-OFF VIEWS
# The release's views and their checks, written into the grade's own build folder from
# the grade's functional SDC and release 1.0's shift SDC. The grade must fit release
# 1.0's slot, so its abstract is compared with release 1.0's.
FAST_VIEWS = $(FAST_FLOW) VIEW_REFERENCE_LEF=$(VIEWS_DIR)/$(DESIGN).lef

fast-views: $(FAST_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(FAST_VIEWS) views

fast-views-bad: $(FAST_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(FAST_VIEWS) views-bad

# OWN CHECKS ON THE GRADE'S LAYOUT
# Equivalence of the final netlist with the grade's RTL copy, the scan shift through all
# eight chains, the four-state check of the copy, and the latency benches of the timing
# loop and the pilot on the copy. The layout checks need make fast first.
.PHONY: fast-equivalence fast-scan-shift fast-four-state fast-signoff-command fast-function fast-early \
  fast-unit fast-unit-loop fast-unit-loop-bad fast-unit-pilot fast-unit-pilot-bad
fast-equivalence: $(FAST_SOURCE)/done
	$(call require_files,$(FAST_BUILD)/final.v,fast-equivalence)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FAST_BUILD)/final.v \
	  EQUIVALENCE_DIR=$(FAST_BUILD)/equivalence_final EQUIVALENCE_RTL="$(FAST_RTL)"

fast-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FAST_BUILD)/final.v SCAN_DIR=$(CHECK_DIR)/fast_scan

fast-four-state: $(FAST_SOURCE)/done
	$(MAKE) --no-print-directory four-state CHECK_RTL="$(FAST_RTL)" FOUR_STATE_DIR=$(CHECK_DIR)/fast_four_state

FAST_UNIT = $(MAKE) --no-print-directory UNIT_RTL=$(FAST_SOURCE)/rtl UNIT_BUILD=$(FAST_BUILD)/unit
fast-unit: fast-unit-loop fast-unit-pilot

fast-unit-loop: $(FAST_SOURCE)/done
	$(FAST_UNIT) unit-loop-latency

fast-unit-loop-bad: $(FAST_SOURCE)/done
	$(FAST_UNIT) unit-loop-latency-bad

fast-unit-pilot: $(FAST_SOURCE)/done
	$(FAST_UNIT) unit-pilot-latency

fast-unit-pilot-bad: $(FAST_SOURCE)/done
	$(FAST_UNIT) unit-pilot-latency-bad

# The sign-off command on the grade's configuration; its verdict line decides.
fast-signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/$(FAST).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(FAST).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(FAST).out

# CONTINUOUS INTEGRATION
# The grade's lock and design checks on its source copy, and the constraints and taps on
# its placement.
fast-function: $(FAST_SOURCE)/done
	signoff run signoff/$(FAST).toml --only lock,design --out build/signoff/ci_fast_function -j $(SIGNOFF_CORES)

fast-early: fast-place
	signoff run signoff/$(FAST).toml --early $(FAST_BUILD)/place.def --out build/signoff/ci_fast_early -j $(SIGNOFF_CORES)

# README PICTURE
# The grade's routed layout at 800 pixels wide.
doc/fast_layout.png: $(FAST_BUILD)/reports/final.png
	magick $< -resize 800x $@
