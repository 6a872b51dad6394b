# FAST GRADE
# Release 1.1's function with clk_smp at 9.558 ns, on release 1.0's footprint. The release
# flow runs again in the grade's own build folder, with the grade's constraints, its copy
# of the RTL and its settings file (flow/fast_settings.tcl), from synthesis to GDS.
FAST_SDC := constraints/gansu_rdc_fast_func.sdc
FAST_SETTINGS := flow/fast_settings.tcl
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL="$(FAST_RTL)" FUNC_SDC=$(FAST_SDC) \
  GRADE_SETTINGS=$(FAST_SETTINGS) PIN_REFERENCE=$(BUILD)/floorplan.def \
  CHECK_DESIGN_DIR=$(FAST_BUILD) CLOCK_SDC=$(FAST_SDC)

.PHONY: fast fast-place fast-route fast-check-floorplan fast-clock-report fast-views fast-views-bad
fast: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) final CLOCK_NAME=fast_clock_report

fast-place: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) place picture

fast-route: $(FAST_SOURCE)/done $(BUILD)/floorplan.def
	$(FAST_FLOW) route

fast-check-floorplan: fast-place
	$(FAST_FLOW) check-floorplan

fast-clock-report:
	$(FAST_FLOW) clock-report CLOCK_NAME=fast_clock_report

# HAND-OFF VIEWS
# The release's views and their checks, written into the grade's own build folder from
# the grade's functional SDC and release 1.0's shift SDC. The grade must fit release
# 1.0's slot, so its abstract is compared with release 1.0's.
FAST_VIEWS = $(FAST_FLOW) VIEW_REFERENCE_LEF=$(VIEWS_DIR)/$(DESIGN).lef

fast-views: $(FAST_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(FAST_VIEWS) views

fast-views-bad: $(FAST_SOURCE)/done $(BUILD)/floorplan.def $(VIEWS_DIR)/$(DESIGN).lef
	$(FAST_VIEWS) views-bad
