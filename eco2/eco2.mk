# RELEASE 1.4 METAL-ONLY CHANGE
# Spare cells of release 1.3's routed layout take the read gates' qualified request. Only
# the changed nets are routed, with every other net held, and their wiring is spliced into
# release 1.3's DEF. The tools that run each stage are set in tools/eco2.mk.
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_SETTINGS := flow/eco2_settings.tcl
ECO2_START := $(LP_BUILD)/final.def
ECO2_START_KIT := $(addprefix $(LP_BUILD)/kit/,$(notdir $(KIT)))
ECO2_FLOW = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" FUNC_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(ECO2_SETTINGS) CHECK_DESIGN_DIR=$(ECO2_BUILD) CLOCK_SDC=$(LP_SDC) \
  -o $(ECO2_BUILD)/stamps/finish

# The release flow's own rules make the GDS, the extraction, the picture and the clock
# report in a run with BUILD set to this folder, where the rules below stand aside.
ifneq ($(BUILD),$(ECO2_BUILD))
.PHONY: eco2 eco2-layout eco2-synth eco2-patch eco2-route eco2-reports eco2-clock-compare eco2-clock-compare-run eco2-nets eco2-masks \
  eco2-spare-table eco2-nets-bad eco2-finish-bad eco2-clock-compare-bad
eco2: lp
	$(MAKE) --no-print-directory eco2-layout eco2-reports

eco2-layout: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/synth.v eco2-nets eco2-masks $(ECO2_REPORTS)/eco2_detail.png
	$(ECO2_FLOW) $(ECO2_REPORTS)/final.png

# PICTURE
# The changed nets and the spare in use, with the cells around them.
$(ECO2_REPORTS)/eco2_detail.png: $(ECO2_BUILD)/final.def flow/eco2_picture.tcl
	$(call eco2_run,picture,$(ECO2_VIEWER) flow/eco2_picture.tcl)

doc/eco2_detail.png: $(ECO2_REPORTS)/eco2_detail.png
	magick $< -resize 900x $@

eco2-patch: $(ECO2_BUILD)/patch.def
eco2-route: $(ECO2_BUILD)/final.def

define eco2_stamp
	@mkdir -p $(ECO2_STAMPS)
	@sha256sum $(sort $(1)) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco2_run
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@echo "eco2 $(1): running"
	@$(TIME) -o $(ECO2_LOGS)/$(1).time $(2) > $(ECO2_LOGS)/$(1).log 2>&1 || (tail -40 $(ECO2_LOGS)/$(1).log; exit 1)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(ECO2_LOGS)/$(1).log; then exit 1; fi
	@echo "eco2 $(1): $$(cat $(ECO2_LOGS)/$(1).time)"
endef

# SYNTHESIS OF THE PATCHED RTL
# The layout is release 1.3's netlist edited by hand; this netlist is the reference that
# its equivalence is proved against.
eco2-synth: $(ECO2_BUILD)/synth.v
# It reads the low-power build's kit copies, which a checkout without that build lacks.
$(ECO2_BUILD)/synth.v: $(ECO2_SOURCE)/done FORCE
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_KIT)
	$(ECO2_FLOW) synth

# NETLIST EDIT
ECO2_PATCH_SCRIPTS := flow/settings.tcl flow/lp_settings.tcl $(ECO2_SETTINGS) flow/eco2_patch.tcl
$(ECO2_STAMPS)/patch: $(ECO2_START) FORCE
	$(call eco2_stamp,$(ECO2_START) $(ECO2_START_KIT) $(ECO2_PATCH_SCRIPTS),$(ECO2_LAYOUT))

$(ECO2_BUILD)/patch.def: $(ECO2_STAMPS)/patch
	$(call eco2_run,patch,$(ECO2_LAYOUT) flow/eco2_patch.tcl)
	@cat $(ECO2_REPORTS)/eco2_changes.rpt

# ROUTE OF THE CHANGED NETS, SPLICE AND CHECKS
# The final DEF is release 1.3's with the changed nets' entries replaced; a fresh session
# then checks its wiring and antennas and writes the netlist.
ECO2_ROUTE_SCRIPTS := flow/settings.tcl flow/lp_settings.tcl $(ECO2_SETTINGS) flow/eco1_connect.tcl flow/padding.tcl \
  flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_finish.tcl
