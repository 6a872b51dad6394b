# PROJECT CHECKS
CHECK_DIR := build/checks
CHECK_DESIGN_DIR ?= build/gansu_rdc
CHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref

SIM_SEED ?= 1
CELL_MODELS := $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIMULATE = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SIM_SEED)

# One run of a bench on one thread, for runs that go side by side: $(1) is its file list and
# $(2) its top module. Plusargs follow.
SIMULATE_THREAD = $(SIMULATE) --threads 1 --build-threads 1 -f $(1) --top $(2)

STA_TOOL = openroad -no_init -no_splash -threads 4 -exit
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Each -bad target gives its check a broken input and passes only when the check fails.
.PHONY: checks clock-report clock-report-bad clock-report-bad-bank clock-doc clock-doc-bad scan-shift scan-shift-bad four-state four-state-bad
checks: clock-report scan-shift four-state

# Fail with a message unless every named file exists.
define require_files
	@for file in $(1); do \
	  test -f "$$file" || { echo "FAIL $(2): missing input $$file"; exit 1; }; \
	done
endef

# Run a simulation from a file list and keep its log. Passes only on exit 0 and the
# closing PASS line.
define simulate
	@echo "$(2): simulating, log in $(3)"
	@$(SIMULATE) -f $(1) $(4) > $(3) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|activity)|pulsed|ERROR|error:|fatal' $(3) | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS $(2)' $(3); then echo "FAIL $(2) (exit $$status)"; exit 1; fi
endef

# Run a bench from a file list with its top module $(2) and the defines named in $(4). The
# first passes only with the bench's closing PASS line; the second leaves the verdict to the
# caller, since a run on a mutated copy must fail, and stops a run that hangs.
define simulate_top
	$(call simulate,$(1),$(2),$(3),--top $(2) $(addprefix -D,$(4)))
endef

define simulate_bench
	@echo "$(2): simulating, log in $(3)"
	@timeout 120 $(SIMULATE) -f $(1) --top $(2) $(addprefix -D,$(4)) > $(3) 2>&1 || true
endef

# CLOCK REPORT
# Needs a design with its clock tree: the routed DEF by default, or an OpenROAD database
# (CLOCK_ODB). SPEF files named by corner are read from CLOCK_SPEF_DIR when all three are
# there, otherwise parasitics are estimated from placement. CLOCK_LIMITS tightens a
# limit, for example smp_skew=0.4. A fourth argument to clock_report adds settings,
# which override the ones before it.
CLOCK_DEF ?= $(CHECK_DESIGN_DIR)/final.def
CLOCK_ODB ?=
CLOCK_NETLIST ?=
CLOCK_SDC ?= constraints/gansu_rdc_func.sdc
CLOCK_SPEF_DIR ?= $(CHECK_DESIGN_DIR)/spef
CLOCK_LIMITS ?=
CLOCK_BAD_DEF ?= $(CHECK_DESIGN_DIR)/place.def

define clock_report
	@mkdir -p $(CHECK_DIR)/clock
	@echo "clock report: $(1), log in $(CHECK_DIR)/clock/$(2).log"
	@rm -f $(CHECK_DIR)/clock/$(2).rpt
	@env CLOCK_DEF=$(1) CLOCK_ODB=$(CLOCK_ODB) CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_LIMITS="$(3)" CLOCK_REPORT=$(CHECK_DIR)/clock/$(2).rpt $(4) \
	  $(STA_TOOL) scripts/clock_report.tcl > $(CHECK_DIR)/clock/$(2).log 2>&1; status=$$?; \
	  if [ -f $(CHECK_DIR)/clock/$(2).rpt ]; then cat $(CHECK_DIR)/clock/$(2).rpt; else tail -20 $(CHECK_DIR)/clock/$(2).log; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS clock report' $(CHECK_DIR)/clock/$(2).rpt 2>/dev/null; then \
	    echo "FAIL clock report (exit $$status)"; exit 1; fi
endef

