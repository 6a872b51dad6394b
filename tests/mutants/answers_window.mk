# SURVIVING MUTANTS OF THE SECOND DRAW, READ WINDOW AND INTERPOLATOR
# Mutants 18 and 91 (window_open stuck at 0 in front_enable_next and in track_end) and mutant 2
# (the interpolator's positive limit 511 made 479) all change an output, and each is caught by a
# unit bench. Each target runs its bench on the RTL, which must pass, and on the mutated copy,
# which must fail with the bench's own FAIL line.
WINDOW_ANSWERS_DIR := $(MUTANT_ANSWERS_DIR)/window

.PHONY: mutant-answers-window mutant-window-open-gap mutant-window-open-end mutant-interpolator-saturation
mutant-answers-window: mutant-window-open-gap mutant-window-open-end mutant-interpolator-saturation

# $(1) target, $(2) RTL file, $(3) sed file of the mutated copy, $(4) bench module, $(5) text that
# the bench's FAIL line must hold
define window_answer_run
	@rm -rf $(WINDOW_ANSWERS_DIR)/$(1) && mkdir -p $(WINDOW_ANSWERS_DIR)/$(1)/mutant
	@sed -f tests/mutants/$(3).sed $(2) > $(WINDOW_ANSWERS_DIR)/$(1)/mutant/$(notdir $(2))
	@if cmp -s $(2) $(WINDOW_ANSWERS_DIR)/$(1)/mutant/$(notdir $(2)); then \
	  echo "FAIL $(1): tests/mutants/$(3).sed changed nothing in $(2)"; exit 1; fi
	@printf '%s\n' $(2) tests/mutants/$(4).sv > $(WINDOW_ANSWERS_DIR)/$(1)/rtl.f
	@printf '%s\n' $(WINDOW_ANSWERS_DIR)/$(1)/mutant/$(notdir $(2)) tests/mutants/$(4).sv > $(WINDOW_ANSWERS_DIR)/$(1)/mutant.f
	$(call simulate_top,$(WINDOW_ANSWERS_DIR)/$(1)/rtl.f,$(4),$(WINDOW_ANSWERS_DIR)/$(1)/rtl.log)
	$(call simulate_bench,$(WINDOW_ANSWERS_DIR)/$(1)/mutant.f,$(4),$(WINDOW_ANSWERS_DIR)/$(1)/mutant.log)
	@grep -E '^(PASS|FAIL)|error:|fatal' $(WINDOW_ANSWERS_DIR)/$(1)/mutant.log | head -20; \
	  grep -q '^FAIL $(4)' $(WINDOW_ANSWERS_DIR)/$(1)/mutant.log \
	  || { echo "FAIL $(1): the bench did not fail on the mutated copy"; exit 1; }; \
	  grep '^FAIL $(4)' $(WINDOW_ANSWERS_DIR)/$(1)/mutant.log | grep -q '$(5)' \
	  || { echo "FAIL $(1): the bench failed on the mutated copy, but not first at $(5)"; exit 1; }
endef

# READ WINDOW, FRONT END GATE (MUTANT 18)
# The mutant drops window_open from front_enable_next. That term alone starts the gate when
# adc_gap is high, the window is open and the gate is off, which happens only in the cycle
# after a track end. A gap of exactly 256 cycles followed by one open sample opens the window
# in that cycle and closes it again at once. Without the term front_enable stays low instead of
# draining for 256 cycles, and the next track end is lost.
mutant-window-open-gap:
	$(call window_answer_run,$@,rtl/rdc_window.sv,window_open_gap,window_drain_tb,(gap after the sample after 256): front_enable_next is 0)
	@echo "PASS $@: the bench catches second-draw mutant 18 on a one-sample window after a gap of 256 cycles"

# READ WINDOW, TRACK END (MUTANT 91)
# The mutant drops window_open from track_end, which then pulses when a gap of 255 cycles ends
# on the last drain cycle and stops the front end in the next. A gap that short must join the
# two windows into one track.
mutant-window-open-end:
	$(call window_answer_run,$@,rtl/rdc_window.sv,window_open_end,window_drain_tb,(window after 255): front_enable_next is 0)
	@echo "PASS $@: the bench catches second-draw mutant 91 at a gap of 255 cycles"

# INTERPOLATOR SATURATION (MUTANT 2)
# The limit is reachable from the front end. Out of reset the gain is 4 and the adapted taps are
# 0, so a full-scale ADC square wave of period four reaches the interpolator as -512, 508, 508,
# -512, whose cubic value is 508 + 510 mu (1 - mu), above 511.5 for every mu from 2/256 to
# 254/256. A larger gain G makes the wave full scale at -512 and 511.
mutant-interpolator-saturation:
	$(call window_answer_run,$@,rtl/rdc_interpolator.sv,interpolator_saturation,interpolator_saturation_tb,interp_y 479)
	@echo "PASS $@: the bench catches second-draw mutant 2 at the positive limit"
