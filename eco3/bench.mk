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

# FAILING RUNS OF THE BENCH'S OWN CHECKS
# Each check below must fail in one run on a copy of release 1.5's RTL with a fault made by a sed script
# in tests/rdc/. The receivers and the count fail on release 1.4 above.
ECO3_RESET_BENCH_BAD_DIR := $(ECO3_RESET_BENCH_DIR)/bad

# Break the file $(3) of the copy with tests/rdc/$(1).sed and run $(2) on it. Pass, saying $(5), only if
# the run fails with a line that matches $(4).
define reset_bench_fault
	@rm -rf $(ECO3_RESET_BENCH_BAD_DIR)/$(1) && mkdir -p $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl
	@cp $(ECO3_RTL) $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl/
	@sed -i -f tests/rdc/$(1).sed $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl/$(3)
	@if cmp -s $(ECO3_SOURCE)/rtl/$(3) $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl/$(3); then \
	  echo "FAIL eco3-reset-bench-$(subst _,-,$(1))-bad: tests/rdc/$(1).sed changed nothing"; exit 1; fi
	@{ diff $(ECO3_SOURCE)/rtl/$(3) $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl/$(3) || test $$? -eq 1; } | grep '^[<>]'
	@if $(call reset_bench,$(ECO3_RESET_BENCH_BAD_DIR)/$(1)/build,$(addprefix $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/rtl/,$(notdir $(ECO3_RTL))),$(2),$(ECO3_SOURCE)) \
	  > $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/bench.out 2>&1; then \
	  cat $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/bench.out; echo "FAIL eco3-reset-bench-$(subst _,-,$(1))-bad: the bench passed the fault"; exit 1; fi
	@grep -E '^FAIL $(2) ' $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/bench.out
	@grep -qE '$(4)' $(ECO3_RESET_BENCH_BAD_DIR)/$(1)/bench.out \
	  || { echo "FAIL eco3-reset-bench-$(subst _,-,$(1))-bad: failed for another reason"; exit 1; }
	@echo "PASS eco3-reset-bench-$(subst _,-,$(1))-bad: $(5), as it must"
endef

ECO3_RESET_BENCH_BAD_TARGETS := eco3-reset-bench-port-data-reset-bad eco3-reset-bench-erase-word-repeat-bad \
  eco3-reset-bench-erase-slow-bad eco3-reset-bench-position-zero-handoff-bad \
  eco3-reset-bench-dropped-write-flag-bad eco3-reset-bench-toggle-seen-reset-bad \
  eco3-reset-bench-sys-control-ring-reset-bad eco3-reset-bench-read-gate-open-bad

.PHONY: eco3-reset-bench-bad $(ECO3_RESET_BENCH_BAD_TARGETS)
eco3-reset-bench-bad: $(ECO3_RESET_BENCH_BAD_TARGETS)

# Stream outputs not 0 while sys_rst_n is low
eco3-reset-bench-port-data-reset-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,port_data_reset,sys,rdc_buffer_read.sv,^FAIL sys port:,the port check fails on sb_data kept through the sys reset)

# The cut block gets one word too many, so sb_last comes a word late
eco3-reset-bench-erase-word-repeat-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,erase_word_repeat,smp,rdc_buffer_read.sv,^FAIL smp stream:,the stream check fails on the cut block's word sent twice)

# About six clk_sys cycles for each erased word put the cut block's sb_last past the limit
eco3-reset-bench-erase-slow-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,erase_slow,smp,rdc_buffer_read.sv,^FAIL smp smp reset finish:,the erased finish check fails on a cut block finished one word at a time)

# The smp reset in FINISH completes and counts the cut track, as release 1.4 does
eco3-reset-bench-position-zero-handoff-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,position_zero_handoff,smp_stop_ring,rdc_buffer_read.sv,^FAIL smp_stop_ring finish:,the finish check fails on a complete term without the hand-off term)

# Case b. The write is still dropped, but RING_STATUS reads 00 in the reset
eco3-reset-bench-dropped-write-flag-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,dropped_write_flag,smp,rdc_registers.sv,^FAIL smp dropped write:,the dropped-write check fails on a write dropped without its flag)

# Case c. The track of the cut read cannot be handed over again, since both ends of the toggle are
# cleared and the run takes its reset after an even number of hand-overs, so only a reader that
# leaves its reset with a request pending starts once more.
eco3-reset-bench-toggle-seen-reset-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,toggle_seen_reset,sys_stop_smp,rdc_buffer_read.sv,^FAIL sys_stop_smp no second stream:,the check of case c fails on a reader that streams without a hand-over)

# Case d. The register keeps the 0 written before the ring reset while its shadow reads 1. The reset
# value of read_enable_retimed cannot be seen: a sys reset clears it together with SYS_CONTROL, and
# start waits two more cycles for hand_ready.
eco3-reset-bench-sys-control-ring-reset-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,sys_control_ring_reset,ring_stop_sys,gansu_rdc.sv,^FAIL ring_stop_sys sys control:,the check of case d fails on SYS_CONTROL without the ring reset)

# A gate enable without one of its terms cannot fail this check: the latch gate then passes fewer
# edges, each after a cycle with its enable high, and the fault shows at the checks of the gated
# registers instead. The check is for a gate that passes edges by itself, here through a test enable
# held high, for which the gate's own assertion makes an exception.
eco3-reset-bench-read-gate-open-bad: $(ECO3_SOURCE)/done
	$(call reset_bench_fault,read_gate_open,sys,gansu_rdc.sv,^FAIL sys gates:,the gated-edge check fails on a read gate that passes every edge)
