# RELEASE 1.5 LAYOUT
# The retiming flops and changed cones go into release 1.4's routed layout by function:
# new cells take the fill beside the logic that they join, every release cell stays, the
# new and moved registers hang on free-running clock leaves, and only the changed and new
# nets are routed, with every other net held as special wiring. The tools that run each
# stage are set in tools/eco3_layout.mk.
ECO3_START_DIR := $(ECO2_BUILD)
ECO3_START_FILES := $(addprefix $(ECO3_START_DIR)/,final.def final.odb final.v final.gds)
ECO3_START_SPEF := $(addprefix $(ECO3_START_DIR)/spef/,$(addsuffix .spef,$(EXTRACT_CORNERS)))
ECO3_LIBERTY := $(SLOW_LIB) $(LP_BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib
ECO3_SPARES_IN_USE = $(shell sed -n 's/^set spares_in_use {\([^}]*\)}.*/\1/p' $(ECO3_SETTINGS))
ECO3_COMMON_SCRIPTS := flow/settings.tcl flow/lp_settings.tcl $(ECO3_SETTINGS)

ifneq ($(BUILD),$(ECO3_BUILD))
.PHONY: eco3 eco3-layout eco3-cones eco3-patch eco3-check eco3-route eco3-repair eco3-final eco3-reports \
  eco3-timing eco3-clock-compare eco3-function-check eco3-clocks eco3-nets eco3-masks eco3-frozen eco3-slack \
  eco3-clock-compare-bad eco3-function-check-bad eco3-clocks-bad eco3-nets-bad eco3-check-bad
eco3: eco3-layout eco3-reports

eco3-layout: $(ECO3_BUILD)/final.gds eco3-function-check eco3-clocks eco3-nets eco3-masks
eco3-reports: eco3-timing eco3-clock-compare
	@sed -n '1,/^fill removed/p' $(ECO3_REPORTS)/eco3_changes.rpt

eco3-cones: $(ECO3_BUILD)/cones.tcl
eco3-patch: $(ECO3_BUILD)/patch.def
eco3-check: $(ECO3_BUILD)/patch_check.done
eco3-route: $(ECO3_BUILD)/route.def
eco3-repair: $(ECO3_BUILD)/repair_route.def
eco3-final: $(ECO3_BUILD)/final.def

define eco3_stamp
	@mkdir -p $(ECO3_STAMPS)
	@sha256sum $(sort $(1)) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco3_run
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS)
	@echo "eco3 $(1): running"
	@$(TIME) -o $(ECO3_LOGS)/$(1).time $(2) > $(ECO3_LOGS)/$(1).log 2>&1 || (tail -40 $(ECO3_LOGS)/$(1).log; exit 1)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(ECO3_LOGS)/$(1).log; then exit 1; fi
	@echo "eco3 $(1): $$(cat $(ECO3_LOGS)/$(1).time)"
endef

define eco3_extract
	@mkdir -p $(ECO3_LOGS) $(2)
	@echo "eco3 $(3): extracting $(EXTRACT_CORNERS)"
	@pids=""; for corner in $(EXTRACT_CORNERS); do \
	  $(TIME) -o $(ECO3_LOGS)/$(3)_$$corner.time env EXTRACT_DEF=$(1) EXTRACT_CORNER=$$corner \
	    EXTRACT_SPEF=$(2)/$$corner.spef $(ECO3_EXTRACTION) flow/extract.tcl > $(ECO3_LOGS)/$(3)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO3_LOGS)/$(3)_*.log; exit 1; fi
	@echo "eco3 $(3): $$(cat $(ECO3_LOGS)/$(3)_ss_100C_1v60.time) for the slow corner"
endef

