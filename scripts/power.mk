# POWER BREAKDOWN

POWER_OUT ?= build/signoff/$(DESIGN)
POWER_DEF ?= $(BUILD)/final.def
POWER_TABLE ?= $(BUILD)/reports/power_breakdown.rst
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_MACRO_LEF ?= $(BUILD)/kit/$(MACRO).lef
POWER_BAD_DIR ?= build/power_breakdown_bad
# One thread is enough because the script only reads the DEF and walks the nets.
POWER_THREADS ?= 1

POWER_RUN = env POWER_DEF=$(POWER_DEF) POWER_LIMITS=$(POWER_LIMITS) POWER_MACRO_LEF=$(POWER_MACRO_LEF) \
  $(VIEWER) scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-bad
power-breakdown power-breakdown-bad: THREADS = $(POWER_THREADS)

# The inputs are read as they stand, so this never starts the layout or the sign-off.
power-breakdown: $(POWER_MACRO_LEF)
	env POWER_OUT=$(POWER_OUT) POWER_TABLE=$(POWER_TABLE) $(POWER_RUN)

# No table may be written from a non-numeric power value or a missing instances.tsv.
power-breakdown-bad: $(POWER_MACRO_LEF)
	@test -f $(POWER_OUT)/power/instances.tsv -a -f $(POWER_OUT)/report.json || \
	  { echo "FAIL power-breakdown-bad: missing input in $(POWER_OUT)"; exit 1; }
	@rm -rf $(POWER_BAD_DIR)
	@mkdir -p $(POWER_BAD_DIR)/text/power $(POWER_BAD_DIR)/missing/power
	@awk -F'\t' -v OFS='\t' 'NR == 1001 { $$4 = "n/a" } { print }' $(POWER_OUT)/power/instances.tsv \
	  > $(POWER_BAD_DIR)/text/power/instances.tsv
	@cp $(POWER_OUT)/report.json $(POWER_BAD_DIR)/text/report.json
	@cp $(POWER_OUT)/report.json $(POWER_BAD_DIR)/missing/report.json
	@test "$$(sed -n 1001p $(POWER_BAD_DIR)/text/power/instances.tsv | cut -f4)" = n/a || \
	  { echo "FAIL power-breakdown-bad: line 1001 not broken"; exit 1; }
	@for case in text missing; do \
	  if env POWER_OUT=$(POWER_BAD_DIR)/$$case POWER_TABLE=$(POWER_BAD_DIR)/$$case/table.rst $(POWER_RUN) \
	      > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/$$case.log; echo "FAIL power-breakdown-bad: passed the $$case case"; exit 1; fi; \
	  if test -e $(POWER_BAD_DIR)/$$case/table.rst; then \
	    echo "FAIL power-breakdown-bad: a table was written in the $$case case"; exit 1; fi; \
	done
	@grep '^FAIL instances.tsv: line 1001: switching_w .n/a. is not a number$$' $(POWER_BAD_DIR)/text.log || \
	  { cat $(POWER_BAD_DIR)/text.log; echo "FAIL power-breakdown-bad: the text case failed for another reason"; exit 1; }
	@grep '^FAIL input: missing or unreadable $(POWER_BAD_DIR)/missing/power/instances.tsv$$' $(POWER_BAD_DIR)/missing.log || \
	  { cat $(POWER_BAD_DIR)/missing.log; echo "FAIL power-breakdown-bad: the missing case failed for another reason"; exit 1; }
	@echo "PASS power-breakdown-bad: no table from a broken line or a missing instances.tsv, as it must be"
