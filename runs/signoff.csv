name,figure,value
ucf,bench_groups_per_cycle,1
ucf,bench_lines_per_cycle,1
ucf,cell_area_um2,8260.28
ucf,core_area_um2,52836.2
ucf,die_area_um2,54966
ucf,excepted_endpoints,244
ucf,exceptions,12
ucf,hold_slack_ns,-0.009956
ucf,max_delays_ns,1
ucf,period_ns,1.111
ucf,power_mw,133.784
ucf,setup_slack_ns,0.005281
ucf,synth_cells,50358
ucf,timed_endpoints,43809
ucf,wire_length_um,530452
