# Tools that run each stage of the release 1.4 metal-only change. eco2/eco2.mk names none
# of them.

# Netlist edit, route of the changed nets, checks and timing: OpenROAD commands in
# flow/eco2_*.tcl.
ECO2_LAYOUT = env BUILD_DIR=$(ECO2_BUILD) GRADE_SETTINGS=$(ECO2_SETTINGS) laypnr -no_init -no_splash -threads $(THREADS) -exit


# The picture marks the changed nets, which needs the GUI, run offscreen; the script exits.
ECO2_VIEWER = env BUILD_DIR=$(ECO2_BUILD) GRADE_SETTINGS=$(ECO2_SETTINGS) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS)
