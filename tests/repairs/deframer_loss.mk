# BLOCKS THAT END BEFORE A LOSS OF SIGNAL
# The tape holds tracks whose last block ends where the head leaves the tape (trailers of 0
# and 16 bits), tracks with a dropout of 40 to 120 bits from 0 to 10 bits after a block, and
# two tracks with a dropout inside a block. The bench drives the ports with it and compares
# the east stream word by word with the chained models. Every block that ends before the
# loss must stream with its data, and the two cut blocks as erasures.
DEFRAMER_LOSS_DIR := build/repairs/deframer_loss
DEFRAMER_LOSS_KIT := $(PDK_ROOT)/sky130A/libs.ref
DEFRAMER_LOSS_MODELS := $(DEFRAMER_LOSS_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(DEFRAMER_LOSS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(DEFRAMER_LOSS_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
DEFRAMER_LOSS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: repair-deframer-loss repair-deframer-loss-before

$(DEFRAMER_LOSS_DIR)/tape/meta.hex: tests/repairs/deframer_loss_tape.py $(wildcard model/*.py)
	@rm -rf $(@D)
	@python3 tests/repairs/deframer_loss_tape.py $(@D) || { rm -rf $(@D); exit 1; }

# $(1) run folder, $(2) RTL files. The SRAM model prints every access, so those lines are
# kept out of the summary.
define deframer_loss_bench
	@test -n "$(DEFRAMER_LOSS_RTL)" || { echo "FAIL $@: no RTL files in design.json"; exit 1; }
	@rm -rf $(1)/obj && mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j 3 --top-module deframer_loss_tb -Mdir $(1)/obj -o bench $(DEFRAMER_LOSS_MODELS) $(2) \
	  tests/repairs/deframer_loss_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; \
	  echo "FAIL $@: build error"; exit 1; }
	@$(1)/obj/bench +folder=$(DEFRAMER_LOSS_DIR)/tape > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@grep -E '^(MISMATCH|LOST|KEPT|stored|erased|stream:|PASS|FAIL)' $(1)/run.log
endef

repair-deframer-loss: $(DEFRAMER_LOSS_DIR)/tape/meta.hex
	$(call deframer_loss_bench,$(DEFRAMER_LOSS_DIR)/mended,$(DEFRAMER_LOSS_RTL))
	@if [ "$$(cat $(DEFRAMER_LOSS_DIR)/mended/status)" != 0 ] || ! grep -q '^PASS deframer_loss_tb' $(DEFRAMER_LOSS_DIR)/mended/run.log; then \
	  echo "FAIL repair-deframer-loss: the stream differs from the chained models"; exit 1; fi
	@echo "PASS repair-deframer-loss: every block that ends before the loss of signal is stored with its data"

# The deframer copy aborts on the loss flag of the slicer's own strobe again
# (tests/repairs/deframer_loss_undo.sed), and the bench must name the blocks that it loses.
repair-deframer-loss-before: $(DEFRAMER_LOSS_DIR)/tape/meta.hex
	@rm -rf $(DEFRAMER_LOSS_DIR)/before/rtl && mkdir -p $(DEFRAMER_LOSS_DIR)/before/rtl
	@cp $(DEFRAMER_LOSS_RTL) $(DEFRAMER_LOSS_DIR)/before/rtl/
	@sed -i -f tests/repairs/deframer_loss_undo.sed $(DEFRAMER_LOSS_DIR)/before/rtl/rdc_deframer.sv
	@if cmp -s rtl/rdc_deframer.sv $(DEFRAMER_LOSS_DIR)/before/rtl/rdc_deframer.sv; then \
	  echo "FAIL repair-deframer-loss-before: tests/repairs/deframer_loss_undo.sed changed nothing"; exit 1; fi
	$(call deframer_loss_bench,$(DEFRAMER_LOSS_DIR)/before,$(addprefix $(DEFRAMER_LOSS_DIR)/before/rtl/,$(notdir $(DEFRAMER_LOSS_RTL))))
	@if grep -q '^PASS deframer_loss_tb' $(DEFRAMER_LOSS_DIR)/before/run.log; then \
	  echo "FAIL repair-deframer-loss-before: the bench passed the deframer without the mend"; exit 1; fi
	@if ! grep -q '^FAIL deframer_loss_tb' $(DEFRAMER_LOSS_DIR)/before/run.log || ! grep -q '^LOST' $(DEFRAMER_LOSS_DIR)/before/run.log; then \
	  echo "FAIL repair-deframer-loss-before: the bench failed without naming a lost block"; exit 1; fi
	@echo "PASS repair-deframer-loss-before: without the mend the bench loses $$(grep -c '^LOST' $(DEFRAMER_LOSS_DIR)/before/run.log) blocks that end before the loss, as it must"
