# Tools that run each layout stage of the release 1.5 ECO. eco3/layout.mk names none of
# them.

# Patch, checks before routing, route of the changed nets, repair, finish checks and
# timing: OpenROAD commands in flow/eco3_*.tcl.
ECO3_LAYOUT = env BUILD_DIR=$(ECO3_BUILD) GRADE_SETTINGS=$(ECO3_SETTINGS) laypnr -no_init -no_splash -threads $(THREADS) -exit

# Extraction as for the release flow (tools/flow.mk), three corners side by side on two
# threads each, so that the stage keeps to THREADS.
ECO3_EXTRACTION = env BUILD_DIR=$(ECO3_BUILD) GRADE_SETTINGS=$(ECO3_SETTINGS) openroad -no_init -no_splash -threads 2 -exit

# The picture marks the new cells, which needs the GUI, run offscreen; the script exits.
ECO3_VIEWER = env BUILD_DIR=$(ECO3_BUILD) GRADE_SETTINGS=$(ECO3_SETTINGS) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 2
