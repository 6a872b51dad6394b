# Tap drift over one second of tape, run outside CI because each speed takes minutes.

DRIFT_BUILD := build/drift
DRIFT_KERNEL := $(DRIFT_BUILD)/frontend_kernel.so
DRIFT_RTL := $(DRIFT_BUILD)/obj_rtl/drift_rtl
DRIFT_SPEEDS := nominal:0 fast:10000 slow:-10000
DRIFT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
DRIFT_FRONT_END := rtl/rdc_clock_gate.sv rtl/rdc_window.sv rtl/rdc_gain.sv rtl/rdc_equalizer.sv \
  rtl/rdc_lms.sv rtl/rdc_interpolator.sv rtl/rdc_timing_loop.sv rtl/rdc_viterbi.sv rtl/rdc_deframer.sv

.PHONY: drift drift-bad

$(DRIFT_KERNEL): tests/drift/frontend_kernel.c
	@mkdir -p $(@D)
	gcc -O2 -Wall -Wextra -shared -fPIC -o $@ $<

$(DRIFT_RTL): $(DRIFT_FRONT_END) tests/drift/drift_frontend.sv tests/drift/drift_harness.cpp
	@mkdir -p $(DRIFT_BUILD)
	verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module drift_frontend -Mdir $(DRIFT_BUILD)/obj_rtl -o drift_rtl \
	  $(DRIFT_CELLS)/primitives.v $(DRIFT_CELLS)/sky130_fd_sc_hd.v $(DRIFT_FRONT_END) \
	  tests/drift/drift_frontend.sv tests/drift/drift_harness.cpp > $(DRIFT_BUILD)/rtl_build.log 2>&1 \
	  || (tail -20 $(DRIFT_BUILD)/rtl_build.log; exit 1)

# RUN THE THREE SPEEDS SIDE BY SIDE
# $(1) is the folder, $(2) the options. Each speed's exit status is kept, and the
# summary joins the three reports. With --rtl a speed takes two processes, the
# script and the simulator, so the three speeds take six.
define drift_runs
	@mkdir -p $(1)
	@rm -f $(1)/*.status $(1)/*.txt $(1)/*.csv
	@for entry in $(DRIFT_SPEEDS); do \
	  name=$${entry%%:*}; speed=$${entry##*:}; \
	  ( python3 tests/drift/tap_drift.py --speed $$speed --name $$name --out $(1) \
	      --kernel $(DRIFT_KERNEL) $(2) > $(1)/$$name.log 2>&1; echo $$? > $(1)/$$name.status ) & \
	done; wait
	@for entry in $(DRIFT_SPEEDS); do name=$${entry%%:*}; \
	  cat $(1)/$$name.txt 2>/dev/null || tail -5 $(1)/$$name.log; echo; done > $(1)/summary.txt
	@cat $(1)/summary.txt
endef

# $(1) is the folder, $(2) the status every speed must end with, $(3) the target.
define drift_status
	@for entry in $(DRIFT_SPEEDS); do name=$${entry%%:*}; \
	  status=$$(cat $(1)/$$name.status 2>/dev/null); \
	  test "$$status" = $(2) || { echo "$(3): $$name ended with status '$$status', not $(2)"; exit 1; }; done
endef

# THE DESIGN AS BUILT
# The model's own leak settings, which the RTL has, with the RTL simulated on the same
# tape and compared at every track end.
drift: $(DRIFT_KERNEL) $(DRIFT_RTL)
	$(call drift_runs,$(DRIFT_BUILD)/design,--rtl $(DRIFT_RTL))
	$(call drift_status,$(DRIFT_BUILD)/design,0,drift)
	@echo "drift: every speed within the bounds, and the RTL equal to the model at every track end"

# FAILING DEMONSTRATIONS
# Without the leak, in the model alone, every speed must exceed a bound (status 3). Two
# tracks with the LMS step at half the RTL's must then fail the comparison with the
# RTL (status 2).
drift-bad: $(DRIFT_KERNEL) $(DRIFT_RTL)
	$(call drift_runs,$(DRIFT_BUILD)/no_leak,--leak-shift 0)
	$(call drift_status,$(DRIFT_BUILD)/no_leak,3,drift-bad)
	@mkdir -p $(DRIFT_BUILD)/mismatch
	@python3 tests/drift/tap_drift.py --speed 0 --name step9 --out $(DRIFT_BUILD)/mismatch \
	  --kernel $(DRIFT_KERNEL) --tracks 2 --check-cycles 0 --lms-shift 9 --rtl $(DRIFT_RTL) \
	  > $(DRIFT_BUILD)/mismatch/step9.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) RTL' $(DRIFT_BUILD)/mismatch/step9.log; \
	  test $$status = 2 || { echo "drift-bad: lms_shift 9 ended with status $$status, not 2"; exit 1; }; \
	  grep -q '^FAIL RTL differs' $(DRIFT_BUILD)/mismatch/step9.log \
	    || { echo "drift-bad: lms_shift 9 failed without an RTL difference"; exit 1; }
	@echo "drift-bad: every speed exceeds a bound without the leak, and the RTL comparison fails on a changed step"
