# CLOCKS
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so a chain never resets itself.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ELECTRICAL
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell can drive.
# A limit here can name the design or a clock but no pin, so these pins are held to the
# design's limit, set as tight as the routed design meets (0.90 ns at ss, on a scan
# input). The flow's copy of the view holds every SRAM input to 0.5 ns.
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_SMP PORTS
set smp [at_mean_arrival clk_smp]
set smp_inputs [get_ports {adc_data[*] adc_gap scan_en test_mode rst_smp_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set smp_outputs [get_ports {servo_track_error[*] servo_error_valid servo_sync_mark scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$smp -max 10.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 10.0 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs

# CLK_SYS PORTS
set sys [at_mean_arrival clk_sys]
set sys_inputs [get_ports {sb_ready rst_sys_n scan_in[6]}]
set sys_outputs [get_ports {sb_data[*] sb_id[*] sb_erasure sb_last sb_valid scan_out[6]}]
set_input_delay {*}$sys -max 10.0 $sys_inputs
set_input_delay {*}$sys -min 0.0 $sys_inputs
set_output_delay {*}$sys -max 10.0 $sys_outputs
set_output_delay {*}$sys -min 0.0 $sys_outputs

# CLK_RING PORTS
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame rst_ring_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# RESETS
# Held by the tester through the shift and asynchronous to every flop they reach; bounded by one period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_sys_n rst_ring_n}]
# Asynchronous reset inputs: a hold check against any clock has no meaning.
set_false_path -hold -from [get_ports {rst_smp_n rst_sys_n rst_ring_n}]

# CROSSINGS
# Chains never mix clocks, so only functional crossings join the domains here; bounded by one period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_sys clk_ring}] -to [get_clocks clk_smp]
# Functional crossings carry no shift data: hold into clk_smp has no meaning.
set_false_path -hold -from [get_clocks {clk_sys clk_ring}] -to [get_clocks clk_smp]
# Chains never mix clocks, so only functional crossings join the domains here; bounded by one period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_ring}] -to [get_clocks clk_sys]
# Functional crossings carry no shift data: hold into clk_sys has no meaning.
set_false_path -hold -from [get_clocks {clk_smp clk_ring}] -to [get_clocks clk_sys]
# Chains never mix clocks, so only functional crossings join the domains here; bounded by one period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_sys}] -to [get_clocks clk_ring]
# Functional crossings carry no shift data: hold into clk_ring has no meaning.
set_false_path -hold -from [get_clocks {clk_smp clk_sys}] -to [get_clocks clk_ring]
