# Equivalence of a mutated copy of the RTL with the RTL, sequentially from reset. A sed
# script in tests/mutants/ makes the copy, gatesyn synthesizes it with the flow's script,
# and eqcheck compares that netlist with the reference of the unchanged RTL. Registers are
# free, and a register without reset may power up in any state, so a pass covers a reset
# in mid-traffic as well.

MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_BUDGET ?= 1800
MUTANT_RESET_TICKS ?= 4
MUTANT_RTL := $(filter-out $(wildcard $(RTL_STUBS)/*.sv),$(RTL))

.PHONY: mutant-proofs mutant-proof-bad
mutant-proofs: mutant-proof-viterbi_reset mutant-proof-pilot_carry

define mutant_proof
	@test -f tests/mutants/$(1).sed || { echo "FAIL mutant-proof-$(1): no tests/mutants/$(1).sed"; exit 1; }
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/rtl $(MUTANT_DIR)/$(1)/reports $(MUTANT_DIR)/$(1)/check/in
	cp $(MUTANT_RTL) $(MUTANT_DIR)/$(1)/rtl/
	sed -i -f tests/mutants/$(1).sed $(MUTANT_DIR)/$(1)/rtl/*.sv
	@if diff -r rtl $(MUTANT_DIR)/$(1)/rtl > $(MUTANT_DIR)/$(1)/mutant.diff; then \
	  echo "FAIL mutant-proof-$(1): tests/mutants/$(1).sed changed nothing"; exit 1; fi

	env SYNTH_OUT=$(MUTANT_DIR)/$(1)/check/in/netlist.v SYNTH_REPORTS=$(MUTANT_DIR)/$(1)/reports THREADS=$(THREADS) \
	  LIB_SLOW=$(SLOW_LIB) LIB_SRAM=$(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(BUILD)/kit/$(MACRO).lef \
	  RTL_FILES="$(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(notdir $(MUTANT_RTL)))" SDC=$(FUNC_SDC) \
	  gatesyn --run-record $(MUTANT_DIR)/$(1)/synthesis.record.json tools/synthesis.tcl \
	  > $(MUTANT_DIR)/$(1)/synthesis.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synthesis.log; exit 1; }

	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
	  --findings $(MUTANT_DIR)/$(1)/check/in/findings.txt -o $(MUTANT_DIR)/$(1)/check/in/reference.v $(MUTANT_RTL) \
	  > $(MUTANT_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/reference.log; exit 1; }

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(SLOW_LIB)', '$$(realpath $(BUILD))/kit/$(MACRO)_TT_1p8V_25C.lib']" \
	  "mode: reset" \
	  "registers: free" \
	  "unset_registers: fixed" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_smp', 'clk_sys', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_smp_n: 0, rst_sys_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: $(MUTANT_RESET_TICKS)" \
	  "budget_wall_s: $(MUTANT_BUDGET)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(MUTANT_DIR)/$(1)/check/job.yaml
	@cd "$$(realpath $(MUTANT_DIR)/$(1)/check)" && eqcheck --config job.yaml > run.log 2>&1; \
	  echo $$? > status; grep 'Verdict' run.log | tail -1
endef

mutant-proof-%: $(KIT)
	$(call mutant_proof,$*)
	@if [ "$$(cat $(MUTANT_DIR)/$*/check/status)" = 0 ]; then echo "PASS mutant $* is equivalent to the RTL from reset"; \
	else echo "FAIL mutant $* not proved equivalent to the RTL (exit $$(cat $(MUTANT_DIR)/$*/check/status))"; exit 1; fi

# The check must find a lost reset that reaches a port.
mutant-proof-bad: $(KIT)
	$(call mutant_proof,sb_last_reset)
	@if [ "$$(cat $(MUTANT_DIR)/sb_last_reset/check/status)" = 1 ]; then \
	  echo "PASS mutant-proof-bad: sb_last without its reset is found not equivalent"; \
	else echo "FAIL mutant-proof-bad: no difference found for sb_last without its reset"; exit 1; fi