# CONES BY FUNCTION
# Release 1.4's routed netlist against the patched RTL's synthesized netlist: the new
# registers, the release gate inputs that take them, the gates copied in and the clock
# roots that move. Release 1.4's layout comes from make eco2.
$(ECO3_STAMPS)/cones: $(ECO3_BUILD)/synth.v FORCE
	$(call require_files,$(ECO3_START_FILES),eco3 cones)
	$(call eco3_stamp,$(ECO3_START_DIR)/final.v $(ECO3_BUILD)/synth.v $(ECO3_LIBERTY) flow/eco3_cones.py $(ECO3_SETTINGS),cones $(ECO3_SPARES_IN_USE))

$(ECO3_BUILD)/cones.tcl: $(ECO3_STAMPS)/cones
	$(call eco3_run,cones,python3 flow/eco3_cones.py --release $(ECO3_START_DIR)/final.v --patched $(ECO3_BUILD)/synth.v \
	  --liberty $(ECO3_LIBERTY) --spares-in-use $(ECO3_SPARES_IN_USE) --tcl $@ --report $(ECO3_REPORTS)/eco3_cones.rpt)
	@grep -E '^(endpoints|step|self-check|new registers|new gates|gate inputs|nets re-driven|spares in use|  spare_|release gates|clock roots)' \
	  $(ECO3_REPORTS)/eco3_cones.rpt

# PATCH OF THE RELEASE LAYOUT
# New cells in, dead release gates out, scan flops stitched, clock leaves added, new cells
# placed in the fill beside their logic with every release cell locked, and repaired.
ECO3_PATCH_SCRIPTS := $(ECO3_COMMON_SCRIPTS) flow/corners.tcl flow/padding.tcl flow/eco_state.tcl flow/eco3_room.tcl flow/eco3_patch.tcl
$(ECO3_STAMPS)/patch: $(ECO3_BUILD)/cones.tcl FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/cones.tcl $(ECO3_START_DIR)/final.odb $(LP_SDC) $(ECO3_PATCH_SCRIPTS),$(ECO3_LAYOUT))

$(ECO3_BUILD)/patch.def: $(ECO3_STAMPS)/patch
	$(call eco3_run,patch,$(ECO3_LAYOUT) flow/eco3_patch.tcl)
	@grep -v '^\(added\|removed\|net\|clock moved\) ' $(ECO3_REPORTS)/eco3_changes.rpt

# FUNCTION
# Every register input, gate enable, macro input and output of a patched netlist against
# the patched RTL's netlist, by simulation on two sets of random patterns; the equivalence
# check is the proof.
ECO3_FUNCTION = python3 flow/eco3_cones.py --check --release $(1) --patched $(ECO3_BUILD)/synth.v \
  --liberty $(ECO3_LIBERTY) --report $(2)

