# Unit benches and model checks, run in Verilator and Python.

UNIT_BUILD := $(BUILD)/unit

.PHONY: unit unit-frontend unit-detector unit-buffer unit-ring model-check
unit: unit-frontend unit-detector unit-buffer unit-ring model-check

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
