# RELEASE 1.5 FUNCTIONAL ECO
# The reset-domain crossings of the low-power line are retimed at their receivers on
# release 1.4's routed layout. The tools that run each stage are set in
# tools/eco3_layout.mk and tools/eco3_bench.mk.
ECO3_REPORTS := $(ECO3_BUILD)/reports
ECO3_LOGS := $(ECO3_BUILD)/logs
ECO3_STAMPS := $(ECO3_BUILD)/stamps
ECO3_SETTINGS := flow/eco3_settings.tcl
ECO3_START := $(ECO2_BUILD)/final.def
ECO3_FLOW = $(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) RTL="$(ECO3_RTL)" FUNC_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(ECO3_SETTINGS) CHECK_DESIGN_DIR=$(ECO3_BUILD) CLOCK_SDC=$(LP_SDC) \
  -o $(ECO3_BUILD)/stamps/finish

ifneq ($(BUILD),$(ECO3_BUILD))
.PHONY: eco3-synth eco3-function eco3-bench

# SYNTHESIS OF THE PATCHED RTL
# The release script on the patched copy; the ECO copies its new and changed cones into
# release 1.4's layout, and the equivalence check compares the layout with it.
eco3-synth: $(ECO3_BUILD)/synth.v
# It reads the low-power build's kit copies, which a checkout without that build lacks.
$(ECO3_BUILD)/synth.v: $(ECO3_SOURCE)/done FORCE
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_KIT)
	$(ECO3_FLOW) synth

# FLOORPLAN AND SPARES
# As for release 1.4: the macros and pins against release 1.0's footprint, and the spare
# groups free but for the one that release 1.4 uses.
.PHONY: eco3-check-floorplan
eco3-check-floorplan: GRADE_SETTINGS = $(ECO3_SETTINGS)
eco3-check-floorplan: $(ECO3_BUILD)/final.def
	$(call require_files,$(BUILD)/final.def $(LP_BUILD)/floorplan.def,eco3-check-floorplan)
	env FOOTPRINT_REFERENCE=$(BUILD)/final.def CHECK_DEF=$(ECO3_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(LP_BUILD)/floorplan.def \
	  $(VIEWER) scripts/check_floorplan.tcl

# OWN CHECKS OF THE ROUTED LAYOUT
# Equivalence of the final netlist with the patched RTL from reset, as for release 1.4,
# its failing run on one gate changed, the scan shift through all eight chains and the
# four-state check of the patched copy.
.PHONY: eco3-equivalence eco3-equivalence-bad eco3-scan-shift eco3-four-state eco3-signoff-command
eco3-equivalence: $(ECO3_SOURCE)/done
	$(call require_files,$(ECO3_BUILD)/final.v,eco3-equivalence)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO3_BUILD)/final.v \
	  EQUIVALENCE_DIR=$(ECO3_BUILD)/equivalence_final EQUIVALENCE_RTL="$(ECO3_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

eco3-equivalence-bad: $(ECO3_SOURCE)/done
	$(call require_files,$(ECO3_BUILD)/final.v,eco3-equivalence-bad)
	$(ECO3_FLOW) equivalence-bad EQUIVALENCE_NETLIST=$(ECO3_BUILD)/final.v EQUIVALENCE_RTL="$(ECO3_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

eco3-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO3_BUILD)/final.v SCAN_DIR=$(CHECK_DIR)/eco3_scan

eco3-four-state: $(ECO3_SOURCE)/done
	$(MAKE) --no-print-directory four-state CHECK_RTL="$(ECO3_RTL)" FOUR_STATE_DIR=$(CHECK_DIR)/eco3_four_state

# The sign-off command on release 1.5's configuration; its verdict line decides.
eco3-signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/$(ECO3).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(ECO3).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(ECO3).out

# HAND-OFF VIEWS
# Written from release 1.0's SDCs into the release's own folder. The abstract must equal
# release 1.4's, since a chip that took release 1.4 takes this one in the same slot.
.PHONY: eco3-views eco3-views-bad
ECO3_VIEWS = $(ECO3_FLOW) VIEW_REFERENCE_LEF=$(ECO2_BUILD)/views/$(DESIGN).lef

eco3-views: $(ECO3_BUILD)/final.def
	$(call require_files,$(ECO2_BUILD)/views/$(DESIGN).lef,eco3-views)
	$(ECO3_VIEWS) views

eco3-views-bad: $(ECO3_BUILD)/final.def
	$(call require_files,$(ECO2_BUILD)/views/$(DESIGN).lef,eco3-views-bad)
	$(ECO3_VIEWS) views-bad

# CONTINUOUS INTEGRATION
# The lock and design checks on the patched copy.
eco3-function: $(ECO3_SOURCE)/done
	signoff run signoff/$(ECO3).toml --only lock,design --out build/signoff/ci_eco3_function -j $(SIGNOFF_CORES)

# The locked testbench's ten runs on the patched copy.
ECO3_BENCH_OUT ?= build/signoff/eco3_function_bench
eco3-bench: $(ECO3_SOURCE)/done
	signoff run signoff/$(ECO3).toml --only design,bench --out $(ECO3_BENCH_OUT) -j $(SIGNOFF_CORES)
endif
