# Tracks separated by head gaps of exactly 256 samples, at the ports of gansu_rdc
# (tests/repairs/acquire_tb.sv; the bench's make functions are in acquire_reset.mk). Each
# seed gives six tracks, each at its own phase.
ACQUIRE_GAP_SEEDS := 1 2

.PHONY: repair-acquire-gap repair-acquire-gap-before
repair-acquire-gap:
	$(call acquire_run,$(ACQUIRE_BUILD)/gap,rtl,gap,$(ACQUIRE_GAP_SEEDS))
	@if [ -s $(ACQUIRE_BUILD)/gap/failed ]; then \
	  echo "FAIL $@: seeds $$(tr '\n' ' ' < $(ACQUIRE_BUILD)/gap/failed)failed"; exit 1; fi
	@echo "PASS $@: every block of every track is stored with its data, at seeds $(ACQUIRE_GAP_SEEDS)"

# The same seeds on the window as it was (tests/repairs/acquire_gap_before.sed) must fail.
repair-acquire-gap-before:
	$(call acquire_undo,$(ACQUIRE_BUILD)/gap_before,tests/repairs/acquire_gap_before.sed)
	$(call acquire_run,$(ACQUIRE_BUILD)/gap_before,$(ACQUIRE_BUILD)/gap_before/rtl,gap,$(ACQUIRE_GAP_SEEDS))
	@if [ ! -s $(ACQUIRE_BUILD)/gap_before/failed ]; then \
	  echo "FAIL $@: every seed passed without the mend"; exit 1; fi
	@echo "PASS $@: seeds $$(tr '\n' ' ' < $(ACQUIRE_BUILD)/gap_before/failed)fail without the mend, as they must"
