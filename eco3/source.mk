# RELEASE 1.5 SOURCE
# The low-power build's patched copy with the reset-domain retiming patch applied after
# release 1.4's. The patch changes RTL only; the testbench, model and cases stay release
# 1.1's, and the copy's cases are compared with the committed ones as for release 1.4.
ECO3 := gansu_rdc_eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SOURCE := $(ECO3_BUILD)/source
ECO3_PATCHES := $(sort $(wildcard eco/reset_retime/*.patch))
ECO3_RTL := $(patsubst $(ECO2_SOURCE)/%,$(ECO3_SOURCE)/%,$(ECO2_RTL))

.PHONY: eco3-source eco3-cases
eco3-source: $(ECO3_SOURCE)/done

$(ECO3_SOURCE)/stamp: $(ECO2_SOURCE)/done FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO2_SOURCE)/stamp $(ECO3_PATCHES) eco3/source.mk,release 1.5 source)

# A patch that reaches outside rtl/ stops the copy before anything is applied, and so
# does a hunk that needs fuzz or fails.
$(ECO3_SOURCE)/done: $(ECO3_SOURCE)/stamp
	@test -n "$(ECO3_PATCHES)" || { echo "eco3-source: no patch in eco/reset_retime"; exit 1; }
	@if grep -H '^+++ ' $(ECO3_PATCHES) | grep -v '^[^:]*:+++ b/rtl/'; then \
	  echo "eco3-source: a patch touches files outside rtl/"; exit 1; fi
	rm -rf $(addprefix $(ECO3_SOURCE)/,rtl tb model tests design.json logs done)
	mkdir -p $(ECO3_SOURCE)/logs
	cp -r $(addprefix $(ECO2_SOURCE)/,rtl tb model tests design.json) $(ECO3_SOURCE)/
	rm -rf $(ECO3_SOURCE)/model/__pycache__
	sed -i 's|$(ECO2_SOURCE)/|$(ECO3_SOURCE)/|g' $(ECO3_SOURCE)/design.json $(ECO3_SOURCE)/tb/gansu_rdc_tb.sv
	@if grep -rl '$(ECO2_SOURCE)\|$(LP_SOURCE)' $(ECO3_SOURCE)/design.json $(ECO3_SOURCE)/tb; then \
	  echo "eco3-source: a path of the release 1.4 or 1.3 copy is left"; exit 1; fi
	@for file in $(ECO3_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO3_SOURCE) < $$file \
	    > $(ECO3_SOURCE)/logs/$$(basename $$file .patch).log 2>&1 \
	    || { cat $(ECO3_SOURCE)/logs/$$(basename $$file .patch).log; echo "eco3-source: $$file does not apply"; exit 1; }; \
	  echo "eco3-source: applied $$file"; \
	done
	$(MAKE) --no-print-directory lp-cases LP_CASES=$(ECO3_SOURCE)/tests/cases
	@touch $@

eco3-cases: $(ECO3_SOURCE)/done
	$(MAKE) --no-print-directory lp-cases LP_CASES=$(ECO3_SOURCE)/tests/cases
