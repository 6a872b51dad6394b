# GAIN AND TAPS AFTER A LOUD AND A WEAK TRACK
# From reset with the registers at their reset values: tracks at 1.5, 1.75 and 0.75 times
# nominal and three nominal ones, then 1.5, 0.75 and three nominal again, on six tapes of their
# own phases. Every block of a nominal track after the settling time must be stored with its
# data. Without the restore after a lasting loss of signal the channel stays deaf to the
# nominal tracks on five of the six tapes. The sign-off runs the same bench on two shorter
# tapes committed in tests/repairs/gain_restore/, which must equal the generator's.
GAIN_RESTORE_DIR ?= $(BUILD)/repairs/gain_restore
GAIN_RESTORE_RTL ?= rtl
GAIN_RESTORE_SEEDS := 1 2 3 4 5 6
GAIN_RESTORE_COMMITTED := 1 5
GAIN_RESTORE_KIT := $(PDK_ROOT)/sky130A/libs.ref
GAIN_RESTORE_MODELS := $(GAIN_RESTORE_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(GAIN_RESTORE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(GAIN_RESTORE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
GAIN_RESTORE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: repair-gain repair-gain-before

repair-gain:
	@test -n "$(GAIN_RESTORE_FILES)" || { echo "FAIL repair-gain: no RTL files in design.json"; exit 1; }
	@rm -rf $(GAIN_RESTORE_DIR) && mkdir -p $(GAIN_RESTORE_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j 3 --top-module gain_restore_tb -Mdir $(GAIN_RESTORE_DIR)/obj -o bench $(GAIN_RESTORE_MODELS) \
	  $(addprefix $(GAIN_RESTORE_RTL)/,$(notdir $(GAIN_RESTORE_FILES))) tests/repairs/gain_restore_tb.sv \
	  > $(GAIN_RESTORE_DIR)/build.log 2>&1 || { tail -20 $(GAIN_RESTORE_DIR)/build.log; \
	  echo "FAIL repair-gain: build error"; exit 1; }
	@failed=0; for seed in $(GAIN_RESTORE_SEEDS); do \
	  python3 tests/repairs/gain_restore_tape.py $(GAIN_RESTORE_DIR)/seed_$$seed $$seed \
	    > $(GAIN_RESTORE_DIR)/seed_$$seed.model.log 2>&1 || { cat $(GAIN_RESTORE_DIR)/seed_$$seed.model.log; \
	    echo "FAIL repair-gain: tape of seed $$seed"; exit 1; }; \
	  $(GAIN_RESTORE_DIR)/obj/bench +folder=$(GAIN_RESTORE_DIR)/seed_$$seed > $(GAIN_RESTORE_DIR)/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS gain_restore_tb' $(GAIN_RESTORE_DIR)/seed_$$seed.log; then \
	    echo "seed $$seed: every checked block stored"; \
	  else \
	    grep -E '^track .* of [0-9]+ checked' $(GAIN_RESTORE_DIR)/seed_$$seed.log | grep -v ' \([0-9]*\) of \1 checked.*, 0 empty' \
	      | sed "s/^/seed $$seed: /"; \
	    grep -h -o 'FAIL gain_restore_tb.*' $(GAIN_RESTORE_DIR)/seed_$$seed.log | head -1 | sed "s/^/seed $$seed: /"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL repair-gain: $$failed of $(words $(GAIN_RESTORE_SEEDS)) tapes with nominal blocks lost"; exit 1; fi
	@for seed in $(GAIN_RESTORE_COMMITTED); do \
	  python3 tests/repairs/gain_restore_tape.py --short $(GAIN_RESTORE_DIR)/short_$$seed $$seed \
	    > $(GAIN_RESTORE_DIR)/short_$$seed.model.log 2>&1 || { cat $(GAIN_RESTORE_DIR)/short_$$seed.model.log; \
	    echo "FAIL repair-gain: short tape of seed $$seed"; exit 1; }; \
	  diff -r -q $(GAIN_RESTORE_DIR)/short_$$seed tests/repairs/gain_restore/seed_$$seed \
	    || { echo "FAIL repair-gain: tests/repairs/gain_restore/seed_$$seed differs from the generator's tape"; exit 1; }; \
	done
	@echo "PASS repair-gain: every block of the nominal tracks stored on $(words $(GAIN_RESTORE_SEEDS)) tapes"

# The same tapes must fail on a copy of the RTL whose restore never fires
# (tests/repairs/gain_restore_undo.sed).
repair-gain-before:
	@test -n "$(GAIN_RESTORE_FILES)" || { echo "FAIL repair-gain-before: no RTL files in design.json"; exit 1; }
	@rm -rf $(GAIN_RESTORE_DIR)_before && mkdir -p $(GAIN_RESTORE_DIR)_before/rtl
	@cp $(GAIN_RESTORE_FILES) $(GAIN_RESTORE_DIR)_before/rtl/
	@sed -i -f tests/repairs/gain_restore_undo.sed $(GAIN_RESTORE_DIR)_before/rtl/rdc_gain.sv
	@if cmp -s rtl/rdc_gain.sv $(GAIN_RESTORE_DIR)_before/rtl/rdc_gain.sv; then \
	  echo "FAIL repair-gain-before: tests/repairs/gain_restore_undo.sed changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory repair-gain GAIN_RESTORE_DIR=$(GAIN_RESTORE_DIR)_before/run \
	  GAIN_RESTORE_RTL=$(GAIN_RESTORE_DIR)_before/rtl > $(GAIN_RESTORE_DIR)_before/run.out 2>&1; then \
	  cat $(GAIN_RESTORE_DIR)_before/run.out; echo "FAIL repair-gain-before: the tapes passed without the restore"; exit 1; fi
	@if grep -q 'build error\|tape of seed\|no RTL files' $(GAIN_RESTORE_DIR)_before/run.out \
	  || ! grep -q 'checked slots wrong' $(GAIN_RESTORE_DIR)_before/run.out; then \
	  cat $(GAIN_RESTORE_DIR)_before/run.out; echo "FAIL repair-gain-before: no tape ran to a verdict on the blocks"; exit 1; fi
	@grep -E '^seed|^FAIL' $(GAIN_RESTORE_DIR)_before/run.out
	@echo "PASS repair-gain-before: without the restore the nominal tracks are lost, as they must be"
