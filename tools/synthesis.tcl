# Files and folders come from the environment, set in tools/flow.mk.
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow cells first: the first library sets the units. The SRAM view goes last.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Probe, low-power and negative-edge cells stay out; every flop left has a scan twin.
# The full adders take about 1 ns a stage at ss_100C_1v60 and set the interpolator and
# equalizer paths; without them, sums cost 5% more cell area and leave 0.3 ns more slack
# after placement.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# DESIGN
read_rtl -top gansu_rdc {*}$::env(RTL_FILES)

# The sign-off register check pairs netlist registers with the RTL, so none may be
# dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize

write_netlist $out
report_design_area > $reports/synth_area.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate -path_count 20 > $reports/synth_estimate.rpt
report_checks -path_count 10 -group_path_count 5 > $reports/synth_checks.rpt
