# RELEASE 1.1 ECO
# A functional ECO on the final layout of release 1.0: the patched RTL is synthesized with
# the release script, the cones of new and changed registers are copied into the layout,
# and only the changed nets are routed, with the release clock wires held. The tools
# that run each stage are set in tools/eco1.mk.
ECO1 := gansu_rdc_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_KIT := $(addprefix $(ECO1_BUILD)/kit/,$(notdir $(KIT)))

.PHONY: eco eco-synth eco-patch eco-check eco-check-clock-compare eco-check-bad eco-route eco-repair eco-final eco-clock-report
eco: $(ECO1_BUILD)/final.gds $(ECO1_REPORTS)/eco1_final_timing.rpt $(ECO1_REPORTS)/eco1.png
	$(MAKE) --no-print-directory eco-clock-report

eco-synth: $(ECO1_BUILD)/synth.v
eco-patch: $(ECO1_BUILD)/patch.def
eco-check: $(ECO1_BUILD)/patch_check.done
eco-route: $(ECO1_BUILD)/route.def
eco-repair: $(ECO1_BUILD)/repair_route.def
eco-final: $(ECO1_BUILD)/final.def

define eco1_stamp
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(sort $(1)) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco1_run
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@echo "eco $(1): running"
	@$(TIME) -o $(ECO1_LOGS)/$(1).time $(2) > $(ECO1_LOGS)/$(1).log 2>&1 || (tail -40 $(ECO1_LOGS)/$(1).log; exit 1)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(ECO1_LOGS)/$(1).log; then exit 1; fi
	@echo "eco $(1): $$(cat $(ECO1_LOGS)/$(1).time)"
endef

# The release's run-time kit copies.
$(ECO1_BUILD)/kit/%: $(BUILD)/kit/%
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_STAMPS)/synth: $(ECO1_SOURCE)/done $(ECO1_KIT) FORCE
	$(call eco1_stamp,$(ECO1_RTL) $(FUNC_SDC) $(ECO1_KIT) tools/synthesis.tcl tools/eco1.mk,$(ECO1_SYNTHESIS))

$(ECO1_BUILD)/synth.v: $(ECO1_STAMPS)/synth
	$(call eco1_run,synth,$(ECO1_SYNTHESIS))

# NEW AND CHANGED REGISTERS AND THEIR CONES
$(ECO1_STAMPS)/cones: $(BUILD)/synth.v $(ECO1_BUILD)/synth.v FORCE
	$(call eco1_stamp,$(BUILD)/synth.v $(ECO1_BUILD)/synth.v flow/eco1_cones.py $(ECO1_KIT),cones)

$(ECO1_BUILD)/cones.tcl: $(ECO1_STAMPS)/cones
	python3 flow/eco1_cones.py --release $(BUILD)/synth.v --patched $(ECO1_BUILD)/synth.v \
	  --liberty $(SLOW_LIB) $(ECO1_BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
	  --tcl $@ --report $(ECO1_REPORTS)/eco1_cones.rpt | grep -v '^  '

# PATCH OF THE RELEASE LAYOUT
# Cones in, replaced gates out, scan flops stitched, clock leaves added, new cells placed
# with every release cell locked.
ECO1_PATCH_SCRIPTS := flow/settings.tcl flow/eco1_settings.tcl flow/corners.tcl flow/padding.tcl flow/eco_state.tcl flow/eco1_patch.tcl
$(ECO1_STAMPS)/patch: $(ECO1_BUILD)/cones.tcl $(BUILD)/final.def FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/cones.tcl $(BUILD)/final.odb $(FUNC_SDC) $(ECO1_KIT) $(ECO1_PATCH_SCRIPTS),$(ECO1_LAYOUT))

$(ECO1_BUILD)/patch.def: $(ECO1_STAMPS)/patch
	$(call eco1_run,patch,$(ECO1_LAYOUT) flow/eco1_patch.tcl)
	@grep -v '^\(added\|removed\|net\) ' $(ECO1_REPORTS)/eco1_changes.rpt

