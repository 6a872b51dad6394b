# RELEASE 1.4 SOURCE
# The low-power build's patched copy with the metal-only change's RTL patch applied after
# release 1.3's. The patch changes RTL only; the testbench, model and cases stay release
# 1.1's, and the copy's cases are compared with the committed ones as for release 1.3.
ECO2 := gansu_rdc_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := $(sort $(wildcard eco/read_enable_gate/*.patch))
ECO2_RTL := $(patsubst $(LP_SOURCE)/%,$(ECO2_SOURCE)/%,$(LP_RTL))

.PHONY: eco2-source eco2-cases
eco2-source: $(ECO2_SOURCE)/done

$(ECO2_SOURCE)/stamp: $(LP_SOURCE)/done FORCE
	@mkdir -p $(@D)
	$(call stamp,$(LP_SOURCE)/stamp $(ECO2_PATCHES) eco2/source.mk,release 1.4 source)

# A patch that reaches outside rtl/ stops the copy before anything is applied, and so
# does a hunk that needs fuzz or fails.
$(ECO2_SOURCE)/done: $(ECO2_SOURCE)/stamp
	@test -n "$(ECO2_PATCHES)" || { echo "eco2-source: no patch in eco/read_enable_gate"; exit 1; }
	@if grep -H '^+++ ' $(ECO2_PATCHES) | grep -v '^[^:]*:+++ b/rtl/'; then \
	  echo "eco2-source: a patch touches files outside rtl/"; exit 1; fi
	rm -rf $(addprefix $(ECO2_SOURCE)/,rtl tb model tests design.json logs done)
	mkdir -p $(ECO2_SOURCE)/logs
	cp -r $(addprefix $(LP_SOURCE)/,rtl tb model tests design.json) $(ECO2_SOURCE)/
	rm -rf $(ECO2_SOURCE)/model/__pycache__
	sed -i 's|$(LP_SOURCE)/|$(ECO2_SOURCE)/|g' $(ECO2_SOURCE)/design.json $(ECO2_SOURCE)/tb/gansu_rdc_tb.sv
	@if grep -rl '$(LP_SOURCE)' $(ECO2_SOURCE)/design.json $(ECO2_SOURCE)/tb; then \
	  echo "eco2-source: a path of the release 1.3 copy is left"; exit 1; fi
	@for file in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$file \
	    > $(ECO2_SOURCE)/logs/$$(basename $$file .patch).log 2>&1 \
	    || { cat $(ECO2_SOURCE)/logs/$$(basename $$file .patch).log; echo "eco2-source: $$file does not apply"; exit 1; }; \
	  echo "eco2-source: applied $$file"; \
	done
	$(MAKE) --no-print-directory lp-cases LP_CASES=$(ECO2_SOURCE)/tests/cases
	@touch $@

eco2-cases: $(ECO2_SOURCE)/done
	$(MAKE) --no-print-directory lp-cases LP_CASES=$(ECO2_SOURCE)/tests/cases
