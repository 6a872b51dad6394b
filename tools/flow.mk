# Tools that run each step of the flow. The Makefile and the scripts in flow/ name none of them.

SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0

# A speed grade's build passes its settings file to every OpenROAD session; the release
# build passes none, so its commands stay as they were.
GRADE_ENV = $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS) )

# Synthesis reads its inputs from the environment (see tools/synthesis.tcl).
SYNTHESIS = env SYNTH_OUT=$(BUILD)/synth.v SYNTH_REPORTS=$(REPORTS) THREADS=$(THREADS) \
  LIB_SLOW=$(SLOW_LIB) LIB_SRAM=$(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(BUILD)/kit/$(MACRO).lef \
  RTL_FILES="$(RTL)" SDC=$(FUNC_SDC) \
  gatesyn --run-record $(LOGS)/synth.record.json tools/synthesis.tcl

# Floorplan, power grid and placement: OpenROAD commands in flow/*.tcl.
LAYOUT = env BUILD_DIR=$(BUILD) $(GRADE_ENV)laypnr -no_init -no_splash -threads $(THREADS) -exit

# Pictures and the floorplan check run in OpenROAD itself, which reads the DEF.
VIEWER = env BUILD_DIR=$(BUILD) $(GRADE_ENV)QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Parasitics are extracted in OpenROAD itself, from the DEF, as sign-off extracts them.
# The router's own extraction gave about 16% less capacitance on long clock nets.
EXTRACTION = env BUILD_DIR=$(BUILD) $(GRADE_ENV)openroad -no_init -no_splash -threads 4 -exit

# The GDS is streamed and merged in KLayout.
STREAM = env BUILD_DIR=$(BUILD) klayout -zz -r
