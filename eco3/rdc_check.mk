# RESET-DOMAIN CROSSING CHECK
# The sign-off command does not judge reset-domain crossings, so the synthesized netlists
# are checked by a script of the project's own, with test_mode and scan_en held at 0.
# Release 1.5 must pass, release 1.4 must fail with the rows of the specification's crossing table, and a
# release 1.5 netlist with one retiming flop moved to a joined reset must fail.
RDC_CHECK_DIR := build/rdc_check
RDC_BAD_DIR := $(RDC_CHECK_DIR)/bad
RDC_EXPECTED := tests/rdc_check/expected_release14.txt
RDC_CHECK = python3 scripts/rdc_check.py --liberty $(SLOW_LIB) --liberty $(MACRO_DIR)/lib/$(MACRO)_TT_1p8V_25C.lib \
  --reset rst_smp_n --reset rst_sys_n --reset rst_ring_n --hold test_mode=0 --hold scan_en=0 \
  --listed tests/rdc_check/listed_words.txt

.PHONY: eco3-synth eco2-synth eco3-rdc-check eco3-rdc-check-release14 eco3-rdc-check-bad

# NETLISTS
# The release synthesis script on the copies of releases 1.5 and 1.4, each in a folder
# of its own, so that the check can run beside the low-power build's layout. Both read
# the low-power build's kit copies, which a checkout without that build lacks.
RDC_SYNTH = $(MAKE) --no-print-directory BUILD=$(1) RTL="$(2)" FUNC_SDC=$(LP_SDC) GRADE_SETTINGS=$(LP_SETTINGS) \
  CHECK_DESIGN_DIR=$(1) CLOCK_SDC=$(LP_SDC) synth

eco3-synth: $(ECO3_SOURCE)/done
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_KIT)
	$(call RDC_SYNTH,$(ECO3_BUILD),$(ECO3_RTL))

eco2-synth: $(ECO2_SOURCE)/done
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_KIT)
	$(call RDC_SYNTH,$(ECO2_BUILD),$(ECO2_RTL))

# The netlist is made by eco3-synth.
eco3-rdc-check:
	$(call require_files,$(ECO3_BUILD)/synth.v,eco3-rdc-check)
	@mkdir -p $(RDC_CHECK_DIR)
	@status=0; $(RDC_CHECK) $(ECO3_BUILD)/synth.v \
	  > $(RDC_CHECK_DIR)/release15.rpt || status=$$?; \
	grep -E '^(CROSSINGS|LISTED WORDS|RETIMED|FAULT|retiming flops|RDC)' $(RDC_CHECK_DIR)/release15.rpt; \
	test $$status -eq 0 && grep -q '^RDC PASS' $(RDC_CHECK_DIR)/release15.rpt

# Every row of the specification's crossing table must be found, and every further row must be explained
# in the expected file.
eco3-rdc-check-release14:
	$(call require_files,$(ECO2_BUILD)/synth.v $(RDC_EXPECTED),eco3-rdc-check-release14)
	@mkdir -p $(RDC_CHECK_DIR)
	@status=0; $(RDC_CHECK) --expected $(RDC_EXPECTED) $(ECO2_BUILD)/synth.v \
	  > $(RDC_CHECK_DIR)/release14.rpt || status=$$?; \
	grep -E '^(MISSING|UNLISTED|TABLE M|FAULT|RDC)' $(RDC_CHECK_DIR)/release14.rpt; \
	if [ $$status -eq 0 ]; then echo "FAIL eco3-rdc-check-release14: the check passed release 1.4's netlist"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL eco3-rdc-check-release14: the check ended with status $$status, not with the crossings of the table"; exit 1; fi
	@grep -q '^TABLE MATCH' $(RDC_CHECK_DIR)/release14.rpt && grep -q '^RDC FAIL' $(RDC_CHECK_DIR)/release14.rpt \
	  || { echo "FAIL eco3-rdc-check-release14: failed for another reason"; exit 1; }
	@echo "PASS eco3-rdc-check-release14: the check failed on release 1.4's netlist with" \
	  "$$(sed -n 's/^RDC FAIL [^:]*: \([0-9]* crossings\).*/\1/p' $(RDC_CHECK_DIR)/release14.rpt) and found every row of the table, as it must"

# The check must fail on a copy of release 1.5's netlist in which request_retimed is
# cleared by the reader's hand-off reset (toggle_seen's) in place of its own.
eco3-rdc-check-bad:
	$(call require_files,$(ECO3_BUILD)/synth.v,eco3-rdc-check-bad)
	@mkdir -p $(RDC_BAD_DIR)
	@awk 'NR == FNR { if (/^  [^ ]+ \\u_buffer_read\.toggle_seen\$$/) inside = 1; \
	  if (inside && match($$0, /\.RESET_B\([^)]*\)/)) { reset = substr($$0, RSTART, RLENGTH); inside = 0 } next } \
	  /^  [^ ]+ \\u_buffer_read\.request_retimed\$$/ { target = 1 } \
	  target && reset != "" && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, reset); target = 0 } { print }' \
	  $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/synth.v > $(RDC_BAD_DIR)/moved_reset.v
	@if cmp -s $(ECO3_BUILD)/synth.v $(RDC_BAD_DIR)/moved_reset.v; then echo "FAIL eco3-rdc-check-bad: bad netlist not made"; exit 1; fi
	@status=0; $(RDC_CHECK) $(RDC_BAD_DIR)/moved_reset.v \
	  > $(RDC_BAD_DIR)/moved_reset.rpt || status=$$?; \
	grep -E '^(FAULT|RDC)' $(RDC_BAD_DIR)/moved_reset.rpt; \
	if [ $$status -eq 0 ]; then echo "FAIL eco3-rdc-check-bad: the check passed a retiming flop on the hand-off reset"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL eco3-rdc-check-bad: the check ended with status $$status"; exit 1; fi
	@grep -q '^FAULT retiming u_buffer_read.request_retimed: reset pins' $(RDC_BAD_DIR)/moved_reset.rpt \
	  || { echo "FAIL eco3-rdc-check-bad: failed for another reason"; exit 1; }
	@echo "PASS eco3-rdc-check-bad: the check failed on request_retimed cleared by the hand-off reset, as it must"
