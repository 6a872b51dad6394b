# RELEASE 1.4 GATE BENCH
ECO2_GATE_BENCH_DIR := $(ECO2_BUILD)/gate_bench
ECO2_GATE_BENCH_RUNS ?= workload stalls reset_smp reset_sys reset_ring read_disabled read_disabled_reset_ring

.PHONY: eco2-gate-bench eco2-gate-bench-release13
eco2-gate-bench: $(ECO2_SOURCE)/done
	@$(call gate_bench,$(ECO2_GATE_BENCH_DIR)/build,$(ECO2_RTL),$(ECO2_GATE_BENCH_RUNS),$(ECO2_SOURCE))

# RELEASE 1.3 READER
# Release 1.3's request keeps the read gate open while a held track waits for read_enable,
# so the run with reading disabled must fail there on its idle span and on nothing else.
ECO2_RELEASE13_DIR := $(ECO2_GATE_BENCH_DIR)/release13

eco2-gate-bench-release13: $(LP_SOURCE)/done
	@rm -rf $(ECO2_RELEASE13_DIR) && mkdir -p $(ECO2_RELEASE13_DIR)
	@if $(call gate_bench,$(ECO2_RELEASE13_DIR)/build,$(LP_RTL),read_disabled,$(LP_SOURCE)) \
	  > $(ECO2_RELEASE13_DIR)/bench.out 2>&1; then \
	  cat $(ECO2_RELEASE13_DIR)/bench.out; echo "FAIL eco2-gate-bench-release13: the bench passed release 1.3's reader"; exit 1; fi
	@grep -E '^(edges|FIGURE|FAIL) read_disabled ' $(ECO2_RELEASE13_DIR)/bench.out
	@grep -qE '^FAIL read_disabled idle span: [1-9]' $(ECO2_RELEASE13_DIR)/bench.out \
	  || { echo "FAIL eco2-gate-bench-release13: failed for another reason"; exit 1; }
	@if grep -E '^FAIL read_disabled ' $(ECO2_RELEASE13_DIR)/bench.out | grep -v '^FAIL read_disabled idle span:'; then \
	  echo "FAIL eco2-gate-bench-release13: failed on more than its idle span"; exit 1; fi
	@echo "PASS eco2-gate-bench-release13: the run with reading disabled fails on release 1.3's idle span, as it must"

# MUTANT SURVIVORS
# Of the sign-off's draw on the patched RTL, 3, 19 and 21 are release 1.0's survivors in
# units that the change leaves alone, and keep their answers. 98 holds the read gate's
# enable high, which no port shows: the gate then passes every edge, so the idle span of
# the workload fails.
ECO2_MUTANT_98_DIR := $(ECO2_GATE_BENCH_DIR)/mutant_98

.PHONY: eco2-gate-bench-mutant-98
eco2-gate-bench-mutant-98: $(ECO2_SOURCE)/done
	@rm -rf $(ECO2_MUTANT_98_DIR) && mkdir -p $(ECO2_MUTANT_98_DIR)/rtl
	@cp $(ECO2_RTL) $(ECO2_MUTANT_98_DIR)/rtl/
	@sed -i 's/assign read_gate_enable = reader_active | sys_reg_gate_request;/assign read_gate_enable = 1 | sys_reg_gate_request;/' \
	  $(ECO2_MUTANT_98_DIR)/rtl/gansu_rdc.sv
	@if cmp -s $(ECO2_SOURCE)/rtl/gansu_rdc.sv $(ECO2_MUTANT_98_DIR)/rtl/gansu_rdc.sv; then \
	  echo "FAIL eco2-gate-bench-mutant-98: the mutant changed nothing"; exit 1; fi
	@if $(call gate_bench,$(ECO2_MUTANT_98_DIR)/build,$(addprefix $(ECO2_MUTANT_98_DIR)/rtl/,$(notdir $(ECO2_RTL))),workload,$(ECO2_SOURCE)) \
	  > $(ECO2_MUTANT_98_DIR)/bench.out 2>&1; then \
	  cat $(ECO2_MUTANT_98_DIR)/bench.out; echo "FAIL eco2-gate-bench-mutant-98: the bench passed the mutant"; exit 1; fi
	@grep -E '^FAIL' $(ECO2_MUTANT_98_DIR)/bench.out
	@grep -qE '^FAIL workload idle span' $(ECO2_MUTANT_98_DIR)/bench.out \
	  || { echo "FAIL eco2-gate-bench-mutant-98: failed for another reason"; exit 1; }
	@echo "PASS eco2-gate-bench-mutant-98: the bench fails on mutant 98 of the release 1.4 draw, as it must"