# CHECKS BEFORE ROUTING
# Clock-pin slew at tt, setup and hold at ss and ff, and the clock report, all from
# placement estimates. The release layout is read the same way for comparison.
$(ECO1_BUILD)/patch_check.done: $(ECO1_BUILD)/patch.def flow/eco1_check.tcl
	$(call eco1_run,check_release,env ECO_CHECK_PART=clock ECO_CHECK_DB=$(BUILD)/final.odb \
	  ECO_CHECK_REPORT=$(ECO1_REPORTS)/release_clock_check.rpt $(ECO1_LAYOUT) flow/eco1_check.tcl)
	@sed -n 's/^note clock-pin slew, all sinks, estimated \([0-9.]*\) ps.*/\1/p' $(ECO1_REPORTS)/release_clock_check.rpt \
	  > $(ECO1_REPORTS)/release_clock_pin_slew.txt
	@test -s $(ECO1_REPORTS)/release_clock_pin_slew.txt || { echo "eco check: no release figure"; exit 1; }
	$(call eco1_run,check_clock,env ECO_CHECK_PART=clock ECO_CHECK_DB=$(ECO1_BUILD)/patch.odb \
	  ECO_CHECK_REPORT=$(ECO1_REPORTS)/patch_clock_check.rpt ECO_RELEASE_SLEW=$$(cat $(ECO1_REPORTS)/release_clock_pin_slew.txt) \
	  $(ECO1_LAYOUT) flow/eco1_check.tcl)
	$(call eco1_run,check_timing,env ECO_CHECK_PART=timing ECO_CHECK_DB=$(ECO1_BUILD)/patch.odb \
	  ECO_CHECK_REPORT=$(ECO1_REPORTS)/patch_timing_check.rpt $(ECO1_LAYOUT) flow/eco1_check.tcl)
	@cat $(ECO1_REPORTS)/patch_clock_check.rpt $(ECO1_REPORTS)/patch_timing_check.rpt
	-@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF_DIR=$(ECO1_BUILD)/none \
	  CLOCK_NAME=eco1_release_estimate > $(ECO1_LOGS)/clock_release_estimate.log 2>&1
	-@$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO1_BUILD)/patch.def CLOCK_SPEF_DIR=$(ECO1_BUILD)/none \
	  CLOCK_NAME=eco1_patch_estimate > $(ECO1_LOGS)/clock_patch_estimate.log 2>&1
	$(MAKE) --no-print-directory eco-check-clock-compare
	@touch $@

# The comparison alone, so that the failing demonstration runs this recipe.
ECO1_COMPARE_PATCH ?= $(CHECK_DIR)/clock/eco1_patch_estimate.rpt
ECO1_COMPARE_OUT ?= $(ECO1_REPORTS)/patch_clock_compare.rpt
eco-check-clock-compare:
	python3 flow/eco1_clock_compare.py --release $(CHECK_DIR)/clock/eco1_release_estimate.rpt \
	  --eco $(ECO1_COMPARE_PATCH) | tee $(ECO1_COMPARE_OUT) | grep -v '^PASS enable'

# The comparison must fail on a report whose clk_sys insertion at ss grew by 0.1 ns.
eco-check-bad: $(ECO1_BUILD)/patch_check.done
	@perl -pe 's/^((?:PASS|FAIL) clk_sys insertion ss_100C_1v60\s+)([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.1)/e' \
	  $(CHECK_DIR)/clock/eco1_patch_estimate.rpt > $(ECO1_REPORTS)/eco1_patch_estimate_bad.rpt
	@if $(MAKE) --no-print-directory eco-check-clock-compare ECO1_COMPARE_PATCH=$(ECO1_REPORTS)/eco1_patch_estimate_bad.rpt \
	  ECO1_COMPARE_OUT=$(ECO1_REPORTS)/eco1_check_bad.out > $(ECO1_REPORTS)/eco1_check_bad.log 2>&1; then \
	  cat $(ECO1_REPORTS)/eco1_check_bad.log; echo "FAIL eco-check-bad: the comparison recipe passed a later clk_sys insertion"; exit 1; fi
	@grep -E '^FAIL clk_sys insertion ss_100C_1v60 +[0-9.]+ ->' $(ECO1_REPORTS)/eco1_check_bad.out
	@echo "PASS eco-check-bad: the comparison recipe failed on a clk_sys insertion 0.1 ns later, as it must"

# ROUTE OF THE CHANGED NETS AND FILL
# The release clock wires are held as special wiring in a scratch session, then spliced
# back into the routed DEF as ordinary nets.
ECO1_ROUTE_SCRIPTS := flow/settings.tcl flow/eco1_settings.tcl flow/eco1_connect.tcl flow/padding.tcl flow/eco1_route.tcl flow/eco1_splice.py
$(ECO1_STAMPS)/route: $(ECO1_BUILD)/patch_check.done FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/patch.def $(ECO1_BUILD)/changed_nets.txt $(ECO1_KIT) $(ECO1_ROUTE_SCRIPTS),$(ECO1_LAYOUT))