# CHECKS BEFORE ROUTING
# The patch's function, clock-pin slew at tt, setup and hold at ss and ff, limits on the
# nets of new cells and the clock report, all from placement estimates; release 1.4 is
# read the same way for the slew and the clock figures. A failed check stops the flow
# before the route.
ECO3_CHECK = env ECO_CHECK_PART=$(1) ECO_CHECK_DB=$(2) ECO_CHECK_REPORT=$(3) $(4) $(ECO3_LAYOUT) flow/eco3_check.tcl
$(ECO3_BUILD)/patch_check.done: $(ECO3_BUILD)/patch.def flow/eco3_check.tcl flow/eco3_clock_compare.py flow/eco3_cones.py
	$(call eco3_run,function_patch,$(call ECO3_FUNCTION,$(ECO3_BUILD)/patch.v,$(ECO3_REPORTS)/eco3_function_patch.rpt))
	@tail -1 $(ECO3_REPORTS)/eco3_function_patch.rpt
	$(call eco3_run,check_release,$(call ECO3_CHECK,clock,$(ECO3_START_DIR)/final.odb,$(ECO3_REPORTS)/release_clock_check.rpt))
	@sed -n 's/^note clock-pin slew, all sinks, estimated \([0-9.]*\) ps.*/\1/p' $(ECO3_REPORTS)/release_clock_check.rpt \
	  > $(ECO3_REPORTS)/release_clock_pin_slew.txt
	@test -s $(ECO3_REPORTS)/release_clock_pin_slew.txt || { echo "eco3 check: no release figure"; exit 1; }
	$(call eco3_run,check_clock,$(call ECO3_CHECK,clock,$(ECO3_BUILD)/patch.odb,$(ECO3_REPORTS)/patch_clock_check.rpt,\
	  ECO_RELEASE_SLEW=$$(cat $(ECO3_REPORTS)/release_clock_pin_slew.txt)))
	$(call eco3_run,check_timing,$(call ECO3_CHECK,timing,$(ECO3_BUILD)/patch.odb,$(ECO3_REPORTS)/patch_timing_check.rpt))
	@cat $(ECO3_REPORTS)/patch_clock_check.rpt $(ECO3_REPORTS)/patch_timing_check.rpt
	@# Estimates put release 1.4's own clk_smp insertion over its limit, so the reports'
	@# verdicts are left to the comparison of the two, which needs both reports.
	-@$(ECO3_FLOW) clock-report CLOCK_DEF=$(ECO3_START_DIR)/final.def CLOCK_SPEF_DIR=$(ECO3_BUILD)/none \
	  CLOCK_NAME=eco3_release_estimate > $(ECO3_LOGS)/clock_release_estimate.log 2>&1
	-@$(ECO3_FLOW) clock-report CLOCK_DEF=$(ECO3_BUILD)/patch.def CLOCK_SPEF_DIR=$(ECO3_BUILD)/none \
	  CLOCK_NAME=eco3_patch_estimate > $(ECO3_LOGS)/clock_patch_estimate.log 2>&1
	$(call require_files,$(CHECK_DIR)/clock/eco3_release_estimate.rpt $(CHECK_DIR)/clock/eco3_patch_estimate.rpt,eco3 check)
	@set -o pipefail; python3 flow/eco3_clock_compare.py --release $(CHECK_DIR)/clock/eco3_release_estimate.rpt \
	  --eco $(CHECK_DIR)/clock/eco3_patch_estimate.rpt --changes $(ECO3_REPORTS)/eco3_changes.rpt \
	  | tee $(ECO3_REPORTS)/patch_clock_compare.rpt | grep -v '^PASS \(enable\|gate delay\)'
	@touch $@

# The placement check must fail on the patch read with an aim of clock-pin slew that its
# new and moved sinks miss.
eco3-check-bad: $(ECO3_BUILD)/patch_check.done
	@mkdir -p $(ECO3_BUILD)/bad
	@if env ECO_CHECK_SLEW_AIM=50 $(call ECO3_CHECK,clock,$(ECO3_BUILD)/patch.odb,$(ECO3_BUILD)/bad/patch_clock_check.rpt) \
	    > $(ECO3_BUILD)/bad/patch_clock_check.log 2>&1; then \
	  cat $(ECO3_BUILD)/bad/patch_clock_check.rpt; echo "FAIL eco3-check-bad: the check passed a slew over its aim"; exit 1; fi
	@grep '^FAIL clock-pin slew, new and moved sinks' $(ECO3_BUILD)/bad/patch_clock_check.rpt \
	  || { tail -5 $(ECO3_BUILD)/bad/patch_clock_check.log; echo "FAIL eco3-check-bad: failed for another reason"; exit 1; }
	@echo "PASS eco3-check-bad: the check failed on an aim of 50 ps for the new sinks, as it must"

# ROUTE OF THE CHANGED NETS
# A round routes its changed nets in a scratch session with every other net held as
# special wiring; their wiring is spliced into the DEF that the round started from, and a
# fresh session checks the spliced wiring and its antennas.
ECO3_ROUTE_SCRIPTS := $(ECO3_COMMON_SCRIPTS) flow/eco1_connect.tcl flow/padding.tcl flow/eco3_room.tcl flow/eco3_route.tcl \
  flow/eco3_splice.py flow/eco3_finish.tcl
