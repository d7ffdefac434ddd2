name,figure,value
ucf,bench_groups_per_cycle,1
ucf,bench_lines_per_cycle,1
ucf,cell_area_um2,8251.23
ucf,core_area_um2,53364.1
ucf,die_area_um2,55504.5
ucf,die_aspect,2
ucf,excepted_endpoints,244
ucf,exceptions,12
ucf,hold_slack_ns,0.003392
ucf,max_delays_ns,1
ucf,period_ns,1.111
ucf,power_mw,135.154
ucf,setup_slack_ns,0.056629
ucf,synth_cells,51900
ucf,timed_endpoints,43983
ucf,wire_length_um,526859