$(ECO1_BUILD)/route.def: $(ECO1_STAMPS)/route
	$(call eco1_run,route,env ECO_ROUTE_ROUND=route ECO_ROUTE_IN=patch.def ECO_ROUTE_CHANGED=changed_nets.txt $(ECO1_LAYOUT) flow/eco1_route.tcl)
	@grep -E '^(route:|eco route round)' $(ECO1_LOGS)/route.log
	python3 flow/eco1_splice.py --routed $(ECO1_BUILD)/route_scratch.def --patched $(ECO1_BUILD)/patch.def \
	  --held $(ECO1_BUILD)/route_held_nets.txt --out $@ --report $(ECO1_REPORTS)/eco1_route_splice.rpt

# REPAIR WITH THE ROUTED PARASITICS AND SECOND ROUTE
# Placement estimates read some new nets far shorter than the router made them, so the
# first route is extracted as sign-off extracts it, new nets are repaired, and the
# repairs are routed in a second round.
define eco1_extract
	@mkdir -p $(ECO1_LOGS) $(2)
	@echo "eco $(3): extracting $(EXTRACT_CORNERS)"
	@pids=""; for corner in $(EXTRACT_CORNERS); do \
	  $(TIME) -o $(ECO1_LOGS)/$(3)_$$corner.time env EXTRACT_DEF=$(1) EXTRACT_CORNER=$$corner \
	    EXTRACT_SPEF=$(2)/$$corner.spef $(ECO1_EXTRACTION) flow/extract.tcl > $(ECO1_LOGS)/$(3)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO1_LOGS)/$(3)_*.log; exit 1; fi
endef

$(ECO1_STAMPS)/extract_route: $(ECO1_BUILD)/route.def FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/route.def flow/extract.tcl flow/settings.tcl $(ECO1_KIT),$(ECO1_EXTRACTION))

$(ECO1_BUILD)/route_spef/done: $(ECO1_STAMPS)/extract_route
	$(call eco1_extract,$(ECO1_BUILD)/route.def,$(ECO1_BUILD)/route_spef,extract_route)
	@touch $@

ECO1_REPAIR_SCRIPTS := flow/settings.tcl flow/eco1_settings.tcl flow/eco1_connect.tcl flow/corners.tcl flow/padding.tcl flow/eco_state.tcl flow/eco1_repair.tcl
$(ECO1_STAMPS)/repair: $(ECO1_BUILD)/route_spef/done FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/route.def $(addprefix $(ECO1_BUILD)/route_spef/,$(addsuffix .spef,$(EXTRACT_CORNERS))) \
	  $(ECO1_BUILD)/changed_nets.txt $(FUNC_SDC) $(ECO1_KIT) $(ECO1_REPAIR_SCRIPTS),$(ECO1_LAYOUT))

$(ECO1_BUILD)/repair.def: $(ECO1_STAMPS)/repair
	$(call eco1_run,repair,$(ECO1_LAYOUT) flow/eco1_repair.tcl)
	@cat $(ECO1_REPORTS)/eco1_repair.rpt | grep -v '^\(added\|resized\|moved\) '

$(ECO1_STAMPS)/repair_route: $(ECO1_BUILD)/repair.def FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/repair.def $(ECO1_BUILD)/repair_nets.txt $(ECO1_KIT) $(ECO1_ROUTE_SCRIPTS),$(ECO1_LAYOUT))

$(ECO1_BUILD)/repair_route.def: $(ECO1_STAMPS)/repair_route
	$(call eco1_run,repair_route,env ECO_ROUTE_ROUND=repair_route ECO_ROUTE_IN=repair.def ECO_ROUTE_CHANGED=repair_nets.txt $(ECO1_LAYOUT) flow/eco1_route.tcl)
	@grep -E '^(route:|eco repair_route round)' $(ECO1_LOGS)/repair_route.log
	python3 flow/eco1_splice.py --routed $(ECO1_BUILD)/repair_route_scratch.def --patched $(ECO1_BUILD)/repair.def \
	  --held $(ECO1_BUILD)/repair_route_held_nets.txt --out $@ --report $(ECO1_REPORTS)/eco1_repair_route_splice.rpt

