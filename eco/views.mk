# HAND-OFF VIEWS OF RELEASE 1.1
# The release's view rules on the ECO's layout: make -f eco/views.mk views. The layout,
# its extraction and its GDS come from make eco, so no flow rule is needed here.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
DESIGN := gansu_rdc
BUILD := build/gansu_rdc_eco1
THREADS ?= 8
TIME := /usr/bin/time -f '%e s, %M KB'

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FUNC_SDC := constraints/$(DESIGN)_func.sdc
KIT := $(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib $(BUILD)/kit/$(MACRO).lef

include tools/flow.mk

# Made by make eco; they must exist.
$(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/spef/done $(KIT):
	@echo "missing $@: run make eco first"; exit 1

include flow/views.mk