$(ECO2_STAMPS)/route: $(ECO2_BUILD)/patch.def FORCE
	$(call eco2_stamp,$(ECO2_START) $(ECO2_BUILD)/patch.def $(ECO2_BUILD)/changed_nets.txt $(ECO2_ROUTE_SCRIPTS),$(ECO2_LAYOUT))

$(ECO2_BUILD)/final.def: $(ECO2_STAMPS)/route
	$(call eco2_run,route,$(ECO2_LAYOUT) flow/eco2_route.tcl)
	@grep '^eco2 route' $(ECO2_LOGS)/route.log
	python3 flow/eco2_splice.py --release $(ECO2_START) --routed $(ECO2_BUILD)/route_scratch.def \
	  --changed $(ECO2_BUILD)/changed_nets.txt --out $(ECO2_BUILD)/spliced.def
	mv $(ECO2_BUILD)/spliced.def $@
	$(call eco2_run,finish,$(ECO2_LAYOUT) flow/eco2_finish.tcl)

$(ECO2_BUILD)/final.v: $(ECO2_BUILD)/final.def ;

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def
	$(ECO2_FLOW) $@

# NETS AND MASKS AGAINST RELEASE 1.3
# Every net whose wiring or pins differ from release 1.3's DEF, which must be the changed
# nets alone, and where the two GDS files differ, layer by layer.
eco2-nets: $(ECO2_BUILD)/final.def
	python3 scripts/net_diff.py $(ECO2_START) $(ECO2_BUILD)/final.def $(ECO2_BUILD)/changed_nets.txt \
	  $(ECO2_REPORTS)/eco2_nets.rpt

eco2-masks: $(ECO2_BUILD)/final.gds
	$(call require_files,$(LP_BUILD)/final.gds,eco2-masks)
	$(PYTHON_EXE) scripts/layer_diff.py $(LP_BUILD)/final.gds $(ECO2_BUILD)/final.gds $(ECO2_REPORTS)/eco2_masks.rpt $(THREADS)

# The comparison must fail on a copy of the final DEF in which one net outside the
# change, the read gates' enable, has a wire moved by one 5 nm step.
ECO2_BAD_DIR := $(ECO2_BUILD)/bad
eco2-nets-bad: $(ECO2_BUILD)/final.def
	@mkdir -p $(ECO2_BAD_DIR)
	@awk '/^    - _00579_ / { inside = 1 } inside && !moved && /ROUTED met[0-9] \( [0-9]+ / { sub(/\( [0-9]+ /, "( " $$4 + 5 " "); moved = 1 } \
	  /;$$/ { inside = 0 } { print }' $(ECO2_BUILD)/final.def > $(ECO2_BAD_DIR)/moved_wire.def
	@if cmp -s $(ECO2_BUILD)/final.def $(ECO2_BAD_DIR)/moved_wire.def; then echo "FAIL eco2-nets-bad: bad layout not made"; exit 1; fi
	@if python3 scripts/net_diff.py $(ECO2_START) $(ECO2_BAD_DIR)/moved_wire.def $(ECO2_BUILD)/changed_nets.txt \
	    $(ECO2_BAD_DIR)/moved_wire.rpt > $(ECO2_BAD_DIR)/moved_wire.out; then \
	  cat $(ECO2_BAD_DIR)/moved_wire.out; echo "FAIL eco2-nets-bad: the comparison passed a moved wire"; exit 1; fi
	@grep '^FAIL' $(ECO2_BAD_DIR)/moved_wire.out
	@grep -q '^FAIL NETS  *_00579_  *changed' $(ECO2_BAD_DIR)/moved_wire.out \
	  || { echo "FAIL eco2-nets-bad: failed for another reason"; exit 1; }
	@echo "PASS eco2-nets-bad: the comparison failed on a wire of _00579_ moved by 5 nm, as it must"

