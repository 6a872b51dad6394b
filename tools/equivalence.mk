# Equivalence of the last netlist of the flow with the RTL. The checker refuses paths
# through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.

EQUIVALENCE_NETLIST ?= $(BUILD)/place.v
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
# The reference RTL; the release 1.1 ECO sets its patched copy here, never in RTL, which
# would send the release flow to rebuild with it.
EQUIVALENCE_RTL ?= $(filter-out $(wildcard $(RTL_STUBS)/*.sv),$(RTL))
EQUIVALENCE_VERSION := eqcheck 0.14.0
# Extra job lines. The low-power build names the resets here: its cloned read-side
# clock gates have no partner in the RTL, and from an arbitrary power-up the checker
# finds no relation between the registers, so that build is proved from reset.
EQUIVALENCE_JOB_EXTRA ?=

.PHONY: equivalence equivalence-bad
equivalence: $(EQUIVALENCE_NETLIST) $(KIT)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(BUILD)/kit/$(MACRO)_TT_1p8V_25C.lib \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_RTL)
	python3 scripts/drop_output.py $(EQUIVALENCE_NETLIST) scan_out $(EQUIVALENCE_DIR)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(SLOW_LIB)', '$$(realpath $(BUILD))/kit/$(MACRO)_TT_1p8V_25C.lib']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_smp', 'clk_sys', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: 1200" \
	  $(EQUIVALENCE_JOB_EXTRA) \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > status; grep 'Verdict' run.log | tail -1; \
	  if [ $$status -eq 0 ]; then echo "PASS equivalence of $(EQUIVALENCE_NETLIST) with the RTL"; \
	  else echo "FAIL equivalence of $(EQUIVALENCE_NETLIST) with the RTL (exit $$status)"; exit 1; fi

# The check must fail on a netlist with one gate changed: the first nand2_1 on the ring
# node's read frame, whose change reaches the ring output within a frame. A gate deep in the
# reader's state, as the netlist's first nand2_1 of release 1.9 is, leaves the check
# INCONCLUSIVE at its budget, which fails the check but shows no difference.
EQUIVALENCE_BAD_NET ?= \u_ring_node.read_frame
equivalence-bad: $(EQUIVALENCE_NETLIST)
	mkdir -p $(BUILD)/equivalence_bad
	python3 scripts/swap_gate.py $(EQUIVALENCE_NETLIST) sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 \
	  $(BUILD)/equivalence_bad/netlist.v '$(EQUIVALENCE_BAD_NET)'
	-$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(BUILD)/equivalence_bad/netlist.v \
	  EQUIVALENCE_DIR=$(BUILD)/equivalence_bad/run
	@if [ "$$(cat $(BUILD)/equivalence_bad/run/status 2>/dev/null)" = 1 ]; then \
	  echo "PASS equivalence finds the netlist with one gate changed not equivalent"; \
	else echo "FAIL equivalence gave no difference for a netlist with one gate changed"; exit 1; fi
