# Tape speed steps between tracks and clk_smp resets in data whose coded bits alternate, at the
# ports of gansu_rdc (the bench and make functions are in acquire_reset.mk). A speed_steps tape
# alternates 0.5% to 1% slow and fast tracks at 56 to 128 counts, a speed_fast tape nominal and
# fast tracks at 100 to 128 counts, and a speed_drawn tape draws each of 30 tracks' speed within
# 1% at 56 to 72 counts. A speed_pairs tape holds three given tracks, each after one at another
# speed.
ACQUIRE_SPEED_ENTRIES := $(call seeds,speed_steps,1,16) $(call seeds,speed_fast,1,8) $(call seeds,speed_drawn,1,8) \
  $(call seeds,speed_pairs,1,8)

# A reset released 60 to 660 bits into block 1's data. In reset_alternate tapes every data group
# after D0 and its inserted bit carry on the alternation; reset_random_fill tapes have data bytes
# of 0xAA or 0x55 alone and random inserted bits.
ACQUIRE_ALTERNATE_ENTRIES := $(call seeds,reset_alternate,1,60) \
  $(addsuffix :10000,$(call seeds,reset_alternate,1,12)) $(addsuffix :-10000,$(call seeds,reset_alternate,1,12)) \
  $(call seeds,reset_random_fill,1,60) \
  $(addsuffix :10000,$(call seeds,reset_random_fill,1,12)) $(addsuffix :-10000,$(call seeds,reset_random_fill,1,12))

$(eval $(call acquire_target,repair-acquire-speed,speed,$(ACQUIRE_SPEED_ENTRIES),every block of every track is stored with its data across steps of tape speed))
$(eval $(call acquire_target,repair-acquire-alternate,alternate,$(ACQUIRE_ALTERNATE_ENTRIES),every block from the specification's figure on is stored with its data))

# SURVIVING MUTANTS IN THE LOCK DETECTOR
# The locked testbench's runs start every window after a head gap, so the phase check runs
# only after the clk_smp reset of its reset_smp run, in a track that the run does not judge,
# and none of its tapes has sparse windows. Mutant 91 of the sign-off draw
# (tests/mutants/phase_check_zero_count.sed) is answered by the alternate entries and mutant
# 99 (tests/mutants/lock_sparse.sed) by the loud entries (acquire_lock.mk): each must fail.
.PHONY: mutant-phase-check
mutant-phase-check: mutant-phase-check-zero_count mutant-lock-sparse

mutant-phase-check-zero_count: MUTANT_ENTRIES = $(ACQUIRE_ALTERNATE_ENTRIES)
mutant-phase-check-zero_count: MUTANT_SED = tests/mutants/phase_check_zero_count.sed
mutant-lock-sparse: MUTANT_ENTRIES = $(ACQUIRE_LOUD_ENTRIES)
mutant-lock-sparse: MUTANT_SED = tests/mutants/lock_sparse.sed

.PHONY: mutant-phase-check-zero_count mutant-lock-sparse
mutant-phase-check-zero_count mutant-lock-sparse:
	$(call acquire_undo,$(ACQUIRE_BUILD)/$@,$(MUTANT_SED))
	$(call acquire_cases,$(ACQUIRE_BUILD)/$@/run,$(ACQUIRE_BUILD)/$@/rtl,$(MUTANT_ENTRIES))
	@if [ ! -s $(ACQUIRE_BUILD)/$@/run/failed ]; then \
	  echo "FAIL $@: all $(words $(MUTANT_ENTRIES)) runs passed on the mutant"; exit 1; fi
	@echo "PASS $@: $$(wc -l < $(ACQUIRE_BUILD)/$@/run/failed) of $(words $(MUTANT_ENTRIES)) runs fail on the mutant, as they must"