define eco3_route_round
	$(call eco3_run,$(1),env ECO_ROUTE_ROUND=$(1) ECO_ROUTE_IN=$(2) ECO_ROUTE_CHANGED=$(3) $(ECO3_LAYOUT) flow/eco3_route.tcl)
	@grep -E '^eco3 $(1)' $(ECO3_LOGS)/$(1).log
	python3 flow/eco3_splice.py --base $(4) --routed $(ECO3_BUILD)/$(1)_scratch.def --changed $(ECO3_BUILD)/$(3) \
	  --out $@.new --report $(ECO3_REPORTS)/eco3_$(1)_splice.rpt
	@mv $@.new $@
	$(call eco3_run,$(1)_check,env ECO_FINISH_IN=$(notdir $@) ECO_FINISH_NAME=$(1)_check $(ECO3_LAYOUT) flow/eco3_finish.tcl)
endef

$(ECO3_STAMPS)/route: $(ECO3_BUILD)/patch_check.done FORCE
	$(call eco3_stamp,$(ECO3_START_DIR)/final.def $(ECO3_BUILD)/patch.def $(ECO3_BUILD)/changed_nets.txt $(ECO3_ROUTE_SCRIPTS),$(ECO3_LAYOUT))

$(ECO3_BUILD)/route.def: $(ECO3_STAMPS)/route
	$(call eco3_route_round,route,patch.def,changed_nets.txt,$(ECO3_START_DIR)/final.def)

# REPAIR WITH THE ROUTED PARASITICS AND SECOND ROUTE
$(ECO3_STAMPS)/extract_route: $(ECO3_BUILD)/route.def FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/route.def flow/extract.tcl $(ECO3_COMMON_SCRIPTS),$(ECO3_EXTRACTION))

$(ECO3_BUILD)/route_spef/done: $(ECO3_STAMPS)/extract_route
	$(call eco3_extract,$(ECO3_BUILD)/route.def,$(ECO3_BUILD)/route_spef,extract_route)
	@touch $@

ECO3_REPAIR_SCRIPTS := $(ECO3_COMMON_SCRIPTS) flow/eco1_connect.tcl flow/corners.tcl flow/padding.tcl flow/eco_state.tcl \
  flow/eco3_room.tcl flow/eco3_repair.tcl
$(ECO3_STAMPS)/repair: $(ECO3_BUILD)/route_spef/done FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/route.def $(addprefix $(ECO3_BUILD)/route_spef/,$(addsuffix .spef,$(EXTRACT_CORNERS))) \
	  $(ECO3_BUILD)/patch_release_nets.txt $(LP_SDC) $(ECO3_REPAIR_SCRIPTS),$(ECO3_LAYOUT))

$(ECO3_BUILD)/repair.def: $(ECO3_STAMPS)/repair
	$(call eco3_run,repair,$(ECO3_LAYOUT) flow/eco3_repair.tcl)
	@grep -v '^\(added\|resized\|moved\) ' $(ECO3_REPORTS)/eco3_repair.rpt

# Without repairs the round routes nothing, and the splice gives the first route again.
$(ECO3_STAMPS)/repair_route: $(ECO3_BUILD)/repair.def FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/route.def $(ECO3_BUILD)/repair.def $(ECO3_BUILD)/repair_nets.txt $(ECO3_ROUTE_SCRIPTS),$(ECO3_LAYOUT))

$(ECO3_BUILD)/repair_route.def: $(ECO3_STAMPS)/repair_route
	$(call eco3_route_round,repair_route,repair.def,repair_nets.txt,$(ECO3_BUILD)/route.def)

# FINAL LAYOUT, NETLIST, GDS AND PARASITICS
$(ECO3_BUILD)/final.def: $(ECO3_BUILD)/repair_route.def
	cp $< $@.new && mv $@.new $@
	$(call eco3_run,finish,env ECO_FINISH_IN=final.def ECO_FINISH_NAME=final ECO_FINISH_OUT=final $(ECO3_LAYOUT) flow/eco3_finish.tcl)

$(ECO3_BUILD)/final.v $(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/final.def ;

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/final.def flow/stream.py
	$(ECO3_FLOW) $@

$(ECO3_STAMPS)/extract: $(ECO3_BUILD)/final.def FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/final.def flow/extract.tcl $(ECO3_COMMON_SCRIPTS),$(ECO3_EXTRACTION))

