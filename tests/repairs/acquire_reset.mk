# Timing-loop acquisition at the ports of gansu_rdc (tests/repairs/acquire_tb.sv), on tapes of
# tests/repairs/acquire_tape.py run by tests/repairs/acquire_one.sh. An entry is CASE/SEED or
# CASE/SEED:PPM. Each reset entry draws the tape's phase, the point in the data at which a
# clk_smp reset is released and its length.
ACQUIRE_BUILD := $(BUILD)/repairs/acquire
ACQUIRE_KIT := $(PDK_ROOT)/sky130A/libs.ref
ACQUIRE_MODELS := $(ACQUIRE_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(ACQUIRE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(ACQUIRE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ACQUIRE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ACQUIRE_JOBS := 4
seeds = $(addprefix $(1)/,$(shell seq $(2) $(3)))

# $(1) folder, $(2) RTL folder, $(3) entries. Builds the bench on the RTL of $(2) and runs
# the entries, $(ACQUIRE_JOBS) at a time. The folder's passed and failed files list them.
define acquire_cases
	@test -n "$(ACQUIRE_RTL)" || { echo "FAIL $@: no RTL files in design.json"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j 3 --top-module acquire_tb -Mdir $(1)/obj -o acquire_sim $(ACQUIRE_MODELS) \
	  $(addprefix $(2)/,$(notdir $(ACQUIRE_RTL))) tests/repairs/acquire_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "FAIL $@: build error"; exit 1; }
	@printf '%s\n' $(3) | xargs -P $(ACQUIRE_JOBS) -n 1 tests/repairs/acquire_one.sh $(1) > $(1)/runs.log
	@sort -V $(1)/runs.log | grep -E ': (FAIL|error|ended|no tape)' | head -40 || true
	@if [ -s $(1)/broken ]; then echo "FAIL $@: $$(tr '\n' ' ' < $(1)/broken)ran to no verdict"; exit 1; fi
	@test $$(cat $(1)/passed $(1)/failed 2>/dev/null | wc -l) -eq $(words $(3)) \
	  || { echo "FAIL $@: $(words $(3)) entries, not all judged"; exit 1; }
endef

# $(1) target, $(2) folder name, $(3) entries, $(4) what passing shows
define acquire_target
.PHONY: $(1) $(1)-before
$(1):
	$$(call acquire_cases,$$(ACQUIRE_BUILD)/$(2),rtl,$(3))
	@if [ -s $$(ACQUIRE_BUILD)/$(2)/failed ]; then \
	  echo "FAIL $$@: $$$$(wc -l < $$(ACQUIRE_BUILD)/$(2)/failed) of $(words $(3)) failed"; exit 1; fi
	@echo "PASS $$@: $(4), in all $(words $(3)) runs"

# The same entries on the RTL with the mend undone (tests/repairs/acquire_$(2)_before.sed) must fail.
$(1)-before:
	$$(call acquire_undo,$$(ACQUIRE_BUILD)/$(2)_before,tests/repairs/acquire_$(2)_before.sed)
	$$(call acquire_cases,$$(ACQUIRE_BUILD)/$(2)_before/run,$$(ACQUIRE_BUILD)/$(2)_before/rtl,$(3))
	@if [ ! -s $$(ACQUIRE_BUILD)/$(2)_before/run/failed ]; then \
	  echo "FAIL $$@: all $(words $(3)) runs passed without the mend"; exit 1; fi
	@echo "PASS $$@: $$$$(wc -l < $$(ACQUIRE_BUILD)/$(2)_before/run/failed) of $(words $(3)) runs fail without the mend, as they must"
endef

# $(1) folder, $(2) sed script. Copies the RTL and undoes the mend in the copy.
define acquire_undo
	@rm -rf $(1)/rtl && mkdir -p $(1)/rtl
	@cp $(ACQUIRE_RTL) $(1)/rtl/
	@sed -i -f $(2) $(1)/rtl/*.sv
	@if diff -r rtl $(1)/rtl > $(1)/undo.diff; then echo "FAIL $@: $(2) changed nothing"; exit 1; fi
endef

# A clk_smp reset in mid-track, at nominal speed and at +-1%
ACQUIRE_RESET_ENTRIES := $(call seeds,reset,1,16) \
  $(addsuffix :10000,$(call seeds,reset,1,16)) $(addsuffix :-10000,$(call seeds,reset,1,16))

$(eval $(call acquire_target,repair-acquire-reset,reset,$(ACQUIRE_RESET_ENTRIES),every block from the specification's figure on is stored with its data))
