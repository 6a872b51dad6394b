# CLOCKS
# The fast grade runs clk_smp 25% above nominal. Every bound that follows its period
# below is taken from smp_period.
set smp_period 9.558
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_sys -period 18.518 [get_ports clk_sys]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# The specification's 0.36 ns, more than 3% of this period.
set_clock_uncertainty -setup 0.36 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.56 [get_clocks clk_sys]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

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

# CLK_SMP: ADC AND SERVO
set smp [at_mean_arrival clk_smp]
set_input_delay {*}$smp -max 5.4 [get_ports {adc_data[*] adc_gap}]
set_input_delay {*}$smp -min 0.0 [get_ports {adc_data[*] adc_gap}]
set_output_delay {*}$smp -max 5.0 [get_ports {servo_track_error[*] servo_error_valid servo_sync_mark}]
set_output_delay {*}$smp -min 0.0 [get_ports {servo_track_error[*] servo_error_valid servo_sync_mark}]

# CLK_SYS: STREAM
set sys [at_mean_arrival clk_sys]
set_input_delay {*}$sys -max 8.3 [get_ports sb_ready]
set_input_delay {*}$sys -min 0.0 [get_ports sb_ready]
set_output_delay {*}$sys -max 8.3 [get_ports {sb_data[*] sb_id[*] sb_erasure sb_last sb_valid}]
set_output_delay {*}$sys -min 0.0 [get_ports {sb_data[*] sb_id[*] sb_erasure sb_last sb_valid}]

# CLK_RING: REGISTER RING
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN PORTS
# Idle in this mode; they keep the servo's 5 ns so that their paths stay timed.
# Chains 0 to 5 run on clk_smp, chain 6 on clk_sys and chain 7 on clk_ring.
set_input_delay {*}$smp -max 5.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$smp -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$sys -max 5.0 [get_ports {scan_in[6]}]
set_input_delay {*}$sys -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$sys -max 5.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sys -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$ring -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The delays only give each reset its home clock; the bound below sets the budget.
set_input_delay {*}$smp 0.0 [get_ports rst_smp_n]
set_input_delay {*}$sys 0.0 [get_ports rst_sys_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# Asserted asynchronously and released through two-flop synchronizers in every domain
# they reach; the bound keeps the release within one period of the fastest of them.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports {rst_smp_n rst_sys_n rst_ring_n}]
# Asynchronous reset inputs: a hold check against any clock has no meaning.
set_false_path -hold -from [get_ports {rst_smp_n rst_sys_n rst_ring_n}]

# CROSSINGS
# Into clk_smp only through synchronizers, Gray code and held words; bounded by one clk_smp period.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks {clk_sys clk_ring}] -to [get_clocks clk_smp]
# Asynchronous clocks: hold across the crossing into clk_smp has no meaning.
set_false_path -hold -from [get_clocks {clk_sys clk_ring}] -to [get_clocks clk_smp]
# Into clk_sys only through synchronizers and the held valid map; bounded by one clk_sys period.
set_max_delay 18.518 -ignore_clock_latency -from [get_clocks {clk_smp clk_ring}] -to [get_clocks clk_sys]
# Asynchronous clocks: hold across the crossing into clk_sys has no meaning.
set_false_path -hold -from [get_clocks {clk_smp clk_ring}] -to [get_clocks clk_sys]
# Into clk_ring only through the handshakes and status mirrors; bounded by one clk_ring period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_sys}] -to [get_clocks clk_ring]
# Asynchronous clocks: hold across the crossing into clk_ring has no meaning.
set_false_path -hold -from [get_clocks {clk_smp clk_sys}] -to [get_clocks clk_ring]