$(ECO3_BUILD)/spef/done: $(ECO3_STAMPS)/extract
	$(call eco3_extract,$(ECO3_BUILD)/final.def,$(ECO3_BUILD)/spef,extract_final)
	@touch $@

eco3-function-check: $(ECO3_BUILD)/final.def
	$(call eco3_run,function_final,$(call ECO3_FUNCTION,$(ECO3_BUILD)/final.v,$(ECO3_REPORTS)/eco3_function.rpt))
	@tail -1 $(ECO3_REPORTS)/eco3_function.rpt

# The function check must fail on release 1.4's layout, which lacks the retiming flops.
eco3-function-check-bad:
	$(call require_files,$(ECO3_START_DIR)/final.v $(ECO3_BUILD)/synth.v,eco3-function-check-bad)
	@mkdir -p $(ECO3_BUILD)/bad
	@if $(call ECO3_FUNCTION,$(ECO3_START_DIR)/final.v,$(ECO3_BUILD)/bad/eco3_function.rpt) > $(ECO3_BUILD)/bad/eco3_function.out; then \
	  tail -1 $(ECO3_BUILD)/bad/eco3_function.out; echo "FAIL eco3-function-check-bad: the check passed release 1.4's netlist"; exit 1; fi
	@grep -E '^seed|^FAIL function' $(ECO3_BUILD)/bad/eco3_function.out
	@echo "PASS eco3-function-check-bad: the check failed on release 1.4's netlist, as it must"

# REGISTER CLOCKS
# Every register of the final layout on the clock root that the patched netlist gives it,
# the retiming flops on their ports. The check must fail on release 1.4's layout, where the
# registers moved off the gates are still behind them.
eco3-clocks: $(ECO3_BUILD)/final.def
	@set -o pipefail; python3 flow/eco3_clocks.py --layout $(ECO3_BUILD)/final.v --patched $(ECO3_BUILD)/synth.v \
	  --liberty $(ECO3_LIBERTY) --report $(ECO3_REPORTS)/eco3_clocks.rpt | tail -2

eco3-clocks-bad:
	$(call require_files,$(ECO3_START_DIR)/final.v $(ECO3_BUILD)/synth.v,eco3-clocks-bad)
	@mkdir -p $(ECO3_BUILD)/bad
	@if python3 flow/eco3_clocks.py --layout $(ECO3_START_DIR)/final.v --patched $(ECO3_BUILD)/synth.v --liberty $(ECO3_LIBERTY) \
	    --report $(ECO3_BUILD)/bad/eco3_clocks.rpt > $(ECO3_BUILD)/bad/eco3_clocks.out; then \
	  tail -2 $(ECO3_BUILD)/bad/eco3_clocks.out; echo "FAIL eco3-clocks-bad: the check passed release 1.4's clocks"; exit 1; fi
	@grep -E '^FAIL (u_registers.sys_control_bit: clock from u_gate_read.u_cell|register clocks)' $(ECO3_BUILD)/bad/eco3_clocks.out
	@echo "PASS eco3-clocks-bad: the check failed on release 1.4's layout, as it must"

# NETS AND MASKS AGAINST RELEASE 1.4
# Every net whose wiring or pins differ from release 1.4's DEF must be one that the patch
# or the repair changed or removed; the masks are compared layer by layer.
ECO3_NETS := $(ECO3_BUILD)/eco3_nets.txt
eco3-nets: $(ECO3_BUILD)/final.def
	@cat $(addprefix $(ECO3_BUILD)/,changed_nets.txt removed_nets.txt repair_nets.txt) | sort -u > $(ECO3_NETS)
	@set -o pipefail; python3 scripts/net_diff.py $(ECO3_START_DIR)/final.def $(ECO3_BUILD)/final.def $(ECO3_NETS) \
	  $(ECO3_REPORTS)/eco3_nets.rpt | tail -3

