# Acquisition at the ports of gansu_rdc on tapes of tests/repairs/acquire_tape.py, run by
# tests/repairs/acquire_one.sh. An entry is CASE/SEED or CASE/SEED:PPM. Uses the bench and
# the make functions of acquire_reset.mk.
ACQUIRE_JOBS := 4
seeds = $(addprefix $(1)/,$(shell seq $(2) $(3)))

# A clk_smp reset released inside a preamble, at nominal speed and at +-1%
ACQUIRE_PREAMBLE_ENTRIES := $(call seeds,preamble,1,32) \
  $(addsuffix :10000,$(call seeds,preamble,1,16)) $(addsuffix :-10000,$(call seeds,preamble,1,16))

# Tracks at levels in the specification's range: one from reset at 104 to 128 counts, one at
# 120 after a nominal one, one at 90 to 115 after a weak one, nominal tracks at -0.9% with
# 1.1 counts of noise after others, and eight at random levels at nominal speed and +-1%
ACQUIRE_LEVEL_ENTRIES := $(call seeds,loud,1,16) $(call seeds,after,1,8) $(call seeds,weak,1,24) \
  $(call seeds,slow,1,16) $(call seeds,levels,1,16) \
  $(addsuffix :10000,$(call seeds,levels,1,8)) $(addsuffix :-10000,$(call seeds,levels,1,8))

# Nominal tracks after loud ones, after silence, weak or loud ones up to 255 counts, and
# loud tracks after weak ones
ACQUIRE_SETTLE_ENTRIES := $(call seeds,pairs,1,24) $(call seeds,before,1,16) $(call seeds,weak,1,24)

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

$(eval $(call acquire_target,repair-acquire-preamble,preamble,$(ACQUIRE_PREAMBLE_ENTRIES),every block from the specification's figure on is stored with its data))
$(eval $(call acquire_target,repair-acquire-level,level,$(ACQUIRE_LEVEL_ENTRIES),every block of every track in the range of levels is stored with its data))
$(eval $(call acquire_target,repair-acquire-settle,settle,$(ACQUIRE_SETTLE_ENTRIES),every block of every nominal track and of every track in the range after a change of level is stored with its data))