CLOCK_NAME ?= clock_report
clock-report:
	$(call clock_report,$(CLOCK_DEF),$(CLOCK_NAME),$(CLOCK_LIMITS))

# The report must fail on a design without a clock tree.
clock-report-bad:
	$(call require_files,$(CLOCK_BAD_DEF),clock report)
	@mkdir -p $(CHECK_DIR)/clock
	@if $(CHECK_MAKE) clock-report CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_NAME=clock_bad > $(CHECK_DIR)/clock/clock_bad.out 2>&1; then \
	  cat $(CHECK_DIR)/clock/clock_bad.out; echo "FAIL clock-report-bad: the report passed a design without a tree"; exit 1; fi
	@grep -E '^FAIL clock (tree|report)' $(CHECK_DIR)/clock/clock_bad.out
	@grep -q '^FAIL clock tree' $(CHECK_DIR)/clock/clock_bad.out || { echo "FAIL clock-report-bad: failed for another reason"; exit 1; }
	@echo "PASS clock-report-bad: the report failed on $(CLOCK_BAD_DEF), as it must"

# A macro pin alone on its bank gate passes the tree check, but a register there must not.
# The first register on a leaf net of a copy of a gated-read layout is moved onto the
# clk1 gate of g_bank[0], and parasitics are estimated, since the SPEF no longer fits.
CLOCK_BANK_BAD_DEF ?= $(CHECK_DESIGN_DIR)/final.def
CLOCK_BANK_BAD_DIR := $(CHECK_DIR)/clock/bank_bad

clock-report-bad-bank:
	$(call require_files,$(CLOCK_BANK_BAD_DEF),clock report)
	@rm -rf $(CLOCK_BANK_BAD_DIR) && mkdir -p $(CLOCK_BANK_BAD_DIR)
	@perl -0777 -pe '/^    - clknet_leaf_\S+ \( \S+ X \) \( (\S+) CLK \)/m or die "no register on a leaf net\n"; my $$pin = "( $$1 CLK )"; \
	  s/ \Q$$pin\E// or die "register pin not found\n"; \
	  s/(\( g_bank\\\[0\\\]\.u_sram\.u_clk1_gate\.u_cell GCLK \))/$$1 $$pin/ or die "no clk1 gate on g_bank[0]\n"' \
	  $(CLOCK_BANK_BAD_DEF) > $(CLOCK_BANK_BAD_DIR)/moved.def
	@if $(CHECK_MAKE) clock-report CLOCK_DEF=$(CLOCK_BANK_BAD_DIR)/moved.def CLOCK_SPEF_DIR= CLOCK_NAME=bank_bad/clock_bank_bad \
	  > $(CLOCK_BANK_BAD_DIR)/clock_bank_bad.out 2>&1; then \
	  cat $(CLOCK_BANK_BAD_DIR)/clock_bank_bad.out; echo "FAIL clock-report-bad-bank: the report passed a register on a bank gate"; exit 1; fi
	@grep -E '^FAIL (clock tree|gates clk_sys|clock report)' $(CLOCK_BANK_BAD_DIR)/clock_bank_bad.out
	@grep -q '^FAIL clock tree .*g_bank\[0\]\.u_sram\.u_clk1_gate' $(CLOCK_BANK_BAD_DIR)/clock_bank_bad.out \
	  && grep -q '^FAIL gates clk_sys' $(CLOCK_BANK_BAD_DIR)/clock_bank_bad.out \
	  || { echo "FAIL clock-report-bad-bank: failed for another reason"; exit 1; }
	@echo "PASS clock-report-bad-bank: the report failed on a register moved onto the clk1 gate of g_bank[0], as it must"