# The finish stage's check must fail on a copy of the final DEF in which the new net
# takes a wire of the read gates' enable, a short.
eco2-finish-bad: $(ECO2_BUILD)/final.def
	@rm -rf $(ECO2_BAD_DIR)/short && mkdir -p $(ECO2_BAD_DIR)/short/reports
	@awk 'NR == FNR { if (/^    - _00579_ /) inside = 1; if (inside && !wire && match($$0, /(ROUTED|NEW) met[0-9] \( [0-9]+ [0-9]+ \) \( [^)]*\)/)) \
	  { wire = substr($$0, RSTART, RLENGTH); sub(/^(ROUTED|NEW) /, "", wire) } if (/;$$/) inside = 0; next } \
	  /^    - read_request_enabled / { target = 1 } \
	  target && /;$$/ { sub(/ ;$$/, "\n      NEW " wire " ;"); target = 0 } { print }' \
	  $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.def > $(ECO2_BAD_DIR)/short/final.def
	@if cmp -s $(ECO2_BUILD)/final.def $(ECO2_BAD_DIR)/short/final.def; then echo "FAIL eco2-finish-bad: bad layout not made"; exit 1; fi
	@if env BUILD_DIR=$(ECO2_BAD_DIR)/short GRADE_SETTINGS=$(ECO2_SETTINGS) $(subst BUILD_DIR=$(ECO2_BUILD),,$(ECO2_LAYOUT)) \
	    flow/eco2_finish.tcl > $(ECO2_BAD_DIR)/short/finish.log 2>&1; then \
	  echo "FAIL eco2-finish-bad: the check passed a short"; exit 1; fi
	@grep -m 3 '^violation type' $(ECO2_BAD_DIR)/short/reports/eco2_final_drc.rpt
	@grep -q 'routing violations in the spliced layout' $(ECO2_BAD_DIR)/short/finish.log \
	  || { tail -5 $(ECO2_BAD_DIR)/short/finish.log; echo "FAIL eco2-finish-bad: failed for another reason"; exit 1; }
	@echo "PASS eco2-finish-bad: the finish check failed on a short of the new net, as it must"

# TIMING AND CLOCKS AGAINST RELEASE 1.3
# Both layouts are timed by one script from their own final extraction, and the clock
# report of release 1.4 is compared with release 1.3's.
ECO2_REPORT_SCRIPTS := flow/settings.tcl flow/lp_settings.tcl $(ECO2_SETTINGS) flow/corners.tcl flow/corner_report.tcl flow/eco2_report.tcl
ECO2_REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
define eco2_report
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@pids=""; for corner in $(ECO2_REPORT_CORNERS); do \
	  $(TIME) -o $(ECO2_LOGS)/$(2)_$$corner.time env ECO2_REPORT_LAYOUT=$(1) ECO2_REPORT_NAME=$(2) ECO2_REPORT_CORNER=$$corner \
	    ECO2_REPORT_NETS=$(ECO2_BUILD)/changed_nets.txt $(ECO2_LAYOUT) flow/eco2_report.tcl \
	    > $(ECO2_LOGS)/$(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO2_LOGS)/$(2)_*.log; exit 1; fi
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(ECO2_LOGS)/$(2)_*.log; then exit 1; fi
	@cat $(addprefix $(ECO2_REPORTS)/$(2)_,$(addsuffix _timing.rpt,$(ECO2_REPORT_CORNERS))) > $(ECO2_REPORTS)/$(2)_timing.rpt
endef

$(ECO2_BUILD)/spef/done: $(ECO2_BUILD)/final.def
	$(ECO2_FLOW) $@

# Four threads a run, three corners side by side.
$(ECO2_REPORTS)/eco2_timing.rpt: THREADS = 4
$(ECO2_REPORTS)/eco2_timing.rpt: $(ECO2_BUILD)/spef/done $(ECO2_REPORT_SCRIPTS)
	$(call eco2_report,$(ECO2_BUILD),eco2)

$(ECO2_REPORTS)/release13_timing.rpt: THREADS = 4
$(ECO2_REPORTS)/release13_timing.rpt: $(ECO2_BUILD)/spef/done $(ECO2_REPORT_SCRIPTS)
	$(call require_files,$(addprefix $(LP_BUILD)/spef/,$(addsuffix .spef,$(EXTRACT_CORNERS))),release 1.3 timing)
	$(call eco2_report,$(LP_BUILD),release13)

