# SURVIVING MUTANTS OF THE RELEASE SIGN-OFF
# Mutant 21 (a carry bit of pilot correlator 0) is proved with sby to change no output.
MUTANT_ANSWERS_DIR ?= build/mutant_answers

.PHONY: mutant-answers mutant-answers-bad mutant-pilot-carry mutant-pilot-carry-bad mutant-pilot-carry-full-scale
mutant-answers: mutant-pilot-carry
mutant-answers-bad: mutant-pilot-carry-bad

# PILOT CARRY (MUTANT 21)
# The mutant clears bit 27 of mixed_carry in correlator 0 only when bit 26 of early_sum and of
# early_carry are both set. Three k-induction proofs show that this never happens from a reset:
# the timing loop's residual stays within -256 to 255 (residual), correlator 0's sum stays
# within 256 times the reference magnitudes of its window (bound), and under that bound the
# top digits of the carry-save pair never reach the mutant's case (digits).
PILOT_CARRY_DIR := $(MUTANT_ANSWERS_DIR)/pilot_carry

define pilot_carry_copy
	@rm -rf $(PILOT_CARRY_DIR)/$(1) && mkdir -p $(PILOT_CARRY_DIR)/$(1)
	@cp rtl/rdc_pilot.sv rtl/rdc_timing_loop.sv tests/mutants/pilot_carry_reach.sv tests/mutants/pilot_carry_residual.sv \
	  tests/mutants/pilot_carry_reach.sby $(PILOT_CARRY_DIR)/$(1)/
endef

# $(1) folder, $(2) task, $(3) status that the task must end with
define pilot_carry_run
	@cd $(PILOT_CARRY_DIR)/$(1) && sby -f pilot_carry_reach.sby $(2) > $(2).log 2>&1; \
	  status=$$(cut -d' ' -f1 pilot_carry_reach_$(2)/status 2>/dev/null); \
	  grep -E 'summary: +failed assertion|DONE' $(2).log | sed 's/^SBY [0-9:]* //'; \
	  case " $(3) " in *" $${status:-ERROR} "*) ;; \
	    *) echo "FAIL mutant-pilot-carry: task $(2) ended $${status:-without a status}, not $(3)"; exit 1;; esac
endef

mutant-pilot-carry:
	$(call pilot_carry_copy,proof)
	$(call pilot_carry_run,proof,residual,PASS)
	$(call pilot_carry_run,proof,digits,PASS)
	$(call pilot_carry_run,proof,bound,PASS)
	@echo "PASS mutant-pilot-carry: correlator 0 never reaches the case of mutant 21, which therefore changes no output"

# Each part must fail on a broken input: a slicer threshold that lets the residual reach 383,
# Booth rows that take four times the residual, and residuals over the full 10-bit range, for
# which the digit rules do not hold.
mutant-pilot-carry-bad: mutant-pilot-carry-full-scale
	$(call pilot_carry_copy,bad_residual)
	@sed -f tests/mutants/pilot_carry_slicer.sed rtl/rdc_timing_loop.sv > $(PILOT_CARRY_DIR)/bad_residual/rdc_timing_loop.sv
	@if cmp -s rtl/rdc_timing_loop.sv $(PILOT_CARRY_DIR)/bad_residual/rdc_timing_loop.sv; then \
	  echo "FAIL mutant-pilot-carry-bad: tests/mutants/pilot_carry_slicer.sed changed nothing"; exit 1; fi
	$(call pilot_carry_run,bad_residual,residual,FAIL)
	$(call pilot_carry_copy,bad_bound)
	@sed -f tests/mutants/pilot_carry_four.sed rtl/rdc_pilot.sv > $(PILOT_CARRY_DIR)/bad_bound/rdc_pilot.sv
	@if cmp -s rtl/rdc_pilot.sv $(PILOT_CARRY_DIR)/bad_bound/rdc_pilot.sv; then \
	  echo "FAIL mutant-pilot-carry-bad: tests/mutants/pilot_carry_four.sed changed nothing"; exit 1; fi
	$(call pilot_carry_run,bad_bound,bound_bad,FAIL)
	$(call pilot_carry_copy,bad_digits)
	$(call pilot_carry_run,bad_digits,full_scale,FAIL UNKNOWN)
	@echo "PASS mutant-pilot-carry-bad: every part fails on its broken input, as it must"

# At full scale the digits part has reason to fail: residuals that follow the first pilot for
# 1,000 bits and oppose it afterwards make the mutant change the servo output.
mutant-pilot-carry-full-scale:
	@rm -rf $(PILOT_CARRY_DIR)/full_scale && mkdir -p $(PILOT_CARRY_DIR)/full_scale
	@sed -f tests/mutants/pilot_carry.sed rtl/rdc_pilot.sv | sed 's/^module rdc_pilot (/module rdc_pilot_mutant (/' \
	  > $(PILOT_CARRY_DIR)/full_scale/rdc_pilot_mutant.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pilot_carry_full_scale_tb \
	  -Mdir $(PILOT_CARRY_DIR)/full_scale/obj -o bench tests/unit/pilot_carry_full_scale_tb.sv rtl/rdc_pilot.sv \
	  $(PILOT_CARRY_DIR)/full_scale/rdc_pilot_mutant.sv > $(PILOT_CARRY_DIR)/full_scale/build.log 2>&1 \
	  || { tail -20 $(PILOT_CARRY_DIR)/full_scale/build.log; echo "FAIL mutant-pilot-carry-full-scale: build error"; exit 1; }
	@$(PILOT_CARRY_DIR)/full_scale/obj/bench > $(PILOT_CARRY_DIR)/full_scale/run.log 2>&1; \
	  grep -E '^(window|PASS|FAIL)' $(PILOT_CARRY_DIR)/full_scale/run.log; \
	  grep -q '^PASS pilot_carry_full_scale_tb' $(PILOT_CARRY_DIR)/full_scale/run.log \
	  || { echo "FAIL mutant-pilot-carry-full-scale: the mutant did not show at full scale"; exit 1; }