eco3-masks: $(ECO3_BUILD)/final.gds
	$(call require_files,$(ECO3_START_DIR)/final.gds,eco3-masks)
	@set -o pipefail; $(PYTHON_EXE) scripts/layer_diff.py $(ECO3_START_DIR)/final.gds $(ECO3_BUILD)/final.gds \
	  $(ECO3_REPORTS)/eco3_masks.rpt $(THREADS) | tail -1

# The comparison must fail on a copy of the final DEF in which one net outside the change
# has a wire moved by one 5 nm step.
ECO3_BAD_DIR := $(ECO3_BUILD)/bad
eco3-nets-bad: $(ECO3_BUILD)/final.def
	@mkdir -p $(ECO3_BAD_DIR)
	@awk '/^    - _00578_ / { inside = 1 } inside && !moved && /ROUTED met[0-9] \( [0-9]+ / { sub(/\( [0-9]+ /, "( " $$4 + 5 " "); moved = 1 } \
	  /;$$/ { inside = 0 } { print }' $(ECO3_BUILD)/final.def > $(ECO3_BAD_DIR)/moved_wire.def
	@if cmp -s $(ECO3_BUILD)/final.def $(ECO3_BAD_DIR)/moved_wire.def; then echo "FAIL eco3-nets-bad: bad layout not made"; exit 1; fi
	@if python3 scripts/net_diff.py $(ECO3_START_DIR)/final.def $(ECO3_BAD_DIR)/moved_wire.def $(ECO3_NETS) \
	    $(ECO3_BAD_DIR)/moved_wire.rpt > $(ECO3_BAD_DIR)/moved_wire.out; then \
	  tail -1 $(ECO3_BAD_DIR)/moved_wire.out; echo "FAIL eco3-nets-bad: the comparison passed a moved wire"; exit 1; fi
	@grep -q '^FAIL NETS  *_00578_  *changed' $(ECO3_BAD_DIR)/moved_wire.out \
	  || { echo "FAIL eco3-nets-bad: failed for another reason"; exit 1; }
	@echo "PASS eco3-nets-bad: the comparison failed on a wire of _00578_ moved by 5 nm, as it must"

# TIMING AND CLOCKS AGAINST RELEASE 1.4
# Both layouts are timed by one script, each corner in a run of its own from the layout's
# final extraction; the clock report of release 1.5, with its aims as limits, is compared
# with release 1.4's.
ECO3_REPORT_SCRIPTS := $(ECO3_COMMON_SCRIPTS) flow/corners.tcl flow/corner_report.tcl flow/eco3_report.tcl
define eco3_report
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS)
	@pids=""; for corner in $(EXTRACT_CORNERS); do \
	  $(TIME) -o $(ECO3_LOGS)/$(3)_$$corner.time env ECO3_REPORT_DEF=$(1)/final.def ECO3_REPORT_SPEF=$(1)/spef \
	    ECO3_REPORT_NAME=$(3) ECO3_REPORT_CORNER=$$corner ECO3_REPORT_NETS=$(2) $(ECO3_LAYOUT) flow/eco3_report.tcl \
	    > $(ECO3_LOGS)/$(3)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO3_LOGS)/$(3)_*.log; exit 1; fi
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(ECO3_LOGS)/$(3)_*.log; then exit 1; fi
	@cat $(addprefix $(ECO3_REPORTS)/$(3)_,$(addsuffix _timing.rpt,$(EXTRACT_CORNERS))) > $(ECO3_REPORTS)/$(3)_timing.rpt
endef

# Two threads a run, three corners side by side.
$(ECO3_REPORTS)/eco3_timing.rpt: THREADS = 2
$(ECO3_REPORTS)/eco3_timing.rpt: $(ECO3_BUILD)/spef/done $(ECO3_REPORT_SCRIPTS)
	$(call eco3_report,$(ECO3_BUILD),$(ECO3_BUILD)/changed_nets.txt,eco3)

