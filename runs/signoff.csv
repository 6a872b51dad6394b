name,figure,value
gansu_rdc,bench_cycles_per_block,1500
gansu_rdc,cell_area_um2,298459
gansu_rdc,core_area_um2,5.43857e+06
gansu_rdc,die_area_um2,5.54058e+06
gansu_rdc,excepted_endpoints,9364
gansu_rdc,exceptions,20
gansu_rdc,hold_slack_ns,0.100137
gansu_rdc,max_delays_ns,120.465
gansu_rdc,period_ns,11.947
gansu_rdc,power_mw,73.073
gansu_rdc,setup_slack_ns,1.87582
gansu_rdc,synth_cells,25666
gansu_rdc,timed_endpoints,23551
gansu_rdc,wire_length_um,1.69421e+06
gansu_rdc_eco1,bench_cycles_per_block,1500
gansu_rdc_eco1,cell_area_um2,300463
gansu_rdc_eco1,core_area_um2,5.43857e+06
gansu_rdc_eco1,die_area_um2,5.54058e+06
gansu_rdc_eco1,excepted_endpoints,9492
gansu_rdc_eco1,exceptions,20
gansu_rdc_eco1,hold_slack_ns,0.102767
gansu_rdc_eco1,max_delays_ns,120.465
gansu_rdc_eco1,period_ns,11.947
gansu_rdc_eco1,power_mw,73.2163
gansu_rdc_eco1,setup_slack_ns,1.47294
gansu_rdc_eco1,synth_cells,25710
gansu_rdc_eco1,timed_endpoints,23743
gansu_rdc_eco1,wire_length_um,1.72693e+06
gansu_rdc_eco2,bench_cycles_per_block,1500
gansu_rdc_eco2,cell_area_um2,302185
gansu_rdc_eco2,core_area_um2,5.43857e+06
gansu_rdc_eco2,die_area_um2,5.54058e+06
gansu_rdc_eco2,excepted_endpoints,9244
gansu_rdc_eco2,exceptions,20
gansu_rdc_eco2,hold_slack_ns,0.164292
gansu_rdc_eco2,max_delays_ns,120.465
gansu_rdc_eco2,period_ns,11.947
gansu_rdc_eco2,power_mw,58.3884
gansu_rdc_eco2,setup_slack_ns,1.57718
gansu_rdc_eco2,synth_cells,25898
gansu_rdc_eco2,timed_endpoints,23071
gansu_rdc_eco2,wire_length_um,1.7067e+06
gansu_rdc_eco3,bench_cycles_per_block,1500
gansu_rdc_eco3,cell_area_um2,304423
gansu_rdc_eco3,core_area_um2,5.43857e+06
gansu_rdc_eco3,die_area_um2,5.54058e+06
gansu_rdc_eco3,excepted_endpoints,9334
gansu_rdc_eco3,exceptions,20
gansu_rdc_eco3,hold_slack_ns,0.132674
gansu_rdc_eco3,max_delays_ns,120.465
gansu_rdc_eco3,period_ns,11.947
gansu_rdc_eco3,power_mw,58.8189
gansu_rdc_eco3,setup_slack_ns,1.31101
gansu_rdc_eco3,synth_cells,26031
gansu_rdc_eco3,timed_endpoints,23329
gansu_rdc_eco3,wire_length_um,1.74001e+06
gansu_rdc_fast,bench_cycles_per_block,1500
gansu_rdc_fast,cell_area_um2,307975
gansu_rdc_fast,core_area_um2,5.43857e+06
gansu_rdc_fast,die_area_um2,5.54058e+06
gansu_rdc_fast,excepted_endpoints,9492
gansu_rdc_fast,exceptions,20
gansu_rdc_fast,hold_slack_ns,0.167301
gansu_rdc_fast,max_delays_ns,118.076
gansu_rdc_fast,period_ns,9.558
gansu_rdc_fast,power_mw,80.5761
gansu_rdc_fast,setup_slack_ns,0.87507
gansu_rdc_fast,synth_cells,26944
gansu_rdc_fast,timed_endpoints,23743
gansu_rdc_fast,wire_length_um,1.73014e+06
gansu_rdc_lp,bench_cycles_per_block,1500
gansu_rdc_lp,cell_area_um2,308870
gansu_rdc_lp,core_area_um2,5.43857e+06
gansu_rdc_lp,die_area_um2,5.54058e+06
gansu_rdc_lp,excepted_endpoints,9586
gansu_rdc_lp,exceptions,20
gansu_rdc_lp,hold_slack_ns,0.163936
gansu_rdc_lp,max_delays_ns,120.465
gansu_rdc_lp,period_ns,11.947
gansu_rdc_lp,power_mw,59.2007
gansu_rdc_lp,setup_slack_ns,1.4235
gansu_rdc_lp,synth_cells,25978
gansu_rdc_lp,timed_endpoints,24023
gansu_rdc_lp,wire_length_um,1.75247e+06