eco2-reports: $(ECO2_REPORTS)/eco2_timing.rpt $(ECO2_REPORTS)/release13_timing.rpt
	@grep -E '^(ss|tt|ff)_|^clock pin slew|^net ' $(ECO2_REPORTS)/eco2_timing.rpt
	$(MAKE) --no-print-directory eco2-clock-compare

eco2-clock-compare:
	$(call require_files,$(CHECK_DIR)/clock/lp_clock_report.rpt,eco2-clock-compare)
	$(ECO2_FLOW) clock-report CLOCK_NAME=eco2_clock_report
	$(MAKE) --no-print-directory eco2-clock-compare-run

# The comparison alone, so that the failing demonstration runs this recipe.
ECO2_COMPARE_REPORT ?= $(CHECK_DIR)/clock/eco2_clock_report.rpt
ECO2_COMPARE_OUT ?= $(ECO2_REPORTS)/eco2_clock_compare.rpt
eco2-clock-compare-run:
	python3 flow/eco2_clock_compare.py --release $(CHECK_DIR)/clock/lp_clock_report.rpt \
	  --eco $(ECO2_COMPARE_REPORT) --release-timing $(ECO2_REPORTS)/release13_timing.rpt \
	  --eco-timing $(ECO2_REPORTS)/eco2_timing.rpt | tee $(ECO2_COMPARE_OUT)

# The comparison must fail on a report whose clk_sys insertion at ss grew by 50 ps.
eco2-clock-compare-bad:
	$(call require_files,$(CHECK_DIR)/clock/lp_clock_report.rpt $(CHECK_DIR)/clock/eco2_clock_report.rpt,eco2-clock-compare-bad)
	@mkdir -p $(ECO2_BAD_DIR)
	@perl -pe 's/^((?:PASS|FAIL) clk_sys insertion ss_100C_1v60\s+)([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.05)/e' \
	  $(CHECK_DIR)/clock/eco2_clock_report.rpt > $(ECO2_BAD_DIR)/eco2_clock_report.rpt
	@if $(MAKE) --no-print-directory eco2-clock-compare-run ECO2_COMPARE_REPORT=$(ECO2_BAD_DIR)/eco2_clock_report.rpt \
	  ECO2_COMPARE_OUT=$(ECO2_BAD_DIR)/clock_compare.out > $(ECO2_BAD_DIR)/clock_compare.log 2>&1; then \
	  cat $(ECO2_BAD_DIR)/clock_compare.log; echo "FAIL eco2-clock-compare-bad: the comparison recipe passed a later clk_sys insertion"; exit 1; fi
	@grep -E '^FAIL clk_sys insertion ss_100C_1v60 +[0-9.]+ ->' $(ECO2_BAD_DIR)/clock_compare.out
	@echo "PASS eco2-clock-compare-bad: the comparison recipe failed on a clk_sys insertion 50 ps later, as it must"

# SPARE TABLE
# Written from the release 1.4 layout, with the spares in use.
eco2-spare-table: $(ECO2_BUILD)/final.def
	$(ECO2_FLOW) spare-table SPARE_TABLE_DEF=$(ECO2_BUILD)/final.def

endif

# OWN CHECKS ON THE RELEASE 1.4 LAYOUT
# As for release 1.3: the floorplan and spare check against release 1.0's footprint,
# equivalence of the final netlist with the patched RTL from reset, the scan shift through
# all eight chains and the four-state check of the patched copy.
.PHONY: eco2-check-floorplan eco2-check-floorplan-bad eco2-equivalence eco2-equivalence-bad eco2-scan-shift eco2-four-state \
  eco2-signoff-command eco2-function eco2-views eco2-views-bad
