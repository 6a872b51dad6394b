# Tools that run each stage of the release 1.1 ECO. eco/eco.mk names none of them.

# Synthesis of the patched RTL with the release script and kit copies.
ECO1_SYNTHESIS = env SYNTH_OUT=$(ECO1_BUILD)/synth.v SYNTH_REPORTS=$(ECO1_BUILD)/reports THREADS=$(THREADS) \
  LIB_SLOW=$(SLOW_LIB) LIB_SRAM=$(ECO1_BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(ECO1_BUILD)/kit/$(MACRO).lef \
  RTL_FILES="$(ECO1_RTL)" SDC=$(FUNC_SDC) \
  gatesyn --run-record $(ECO1_BUILD)/logs/synth.record.json tools/synthesis.tcl

# Patch, checks, route and finish: OpenROAD commands in flow/eco1_*.tcl.
ECO1_LAYOUT = env BUILD_DIR=$(ECO1_BUILD) ECO_START_DIR=$(BUILD) laypnr -no_init -no_splash -threads $(THREADS) -exit

# Extraction, pictures and the GDS as for release 1.0 (tools/flow.mk).
ECO1_EXTRACTION = env BUILD_DIR=$(ECO1_BUILD) openroad -no_init -no_splash -threads 4 -exit
# The picture marks the new cells, which needs the GUI, run offscreen; the script exits.
ECO1_VIEWER = env BUILD_DIR=$(ECO1_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS)
ECO1_STREAM = env BUILD_DIR=$(ECO1_BUILD) klayout -zz -r
