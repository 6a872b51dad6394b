# LOW-POWER BUILD SOURCE
# Release 1.1's patched copy, with the build's own patches applied after 1.1's. The
# patches change RTL only. The testbench, model and cases stay release 1.1's, so the
# workload that the power figure rests on is release 1.1's stimulus.
LP := gansu_rdc_lp
LP_BUILD := build/$(LP)
# The build's copies of the SRAM views, which the releases on its layout read as well.
LP_KIT = $(LP_BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib $(LP_BUILD)/kit/$(MACRO).lef
LP_SOURCE := $(LP_BUILD)/source
LP_PATCHES := $(sort $(wildcard lp/patches/*.patch))
LP_RTL := $(patsubst $(ECO1_SOURCE)/%,$(LP_SOURCE)/%,$(ECO1_RTL))

.PHONY: lp-source lp-cases lp-cases-bad
lp-source: $(LP_SOURCE)/done

$(LP_SOURCE)/stamp: $(ECO1_SOURCE)/done FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO1_SOURCE)/stamp $(LP_PATCHES) lp/source.mk,low-power build source)

# A patch that reaches outside rtl/ stops the copy before anything is applied, and so
# does a hunk that needs fuzz or fails.
$(LP_SOURCE)/done: $(LP_SOURCE)/stamp
	@test -n "$(LP_PATCHES)" || { echo "lp-source: no patch in lp/patches"; exit 1; }
	@if grep -H '^+++ ' $(LP_PATCHES) | grep -v '^[^:]*:+++ b/rtl/'; then \
	  echo "lp-source: a patch touches files outside rtl/"; exit 1; fi
	rm -rf $(addprefix $(LP_SOURCE)/,rtl tb model tests design.json logs done)
	mkdir -p $(LP_SOURCE)/logs
	cp -r $(addprefix $(ECO1_SOURCE)/,rtl tb model tests design.json) $(LP_SOURCE)/
	rm -rf $(LP_SOURCE)/model/__pycache__
	sed -i 's|$(ECO1_SOURCE)/|$(LP_SOURCE)/|g' $(LP_SOURCE)/design.json $(LP_SOURCE)/tb/gansu_rdc_tb.sv
	@if grep -rl '$(ECO1_SOURCE)' $(LP_SOURCE)/design.json $(LP_SOURCE)/tb; then \
	  echo "lp-source: a path of the release 1.1 copy is left"; exit 1; fi
	@for file in $(LP_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(LP_SOURCE) < $$file \
	    > $(LP_SOURCE)/logs/$$(basename $$file .patch).log 2>&1 \
	    || { cat $(LP_SOURCE)/logs/$$(basename $$file .patch).log; echo "lp-source: $$file does not apply"; exit 1; }; \
	  echo "lp-source: applied $$file"; \
	done
	$(MAKE) --no-print-directory lp-cases LP_CASES=$(LP_SOURCE)/tests/cases
	@touch $@

# CASES AGAINST THE COMMITTED ONES
# The copy's stimulus, stream and servo files equal the committed ones byte for byte. Its
# meta files hold the committed lines and one more, the ERASED_SLOTS field that release
# 1.1's case generator adds.
LP_CASES ?= $(LP_SOURCE)/tests/cases
lp-cases:
	tclsh scripts/compare_cases.tcl tests/cases $(LP_CASES)

# The comparison must fail on a copy of the cases with one ADC sample of the workload
# changed.
lp-cases-bad: $(LP_SOURCE)/done
	@rm -rf $(LP_BUILD)/cases_bad && cp -r $(LP_SOURCE)/tests/cases $(LP_BUILD)/cases_bad
	@awk 'NR == 1000 { $$0 = ($$0 == "000" ? "001" : "000") } { print }' $(LP_SOURCE)/tests/cases/workload.adc.hex \
	  > $(LP_BUILD)/cases_bad/workload.adc.hex
	@if cmp -s $(LP_SOURCE)/tests/cases/workload.adc.hex $(LP_BUILD)/cases_bad/workload.adc.hex; then \
	  echo "FAIL lp-cases-bad: bad copy not made"; exit 1; fi
	@if tclsh scripts/compare_cases.tcl tests/cases $(LP_BUILD)/cases_bad > $(LP_BUILD)/cases_bad.log 2>&1; then \
	  cat $(LP_BUILD)/cases_bad.log; echo "FAIL lp-cases-bad: the comparison passed a changed sample"; exit 1; fi
	@grep '^FAIL' $(LP_BUILD)/cases_bad.log
	@grep -q '^FAIL workload.adc.hex' $(LP_BUILD)/cases_bad.log \
	  || { echo "FAIL lp-cases-bad: failed for another reason"; exit 1; }
	@echo "PASS lp-cases-bad: the comparison failed on a changed workload sample, as it must"
