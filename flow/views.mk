# HAND-OFF VIEWS
# Abstract, timing models, netlists, parasitics and integration SDC of the routed block.
# Each is read back by the tool that uses it before the target passes.
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_LOGS = $(VIEWS_DIR)/logs

VIEW_ABSTRACT = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_lvs.v
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(corner).spef)
VIEW_FILES = $(VIEW_ABSTRACT) $(VIEW_MODELS) $(VIEW_SDC) $(VIEW_SPEF)

# The finish stage writes the database with final.def; the final extraction writes the
# parasitics.
VIEW_PARASITICS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/spef/$(corner).spef)
$(BUILD)/final.odb: $(BUILD)/final.def ;
$(VIEW_PARASITICS): $(BUILD)/spef/done ;
VIEW_INPUTS = $(BUILD)/final.odb $(KIT) flow/settings.tcl $(GRADE_SETTINGS) flow/views.tcl

.PHONY: views views-bad

# Run a step, keep its log, and note its run time and peak memory. A constraint that
# matches nothing fails the step.
define view_step
	@mkdir -p $(VIEW_LOGS)
	@echo "views $(1): running"
	@$(TIME) -o $(VIEW_LOGS)/$(1).time $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || (tail -30 $(VIEW_LOGS)/$(1).log; exit 1)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(VIEW_LOGS)/$(1).log; then \
	  echo "FAIL views $(1): unmatched names"; exit 1; fi
	@echo "views $(1): $$(cat $(VIEW_LOGS)/$(1).time)"
endef

# A check passes on exit 0 with its closing PASS line and no unmatched name.
define view_check
	@mkdir -p $(VIEW_LOGS)
	@$(TIME) -o $(VIEW_LOGS)/check_$(1).time $(2) > $(VIEW_LOGS)/check_$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(VIEW_LOGS)/check_$(1).log; \
	  if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|unknown)' $(VIEW_LOGS)/check_$(1).log; then \
	    echo "FAIL views check $(1): unmatched names"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS views $(3)' $(VIEW_LOGS)/check_$(1).log; then \
	    tail -5 $(VIEW_LOGS)/check_$(1).log; echo "FAIL views check $(1) (exit $$status)"; exit 1; fi
	@echo "views check $(1): $$(cat $(VIEW_LOGS)/check_$(1).time)"
endef

# ABSTRACT AND NETLISTS
$(VIEW_ABSTRACT) &: $(VIEW_INPUTS)
	$(call view_step,abstract,env VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=abstract $(LAYOUT) flow/views.tcl)

# INTEGRATION SDC
# Read with both flow corners and their parasitics, as the flow reads it. A speed grade
# has a functional SDC of its own and shares the release's shift SDC.
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = constraints/$(DESIGN)_shift.sdc
$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEW_SDC_func)
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEW_SDC_shift)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: scripts/integration_sdc.tcl flow/corners.tcl $(VIEW_INPUTS) $(VIEW_PARASITICS)
	$(call view_step,sdc_$*,env VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_SOURCE_SDC=$(VIEW_SDC_$*) $(LAYOUT) flow/views.tcl)

# TIMING MODELS
# Functional mode, from the integration SDC without its driving cell.
$(VIEWS_DIR)/timing_model.sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/timing_model.sdc $(BUILD)/spef/%.spef $(VIEW_INPUTS)
	$(call view_step,model_$*,env VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SDC=$< $(LAYOUT) flow/views.tcl)

# PARASITICS
$(VIEWS_DIR)/spef/%.spef: $(BUILD)/spef/%.spef
	@mkdir -p $(@D)
	cp $< $@

# VIEWS AND THEIR CHECKS
# The GDS stays where the flow writes it. The block check places the abstract in a
# wrapper and times it with the models and the functional SDC; each SDC is read on the
# logical netlist, the SPEF files with it at their corners, and the LVS netlist with the
# cells' LEF. A build that must keep another build's footprint names that build's
# abstract in VIEW_REFERENCE_LEF, and the block check compares the pins with it.
VIEW_REFERENCE_LEF ?=
VIEW_CHECK = env VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" $(if $(VIEW_REFERENCE_LEF),CHECK_REFERENCE_LEF=$(VIEW_REFERENCE_LEF))
views: $(VIEW_FILES) $(BUILD)/final.gds $(VIEW_REFERENCE_LEF) flow/views_check.tcl flow/views_check_gds.py
	$(call view_check,block,$(VIEW_CHECK) CHECK_STEP=block $(VIEWER) flow/views_check.tcl,block)
	$(call view_check,sdc_func,$(VIEW_CHECK) CHECK_STEP=sdc CHECK_MODE=func CHECK_SOURCE_SDC=$(VIEW_SDC_func) $(VIEWER) flow/views_check.tcl,sdc)
	$(call view_check,sdc_shift,$(VIEW_CHECK) CHECK_STEP=sdc CHECK_MODE=shift CHECK_SOURCE_SDC=$(VIEW_SDC_shift) $(VIEWER) flow/views_check.tcl,sdc)
	$(call view_check,parasitics,$(VIEW_CHECK) CHECK_STEP=parasitics $(VIEWER) flow/views_check.tcl,parasitics)
	$(call view_check,lvs,$(VIEW_CHECK) CHECK_STEP=lvs $(VIEWER) flow/views_check.tcl,lvs)
	$(call view_check,gds,env DESIGN=$(DESIGN) MACRO=$(MACRO) CHECK_GDS=$(BUILD)/final.gds CHECK_LEF=$(VIEWS_DIR)/$(DESIGN).lef $(STREAM) flow/views_check_gds.py,gds)
	@du -h $(VIEW_FILES) $(BUILD)/final.gds
	@echo "PASS views in $(VIEWS_DIR)"