# FINAL LAYOUT AND NETLIST
ECO1_FINISH_SCRIPTS := flow/settings.tcl flow/eco1_settings.tcl flow/eco1_connect.tcl flow/eco1_finish.tcl
$(ECO1_STAMPS)/finish: $(ECO1_BUILD)/repair_route.def FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/repair_route.def $(ECO1_KIT) $(ECO1_FINISH_SCRIPTS),$(ECO1_LAYOUT))

$(ECO1_BUILD)/final.def: $(ECO1_STAMPS)/finish
	$(call eco1_run,finish,$(ECO1_LAYOUT) flow/eco1_finish.tcl)

$(ECO1_BUILD)/final.v: $(ECO1_BUILD)/final.def ;

# GDS
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def flow/stream.py
	$(call eco1_run,gds,env KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(ECO1_BUILD)/kit/$(MACRO).lef)" CELL_GDS="$(CELL_GDS)" $(ECO1_STREAM) flow/stream.py)

# PARASITICS, AS SIGN-OFF EXTRACTS THEM
$(ECO1_STAMPS)/extract: $(ECO1_BUILD)/final.def FORCE
	$(call eco1_stamp,$(ECO1_BUILD)/final.def flow/extract.tcl flow/settings.tcl $(ECO1_KIT),$(ECO1_EXTRACTION))

$(ECO1_BUILD)/spef/done: $(ECO1_STAMPS)/extract
	$(call eco1_extract,$(ECO1_BUILD)/final.def,$(ECO1_BUILD)/spef,extract_final)
	@touch $@

# TIMING WITH THE FINAL EXTRACTION
$(ECO1_REPORTS)/eco1_final_timing.rpt: $(ECO1_BUILD)/spef/done flow/eco1_report.tcl flow/corner_report.tcl
	$(call eco1_run,final_report,$(ECO1_LAYOUT) flow/eco1_report.tcl)
	@sed -n '1,16p' $@

# PICTURE
# The routed layout, with the new cells marked.
$(ECO1_REPORTS)/eco1.png: $(ECO1_BUILD)/final.def flow/eco1_picture.tcl
	$(call eco1_run,picture,$(ECO1_VIEWER) flow/eco1_picture.tcl)

eco-clock-report: $(ECO1_BUILD)/spef/done
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO1_BUILD)/final.def CLOCK_SPEF_DIR=$(ECO1_BUILD)/spef CLOCK_NAME=eco1_clock_report

# OWN CHECKS ON THE ECO LAYOUT
# Equivalence of the final netlist with the patched RTL, the scan shift through all eight
# chains with their new lengths, and the four-state check of the patched RTL.
.PHONY: eco-equivalence eco-scan-shift eco-four-state eco-views eco-signoff-command eco-layer-diff
eco-equivalence: $(ECO1_BUILD)/final.def
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO1_BUILD)/final.v \
	  EQUIVALENCE_DIR=$(ECO1_BUILD)/equivalence_final EQUIVALENCE_RTL="$(ECO1_RTL)"

eco-scan-shift: $(ECO1_BUILD)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_BUILD)/final.v SCAN_DIR=$(CHECK_DIR)/eco1_scan

eco-four-state: $(ECO1_SOURCE)/done
	$(MAKE) --no-print-directory four-state CHECK_RTL="$(ECO1_RTL)" FOUR_STATE_DIR=$(CHECK_DIR)/eco1_four_state

eco-views: eco
	$(MAKE) --no-print-directory -f eco/views.mk views

# The sign-off command on the ECO's configuration; its verdict line decides.
eco-signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/$(ECO1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(ECO1).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(ECO1).out

# CONTINUOUS INTEGRATION
# The patched copy, the ECO configuration's lock and design checks, and the patched
# testbench.
ci-eco-function: $(ECO1_SOURCE)/done
	signoff run signoff/$(ECO1).toml --only lock,design,bench --out build/signoff/ci_eco1 -j $(SIGNOFF_CORES)

# MASK LAYERS
# Where the ECO's GDS differs from release 1.0's, layer by layer.
eco-layer-diff: $(ECO1_BUILD)/final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/layer_diff.py $(BUILD)/final.gds $(ECO1_BUILD)/final.gds $(ECO1_REPORTS)/eco1_layer_diff.rpt