# CLOCK DOCUMENT
# The clock report of $(BUILD) as a reStructuredText document, from the build's own
# SPEF files. The report fails rather than estimate when one is missing. OpenROAD
# cannot read the router's database (its schema is newer), so the DEF is read.
CLOCK_DOC_DEF ?= $(BUILD)/final.def
CLOCK_DOC_SPEF_DIR ?= $(BUILD)/spef
CLOCK_DOC ?= doc/clock_report.rst
CLOCK_DOC_NAME ?= clock_doc
CLOCK_DOC_COMMAND ?= make clock-doc BUILD=$(BUILD)
CLOCK_DOC_TITLE ?= Gansu-RDC clock report
CLOCK_DOC_BAD_DIR := $(CHECK_DIR)/clock/doc_bad

# The document names its commit, and counts changed tracked files other than itself.
CLOCK_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)
CLOCK_DIRTY = $(shell git status --porcelain --untracked-files=no -- . ':(exclude)$(CLOCK_DOC)' 2>/dev/null | wc -l)

clock-doc:
	$(call clock_report,$(CLOCK_DOC_DEF),$(CLOCK_DOC_NAME),,CLOCK_SPEF_DIR=$(CLOCK_DOC_SPEF_DIR) CLOCK_RST=$(CLOCK_DOC) \
	  CLOCK_COMMIT=$(CLOCK_COMMIT) CLOCK_DIRTY=$(CLOCK_DIRTY) CLOCK_COMMAND="$(CLOCK_DOC_COMMAND)" CLOCK_TITLE="$(CLOCK_DOC_TITLE)")

# The document must not be written when the ff SPEF is missing.
clock-doc-bad:
	$(call require_files,$(CLOCK_DOC_SPEF_DIR)/ss_100C_1v60.spef $(CLOCK_DOC_SPEF_DIR)/tt_025C_1v80.spef,clock document)
	@rm -rf $(CLOCK_DOC_BAD_DIR) && mkdir -p $(CLOCK_DOC_BAD_DIR)/spef
	@ln -s $(abspath $(CLOCK_DOC_SPEF_DIR))/ss_100C_1v60.spef $(abspath $(CLOCK_DOC_SPEF_DIR))/tt_025C_1v80.spef $(CLOCK_DOC_BAD_DIR)/spef/
	@if $(CHECK_MAKE) clock-doc CLOCK_DOC_SPEF_DIR=$(CLOCK_DOC_BAD_DIR)/spef CLOCK_DOC=$(CLOCK_DOC_BAD_DIR)/clock_report.rst \
	  CLOCK_DOC_NAME=clock_doc_bad > $(CLOCK_DOC_BAD_DIR)/clock_doc_bad.out 2>&1; then \
	  cat $(CLOCK_DOC_BAD_DIR)/clock_doc_bad.out; echo "FAIL clock-doc-bad: the report passed without the ff SPEF"; exit 1; fi
	@grep -E '^FAIL (parasitics|clock report)' $(CLOCK_DOC_BAD_DIR)/clock_doc_bad.out
	@grep -q '^FAIL parasitics' $(CLOCK_DOC_BAD_DIR)/clock_doc_bad.out || { echo "FAIL clock-doc-bad: failed for another reason"; exit 1; }
	@test ! -e $(CLOCK_DOC_BAD_DIR)/clock_report.rst || { echo "FAIL clock-doc-bad: a document was written"; exit 1; }
	@echo "PASS clock-doc-bad: the report failed without the ff SPEF and wrote no document, as it must"

# SCAN SHIFT
# The chain lengths are traced from the stitched netlist, then every chain shifts a
# pattern in the netlist with the kit's cell and SRAM models.
SCAN_NETLIST ?= $(CHECK_DESIGN_DIR)/final.v
SCAN_DIR := $(CHECK_DIR)/scan

define scan_files
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(1) tests/scan/scan_shift_tb.sv > $(2)
endef

define scan_chains
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/make_scan_bench.py $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
endef

scan-shift:
	$(call require_files,$(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODEL),scan shift)
	$(scan_chains)
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR)/files.f)
	$(call simulate,$(SCAN_DIR)/files.f,scan shift,$(SCAN_DIR)/scan_shift.log,-I $(SCAN_DIR) --top scan_shift_tb)

