# READ-SIDE GATE BENCH
# Two copies of the build on the same inputs, one with the read-side gates forced open
# through scan_en, compared at every output port on every cycle. The bench also counts
# the nine gated clocks' edges while no track is pending, and checks the finish of a
# block cut by a clk_smp reset. Up to GATE_BENCH_THREADS runs go side by side, and
# GATE_BENCH_ARGS adds plusargs to every run (for example +reset_slot=4).
GATE_BENCH_DIR := $(LP_BUILD)/gate_bench
GATE_BENCH_RUNS ?= workload stalls reset_smp reset_sys reset_ring
GATE_BENCH_THREADS ?= 4
GATE_BENCH_ARGS ?=

# Run the bench into folder $(1) on the RTL files $(2): the runs $(3) on the cases of the
# source copy $(4).
define gate_bench
	THREADS=$(GATE_BENCH_THREADS) PLUSARGS="$(GATE_BENCH_ARGS)" \
	  SIMULATE_COMMAND="$(call SIMULATE_THREAD,$(1)/files.f,gate_bench)" \
	  tests/lp/gate_bench.sh $(1) $(4)/tests/cases "$(3)" $(CELL_MODELS) $(SRAM_MODEL) $(2)
endef

.PHONY: lp-gate-bench lp-gate-bench-narrow lp-gate-bench-erase lp-gate-bench-wide lp-gate-bench-mutant-98
lp-gate-bench: $(LP_SOURCE)/done
	@$(call gate_bench,$(GATE_BENCH_DIR)/build,$(LP_RTL),$(GATE_BENCH_RUNS),$(LP_SOURCE))

# Run the bench on a copy of the build's RTL whose reader gate request is changed by the
# sed script $(2), and pass only if it fails with a line that matches $(3). The script
# edits the reader, or the file named by $(4).
define gate_bench_fault
	@rm -rf $(GATE_BENCH_DIR)/$(1) && mkdir -p $(GATE_BENCH_DIR)/$(1)/rtl
	@cp $(LP_RTL) $(GATE_BENCH_DIR)/$(1)/rtl/
	@sed -i '$(2)' $(GATE_BENCH_DIR)/$(1)/rtl/$(or $(4),rdc_buffer_read.sv)
	@if cmp -s $(LP_SOURCE)/rtl/$(or $(4),rdc_buffer_read.sv) $(GATE_BENCH_DIR)/$(1)/rtl/$(or $(4),rdc_buffer_read.sv); then \
	  echo "FAIL lp-gate-bench-$(1): the fault changed nothing"; exit 1; fi
	@{ diff $(LP_SOURCE)/rtl/$(or $(4),rdc_buffer_read.sv) $(GATE_BENCH_DIR)/$(1)/rtl/$(or $(4),rdc_buffer_read.sv) || test $$? -eq 1; } | grep '^[<>]'
	@if $(call gate_bench,$(GATE_BENCH_DIR)/$(1)/build,$(addprefix $(GATE_BENCH_DIR)/$(1)/rtl/,$(notdir $(LP_RTL))),$(GATE_BENCH_RUNS),$(LP_SOURCE)) \
	  > $(GATE_BENCH_DIR)/$(1)/bench.out 2>&1; then \
	  cat $(GATE_BENCH_DIR)/$(1)/bench.out; echo "FAIL lp-gate-bench-$(1): the bench passed the changed request"; exit 1; fi
	@grep -E '^FAIL' $(GATE_BENCH_DIR)/$(1)/bench.out
	@grep -qE '$(3)' $(GATE_BENCH_DIR)/$(1)/bench.out \
	  || { echo "FAIL lp-gate-bench-$(1): failed for another reason"; exit 1; }
endef

# A request without the state term closes the gate at the edge that starts a track, since
# the request toggle is taken there and nothing is in the pipeline yet.
lp-gate-bench-narrow: $(LP_SOURCE)/done
	$(call gate_bench_fault,narrow,s/assign active = state != IDLE || /assign active = /,^FAIL reset_smp transparency)
	@echo "PASS lp-gate-bench-narrow: the bench fails on a request without the state term, as it must"

# A request that leaves out the erase state closes the gate once the pipeline has drained
# after a clk_smp reset, so the erased finish of the cut block stalls until the next track.
lp-gate-bench-erase: $(LP_SOURCE)/done
	$(call gate_bench_fault,erase,s/assign active = state != IDLE/assign active = state == STREAM || state == FINISH/,^FAIL reset_smp smp reset finish)
	@echo "PASS lp-gate-bench-erase: the bench fails on a request that stops the erased finish, as it must"

# hand_ready is high whenever the reader is out of reset, so the gate never closes.
lp-gate-bench-wide: $(LP_SOURCE)/done
	$(call gate_bench_fault,wide,s/assign active = state != IDLE/assign active = hand_ready || state != IDLE/,^FAIL workload idle span)
	@echo "PASS lp-gate-bench-wide: the bench fails on a request that holds the gate open, as it must"

# MUTANT 98
# The sign-off's mutant draw on the build leaves the read gate's enable stuck at 1, which
# no port shows. The gate then passes every edge, so the idle span fails.
lp-gate-bench-mutant-98: $(LP_SOURCE)/done
	$(call gate_bench_fault,mutant_98,s/assign read_gate_enable = reader_active | sys_reg_gate_request;/assign read_gate_enable = 1 | sys_reg_gate_request;/,^FAIL workload idle span,gansu_rdc.sv)
	@echo "PASS lp-gate-bench-mutant-98: the bench fails on mutant 98 of the build's draw, as it must"
