# SURVIVING MUTANTS OF THE SECOND DRAW, FRONT END
# Mutant 8 (the block-count term of the deframer's word_last stuck at 1) is proved with sby to
# change no output. Mutant 11 (the gain stage's gain_step without its reset) is caught by a
# unit bench of rdc_gain with a reset in mid-run.
FRONTEND_ANSWERS_DIR := $(MUTANT_ANSWERS_DIR)/frontend

.PHONY: mutant-answers-frontend mutant-deframer-word-last mutant-deframer-word-last-bad mutant-gain-step-reset
mutant-answers-frontend: mutant-deframer-word-last mutant-gain-step-reset

# DEFRAMER WORD LAST (MUTANT 8)
# The mutant takes word_last from data_count[4:0] == 15 alone. A block loads data_count with
# 16 and stops it at 720, and word_last is read only inside a block, so the two copies differ
# only at a count of 15 that a block never reaches. A miter of the deframer and its mutated
# copy, from a reset in the first cycle, is proved by k-induction to keep every register and
# every port equal.
DEFRAMER_WORD_LAST_DIR := $(FRONTEND_ANSWERS_DIR)/deframer_word_last

# $(1) folder, $(2) sed file of the base copy or nothing for the RTL, $(3) task
define deframer_word_last_run
	@rm -rf $(DEFRAMER_WORD_LAST_DIR)/$(1) && mkdir -p $(DEFRAMER_WORD_LAST_DIR)/$(1)
	@cp tests/mutants/deframer_word_last_miter.sv tests/mutants/deframer_word_last.sby $(DEFRAMER_WORD_LAST_DIR)/$(1)/
	@if [ -n "$(2)" ]; then sed -f tests/mutants/$(2).sed rtl/rdc_deframer.sv > $(DEFRAMER_WORD_LAST_DIR)/$(1)/rdc_deframer.sv; \
	  else cp rtl/rdc_deframer.sv $(DEFRAMER_WORD_LAST_DIR)/$(1)/; fi
	@if [ -n "$(2)" ] && cmp -s rtl/rdc_deframer.sv $(DEFRAMER_WORD_LAST_DIR)/$(1)/rdc_deframer.sv; then \
	  echo "FAIL mutant-deframer-word-last: tests/mutants/$(2).sed changed nothing in rtl/rdc_deframer.sv"; exit 1; fi
	@cd $(DEFRAMER_WORD_LAST_DIR)/$(1) && sed -f $(CURDIR)/tests/mutants/deframer_word_last.sed rdc_deframer.sv \
	  | sed 's/^module rdc_deframer (/module rdc_deframer_mutant (/' > rdc_deframer_mutant.sv; \
	  if sed 's/^module rdc_deframer (/module rdc_deframer_mutant (/' rdc_deframer.sv | cmp -s - rdc_deframer_mutant.sv; then \
	    echo "FAIL mutant-deframer-word-last: tests/mutants/deframer_word_last.sed changed nothing"; exit 1; fi
	@cd $(DEFRAMER_WORD_LAST_DIR)/$(1) && timeout 300 sby -f deframer_word_last.sby $(3) > proof.log 2>&1; \
	  cut -d' ' -f1 deframer_word_last_$(3)/status > result 2>/dev/null; \
	  grep -E 'summary: +failed assertion|DONE' proof.log | sed 's/^SBY [0-9:]* //'
endef

mutant-deframer-word-last:
	$(call deframer_word_last_run,proof,,prove)
	@if [ "$$(cat $(DEFRAMER_WORD_LAST_DIR)/proof/result)" = PASS ]; then \
	  echo "PASS mutant-deframer-word-last: second-draw mutant 8 changes no register and no port of the deframer"; \
	else echo "FAIL mutant-deframer-word-last: the miter was not proved"; exit 1; fi

# A base copy that starts a block with data_count at 8 reaches a count of 15 inside the block,
# where the mutated copy announces a word too early. The miter's ports alone must show that.
mutant-deframer-word-last-bad:
	$(call deframer_word_last_run,bad,deframer_short_start,ports)
	@if [ "$$(cat $(DEFRAMER_WORD_LAST_DIR)/bad/result)" = FAIL ]; then \
	  echo "PASS mutant-deframer-word-last-bad: the miter finds the early word on a short block start, as it must"; \
	else echo "FAIL mutant-deframer-word-last-bad: no difference found"; exit 1; fi

# GAIN STEP RESET (MUTANT 11)
# The mutant takes the reset off gain_step, which then loads at every clk_bit edge. The strobe
# is low through a reset of clk_smp, so clk_bit has no edge there, and the first strobe after
# the reset applies the step computed before it. The bench adapts, resets in mid-run with a
# step pending and expects G to be 1.0 until a step computed after the reset is applied. It
# must pass on the RTL and fail on the mutated copy after the reset in mid-run. In four-state
# simulation the copy also gives an unknown sample from the first strobe after power-up, as
# gain_step has no value until that strobe loads it.
GAIN_STEP_RESET_DIR := $(FRONTEND_ANSWERS_DIR)/gain_step_reset

mutant-gain-step-reset:
	@rm -rf $(GAIN_STEP_RESET_DIR) && mkdir -p $(GAIN_STEP_RESET_DIR)
	@sed -f tests/mutants/gain_step_reset.sed rtl/rdc_gain.sv > $(GAIN_STEP_RESET_DIR)/rdc_gain.sv
	@if cmp -s rtl/rdc_gain.sv $(GAIN_STEP_RESET_DIR)/rdc_gain.sv; then \
	  echo "FAIL mutant-gain-step-reset: tests/mutants/gain_step_reset.sed changed nothing in rtl/rdc_gain.sv"; exit 1; fi
	@printf '%s\n' tests/mutants/gain_reset_tb.sv rtl/rdc_gain.sv > $(GAIN_STEP_RESET_DIR)/design.f
	@printf '%s\n' tests/mutants/gain_reset_tb.sv $(GAIN_STEP_RESET_DIR)/rdc_gain.sv > $(GAIN_STEP_RESET_DIR)/mutant.f
	$(call simulate_top,$(GAIN_STEP_RESET_DIR)/design.f,gain_reset_tb,$(GAIN_STEP_RESET_DIR)/design.log)
	$(call simulate_bench,$(GAIN_STEP_RESET_DIR)/mutant.f,gain_reset_tb,$(GAIN_STEP_RESET_DIR)/mutant.log)
	@grep -E '^(PASS|FAIL)' $(GAIN_STEP_RESET_DIR)/mutant.log | head -12; \
	  if grep -q '^PASS gain_reset_tb' $(GAIN_STEP_RESET_DIR)/mutant.log; then \
	    echo "FAIL mutant-gain-step-reset: the bench passed the mutated copy"; exit 1; fi; \
	  if ! grep -q '^FAIL gain_reset_tb: after the reset in mid-run' $(GAIN_STEP_RESET_DIR)/mutant.log; then \
	    echo "FAIL mutant-gain-step-reset: the mutated copy did not fail after the reset in mid-run"; exit 1; fi
	@echo "PASS mutant-gain-step-reset: the bench passes the RTL and catches second-draw mutant 11 after a reset in mid-run"
