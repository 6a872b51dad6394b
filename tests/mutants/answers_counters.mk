# SECOND-DRAW SURVIVORS IN THE SYNC-BLOCK BUFFER
COUNTERS_DIR := $(MUTANT_ANSWERS_DIR)/counters

.PHONY: mutant-answers-counters mutant-bad-id-count mutant-last-accepted
mutant-answers-counters: mutant-bad-id-count mutant-last-accepted

# $(1) file list, $(2) bench, $(3) log, $(4) defines, $(5) target, $(6) error the copy must show
define counters_must_fail
	$(call simulate_bench,$(1),$(2),$(3),$(4))
	@grep -E '^(PASS|FAIL|ERROR)' $(3) | head -4; \
	  if grep -q '^PASS $(2)' $(3); then echo "FAIL $(5): $(2) passed the mutated copy"; exit 1; fi; \
	  grep -q '^FAIL $(2): [0-9]* errors' $(3) || { echo "FAIL $(5): $(2) stopped without its verdict"; exit 1; }; \
	  grep -q '^ERROR.*$(6)' $(3) || { echo "FAIL $(5): $(2) failed without '$(6)'"; exit 1; }
endef

# $(1) original, $(2) sed script, $(3) copy, $(4) target
define counters_mutate
	@sed -f $(2) $(1) > $(3)
	@if cmp -s $(1) $(3); then echo "FAIL $(4): $(2) changed nothing in $(1)"; exit 1; fi
endef

# FAILING-ID COUNT (MUTANTS 28 AND 105)
# Mutant 28 inverts bit 6 of the incremented count. The count is then 64 too high after an odd
# number of failing IDs and right after an even number, such as the two of the dropout case.
# Mutant 105 clears bit 7 at every gated edge at which the count does not step. The bench sends
# 300 blocks with a failing ID, then 300 overruns and 300 lost tracks, and checks the four
# write-side counters after each one.
BAD_ID_DIR := $(COUNTERS_DIR)/bad_id_count
BAD_ID_SOURCES := rtl/rdc_reset_sync.sv rtl/rdc_sync.sv rtl/rdc_clock_gate.sv

define bad_id_files
	@printf '%s\n' $(CELL_MODELS) $(BAD_ID_SOURCES) $(1) tests/mutants/counters_tb.sv > $(2)
endef

mutant-bad-id-count:
	$(call require_files,$(CELL_MODELS) $(BAD_ID_SOURCES) rtl/rdc_buffer_write.sv,mutant-bad-id-count)
	@rm -rf $(BAD_ID_DIR) && mkdir -p $(BAD_ID_DIR)
	$(call bad_id_files,rtl/rdc_buffer_write.sv,$(BAD_ID_DIR)/rtl.f)
	$(call simulate_top,$(BAD_ID_DIR)/rtl.f,counters_tb,$(BAD_ID_DIR)/rtl.log)
	$(call counters_mutate,rtl/rdc_buffer_write.sv,tests/mutants/counters_bit_six.sed,$(BAD_ID_DIR)/bit_six.sv,mutant-bad-id-count)
	$(call bad_id_files,$(BAD_ID_DIR)/bit_six.sv,$(BAD_ID_DIR)/bit_six.f)
	$(call counters_must_fail,$(BAD_ID_DIR)/bit_six.f,counters_tb,$(BAD_ID_DIR)/bit_six.log,,mutant-bad-id-count,BAD_ID_COUNT)
	$(call counters_mutate,rtl/rdc_buffer_write.sv,tests/mutants/counters_hold_seven.sed,$(BAD_ID_DIR)/hold_seven.sv,mutant-bad-id-count)
	$(call bad_id_files,$(BAD_ID_DIR)/hold_seven.sv,$(BAD_ID_DIR)/hold_seven.f)
	$(call counters_must_fail,$(BAD_ID_DIR)/hold_seven.f,counters_tb,$(BAD_ID_DIR)/hold_seven.log,,mutant-bad-id-count,BAD_ID_COUNT)
	@echo "PASS mutant-bad-id-count: the counter bench passes the RTL and fails second-draw mutants 28 and 105"

# LAST WORD ACCEPTED (MUTANT 22)
# After a clk_smp reset the last word of slot 185 can wait at the port into the next track, and
# the mutant takes it there as that track's last word. The next track is then counted and
# acknowledged as soon as its position wraps, while its own last word is still refused.
# LAST_ACCEPTED_RTL may name the reader of release 1.1, whose ERASED_SLOTS the bench then
# checks at each count as well.
LAST_ACCEPTED_RTL ?= rtl/rdc_buffer_read.sv
LAST_ACCEPTED_ECO := $(if $(shell grep -sl 'output logic \[7:0\] *erased_slots' $(LAST_ACCEPTED_RTL)),eco)
LAST_ACCEPTED_DIR := $(COUNTERS_DIR)/last_accepted$(if $(LAST_ACCEPTED_ECO),_eco)
LAST_ACCEPTED_DEFINES := $(if $(LAST_ACCEPTED_ECO),ERASED_SLOTS)

define last_accepted_files
	@printf '%s\n' rtl/rdc_reset_sync.sv rtl/rdc_sync.sv $(1) tests/mutants/last_accepted_tb.sv > $(2)
endef

mutant-last-accepted:
	$(call require_files,$(LAST_ACCEPTED_RTL) rtl/rdc_reset_sync.sv rtl/rdc_sync.sv,mutant-last-accepted)
	@rm -rf $(LAST_ACCEPTED_DIR) && mkdir -p $(LAST_ACCEPTED_DIR)
	@echo "mutant-last-accepted: reader $(LAST_ACCEPTED_RTL), $(if $(LAST_ACCEPTED_ECO),with,without) ERASED_SLOTS"
	$(call last_accepted_files,$(LAST_ACCEPTED_RTL),$(LAST_ACCEPTED_DIR)/rtl.f)
	$(call simulate_top,$(LAST_ACCEPTED_DIR)/rtl.f,last_accepted_tb,$(LAST_ACCEPTED_DIR)/rtl.log,$(LAST_ACCEPTED_DEFINES))
	$(call counters_mutate,$(LAST_ACCEPTED_RTL),tests/mutants/last_accepted_mutant.sed,$(LAST_ACCEPTED_DIR)/mutant.sv,mutant-last-accepted)
	$(call last_accepted_files,$(LAST_ACCEPTED_DIR)/mutant.sv,$(LAST_ACCEPTED_DIR)/mutant.f)
	$(call counters_must_fail,$(LAST_ACCEPTED_DIR)/mutant.f,last_accepted_tb,$(LAST_ACCEPTED_DIR)/mutant.log,$(LAST_ACCEPTED_DEFINES),mutant-last-accepted,counted before its last word)
	@echo "PASS mutant-last-accepted: the reader bench passes $(LAST_ACCEPTED_RTL) and fails second-draw mutant 22"
