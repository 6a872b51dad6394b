# SURVIVING MUTANTS OF THE RELEASE SIGN-OFF
# Mutant 21 (a carry bit of pilot correlator 0) and mutant 92 (the reader's slot register
# loaded at every edge, 91 before release 1.8) are proved with sby to change no output.
# Mutants 91 and 99, in the lock detector, are answered by the acquisition bench
# (mutant-phase-check, tests/repairs/acquire_speed.mk). The survivors of the second
# draw on release 1.1 (--seed 2) are answered by the targets under SECOND DRAW and in the
# answers_*.mk files; their numbers are those of that draw.
MUTANT_ANSWERS_DIR ?= build/mutant_answers

.PHONY: mutant-answers mutant-answers-bad mutant-pilot-carry mutant-pilot-carry-bad mutant-pilot-carry-full-scale
.PHONY: mutant-reader-issue mutant-reader-issue-bad mutant-request-sync mutant-request-sync-bad
.PHONY: mutant-answers-second-draw mutant-last-accepted-eco mutant-write-sync mutant-write-sync-bad
mutant-answers: mutant-pilot-carry mutant-reader-issue mutant-phase-check mutant-answers-second-draw
mutant-answers-bad: mutant-pilot-carry-bad mutant-reader-issue-bad mutant-request-sync-bad mutant-write-sync-bad \
  mutant-deframer-word-last-bad
mutant-answers-second-draw: mutant-request-sync mutant-write-sync mutant-answers-window mutant-answers-frontend \
  mutant-answers-counters mutant-last-accepted-eco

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

# READER ISSUE (MUTANT 91)
# The mutant loads i_slot from issue_slot at every edge instead of on issue. A miter of the
# reader and its mutated copy, from any common start state, keeps every register equal but the
# slot numbers of the read pipeline, which agree wherever their stage is valid, and every port
# equal in every cycle. READER_ISSUE_RTL may name the reader of release 1.1, whose erased-slot
# count the miter then compares as well.
READER_ISSUE_RTL ?= rtl/rdc_buffer_read.sv
READER_ISSUE_DIR := $(MUTANT_ANSWERS_DIR)/reader_issue

define reader_issue_copy
	@test -f $(READER_ISSUE_RTL) || { echo "FAIL mutant-reader-issue: no $(READER_ISSUE_RTL)"; exit 1; }
	@rm -rf $(READER_ISSUE_DIR)/$(1) && mkdir -p $(READER_ISSUE_DIR)/$(1)
	@cp rtl/rdc_sync.sv tests/mutants/reader_issue_miter.sv tests/mutants/reader_issue_proof.sby $(READER_ISSUE_DIR)/$(1)/
	@cp $(READER_ISSUE_RTL) $(READER_ISSUE_DIR)/$(1)/rdc_buffer_read.sv
	@sed -f tests/mutants/$(2).sed $(READER_ISSUE_RTL) | sed 's/^module rdc_buffer_read (/module rdc_buffer_read_mutant (/' \
	  > $(READER_ISSUE_DIR)/$(1)/rdc_buffer_read_mutant.sv
	@if sed 's/^module rdc_buffer_read (/module rdc_buffer_read_mutant (/' $(READER_ISSUE_RTL) \
	  | cmp -s - $(READER_ISSUE_DIR)/$(1)/rdc_buffer_read_mutant.sv; then \
	  echo "FAIL mutant-reader-issue: tests/mutants/$(2).sed changed nothing in $(READER_ISSUE_RTL)"; exit 1; fi
endef

# $(1) folder, $(2) task suffix
define reader_issue_run
	@cd $(READER_ISSUE_DIR)/$(1) && task=release; \
	  if grep -q 'output logic \[7:0\] *erased_slots' rdc_buffer_read.sv; then task=eco; fi; \
	  if grep -q 'input  *logic  *clk_read' rdc_buffer_read.sv; then task=lp; fi; \
	  if grep -q 'logic  *request_retimed;' rdc_buffer_read.sv; then task=eco3; fi; \
	  echo "$(READER_ISSUE_RTL): task $${task}$(2)"; \
	  sby -f reader_issue_proof.sby $${task}$(2) > proof.log 2>&1; \
	  cut -d' ' -f1 reader_issue_proof_$${task}$(2)/status > result 2>/dev/null; \
	  grep -E 'summary: +failed assertion|DONE' proof.log | sed 's/^SBY [0-9:]* //'
