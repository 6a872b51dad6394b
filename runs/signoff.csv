name,figure,value
gansu_rdc,bench_cycles_per_block,1500
gansu_rdc,cell_area_um2,280114
gansu_rdc,core_area_um2,5.43857e+06
gansu_rdc,die_area_um2,5.54058e+06
gansu_rdc,excepted_endpoints,9102
gansu_rdc,exceptions,20
gansu_rdc,hold_slack_ns,0.093636
gansu_rdc,max_delays_ns,120.465
gansu_rdc,period_ns,11.947
gansu_rdc,power_mw,72.9062
gansu_rdc,setup_slack_ns,1.63763
gansu_rdc,synth_cells,24669
gansu_rdc,timed_endpoints,22815
gansu_rdc,wire_length_um,1.61224e+06