# The spare plan follows release 1.3's synthesized netlist, read from its floorplan.
eco2-check-floorplan: GRADE_SETTINGS = $(ECO2_SETTINGS)
eco2-check-floorplan: $(ECO2_BUILD)/final.def
	$(call require_files,$(BUILD)/final.def $(LP_BUILD)/floorplan.def,eco2-check-floorplan)
	env FOOTPRINT_REFERENCE=$(BUILD)/final.def CHECK_DEF=$(ECO2_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(LP_BUILD)/floorplan.def \
	  $(VIEWER) scripts/check_floorplan.tcl

# The check must fail on the same layout read with release 1.3's settings, which list no
# spare in use.
eco2-check-floorplan-bad: GRADE_SETTINGS = flow/lp_settings.tcl
eco2-check-floorplan-bad: $(ECO2_BUILD)/final.def
	$(call require_files,$(BUILD)/final.def $(LP_BUILD)/floorplan.def,eco2-check-floorplan-bad)
	@mkdir -p $(ECO2_BAD_DIR)
	@if env FOOTPRINT_REFERENCE=$(BUILD)/final.def CHECK_DEF=$(ECO2_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(LP_BUILD)/floorplan.def \
	    $(VIEWER) scripts/check_floorplan.tcl > $(ECO2_BAD_DIR)/check_floorplan.log 2>&1; then \
	  echo "FAIL eco2-check-floorplan-bad: the check passed a spare in use that the settings do not list"; exit 1; fi
	@grep '^FAIL' $(ECO2_BAD_DIR)/check_floorplan.log
	@grep -q '^FAIL spare contents .*spare_east_03_a21o_a/A1 not free' $(ECO2_BAD_DIR)/check_floorplan.log \
	  || { echo "FAIL eco2-check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "PASS eco2-check-floorplan-bad: the check failed on a spare in use that the settings do not list, as it must"

eco2-equivalence: $(ECO2_SOURCE)/done
	$(call require_files,$(ECO2_BUILD)/final.v,eco2-equivalence)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO2_BUILD)/final.v \
	  EQUIVALENCE_DIR=$(ECO2_BUILD)/equivalence_final EQUIVALENCE_RTL="$(ECO2_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

# The check, from reset as above, must fail on a copy of the final netlist with one gate
# changed.
eco2-equivalence-bad: $(ECO2_SOURCE)/done
	$(call require_files,$(ECO2_BUILD)/final.v,eco2-equivalence-bad)
	$(ECO2_FLOW) equivalence-bad EQUIVALENCE_NETLIST=$(ECO2_BUILD)/final.v EQUIVALENCE_RTL="$(ECO2_RTL)" \
	  EQUIVALENCE_JOB_EXTRA="'reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}' 'reset_cycles: 4'"

eco2-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_BUILD)/final.v SCAN_DIR=$(CHECK_DIR)/eco2_scan

eco2-four-state: $(ECO2_SOURCE)/done
	$(MAKE) --no-print-directory four-state CHECK_RTL="$(ECO2_RTL)" FOUR_STATE_DIR=$(CHECK_DIR)/eco2_four_state

# The sign-off command on release 1.4's configuration; its verdict line decides.
eco2-signoff-command:
	@mkdir -p build/signoff
	@set -o pipefail; signoff run signoff/$(ECO2).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(ECO2).out
	@grep -q '^SIGNOFF PASS' build/signoff/$(ECO2).out

# CONTINUOUS INTEGRATION
# The lock and design checks on the patched copy.
eco2-function: $(ECO2_SOURCE)/done
	signoff run signoff/$(ECO2).toml --only lock,design --out build/signoff/ci_eco2_function -j $(SIGNOFF_CORES)

# HAND-OFF VIEWS
# Written from release 1.0's SDCs into the release's own folder; the abstract must equal
# release 1.3's, since a chip that took release 1.3 takes this one in the same slot.
ECO2_VIEWS = $(ECO2_FLOW) VIEW_REFERENCE_LEF=$(LP_BUILD)/views/$(DESIGN).lef

eco2-views: $(ECO2_BUILD)/final.def
	$(call require_files,$(LP_BUILD)/views/$(DESIGN).lef,eco2-views)
	$(ECO2_VIEWS) views

eco2-views-bad: $(ECO2_BUILD)/final.def
	$(call require_files,$(LP_BUILD)/views/$(DESIGN).lef,eco2-views-bad)
	$(ECO2_VIEWS) views-bad