# The first scan input of the netlist is tied low, which cuts one chain.
scan-shift-bad:
	$(call require_files,$(SCAN_NETLIST),scan shift)
	$(scan_chains)
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut.v; then echo "FAIL scan-shift-bad: no chain cut"; exit 1; fi
	$(call scan_files,$(SCAN_DIR)/cut.v,$(SCAN_DIR)/cut.f)
	@if $(CHECK_MAKE) scan-shift-run-cut > $(SCAN_DIR)/cut.out 2>&1; then \
	  cat $(SCAN_DIR)/cut.out; echo "FAIL scan-shift-bad: the simulation passed a cut chain"; exit 1; fi
	@grep -E '^FAIL scan' $(SCAN_DIR)/cut.out
	@grep -q '^FAIL scan chain' $(SCAN_DIR)/cut.out || { echo "FAIL scan-shift-bad: failed for another reason"; exit 1; }
	@echo "PASS scan-shift-bad: the simulation failed on a netlist with one chain cut, as it must"

.PHONY: scan-shift-run-cut
scan-shift-run-cut:
	$(call simulate,$(SCAN_DIR)/cut.f,scan shift,$(SCAN_DIR)/cut.log,-I $(SCAN_DIR) --top scan_shift_tb)

# FOUR-STATE RESET CHECK
# The RTL of design.json with the kit's models for its cells and macros, run on the
# ADC stream of a short case.
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_CASE ?= stalls
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

define four_state_files
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(1) tests/reset/four_state_tb.sv > $(2)
endef

four-state:
	@test -n "$(CHECK_RTL)" || { echo "FAIL four-state: no RTL files in design.json"; exit 1; }
	$(call require_files,$(CHECK_RTL) $(CELL_MODELS) $(SRAM_MODEL) tests/cases/$(FOUR_STATE_CASE).adc.hex,four-state)
	$(call four_state_files,$(CHECK_RTL),$(FOUR_STATE_DIR)/files.f)
	$(call simulate,$(FOUR_STATE_DIR)/files.f,four-state,$(FOUR_STATE_DIR)/four_state.log,--top four_state_tb +case=$(FOUR_STATE_CASE))

# A copy of the RTL whose stream reader leaves sb_last out of its reset.
FOUR_STATE_BAD := $(FOUR_STATE_DIR)/bad_rtl
four-state-bad:
	@test -n "$(CHECK_RTL)" || { echo "FAIL four-state-bad: no RTL files in design.json"; exit 1; }
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@cp $(CHECK_RTL) $(FOUR_STATE_BAD)/
	@sed -i "/^ *sb_last *<= 1'b0;$$/d" $(FOUR_STATE_BAD)/rdc_buffer_read.sv
	@if cmp -s rtl/rdc_buffer_read.sv $(FOUR_STATE_BAD)/rdc_buffer_read.sv; then echo "FAIL four-state-bad: reset not removed"; exit 1; fi
	$(call four_state_files,$(addprefix $(FOUR_STATE_BAD)/,$(notdir $(CHECK_RTL))),$(FOUR_STATE_DIR)/bad.f)
	@if $(CHECK_MAKE) four-state-run-bad > $(FOUR_STATE_DIR)/bad.out 2>&1; then \
	  cat $(FOUR_STATE_DIR)/bad.out; echo "FAIL four-state-bad: the check passed an RTL with a reset removed"; exit 1; fi
	@grep -E '^FAIL' $(FOUR_STATE_DIR)/bad.out
	@grep -q '^FAIL sb_last' $(FOUR_STATE_DIR)/bad.out || { echo "FAIL four-state-bad: failed for another reason"; exit 1; }
	@echo "PASS four-state-bad: the check failed on an RTL without the sb_last reset, as it must"

.PHONY: four-state-run-bad
four-state-run-bad:
	$(call simulate,$(FOUR_STATE_DIR)/bad.f,four-state,$(FOUR_STATE_DIR)/bad.log,--top four_state_tb +case=$(FOUR_STATE_CASE))
