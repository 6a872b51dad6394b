# FAST GRADE SOURCE
# Release 1.1's patched copy, with the grade's own patches applied after 1.1's. The
# committed RTL, testbench and model stay those of release 1.0.
FAST := gansu_rdc_fast
FAST_BUILD := build/$(FAST)
FAST_SOURCE := $(FAST_BUILD)/source
FAST_PATCHES := $(sort $(wildcard fast/patches/*.patch))
FAST_RTL := $(patsubst $(ECO1_SOURCE)/%,$(FAST_SOURCE)/%,$(ECO1_RTL))

.PHONY: fast-source
fast-source: $(FAST_SOURCE)/done

$(FAST_SOURCE)/stamp: $(ECO1_SOURCE)/done FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO1_SOURCE)/stamp $(FAST_PATCHES) fast/source.mk,fast grade source)

# The copy's own paths replace release 1.1's in design.json and in the testbench's case
# folder. A hunk that needs fuzz or fails stops the copy. The cases are made again from
# the copy's model, since the grade's patches change the stalls case.
$(FAST_SOURCE)/done: $(FAST_SOURCE)/stamp
	rm -rf $(addprefix $(FAST_SOURCE)/,rtl tb model tests design.json logs done)
	mkdir -p $(FAST_SOURCE)/logs
	cp -r $(addprefix $(ECO1_SOURCE)/,rtl tb model tests design.json) $(FAST_SOURCE)/
	sed -i 's|$(ECO1_SOURCE)/|$(FAST_SOURCE)/|g' $(FAST_SOURCE)/design.json $(FAST_SOURCE)/tb/gansu_rdc_tb.sv
	@if grep -rl '$(ECO1_SOURCE)' $(FAST_SOURCE)/design.json $(FAST_SOURCE)/tb; then \
	  echo "fast-source: a path of the release 1.1 copy is left"; exit 1; fi
	@for file in $(FAST_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(FAST_SOURCE) < $$file \
	    > $(FAST_SOURCE)/logs/$$(basename $$file .patch).log 2>&1 \
	    || { cat $(FAST_SOURCE)/logs/$$(basename $$file .patch).log; echo "fast-source: $$file does not apply"; exit 1; }; \
	  echo "fast-source: applied $$file"; \
	done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  period = design["clocks"][0]["period_ns"]; \
	  sys.exit(0 if period == 9.558 else "fast-source: clk_smp is %s ns in design.json, not 9.558" % period)' $(FAST_SOURCE)/design.json
	@rm -f $(FAST_SOURCE)/tests/cases/*.hex
	@names=$$(cd $(FAST_SOURCE)/model && python3 -c 'import make_cases; print(" ".join(make_cases.CASES))'); \
	  echo "fast-source: making cases $$names"; pids=""; \
	  for name in $$names; do \
	    (cd $(FAST_SOURCE) && python3 model/make_cases.py --output tests/cases $$name) > $(FAST_SOURCE)/logs/case_$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  cat $(FAST_SOURCE)/logs/case_*.log; \
	  if [ $$status -ne 0 ]; then echo "fast-source: a case could not be made"; exit 1; fi
	@touch $@
