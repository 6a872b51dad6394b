# SPARE CELLS
# The build's settings name the spare cells (spare_cells); flow/spares.tcl places them.

SPARE_TABLE ?= doc/spare_cells.rst
SPARE_TABLE_DEF ?= $(BUILD)/final.def
SPARE_BAD_DIR := $(BUILD)/spares_bad

.PHONY: spare-table check-floorplan-bad-spares

# The DEF is read as it stands, so this never starts the layout.
spare-table:
	env SPARE_TABLE_DEF=$(SPARE_TABLE_DEF) SPARE_TABLE=$(SPARE_TABLE) $(VIEWER) scripts/spare_table.tcl

# The floorplan check must fail on a layout whose east strip has lost its spare groups:
# their components go, with every connection to them.
check-floorplan-bad-spares: $(BUILD)/place.def
	@mkdir -p $(SPARE_BAD_DIR)
	@awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; else if (inside && $$2 ~ /^spare_east_/) removed++; next } \
	  /^COMPONENTS / { print "COMPONENTS " $$2 - removed " ;"; inside = 1; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 ~ /^spare_east_/ { next } \
	  { gsub(/\( spare_east_[^ ]* [^ ]* \) ?/, ""); print }' $< $< > $(SPARE_BAD_DIR)/place.def
	@if cmp -s $< $(SPARE_BAD_DIR)/place.def; then echo "bad layout not made"; exit 1; fi
	@if grep -q '( spare_east_\|^ *- spare_east_[^ ]* sky130' $(SPARE_BAD_DIR)/place.def; then echo "spare groups left in the east strip"; exit 1; fi
	@if CHECK_DEF=$(SPARE_BAD_DIR)/place.def $(VIEWER) scripts/check_floorplan.tcl > $(SPARE_BAD_DIR)/check.log 2>&1; then \
	  cat $(SPARE_BAD_DIR)/check.log; echo "check-floorplan passed an east strip without spare groups"; exit 1; fi
	@grep '^FAIL spare groups east  *0 groups' $(SPARE_BAD_DIR)/check.log
	@echo "check-floorplan failed on the east strip without spare groups, as it must"