$(ECO3_REPORTS)/release14_timing.rpt: THREADS = 2
$(ECO3_REPORTS)/release14_timing.rpt: $(ECO3_BUILD)/spef/done $(ECO3_REPORT_SCRIPTS)
	$(call require_files,$(ECO3_START_SPEF),release 1.4 timing)
	$(call eco3_report,$(ECO3_START_DIR),$(ECO3_BUILD)/changed_nets.txt,release14)

eco3-timing: $(ECO3_REPORTS)/eco3_timing.rpt $(ECO3_REPORTS)/release14_timing.rpt
	@grep -E '^(ss|tt|ff)_|^clock pin slew|^changed nets' $(ECO3_REPORTS)/eco3_timing.rpt

ECO3_CLOCK_LIMITS := sys_insertion=2.9 enable_slack=0.3
ECO3_CLOCK_COMPARE = python3 flow/eco3_clock_compare.py --release $(CHECK_DIR)/clock/eco2_clock_report.rpt \
  --eco $(1) --release-timing $(ECO3_REPORTS)/release14_timing.rpt --eco-timing $(ECO3_REPORTS)/eco3_timing.rpt \
  --changes $(ECO3_REPORTS)/eco3_changes.rpt
eco3-clock-compare: eco3-timing
	$(call require_files,$(CHECK_DIR)/clock/eco2_clock_report.rpt,eco3-clock-compare)
	$(ECO3_FLOW) clock-report CLOCK_NAME=eco3_clock_report CLOCK_LIMITS="$(ECO3_CLOCK_LIMITS)"
	@set -o pipefail; $(call ECO3_CLOCK_COMPARE,$(CHECK_DIR)/clock/eco3_clock_report.rpt) | tee $(ECO3_REPORTS)/eco3_clock_compare.rpt

# The comparison must fail on a report whose clk_sys insertion at ss grew by 50 ps.
eco3-clock-compare-bad:
	$(call require_files,$(CHECK_DIR)/clock/eco2_clock_report.rpt $(CHECK_DIR)/clock/eco3_clock_report.rpt,eco3-clock-compare-bad)
	@mkdir -p $(ECO3_BAD_DIR)
	@perl -pe 's/^((?:PASS|FAIL) clk_sys insertion ss_100C_1v60\s+)([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.05)/e' \
	  $(CHECK_DIR)/clock/eco3_clock_report.rpt > $(ECO3_BAD_DIR)/eco3_clock_report.rpt
	@if $(call ECO3_CLOCK_COMPARE,$(ECO3_BAD_DIR)/eco3_clock_report.rpt) > $(ECO3_BAD_DIR)/clock_compare.out; then \
	  tail -1 $(ECO3_BAD_DIR)/clock_compare.out; echo "FAIL eco3-clock-compare-bad: the comparison passed a later clk_sys insertion"; exit 1; fi
	@grep -E '^FAIL clk_sys insertion ss_100C_1v60 +[0-9.]+ ->' $(ECO3_BAD_DIR)/clock_compare.out
	@echo "PASS eco3-clock-compare-bad: the comparison failed on a clk_sys insertion 50 ps later, as it must"

# PICTURE
# The routed layout with the cells that release 1.4 did not have highlighted.
$(ECO3_REPORTS)/eco3.png: $(ECO3_BUILD)/final.def flow/eco3_picture.tcl
	$(call eco3_run,picture,$(ECO3_VIEWER) flow/eco3_picture.tcl)

doc/eco3_layout.png: $(ECO3_REPORTS)/eco3.png
	magick $< -resize 900x $@

# SIGN-OFF ITEMS BETWEEN LAYOUTS
# Single items of the sign-off command, each into a folder of its own; make signoff runs
# the whole sign-off.
eco3-frozen: $(ECO3_BUILD)/final.def
	signoff run signoff/$(ECO3).toml --only frozen --out build/signoff/eco3_frozen -j 4

eco3-slack: $(ECO3_BUILD)/final.def
	signoff run signoff/$(ECO3).toml --only slack,electrical --out build/signoff/eco3_slack -j 4
endif
