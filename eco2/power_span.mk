# RELEASE 1.3 AGAINST 1.4 ON THE HELD SPAN
# Each layout's final netlist runs the gate bench's read_disabled run beside its own RTL
# copy and is dumped over part of the held span, and OpenROAD reads the dump with the
# typical Liberty and the layout's typical SPEF. The layouts are read as they stand.
ECO2_POWER_SPAN_DIR := $(ECO2_BUILD)/power_span

# The span starts ECO2_POWER_SPAN_SKIP clk_sys cycles into the held state. Each layout's
# simulation takes one thread and its power run ECO2_POWER_SPAN_THREADS.
ECO2_POWER_SPAN_SKIP ?= 200
ECO2_POWER_SPAN_CYCLES ?= 10000
ECO2_POWER_SPAN_THREADS ?= 2

ECO2_POWER_SPAN_INPUTS = $(foreach layout,$(LP_BUILD) $(ECO2_BUILD),$(layout)/final.v $(layout)/final.def \
  $(layout)/spef/tt_025C_1v80.spef $(layout)/kit/$(MACRO).lef $(layout)/kit/$(MACRO)_TT_1p8V_25C.lib) \
  $(LP_RTL) $(ECO2_RTL) $(LP_SOURCE)/tests/cases/gaps.adc.hex $(ECO2_SOURCE)/tests/cases/gaps.adc.hex \
  $(CELL_MODELS) $(SRAM_MODEL)

# Run one layout into folder $(1): the layout in $(2) with the RTL files $(3) and the cases
# of the source copy $(4), its read gates $(5) over the span.
define power_span_run
SPAN_SKIP=$(ECO2_POWER_SPAN_SKIP) SPAN_CYCLES=$(ECO2_POWER_SPAN_CYCLES) \
  SIMULATE_COMMAND="$(call SIMULATE_THREAD,$(1)/files.f,power_span_tb)" POWER_COMMAND="$(VIEWER)" \
  tests/power_span/power_span.sh $(1) $(2) $(5) $(4)/tests/cases $(CELL_MODELS) $(SRAM_MODEL) $(3)
endef

.PHONY: eco2-power-span
eco2-power-span: THREADS = $(ECO2_POWER_SPAN_THREADS)
eco2-power-span:
	$(call require_files,$(ECO2_POWER_SPAN_INPUTS),eco2-power-span)
	@rm -rf $(ECO2_POWER_SPAN_DIR) && mkdir -p $(ECO2_POWER_SPAN_DIR)
	@start=$$(date +%s); \
	  $(call power_span_run,$(ECO2_POWER_SPAN_DIR)/release13,$(LP_BUILD),$(LP_RTL),$(LP_SOURCE),open) \
	    > $(ECO2_POWER_SPAN_DIR)/release13.out 2>&1 & before=$$!; \
	  $(call power_span_run,$(ECO2_POWER_SPAN_DIR)/release14,$(ECO2_BUILD),$(ECO2_RTL),$(ECO2_SOURCE),closed) \
	    > $(ECO2_POWER_SPAN_DIR)/release14.out 2>&1 & after=$$!; \
	  wait $$before; before_status=$$?; wait $$after; after_status=$$?; \
	  cat $(ECO2_POWER_SPAN_DIR)/release13.out $(ECO2_POWER_SPAN_DIR)/release14.out; \
	  echo "eco2-power-span: $$(($$(date +%s) - start)) s for both layouts side by side"; \
	  test $$before_status -eq 0 -a $$after_status -eq 0
	@python3 tests/power_span/span_table.py $(ECO2_POWER_SPAN_DIR)/release13 $(ECO2_POWER_SPAN_DIR)/release14 \
	  > $(ECO2_POWER_SPAN_DIR)/table.new || { cat $(ECO2_POWER_SPAN_DIR)/table.new; exit 1; }
	@mv $(ECO2_POWER_SPAN_DIR)/table.new $(ECO2_POWER_SPAN_DIR)/power_span.rst
	@cat $(ECO2_POWER_SPAN_DIR)/power_span.rst

# The power run must fail on a dump read under another scope, which annotates no pin, and on
# a layout without its typical SPEF, and write no figures. The dump is the head of release
# 1.3's, which keeps every name of the netlist.
ECO2_POWER_SPAN_BAD_DIR := $(ECO2_POWER_SPAN_DIR)/bad

.PHONY: eco2-power-span-bad
eco2-power-span-bad: THREADS = $(ECO2_POWER_SPAN_THREADS)
eco2-power-span-bad:
	$(call require_files,$(ECO2_POWER_SPAN_DIR)/release13/span.vcd $(LP_BUILD)/final.def,eco2-power-span-bad)
	@rm -rf $(ECO2_POWER_SPAN_BAD_DIR) && mkdir -p $(ECO2_POWER_SPAN_BAD_DIR)/layout/spef
	@head -n 300000 $(ECO2_POWER_SPAN_DIR)/release13/span.vcd > $(ECO2_POWER_SPAN_BAD_DIR)/head.vcd
	@ln -s $(abspath $(LP_BUILD))/final.def $(abspath $(LP_BUILD))/kit $(ECO2_POWER_SPAN_BAD_DIR)/layout/
	@for case in scope spef; do \
	  if [ $$case = scope ]; then layout=$(LP_BUILD); scope=power_span_tb/bench; \
	  else layout=$(ECO2_POWER_SPAN_BAD_DIR)/layout; scope=power_span_tb/layout; fi; \
	  if env POWER_SPAN_NAME=$$case POWER_SPAN_LAYOUT=$$layout POWER_SPAN_ACTIVITY=$(ECO2_POWER_SPAN_BAD_DIR)/head.vcd \
	      POWER_SPAN_SCOPE=$$scope POWER_SPAN_FIGURES=$(ECO2_POWER_SPAN_BAD_DIR)/$$case.tsv \
	      $(VIEWER) scripts/power_span.tcl > $(ECO2_POWER_SPAN_BAD_DIR)/$$case.log 2>&1; then \
	    tail -5 $(ECO2_POWER_SPAN_BAD_DIR)/$$case.log; echo "FAIL eco2-power-span-bad: the run passed the $$case case"; exit 1; fi; \
	  if test -e $(ECO2_POWER_SPAN_BAD_DIR)/$$case.tsv; then \
	    echo "FAIL eco2-power-span-bad: figures were written in the $$case case"; exit 1; fi; \
	done
	@grep '^FAIL activity: 0 of [1-9][0-9]* pins annotated' $(ECO2_POWER_SPAN_BAD_DIR)/scope.log \
	  || { tail -5 $(ECO2_POWER_SPAN_BAD_DIR)/scope.log; echo "FAIL eco2-power-span-bad: the scope case failed for another reason"; exit 1; }
	@grep '^FAIL input: missing, empty or unreadable .*/spef/tt_025C_1v80.spef$$' $(ECO2_POWER_SPAN_BAD_DIR)/spef.log \
	  || { tail -5 $(ECO2_POWER_SPAN_BAD_DIR)/spef.log; echo "FAIL eco2-power-span-bad: the SPEF case failed for another reason"; exit 1; }
	@echo "PASS eco2-power-span-bad: no figures from a dump that annotates no pin or from a layout without its SPEF, as it must be"
