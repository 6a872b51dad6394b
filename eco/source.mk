# RELEASE 1.1 SOURCE
# The committed RTL, testbench, model and cases stay those of release 1.0. The ECO's copy takes
# every patch of eco/erased_slots/, its own design.json and cases from its own generator.
ECO1_SOURCE := build/gansu_rdc_eco1/source
ECO1_PATCHES := $(sort $(wildcard eco/erased_slots/*.patch))
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ECO1_INPUTS := $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*' 2>/dev/null) design.json \
  $(ECO1_PATCHES) eco/source.mk

.PHONY: eco-source eco-bench eco-bench-bad
eco-source: $(ECO1_SOURCE)/done

# The stamp stays beside the copy, which is made anew only when an input's content changes.
$(ECO1_SOURCE)/stamp: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO1_INPUTS),release 1.1 source)

# A hunk that needs fuzz or fails stops the copy.
$(ECO1_SOURCE)/done: $(ECO1_SOURCE)/stamp
	@test -n "$(ECO1_PATCHES)" || { echo "eco-source: no patch in eco/erased_slots"; exit 1; }
	rm -rf $(addprefix $(ECO1_SOURCE)/,rtl tb model tests design.json logs done)
	mkdir -p $(ECO1_SOURCE)/logs
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	rm -rf $(ECO1_SOURCE)/model/__pycache__
	@for file in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$file \
	    > $(ECO1_SOURCE)/logs/$$(basename $$file .patch).log 2>&1 \
	    || { cat $(ECO1_SOURCE)/logs/$$(basename $$file .patch).log; echo "eco-source: $$file does not apply"; exit 1; }; \
	  echo "eco-source: applied $$file"; \
	done

	python3 -c 'import json, sys; root = sys.argv[1]; path = root + "/design.json"; \
	  design = json.load(open(path)); move = lambda names: [root + "/" + name for name in names]; \
	  design["files"] = move(design["files"]); design["model"] = root + "/" + design["model"]; \
	  design["bench"].update({key: move(design["bench"][key]) for key in ("files", "inc", "data")}); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(ECO1_SOURCE)

	sed -i 's|^\(  string *case_dir = \)"tests/cases";|\1"$(ECO1_SOURCE)/tests/cases";|' $(ECO1_SOURCE)/tb/gansu_rdc_tb.sv
	@grep -q 'case_dir = "$(ECO1_SOURCE)/tests/cases";' $(ECO1_SOURCE)/tb/gansu_rdc_tb.sv \
	  || { echo "eco-source: the testbench's case folder was not moved into the copy"; exit 1; }

	@rm -f $(ECO1_SOURCE)/tests/cases/*.hex
	@names=$$(cd $(ECO1_SOURCE)/model && python3 -c 'import make_cases; print(" ".join(make_cases.CASES))'); \
	  echo "eco-source: making cases $$names"; pids=""; \
	  for name in $$names; do \
	    (cd $(ECO1_SOURCE) && python3 model/make_cases.py --output tests/cases $$name) > $(ECO1_SOURCE)/logs/case_$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  cat $(ECO1_SOURCE)/logs/case_*.log; \
	  if [ $$status -ne 0 ]; then echo "eco-source: a case could not be made"; exit 1; fi
	@touch $@

# PATCHED TESTBENCH
ECO1_BENCH_OUT ?= build/signoff/eco_function_bench
eco-bench: $(ECO1_SOURCE)/done
	signoff run signoff/gansu_rdc_eco1.toml --only design,bench --out $(ECO1_BENCH_OUT) -j 4

# BAD INPUTS FOR THE ERASED_SLOTS CHECKS
# Each fault breaks a copy of the patched RTL, and one run of the patched testbench on it has to
# stop with an ERASED_SLOTS message. The build is unoptimised, as for assertions-bad.
ECO1_BAD_DIR ?= build/eco_function/bench_bad
ECO1_FAULTS := count clear
eco1_fault_count := s/erased_slots <= erased_count;/erased_slots <= erased_count + 8'd1;/
eco1_fault_clear := s/erased_count <= 8'd0;/erased_count <= erased_count;/
eco1_fault_run_count := dropout
eco1_fault_run_clear := gaps

eco-bench-bad: $(addprefix eco-bench-bad-,$(ECO1_FAULTS))

eco-bench-bad-%: $(ECO1_SOURCE)/done
	@test -n "$(eco1_fault_$*)" || { echo "FAIL eco-bench-bad-$*: no such fault"; exit 1; }
	@rm -rf $(ECO1_BAD_DIR)/$* && mkdir -p $(ECO1_BAD_DIR)/$*/rtl
	@cp $(ECO1_RTL) $(ECO1_BAD_DIR)/$*/rtl/
	@sed -i "$(eco1_fault_$*)" $(ECO1_BAD_DIR)/$*/rtl/rdc_buffer_read.sv
	@if diff -r $(ECO1_SOURCE)/rtl $(ECO1_BAD_DIR)/$*/rtl > $(ECO1_BAD_DIR)/$*/fault.diff; then \
	  echo "FAIL eco-bench-bad-$*: the fault changed nothing"; exit 1; fi
	@echo "eco-bench-bad-$*: building the patched testbench on the broken copy"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module gansu_rdc_tb -Mdir $(ECO1_BAD_DIR)/$*/obj -o bench $(ASSERTIONS_MODELS) \
	  $(addprefix $(ECO1_BAD_DIR)/$*/rtl/,$(notdir $(ECO1_RTL))) $(ECO1_SOURCE)/tb/gansu_rdc_tb.sv \
	  > $(ECO1_BAD_DIR)/$*/build.log 2>&1 || { tail -20 $(ECO1_BAD_DIR)/$*/build.log; \
	  echo "FAIL eco-bench-bad-$*: build error"; exit 1; }
	@$(ECO1_BAD_DIR)/$*/obj/bench +test=$(eco1_fault_run_$*) +period_ns=11.947 > $(ECO1_BAD_DIR)/$*/run.log 2>&1; status=$$?; \
	  grep -m 3 -E '^MISMATCH|^BENCH' $(ECO1_BAD_DIR)/$*/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ECO1_BAD_DIR)/$*/run.log; then \
	    echo "FAIL eco-bench-bad-$*: the run passed"; exit 1; fi; \
	  if ! grep -q '^MISMATCH .*ERASED_SLOTS' $(ECO1_BAD_DIR)/$*/run.log; then \
	    echo "FAIL eco-bench-bad-$*: the run failed without an ERASED_SLOTS message"; exit 1; fi
	@echo "PASS eco-bench-bad-$*: +test=$(eco1_fault_run_$*) stopped on ERASED_SLOTS, as it must"