endef

mutant-reader-issue:
	$(call reader_issue_copy,proof,reader_issue_mutant)
	$(call reader_issue_run,proof,)
	@if [ "$$(cat $(READER_ISSUE_DIR)/proof/result)" = PASS ]; then \
	  echo "PASS mutant-reader-issue: mutant 92 changes no port of the reader in any cycle"; \
	else echo "FAIL mutant-reader-issue: the miter was not proved"; exit 1; fi

# A copy that loads i_slot only for stored slots sends the words of an erased slot with the
# slot number before it. The miter's ports alone must show that from a common start.
mutant-reader-issue-bad:
	$(call reader_issue_copy,bad,reader_issue_erased)
	$(call reader_issue_run,bad,_ports)
	@if [ "$$(cat $(READER_ISSUE_DIR)/bad/result)" = FAIL ]; then \
	  echo "PASS mutant-reader-issue-bad: the miter finds the erased-slot fault at a port, as it must"; \
	else echo "FAIL mutant-reader-issue-bad: no difference found"; exit 1; fi

# SECOND DRAW: REQUEST SYNCHRONIZER (MUTANT 108)
# Mutant 108 of the second draw on release 1.1 takes the reset off the second flop of
# u_registers.u_smp_write.u_request_sync, which then loads the first flop at every edge. Its
# reset comes from a reset synchronizer, so it is low for at least one edge, at which both
# flops of the copy take 0. A miter of the synchronizer and its mutated copy behind that reset
# synchronizer, from a reset in the first cycle, is proved by k-induction to give the same
# output in every cycle out of reset.
REQUEST_SYNC_DIR := $(MUTANT_ANSWERS_DIR)/request_sync

# $(1) folder, $(2) sed file of the mutated copy
define request_sync_run
	@rm -rf $(REQUEST_SYNC_DIR)/$(1) && mkdir -p $(REQUEST_SYNC_DIR)/$(1)
	@cp rtl/rdc_reset_sync.sv rtl/rdc_sync.sv tests/mutants/request_sync_miter.sv tests/mutants/request_sync_proof.sby \
	  $(REQUEST_SYNC_DIR)/$(1)/
	@sed -f tests/mutants/$(2).sed rtl/rdc_sync.sv | sed 's/^module rdc_sync #(/module rdc_sync_mutant #(/' \
	  > $(REQUEST_SYNC_DIR)/$(1)/rdc_sync_mutant.sv
	@if sed 's/^module rdc_sync #(/module rdc_sync_mutant #(/' rtl/rdc_sync.sv \
	  | cmp -s - $(REQUEST_SYNC_DIR)/$(1)/rdc_sync_mutant.sv; then \
	  echo "FAIL mutant-request-sync: tests/mutants/$(2).sed changed nothing in rtl/rdc_sync.sv"; exit 1; fi
	@cd $(REQUEST_SYNC_DIR)/$(1) && sby -f request_sync_proof.sby > proof.log 2>&1; \
	  cut -d' ' -f1 request_sync_proof/status > result 2>/dev/null; \
	  grep -E 'summary: +failed assertion|DONE' proof.log | sed 's/^SBY [0-9:]* //'
endef

mutant-request-sync:
	$(call request_sync_run,proof,request_sync_mutant)
	@if [ "$$(cat $(REQUEST_SYNC_DIR)/proof/result)" = PASS ]; then \
	  echo "PASS mutant-request-sync: second-draw mutant 108, the synchronizer without the second flop's reset gives the same request out of reset"; \
	else echo "FAIL mutant-request-sync: the miter was not proved"; exit 1; fi

