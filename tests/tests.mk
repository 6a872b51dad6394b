# Unit benches and model checks, run in Verilator and Python.

UNIT_BUILD := $(BUILD)/unit

.PHONY: unit unit-frontend unit-detector unit-buffer unit-ring unit-pilot-edges model-check
unit: unit-frontend unit-detector unit-buffer unit-ring unit-pilot-edges model-check

unit-frontend:
	tests/unit/frontend_run.sh $(UNIT_BUILD)/frontend

unit-detector:
	tests/unit/detector_run.sh $(UNIT_BUILD)/detector

unit-buffer:
	python3 tests/unit/buffer_test.py --build $(abspath $(UNIT_BUILD))/buffer

unit-ring:
	BUILD=$(UNIT_BUILD)/ring tests/unit/ring_run.sh

model-check:
	python3 tests/unit/model_check.py --chain

# PILOT WINDOWS AT A MAGNITUDE STEP
# Detector streams 11 and 47 each close a pilot window whose correlation lies within a few
# counts of a step of the frozen magnitude, so a one-count error in a correlator reaches the
# servo output. They are the only two of seeds 1 to 60 that do, and no top-level case has
# such a window.
PILOT_EDGES_PILOT ?= rtl/rdc_pilot.sv

unit-pilot-edges:
	@mkdir -p $(UNIT_BUILD)/pilot_edges
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module detector_compare_tb \
	  -Mdir $(UNIT_BUILD)/pilot_edges/obj -o compare_sim tests/unit/detector_compare_tb.sv \
	  rtl/rdc_viterbi.sv rtl/rdc_deframer.sv $(PILOT_EDGES_PILOT) > $(UNIT_BUILD)/pilot_edges/build.log 2>&1
	@for seed in 11 47; do \
	  python3 tests/unit/detector_stream.py $(UNIT_BUILD)/pilot_edges/seed_$$seed $$seed > /dev/null || exit 1; \
	  $(UNIT_BUILD)/pilot_edges/obj/compare_sim +folder=$(UNIT_BUILD)/pilot_edges/seed_$$seed \
	    > $(UNIT_BUILD)/pilot_edges/seed_$$seed.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|mismatches' $(UNIT_BUILD)/pilot_edges/seed_$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS detector_compare_tb' $(UNIT_BUILD)/pilot_edges/seed_$$seed.log; then \
	    echo "FAIL unit-pilot-edges: stream seed $$seed"; exit 1; fi; \
	done

# The same streams must fail on a pilot that drops one bit of one Booth row (tests/mutants/pilot_row.sed).
.PHONY: unit-pilot-edges-bad
unit-pilot-edges-bad:
	@mkdir -p $(UNIT_BUILD)/pilot_edges_bad
	@sed -f tests/mutants/pilot_row.sed rtl/rdc_pilot.sv > $(UNIT_BUILD)/pilot_edges_bad/rdc_pilot.sv
	@if cmp -s rtl/rdc_pilot.sv $(UNIT_BUILD)/pilot_edges_bad/rdc_pilot.sv; then echo "FAIL unit-pilot-edges-bad: pilot not changed"; exit 1; fi
	@if $(MAKE) --no-print-directory unit-pilot-edges UNIT_BUILD=$(UNIT_BUILD)/pilot_edges_bad \
	  PILOT_EDGES_PILOT=$(UNIT_BUILD)/pilot_edges_bad/rdc_pilot.sv > $(UNIT_BUILD)/pilot_edges_bad/run.out 2>&1; then \
	  cat $(UNIT_BUILD)/pilot_edges_bad/run.out; echo "FAIL unit-pilot-edges-bad: the streams passed the changed pilot"; exit 1; fi
	@grep -E '^FAIL' $(UNIT_BUILD)/pilot_edges_bad/run.out
	@echo "PASS unit-pilot-edges-bad: the streams find the changed pilot, as they must"

