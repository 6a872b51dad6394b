# RELEASE 1.5 RESET BENCH
# Each reset alone in mid-traffic on the release's copy, once with the other clocks running and once
# with each of them stopped, with a checker at the receivers of the reset-domain crossings. Up to
# ECO3_RESET_BENCH_THREADS runs go side by side, one thread each.
ECO3_RESET_BENCH_DIR := build/eco3_bench
ECO3_RESET_BENCH_RUNS := smp smp_stop_sys smp_stop_ring sys sys_stop_smp sys_stop_ring ring ring_stop_smp ring_stop_sys
ECO3_RESET_BENCH_THREADS ?= 4

# Run the bench into folder $(1) on the RTL files $(2): the runs $(3) on the cases of the source copy
# $(4), with the defines $(5).
define reset_bench
	THREADS=$(ECO3_RESET_BENCH_THREADS) ERROR_PATTERN='$(RESET_BENCH_ERRORS)' \
	  SIMULATE_COMMAND="$(call RESET_BENCH_SIMULATE,$(1)/files.f,$(5))" \
	  tests/rdc/reset_bench.sh $(1) $(4)/tests/cases "$(3)" $(CELL_MODELS) $(SRAM_MODEL) $(2)
endef

.PHONY: eco3-reset-bench
eco3-reset-bench: $(ECO3_SOURCE)/done
	@$(call reset_bench,$(ECO3_RESET_BENCH_DIR)/release15,$(ECO3_RTL),$(ECO3_RESET_BENCH_RUNS),$(ECO3_SOURCE))

# One target for each run, named after it: eco3-reset-bench-smp-stop-sys runs smp_stop_sys.
ECO3_RESET_BENCH_TARGETS := $(addprefix eco3-reset-bench-,$(subst _,-,$(ECO3_RESET_BENCH_RUNS)))

.PHONY: $(ECO3_RESET_BENCH_TARGETS)
$(ECO3_RESET_BENCH_TARGETS): eco3-reset-bench-%: $(ECO3_SOURCE)/done
	@$(call reset_bench,$(ECO3_RESET_BENCH_DIR)/release15_$(subst -,_,$*),$(ECO3_RTL),$(subst -,_,$*),$(ECO3_SOURCE))

# RELEASE 1.4 AT THE CHECKER
# The run of each reset with the other clocks running, on release 1.4's copy, with the checker on the
# joined networks' terms that its receivers read. Each must fail at the checker and at nothing else.
ECO3_RELEASE14_TARGETS := eco3-reset-bench-release14-smp eco3-reset-bench-release14-sys eco3-reset-bench-release14-ring

.PHONY: eco3-reset-bench-release14 $(ECO3_RELEASE14_TARGETS)
eco3-reset-bench-release14: $(ECO3_RELEASE14_TARGETS)

$(ECO3_RELEASE14_TARGETS): eco3-reset-bench-release14-%: $(ECO2_SOURCE)/done
	@mkdir -p $(ECO3_RESET_BENCH_DIR)
	@if $(call reset_bench,$(ECO3_RESET_BENCH_DIR)/release14_$*,$(ECO2_RTL),$*,$(ECO2_SOURCE),RDC_RELEASE14) \
	  > $(ECO3_RESET_BENCH_DIR)/release14_$*.out 2>&1; then \
	  cat $(ECO3_RESET_BENCH_DIR)/release14_$*.out; echo "FAIL $@: the bench passed release 1.4"; exit 1; fi
	@grep -E '^(FIGURE $* receivers|FAIL $* )|RECEIVER ' $(ECO3_RESET_BENCH_DIR)/release14_$*.out
	@grep -qE '^FAIL $* receivers: [1-9]' $(ECO3_RESET_BENCH_DIR)/release14_$*.out \
	  && grep -qE 'RECEIVER [^ ]+ changed off the' $(ECO3_RESET_BENCH_DIR)/release14_$*/$*.log \
	  || { echo "FAIL $@: failed for another reason"; exit 1; }
	@if grep -E '^FAIL $* ' $(ECO3_RESET_BENCH_DIR)/release14_$*.out | grep -v '^FAIL $* receivers:'; then \
	  echo "FAIL $@: failed on more than the receivers"; exit 1; fi
	@echo "PASS $@: the checker fails release 1.4 at $$(grep -oE 'RECEIVER [^ ]+' $(ECO3_RESET_BENCH_DIR)/release14_$*/$*.log \
	  | sort -u | cut -d' ' -f2 | paste -sd, | sed 's/,/, /g'), as it must"

# RELEASE 1.4 COUNT
# A smp reset that meets the reader in FINISH, after the track's last word has left, clears the raw
# position that release 1.4's complete reads, so that track is completed and counted although its
# hand-off was cleared. The run with clk_ring stopped takes its reset there and must fail the count.
ECO3_RELEASE14_COUNT_DIR := $(ECO3_RESET_BENCH_DIR)/release14_count

.PHONY: eco3-reset-bench-release14-count
eco3-reset-bench-release14-count: $(ECO2_SOURCE)/done
	@mkdir -p $(ECO3_RESET_BENCH_DIR)
	@if $(call reset_bench,$(ECO3_RELEASE14_COUNT_DIR),$(ECO2_RTL),smp_stop_ring,$(ECO2_SOURCE),RDC_RELEASE14) \
	  > $(ECO3_RELEASE14_COUNT_DIR).out 2>&1; then \
	  cat $(ECO3_RELEASE14_COUNT_DIR).out; echo "FAIL $@: the bench passed release 1.4"; exit 1; fi
	@grep -E '^HANDOFF ' $(ECO3_RELEASE14_COUNT_DIR)/smp_stop_ring.log
	@grep -E '^FAIL smp_stop_ring (count|finish):' $(ECO3_RELEASE14_COUNT_DIR).out
	@grep -q 'counted a track whose hand-off was cleared' $(ECO3_RELEASE14_COUNT_DIR)/smp_stop_ring.log \
	  && grep -q '^FAIL smp_stop_ring count:' $(ECO3_RELEASE14_COUNT_DIR).out \
	  || { echo "FAIL $@: failed for another reason"; exit 1; }
	@echo "PASS $@: release 1.4 counts the track cut in FINISH, as the bench must find"