# A copy whose second flop holds its value through the reset carries a request of before the
# reset past it; the miter must find that.
mutant-request-sync-bad:
	$(call request_sync_run,bad,request_sync_hold)
	@if [ "$$(cat $(REQUEST_SYNC_DIR)/bad/result)" = FAIL ]; then \
	  echo "PASS mutant-request-sync-bad: the miter finds the held request after a reset, as it must"; \
	else echo "FAIL mutant-request-sync-bad: no difference found"; exit 1; fi

# SECOND DRAW: WRITE REQUEST SYNCHRONIZER (MUTANT 104)
# Mutant 104 takes the reset off the first flop of u_registers.u_sys_write.u_request_sync,
# which then samples the ring's request during the clk_sys reset. Both sides of that handshake
# are reset by rst_sys_n and rst_ring_n together, and the ring side leaves reset two clk_ring
# edges after the pins, so the request is still 0 at every sys edge in reset. The miter models
# the ring side on clk_sys edges, since clk_ring is the slower clock, and sees each ring edge
# at the earliest sys edge. With a ring side that leaves reset with the pins the same miter
# must fail.
WRITE_SYNC_DIR := $(MUTANT_ANSWERS_DIR)/write_sync

# $(1) folder, $(2) task, $(3) status that the task must end with
define write_sync_run
	@rm -rf $(WRITE_SYNC_DIR)/$(1) && mkdir -p $(WRITE_SYNC_DIR)/$(1)
	@cp rtl/rdc_reset_sync.sv rtl/rdc_sync.sv tests/mutants/write_sync_miter.sv tests/mutants/write_sync_proof.sby \
	  $(WRITE_SYNC_DIR)/$(1)/
	@sed -f tests/mutants/write_sync_mutant.sed rtl/rdc_sync.sv | sed 's/^module rdc_sync #(/module rdc_sync_mutant #(/' \
	  > $(WRITE_SYNC_DIR)/$(1)/rdc_sync_mutant.sv
	@if sed 's/^module rdc_sync #(/module rdc_sync_mutant #(/' rtl/rdc_sync.sv \
	  | cmp -s - $(WRITE_SYNC_DIR)/$(1)/rdc_sync_mutant.sv; then \
	  echo "FAIL mutant-write-sync: tests/mutants/write_sync_mutant.sed changed nothing in rtl/rdc_sync.sv"; exit 1; fi
	@cd $(WRITE_SYNC_DIR)/$(1) && timeout 300 sby -f write_sync_proof.sby $(2) > proof.log 2>&1; \
	  status=$$(cut -d' ' -f1 write_sync_proof_$(2)/status 2>/dev/null); \
	  grep -E 'summary: +failed assertion|DONE' proof.log | sed 's/^SBY [0-9:]* //'; \
	  if [ "$${status:-ERROR}" != "$(3)" ]; then \
	    echo "FAIL mutant-write-sync: task $(2) ended $${status:-without a status}, not $(3)"; exit 1; fi
endef

mutant-write-sync:
	$(call write_sync_run,proof,prove,PASS)
	@echo "PASS mutant-write-sync: second-draw mutant 104, the synchronizer without the first flop's reset gives the same request out of reset"

mutant-write-sync-bad:
	$(call write_sync_run,bad,unsynchronized,FAIL)
	@echo "PASS mutant-write-sync-bad: the miter finds the early request of a ring side without its reset synchronizer, as it must"

# SECOND DRAW: READER OF RELEASE 1.1 (MUTANT 22)
# The bench of mutant 22 on the patched reader, where it also checks ERASED_SLOTS.
mutant-last-accepted-eco: $(ECO1_SOURCE)/done
	$(MAKE) --no-print-directory mutant-last-accepted LAST_ACCEPTED_RTL=$(ECO1_SOURCE)/rtl/rdc_buffer_read.sv

include tests/mutants/answers_window.mk
include tests/mutants/answers_frontend.mk
include tests/mutants/answers_counters.mk