# ASSERTION CHECKS
# Each sed script in tests/assertions/ breaks a copy of the RTL so that one assertion must fire,
# and one run of the top-level testbench on that copy has to stop with its message.
ASSERTIONS_DIR ?= build/assertions
ASSERTIONS_THREADS ?= 4
ASSERTIONS_KIT := $(PDK_ROOT)/sky130A/libs.ref
ASSERTIONS_MODELS := $(ASSERTIONS_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(ASSERTIONS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(ASSERTIONS_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ASSERTIONS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ASSERTION_CASES := gray jump map word gate
assertion_run_gray := gaps
assertion_run_jump := reset_ring
assertion_run_map := gaps
assertion_run_word := stalls
assertion_run_gate := stalls
assertion_message_gray := slot_gray changed in more than one bit at one clk_sys edge
assertion_message_jump := reader position jumped to zero while the write side was out of reset
assertion_message_map := held_map changed between its request toggle and the acknowledgement
assertion_message_word := held word changed between its request toggle and the acknowledgement
assertion_message_gate := gated clock edge after a cycle with the enable low

.PHONY: assertions-bad
assertions-bad: $(addprefix assertions-bad-,$(ASSERTION_CASES))

# The bench's main process compiles to one very long function, which takes the C++
# compiler over ten minutes with optimisation. A broken copy fails early in its run, so
# it is built without optimisation (about three minutes).
assertions-bad-%:
	@test -n "$(assertion_run_$*)" || { echo "FAIL assertions-bad-$*: no such case"; exit 1; }
	@test -n "$(ASSERTIONS_RTL)" || { echo "FAIL assertions-bad-$*: no RTL files in design.json"; exit 1; }
	@rm -rf $(ASSERTIONS_DIR)/bad_$* && mkdir -p $(ASSERTIONS_DIR)/bad_$*/rtl
	@cp $(ASSERTIONS_RTL) $(ASSERTIONS_DIR)/bad_$*/rtl/
	@sed -i -f tests/assertions/$*.sed $(ASSERTIONS_DIR)/bad_$*/rtl/*.sv
	@if diff -r rtl $(ASSERTIONS_DIR)/bad_$*/rtl > $(ASSERTIONS_DIR)/bad_$*/break.diff; then \
	  echo "FAIL assertions-bad-$*: tests/assertions/$*.sed changed nothing"; exit 1; fi
	@echo "assertions-bad-$*: building the testbench on the broken copy"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j $(ASSERTIONS_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module gansu_rdc_tb -Mdir $(ASSERTIONS_DIR)/bad_$*/obj -o bench $(ASSERTIONS_MODELS) \
	  $(addprefix $(ASSERTIONS_DIR)/bad_$*/rtl/,$(notdir $(ASSERTIONS_RTL))) tb/gansu_rdc_tb.sv \
	  > $(ASSERTIONS_DIR)/bad_$*/build.log 2>&1 || { tail -20 $(ASSERTIONS_DIR)/bad_$*/build.log; \
	  echo "FAIL assertions-bad-$*: build error"; exit 1; }
	@$(ASSERTIONS_DIR)/bad_$*/obj/bench +test=$(assertion_run_$*) +period_ns=11.947 \
	  > $(ASSERTIONS_DIR)/bad_$*/run.log 2>&1; status=$$?; \
	  grep -m 3 -E 'Assertion failed|BENCH' $(ASSERTIONS_DIR)/bad_$*/run.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL assertions-bad-$*: the run passed"; exit 1; fi; \
	  if ! grep -q 'Assertion failed.*$(assertion_message_$*)' $(ASSERTIONS_DIR)/bad_$*/run.log; then \
	    echo "FAIL assertions-bad-$*: the run failed without the message '$(assertion_message_$*)'"; exit 1; fi
	@echo "PASS assertions-bad-$*: +test=$(assertion_run_$*) stopped on the assertion, as it must"

# MUTANT PROOFS WITH OPEN TOOLS
# Equivalence checking gives no answer for the lost reset of the detector's minus_older, so
# it is proved with sby in two bounded parts from the first bit-rate edge after a reset. The
# detector part shows that the mutant's outputs are fixed or equal to the design's and that
# the whole detector state is equal from edge 49; the deframer part, fed with those outputs,
# shows equal outputs in every cycle and equal state from edge 100. Equal states stay equal,
# since the copies differ only in that reset, and every reset starts the same bounded case.
MUTANT_FORMAL_DIR ?= $(BUILD)/mutant_formal

.PHONY: mutant-formal mutant-formal-bad
mutant-formal: mutant-formal-viterbi_reset

define mutant_formal_copy
	@rm -rf $(MUTANT_FORMAL_DIR)/$(1) && mkdir -p $(MUTANT_FORMAL_DIR)/$(1)
	@cp rtl/rdc_viterbi.sv rtl/rdc_deframer.sv tests/mutants/viterbi_reset_*.sv tests/mutants/viterbi_reset_*.sby \
	  $(MUTANT_FORMAL_DIR)/$(1)/
	@sed -f tests/mutants/$(1).sed rtl/rdc_viterbi.sv | sed 's/^module rdc_viterbi /module rdc_viterbi_mutant /' \
	  > $(MUTANT_FORMAL_DIR)/$(1)/rdc_viterbi_mutant.sv
	@if sed 's/^module rdc_viterbi /module rdc_viterbi_mutant /' rtl/rdc_viterbi.sv \
	  | cmp -s - $(MUTANT_FORMAL_DIR)/$(1)/rdc_viterbi_mutant.sv; then \
	  echo "FAIL mutant-formal-$(1): tests/mutants/$(1).sed changed nothing"; exit 1; fi
endef

mutant-formal-viterbi_reset:
	$(call mutant_formal_copy,viterbi_reset)
	@echo "mutant-formal-viterbi_reset: detector part, log in $(MUTANT_FORMAL_DIR)/viterbi_reset"
	@cd $(MUTANT_FORMAL_DIR)/viterbi_reset && sby -f viterbi_reset_detector.sby > detector.log 2>&1; \
	  tail -1 detector.log; grep -q 'DONE (PASS' detector.log || { echo "FAIL mutant-formal-viterbi_reset: detector part"; exit 1; }
	@cd $(MUTANT_FORMAL_DIR)/viterbi_reset && sby -f viterbi_reset_deframer.sby > deframer.log 2>&1; \
	  tail -1 deframer.log; grep -q 'DONE (PASS' deframer.log || { echo "FAIL mutant-formal-viterbi_reset: deframer part"; exit 1; }
	@echo "PASS mutant-formal-viterbi_reset: the lost reset of minus_older changes no output"

# The detector part must fail for a detector that outputs the worse state.
mutant-formal-bad:
	$(call mutant_formal_copy,viterbi_output)
	@cd $(MUTANT_FORMAL_DIR)/viterbi_output && sby -f viterbi_reset_detector.sby > detector.log 2>&1; \
	  tail -1 detector.log; grep -q 'DONE (FAIL' detector.log || { echo "FAIL mutant-formal-bad: no difference found"; exit 1; }
	@echo "PASS mutant-formal-bad: the detector part finds the detector that outputs the worse state"

# LATENCY BENCHES
# The timing loop's latency (tests/unit/loop_latency_tb.sv, budget 12 cycles) and the
# pilot's, from the strobe edge that closes a window to servo_error_valid
# (tests/unit/pilot_latency_tb.sv, the same in every window, budget 8 cycles), alone and
# on the RTL in UNIT_RTL. unit-frontend and unit-detector run the same benches on rtl/; a
# speed grade names its own copy. Each -bad target passes only when its bench fails.
UNIT_RTL ?= rtl
UNIT_LATENCY_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
LOOP_LATENCY_RTL = $(UNIT_RTL)/rdc_interpolator.sv $(UNIT_RTL)/rdc_timing_loop.sv
PILOT_LATENCY_RTL = $(UNIT_RTL)/rdc_viterbi.sv $(UNIT_RTL)/rdc_deframer.sv $(PILOT_LATENCY_PILOT)
PILOT_LATENCY_PILOT ?= $(UNIT_RTL)/rdc_pilot.sv

.PHONY: unit-loop-latency unit-loop-latency-bad unit-pilot-latency unit-pilot-latency-bad
unit-loop-latency:
	$(call require_files,$(LOOP_LATENCY_RTL),unit-loop-latency)
	@mkdir -p $(UNIT_BUILD)/loop_latency
	@echo "unit-loop-latency: $(LOOP_LATENCY_RTL), log in $(UNIT_BUILD)/loop_latency"
	@verilator $(UNIT_LATENCY_FLAGS) $(LOOP_LATENCY_EXTRA) --top-module loop_latency_tb -Mdir $(UNIT_BUILD)/loop_latency/obj \
	  $(LOOP_LATENCY_RTL) tests/unit/loop_latency_tb.sv > $(UNIT_BUILD)/loop_latency/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/loop_latency/build.log; echo "FAIL unit-loop-latency: build error"; exit 1; }
	@$(UNIT_BUILD)/loop_latency/obj/Vloop_latency_tb > $(UNIT_BUILD)/loop_latency/run.log 2>&1; status=$$?; \
	  grep -E 'strobe spacing|other spacing|^trial|PASS|FAIL' $(UNIT_BUILD)/loop_latency/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS loop latency' $(UNIT_BUILD)/loop_latency/run.log; then \
	    echo "FAIL unit-loop-latency (exit $$status)"; exit 1; fi

# Two registers between interpolator and loop must break the 12-cycle budget.
unit-loop-latency-bad:
	@if $(MAKE) --no-print-directory unit-loop-latency UNIT_BUILD=$(UNIT_BUILD)/loop_latency_bad \
	  LOOP_LATENCY_EXTRA=-GEXTRA_STAGES=2 > $(UNIT_BUILD)/loop_latency_bad.out 2>&1; then \
	  cat $(UNIT_BUILD)/loop_latency_bad.out; echo "FAIL unit-loop-latency-bad: the bench passed a loop two stages longer"; exit 1; fi
	@grep -E 'FAIL loop latency above' $(UNIT_BUILD)/loop_latency_bad.out \
	  || { cat $(UNIT_BUILD)/loop_latency_bad.out; echo "FAIL unit-loop-latency-bad: failed for another reason"; exit 1; }
	@echo "PASS unit-loop-latency-bad: the bench fails on a loop two stages longer, as it must"

unit-pilot-latency:
	$(call require_files,$(PILOT_LATENCY_RTL),unit-pilot-latency)
	@mkdir -p $(UNIT_BUILD)/pilot_latency
	@echo "unit-pilot-latency: $(PILOT_LATENCY_RTL), log in $(UNIT_BUILD)/pilot_latency"
	@verilator $(UNIT_LATENCY_FLAGS) --top-module pilot_latency_tb -Mdir $(UNIT_BUILD)/pilot_latency/obj -o latency_sim \
	  tests/unit/pilot_latency_tb.sv $(PILOT_LATENCY_RTL) > $(UNIT_BUILD)/pilot_latency/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/pilot_latency/build.log; echo "FAIL unit-pilot-latency: build error"; exit 1; }
	@$(UNIT_BUILD)/pilot_latency/obj/latency_sim > $(UNIT_BUILD)/pilot_latency/run.log 2>&1; status=$$?; \
	  grep -E 'pilot latency|pulses|PASS|FAIL' $(UNIT_BUILD)/pilot_latency/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS pilot_latency_tb' $(UNIT_BUILD)/pilot_latency/run.log; then \
	    echo "FAIL unit-pilot-latency (exit $$status)"; exit 1; fi

# A pilot whose servo_error_valid comes three clk_free cycles later (tests/unit/pilot_late.sed)
# must break the 8-cycle budget; two cycles later would still be within it.
unit-pilot-latency-bad:
	@mkdir -p $(UNIT_BUILD)/pilot_latency_bad
	@sed -f tests/unit/pilot_late.sed $(UNIT_RTL)/rdc_pilot.sv > $(UNIT_BUILD)/pilot_latency_bad/rdc_pilot.sv
	@if cmp -s $(UNIT_RTL)/rdc_pilot.sv $(UNIT_BUILD)/pilot_latency_bad/rdc_pilot.sv; then \
	  echo "FAIL unit-pilot-latency-bad: pilot not changed"; exit 1; fi
	@if $(MAKE) --no-print-directory unit-pilot-latency UNIT_BUILD=$(UNIT_BUILD)/pilot_latency_bad \
	  PILOT_LATENCY_PILOT=$(UNIT_BUILD)/pilot_latency_bad/rdc_pilot.sv > $(UNIT_BUILD)/pilot_latency_bad/run.out 2>&1; then \
	  cat $(UNIT_BUILD)/pilot_latency_bad/run.out; echo "FAIL unit-pilot-latency-bad: the bench passed a later servo_error_valid"; exit 1; fi
	@grep -E '^FAIL window 0 latency' $(UNIT_BUILD)/pilot_latency_bad/run.out \
	  || { cat $(UNIT_BUILD)/pilot_latency_bad/run.out; echo "FAIL unit-pilot-latency-bad: failed for another reason"; exit 1; }
	@echo "PASS unit-pilot-latency-bad: the bench fails on a pilot three cycles later, as it must"
