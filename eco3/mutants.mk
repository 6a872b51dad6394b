# RELEASE 1.5 MUTANT SURVIVORS
# Of the sign-off's draw on the patched RTL, 3 (u_viterbi.minus_older never reset), 19 (a
# Booth row bit of pilot correlator 3) and 21 (a carry bit of pilot correlator 0) are
# release 1.0's survivors, and their answers are not run again. Those answers are proofs
# and a unit bench on rdc_viterbi.sv, rdc_deframer.sv, rdc_pilot.sv and rdc_timing_loop.sv
# alone, with their inputs free, and the patch leaves these four files equal to release
# 1.0's. 91 loads the reader's slot register at every edge, and the miter proves that it
# changes no port of the patched reader.
ECO3_MUTANT_ANSWERS_DIR := build/eco3_mutant_answers
ECO3_READER := $(ECO3_SOURCE)/rtl/rdc_buffer_read.sv

.PHONY: eco3-mutant-answers eco3-mutant-reader-issue eco3-mutant-reader-issue-bad
eco3-mutant-answers: eco3-mutant-reader-issue eco3-mutant-reader-issue-bad

eco3-mutant-reader-issue eco3-mutant-reader-issue-bad: READER_ISSUE_RTL := $(ECO3_READER)
eco3-mutant-reader-issue eco3-mutant-reader-issue-bad: READER_ISSUE_DIR := $(ECO3_MUTANT_ANSWERS_DIR)/reader_issue

# The reader's retiming flops pick the miter's task. A copy without them has no such task.
# $(1) folder, $(2) task suffix
define eco3_reader_issue_run
	@cd $(READER_ISSUE_DIR)/$(1) && if ! grep -qE '^ *logic +request_retimed;' rdc_buffer_read.sv; then \
	  echo "FAIL eco3-mutant-reader-issue: no request_retimed register in $(READER_ISSUE_RTL)"; exit 1; fi; \
	  echo "$(READER_ISSUE_RTL): task eco3$(2)"; \
	  sby -f reader_issue_proof.sby eco3$(2) > proof.log 2>&1; \
	  cut -d' ' -f1 reader_issue_proof_eco3$(2)/status > result 2>/dev/null; \
	  grep -E 'summary: +failed assertion|DONE' proof.log | sed 's/^SBY [0-9:]* //'
endef

eco3-mutant-reader-issue: $(ECO3_SOURCE)/done
	$(call reader_issue_copy,proof,reader_issue_mutant)
	$(call eco3_reader_issue_run,proof,)
	@if [ "$$(cat $(READER_ISSUE_DIR)/proof/result)" = PASS ]; then \
	  echo "PASS eco3-mutant-reader-issue: mutant 92 changes no port of release 1.5's reader in any cycle"; \
	else echo "FAIL eco3-mutant-reader-issue: the miter was not proved"; exit 1; fi

eco3-mutant-reader-issue-bad: $(ECO3_SOURCE)/done
	$(call reader_issue_copy,bad,reader_issue_erased)
	$(call eco3_reader_issue_run,bad,_ports)
	@if [ "$$(cat $(READER_ISSUE_DIR)/bad/result)" = FAIL ]; then \
	  echo "PASS eco3-mutant-reader-issue-bad: the miter finds the erased-slot fault at a port of release 1.5's reader, as it must"; \
	else echo "FAIL eco3-mutant-reader-issue-bad: no difference found"; exit 1; fi
