# RELEASE 1.5 GATE BENCH
# Release 1.4's runs on the patched copy: the ports equal the forced-open copy's on every
# cycle, and the idle spans see no gated edge.
ECO3_GATE_BENCH_DIR := $(ECO3_BUILD)/gate_bench
ECO3_GATE_BENCH_RUNS ?= $(ECO2_GATE_BENCH_RUNS)

.PHONY: eco3-gate-bench
eco3-gate-bench: $(ECO3_SOURCE)/done
	@$(call gate_bench,$(ECO3_GATE_BENCH_DIR)/build,$(ECO3_RTL),$(ECO3_GATE_BENCH_RUNS),$(ECO3_SOURCE))
