# Timing-loop acquisition after a clk_smp reset in mid-track, at the ports of gansu_rdc
# (tests/repairs/acquire_tb.sv on tape from tests/repairs/acquire_tape.py). Each seed draws
# the tape's phase, the point at which the reset is released and its length; SEED:PPM runs
# the seed at a tape speed offset.
ACQUIRE_BUILD := $(BUILD)/repairs/acquire
ACQUIRE_KIT := $(PDK_ROOT)/sky130A/libs.ref
ACQUIRE_MODELS := $(ACQUIRE_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(ACQUIRE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(ACQUIRE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ACQUIRE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ACQUIRE_RESET_SEEDS := 1 2 3 4 5 6 7:10000 8:-10000

# $(1) folder, $(2) RTL folder, $(3) tape kind, $(4) seeds. Builds the bench on the RTL of
# $(2) and runs it on every seed; the folder's failed file lists the seeds that failed.
define acquire_run
	@test -n "$(ACQUIRE_RTL)" || { echo "FAIL $@: no RTL files in design.json"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/failed $(1)/passed
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j 3 --top-module acquire_tb -Mdir $(1)/obj -o acquire_sim $(ACQUIRE_MODELS) \
	  $(addprefix $(2)/,$(notdir $(ACQUIRE_RTL))) tests/repairs/acquire_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "FAIL $@: build error"; exit 1; }
	@for entry in $(4); do \
	  seed=$${entry%%:*}; ppm=0; case $$entry in *:*) ppm=$${entry#*:};; esac; \
	  python3 tests/repairs/acquire_tape.py $(3) $$seed $(1)/seed_$$seed $$ppm || { echo "FAIL $@: no tape for seed $$seed"; exit 1; }; \
	  $(1)/obj/acquire_sim +folder=$(1)/seed_$$seed > $(1)/seed_$$seed.log 2>&1; status=$$?; \
	  grep -E '^(error|track|clk_smp)' $(1)/seed_$$seed.log | head -10; \
	  grep -m 1 -oE '(PASS|FAIL) acquire_tb.*' $(1)/seed_$$seed.log; \
	  if [ $$status -eq 0 ] && grep -q '^PASS acquire_tb' $(1)/seed_$$seed.log; then echo $$seed >> $(1)/passed; \
	  elif grep -q 'FAIL acquire_tb' $(1)/seed_$$seed.log; then echo $$seed >> $(1)/failed; \
	  else echo "FAIL $@: seed $$seed ended without a verdict (status $$status)"; exit 1; fi; \
	done
endef

# $(1) folder, $(2) sed script. Copies the RTL and undoes the mend in the copy.
define acquire_undo
	@rm -rf $(1)/rtl && mkdir -p $(1)/rtl
	@cp $(ACQUIRE_RTL) $(1)/rtl/
	@sed -i -f $(2) $(1)/rtl/*.sv
	@if diff -r rtl $(1)/rtl > $(1)/undo.diff; then echo "FAIL $@: $(2) changed nothing"; exit 1; fi
endef

.PHONY: repair-acquire-reset repair-acquire-reset-before
repair-acquire-reset:
	$(call acquire_run,$(ACQUIRE_BUILD)/reset,rtl,reset,$(ACQUIRE_RESET_SEEDS))
	@if [ -s $(ACQUIRE_BUILD)/reset/failed ]; then \
	  echo "FAIL $@: seeds $$(tr '\n' ' ' < $(ACQUIRE_BUILD)/reset/failed)failed"; exit 1; fi
	@echo "PASS $@: every block from the specification's figure on is stored with its data, at seeds $(ACQUIRE_RESET_SEEDS)"

# The same seeds on the acquisition as it was (tests/repairs/acquire_reset_before.sed) must fail.
repair-acquire-reset-before:
	$(call acquire_undo,$(ACQUIRE_BUILD)/reset_before,tests/repairs/acquire_reset_before.sed)
	$(call acquire_run,$(ACQUIRE_BUILD)/reset_before,$(ACQUIRE_BUILD)/reset_before/rtl,reset,$(ACQUIRE_RESET_SEEDS))
	@if [ ! -s $(ACQUIRE_BUILD)/reset_before/failed ]; then \
	  echo "FAIL $@: every seed passed without the mend"; exit 1; fi
	@echo "PASS $@: seeds $$(tr '\n' ' ' < $(ACQUIRE_BUILD)/reset_before/failed)fail without the mend, as they must"