# BROKEN VIEWS
# The checks must fail on an abstract that has lost a pin, on a functional SDC whose
# clk_smp is faster than the models allow and on an SDC that names a port the block
# lacks. With a reference abstract, the block check must also fail on a pin moved by
# one met3 track.
VIEW_BAD = $(VIEWS_DIR)/bad
VIEW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
views-bad: $(VIEW_FILES) $(VIEW_REFERENCE_LEF)
	@mkdir -p $(VIEW_BAD)
	@awk '/^  PIN sb_valid$$/ { skip = 1 } !skip { print } /^  END sb_valid$$/ { skip = 0 }' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEW_BAD)/$(DESIGN).lef
	@awk '$$1 == "create_clock" && $$3 == "clk_smp" && $$4 == "-period" { $$5 = $$5 / 2 } { print }' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(VIEW_BAD)/$(DESIGN)_func_half_period.sdc
	@sed 's/\bsb_ready\b/sb_ready_n/' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(VIEW_BAD)/$(DESIGN)_func.sdc
	@if cmp -s $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_BAD)/$(DESIGN).lef || cmp -s $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEW_BAD)/$(DESIGN)_func.sdc \
	  || cmp -s $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEW_BAD)/$(DESIGN)_func_half_period.sdc; then \
	  echo "FAIL views-bad: broken views not made"; exit 1; fi
	@if $(VIEW_MAKE) views-check-one VIEW_ONE=block VIEW_ENV="CHECK_LEF=$(VIEW_BAD)/$(DESIGN).lef" > $(VIEW_BAD)/block.out 2>&1; then \
	  cat $(VIEW_BAD)/block.out; echo "FAIL views-bad: the block check passed an abstract without sb_valid"; exit 1; fi
	@grep -E '^FAIL lef pins .*missing: sb_valid;' $(VIEW_BAD)/block.out || { cat $(VIEW_BAD)/block.out; echo "FAIL views-bad: the block check failed for another reason"; exit 1; }
	@if $(VIEW_MAKE) views-check-one VIEW_ONE=block VIEW_ENV="CHECK_SDC=$(VIEW_BAD)/$(DESIGN)_func_half_period.sdc" > $(VIEW_BAD)/period.out 2>&1; then \
	  cat $(VIEW_BAD)/period.out; echo "FAIL views-bad: the block check passed clk_smp at half its period"; exit 1; fi
	@grep -E '^FAIL period $(firstword $(VIEW_CORNERS)) .*clk_smp' $(VIEW_BAD)/period.out || { cat $(VIEW_BAD)/period.out; echo "FAIL views-bad: the block check failed for another reason"; exit 1; }
	@if $(VIEW_MAKE) views-check-one VIEW_ONE=sdc VIEW_ENV="CHECK_MODE=func CHECK_SOURCE_SDC=$(VIEW_SDC_func) CHECK_SDC=$(VIEW_BAD)/$(DESIGN)_func.sdc" > $(VIEW_BAD)/sdc.out 2>&1; then \
	  cat $(VIEW_BAD)/sdc.out; echo "FAIL views-bad: the SDC check passed a port that does not exist"; exit 1; fi
	@grep -E "WARNING STA-[0-9]+\] .*sb_ready_n.* not found" $(VIEW_BAD)/sdc.out || { cat $(VIEW_BAD)/sdc.out; echo "FAIL views-bad: the SDC check failed for another reason"; exit 1; }
ifneq ($(VIEW_REFERENCE_LEF),)
	@awk '/^  PIN adc_gap$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.68; $$5 += 0.68; pin = 0; $$0 = "        " $$0 } { print } /^  END adc_gap$$/ { pin = 0 }' \
	  $(VIEWS_DIR)/$(DESIGN).lef > $(VIEW_BAD)/$(DESIGN)_moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_BAD)/$(DESIGN)_moved_pin.lef; then echo "FAIL views-bad: moved pin not made"; exit 1; fi
	@if $(VIEW_MAKE) views-check-one VIEW_ONE=block VIEW_ENV="CHECK_LEF=$(VIEW_BAD)/$(DESIGN)_moved_pin.lef" > $(VIEW_BAD)/reference.out 2>&1; then \
	  cat $(VIEW_BAD)/reference.out; echo "FAIL views-bad: the block check passed adc_gap off its place in $(VIEW_REFERENCE_LEF)"; exit 1; fi
	@grep -E '^FAIL reference pins .*changed: adc_gap;' $(VIEW_BAD)/reference.out || { cat $(VIEW_BAD)/reference.out; echo "FAIL views-bad: the block check failed for another reason"; exit 1; }
endif
	@echo "PASS views-bad: every check failed on its broken view, as it must"

.PHONY: views-check-one
views-check-one:
	$(call view_check,bad_$(VIEW_ONE),$(VIEW_CHECK) CHECK_STEP=$(VIEW_ONE) $(VIEW_ENV) $(VIEWER) flow/views_check.tcl,$(VIEW_ONE))
