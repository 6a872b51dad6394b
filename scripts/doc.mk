# DOCUMENT TABLES

PIN_TABLE := doc/pin_table.rst
PIN_TABLE_DEF ?= $(BUILD)/final.def
PIN_TABLE_DIR ?= $(BUILD)/pin_table

.PHONY: pin-table pin-table-bad

# The DEF is read as it stands, so this never starts the layout; run `make final` first.
pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --sdc $(FUNC_SDC) --output $(PIN_TABLE)

# The table must not be written from a layout with one pin moved off the die edge.
pin-table-bad:
	@test -f $(PIN_TABLE_DEF) || { echo "FAIL pin-table-bad: missing input $(PIN_TABLE_DEF)"; exit 1; }
	@mkdir -p $(PIN_TABLE_DIR)
	@awk '/^(VERSION|DESIGN|UNITS|DIEAREA) / { print } /^PINS /, /^END PINS/ { print } /^END PINS/ { exit }' \
	  $(PIN_TABLE_DEF) | sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 1000000 1000000 )/' > $(PIN_TABLE_DIR)/moved_pin.def
	@grep -q 'PLACED ( 1000000 1000000 )' $(PIN_TABLE_DIR)/moved_pin.def || { echo "FAIL pin-table-bad: no pin moved"; exit 1; }
	@if python3 scripts/pin_table.py --def $(PIN_TABLE_DIR)/moved_pin.def --sdc $(FUNC_SDC) \
	    --output $(PIN_TABLE_DIR)/moved_pin.rst > $(PIN_TABLE_DIR)/moved_pin.out 2>&1; then \
	  echo "FAIL pin-table-bad: a table was written with a pin inside the die"; exit 1; fi
	@cat $(PIN_TABLE_DIR)/moved_pin.out
	@grep -q 'from the nearest die edge' $(PIN_TABLE_DIR)/moved_pin.out || { echo "FAIL pin-table-bad: failed for another reason"; exit 1; }
	@echo "PASS pin-table-bad: no table from a layout with a pin inside the die, as it must be"
