# Unit benches and model checks, run in Verilator and Python.

UNIT_BUILD := $(BUILD)/unit

.PHONY: unit unit-frontend unit-detector unit-buffer unit-ring model-check
unit: unit-frontend unit-detector unit-buffer unit-ring model-check

unit-frontend:
	tests/unit/frontend_run.sh $(UNIT_BUILD)/frontend

unit-detector:
	tests/unit/detector_run.sh $(UNIT_BUILD)/detector

unit-buffer:
	python3 tests/unit/buffer_test.py --build $(abspath $(UNIT_BUILD))/buffer

unit-ring:
	BUILD=$(UNIT_BUILD)/ring tests/unit/ring_run.sh

model-check:
	python3 tests/unit/model_check.py --chain
