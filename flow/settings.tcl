# DESIGN AND KIT
set design gansu_rdc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/gansu_rdc"}]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Run-time copies of the SRAM views: antenna gate area added to the LEF, the 0.04 ns
# pin slew limit taken out of the Liberty.
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lef $build_dir/kit/$macro_master.lef
set macro_lib $build_dir/kit/${macro_master}_TT_1p8V_25C.lib

set func_sdc constraints/gansu_rdc_func.sdc
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__sdfrtn_* sky130_fd_sc_hd__sdfbbn_*}
set threads 8
set seed 7

# FLOORPLAN
# The outline was fixed at RTL freeze, from the synthesized cell area at 46% and 1.6:1.
set die_width 2978.04
set die_height 1860.48
set utilization 0.46             ;# planned start, cells of the synthesized netlist and macros over the core
set aspect 1.6                   ;# width over height
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_x 10.12          ;# die edge to core, whole sites
set core_margin_y 10.88          ;# die edge to core, whole rows

# Two rows of four macros turned upright, north and south of the spine. Every port-0
# control pin (clk0, csb0, web0, addr0) then faces the spine.
set macro_width 416.54           ;# turned: the LEF height
set macro_height 683.1
set north_orientation R90
set south_orientation MYR90
set spine_width 150.0
set column_channel 60.0          ;# least, between columns and to the core edges
set east_strip 150.0
set macro_halo 5.0
set macro_track_pitch 0.68       ;# met3; the macros' met4 pins lie on this pitch
set macro_track_phase 0.15       ;# macro y that puts those pins on met3 tracks

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_sides {
  left   {adc_* clk_smp rst_smp_n}
  right  {sb_* servo_* clk_sys rst_sys_n}
  top    {ring_* clk_ring rst_ring_n}
  bottom {scan_* test_mode}
}
set centred_pins {clk_smp left clk_sys right}   ;# on the die's horizontal centre line
set signal_layers met1-met4

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set strap_spacing 1.8            ;# met5 VDD and VSS straps 3.4 um apart, as the macro's ring bars
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 29.75             ;# divides the north and south row pitch, so both rows meet the straps

# PLACEMENT
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set padded_masters {sky130_fd_sc_hd__conb_1 {1 1} sky130_fd_sc_hd__and2_0 {1 0}}   ;# sites left, right
# Global placement at 0.60 left 121 gcell edges over capacity on met1 and met3 in the
# logic west of the stack, 0.55 left 40 in the spine and 0.50 one, with the same slack.
set place_density 0.50
set spine_density 40             ;# percent, while placing globally
set margin_density 10            ;# north and south of the stack, percent
set clock_gates {u_gate_front.u_cell u_gate_bit.u_cell u_gate_write.u_cell}
set bit_gate u_gate_bit.u_cell   ;# enabled by the strobe register
set tap_point_offset 40.0        ;# west of the macro stack, on the spine's centre line

# SCAN
set scan_enable scan_en
set mode_ports {scan_en test_mode}   ;# held by case analysis in each mode
set scan_chain_clocks {clk_smp clk_smp clk_smp clk_smp clk_smp clk_smp clk_sys clk_ring}
set sync_first_stage {\.meta(\[[0-9]+\])?\$}   ;# first flop of rdc_sync and rdc_reset_sync

# CORNERS
set corners {ss_100C_1v60 max ff_n40C_1v95 min}    ;# Liberty corner and extraction rules
set typical_corner {tt_025C_1v80 nom}              ;# extracted for the clock report only
set slow_corner ss_100C_1v60
set rc_scales {max {1.33 1.10} min {0.75 0.90}}     ;# resistance, capacitance over nominal
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set kit_tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef   ;# via resistances

# CLOCK TRUNK
# At ss_100C_1v60 a clkbuf_16 stage costs about 0.36 ns over 450 um, 0.45 ns over 900 um
# and 0.64 ns over 1,800 um, so the trunk and the spine chains take long steps: one run
# from the pin to the tap point, and one from the gates to the east strip.
set trunk_clock clk_smp
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1800.0            ;# longest run that one trunk buffer drives
set trunk_pin_offset 5.0         ;# first buffer, from the core's edge
set tap_net clk_smp_tap
set region_nets {clk_front clk_bit clk_write}    ;# behind the gates, in their order
set ungated_root clk_smp_ungated_root
set ungated_root_buffer sky130_fd_sc_hd__clkbuf_4
set ungated_net_name clk_smp_ungated
set spine_roots {u_gate_front.u_cell u_gate_bit.u_cell u_gate_write.u_cell clk_smp_ungated_root}
set spine_step 1800.0
set spine_branch_at_sinks 0      ;# branch buffers of middle stages at their sinks' mean x
set branch_buffer sky130_fd_sc_hd__clkbuf_8
set sys_clock clk_sys
# Chain stages 900 um apart reach the far macros through two stages instead of three:
# the west macros' branch arrived at 2.89 ns at ss with 600 um, which set the clk_sys
# balance target.
set sys_chain_step 900.0
set sys_chain_row 6              ;# rows north of the pin's row, clear of the spine chains
set ring_clock clk_ring

# CLOCK TREES
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The builder's own report asks for about 0.33 ns: at 0.25 ns it padded the buffer
# write region's eastern tree with single-fanout levels, five or six deep, which set
# every region's balance target above 3.5 ns.
set tree_max_skew 0.33
# Larger leaf clusters take a level out of the east strip's tree: 0.15 ns less at the
# slow corner than the builder's own clusters of about 12 sinks.
set tree_cluster_size 30
set tree_cluster_span 150.0      ;# um
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.00
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.47
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.33
  sky130_fd_sc_hd__clkbuf_2 0.18
  sky130_fd_sc_hd__clkbuf_1 0.15
}                                ;# with their delay at ss_100C_1v60 once placed, light load
set balance_tolerance 0.07       ;# branch means, at the slow corner
set balance_overshoot 0.02

# REPAIR
set hold_margin 0.1
set eco_hold_margin 0.02         ;# on the routed design, with the sign-off extraction
set clock_leaf_slew_ss ""        ;# ns, leaf clock pin slew at ss above which the ECO upsizes

# ROUTING
# Capacity taken off each layer in global routing, for detailed routing to have room.
set routing_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route_setup_floor -0.05      ;# worst setup slack on global routes, to route in detail
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# SPEED GRADE
# A grade's build names a file of its own settings, read over the ones above.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
