# SYNC-BLOCK BUFFER WHILE THE READER FINISHES A TRACK
# tests/repairs/buffer_finish_tb.sv on the buffer of release 1.1's copy and of release 1.5's, the
# latter behind the read-side gate. The stall runs hold sb_ready low for 300 us once the given word
# of a short track is taken, while the blocks of a full track arrive: at 4,070 slot 185 is still
# being read, and from 4,088 on every slot has been read. clock_stop stops clk_smp from the middle
# of a track until 5 us after its last word. Every run must pass, with no block refused.
REPAIR_BUFFER_DIR := build/repairs/buffer_finish
REPAIR_BUFFER_THREADS ?= 3
REPAIR_BUFFER_STALLS := 4070 4088 4089 4090 4091
REPAIR_BUFFER_LATE := 4088 4089 4090 4091
REPAIR_BUFFER_UNITS := rdc_buffer_write rdc_buffer_read rdc_sram rdc_sync rdc_reset_sync rdc_clock_gate
REPAIR_BUFFER_COPIES := release11:$(ECO1_SOURCE) release15:$(ECO3_SOURCE)
REPAIR_BUFFER_UNDO ?= tests/repairs/buffer_finish_undo

.PHONY: repair-buffer-finish repair-buffer-finish-before

# Build the bench into folder $(1) on the RTL folder $(2) with the defines $(3), for target $(4).
define repair_buffer_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	@verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  $(3) -j $(REPAIR_BUFFER_THREADS) --top-module buffer_finish_tb -Mdir $(1)/obj -o bench \
	  tests/repairs/buffer_finish_tb.sv $(addprefix $(2)/,$(addsuffix .sv,$(REPAIR_BUFFER_UNITS))) $(ASSERTIONS_MODELS) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "FAIL $(4): build error in $(1)"; exit 1; }
endef

# Run the bench of folder $(1) as run $(2), with the plusargs $(3), into $(1)/$(4).log.
define repair_buffer_run
timeout 120 $(1)/obj/bench +run=$(2) $(3) > $(1)/$(4).log 2>&1; echo $$? > $(1)/$(4).status
endef

repair-buffer-finish: $(ECO1_SOURCE)/done $(ECO3_SOURCE)/done
	$(call repair_buffer_build,$(REPAIR_BUFFER_DIR)/release11,$(ECO1_SOURCE)/rtl,,$@)
	$(call repair_buffer_build,$(REPAIR_BUFFER_DIR)/release15,$(ECO3_SOURCE)/rtl,-DREAD_GATE,$@)
	@failed=0; \
	for copy in release11 release15; do \
	  folder=$(REPAIR_BUFFER_DIR)/$$copy; \
	  for words in $(REPAIR_BUFFER_STALLS); do $(call repair_buffer_run,$$folder,stall,+stall_words=$$words,stall_$$words); done; \
	  $(call repair_buffer_run,$$folder,clock_stop,,clock_stop); \
	  for run in $(addprefix stall_,$(REPAIR_BUFFER_STALLS)) clock_stop; do \
	    grep -E '^(counters|ERROR)|Assertion failed' $$folder/$$run.log | head -3 | sed "s/^/$$copy /"; \
	    if [ "$$(cat $$folder/$$run.status)" != 0 ] || ! grep -q "^PASS " $$folder/$$run.log; then \
	      echo "FAIL $$copy $$run: exit $$(cat $$folder/$$run.status)"; failed=1; fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL repair-buffer-finish"; exit 1; fi
	@echo "PASS repair-buffer-finish: no block refused and no assertion in 12 runs on releases 1.1 and 1.5"

# WITHOUT THE MEND
# The same bench on copies of both releases' RTL with the mend undone by the patches beside this
# file (REPAIR_BUFFER_UNDO names others). It passes only if every stall run from word 4,088
# refuses blocks of the full track as overruns and clock_stop stops on a_position_jump.
repair-buffer-finish-before: $(ECO1_SOURCE)/done $(ECO3_SOURCE)/done
	@for copy in $(REPAIR_BUFFER_COPIES); do \
	  name=$${copy%%:*}; source=$${copy#*:}; folder=$(REPAIR_BUFFER_DIR)/before_$$name; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $$source/rtl/*.sv $$folder/rtl/ || exit 1; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$folder \
	    < $(REPAIR_BUFFER_UNDO)_$$name.patch > $$folder/undo.log 2>&1 \
	    || { cat $$folder/undo.log; echo "FAIL $@: the mend could not be undone in $$name"; exit 1; }; \
	  if diff -q -r $$source/rtl $$folder/rtl > /dev/null; then echo "FAIL $@: the undo changed nothing in $$name"; exit 1; fi; \
	done
	$(call repair_buffer_build,$(REPAIR_BUFFER_DIR)/before_release11,$(REPAIR_BUFFER_DIR)/before_release11/rtl,,$@)
	$(call repair_buffer_build,$(REPAIR_BUFFER_DIR)/before_release15,$(REPAIR_BUFFER_DIR)/before_release15/rtl,-DREAD_GATE,$@)
	@wrong=0; \
	for copy in release11 release15; do \
	  folder=$(REPAIR_BUFFER_DIR)/before_$$copy; refused=""; \
	  for words in $(REPAIR_BUFFER_LATE); do $(call repair_buffer_run,$$folder,stall,+stall_words=$$words,stall_$$words); done; \
	  $(call repair_buffer_run,$$folder,clock_stop,,clock_stop); \
	  for words in $(REPAIR_BUFFER_LATE); do \
	    log=$$folder/stall_$$words.log; grep -E '^(counters|FAIL)' $$log | sed "s/^/$$copy /"; \
	    count=$$(sed -n 's/^counters .*OVERRUN_COUNT \([0-9]*\),.*/\1/p' $$log); \
	    if grep -q '^PASS ' $$log || [ -z "$$count" ] || [ "$$count" -eq 0 ]; then \
	      echo "FAIL $$copy stall_$$words: no block was refused without the mend"; wrong=1; fi; \
	    refused="$$refused $$count"; \
	  done; \
	  grep -m 1 'Assertion failed' $$folder/clock_stop.log | sed "s/^/$$copy /"; \
	  if [ "$$(cat $$folder/clock_stop.status)" = 0 ] || ! grep -q 'Assertion failed.*a_position_jump' $$folder/clock_stop.log; then \
	    echo "FAIL $$copy clock_stop: no a_position_jump failure without the mend"; wrong=1; fi; \
	  echo "$$copy without the mend: stalls from word 4,088 to 4,091 refuse$$refused blocks, clock_stop stops on a_position_jump"; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "FAIL $@: the bench did not find the faults"; exit 1; fi
	@echo "PASS $@: the bench fails both releases without the mend, as it must"
