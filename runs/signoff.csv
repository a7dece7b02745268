name,figure,value
dubhe_sar,bench_cell_gap_max_line_cycles,53
dubhe_sar,bench_state_writeback_max_core_cycles,5
dubhe_sar,bench_workload_cells_min_stream,199
dubhe_sar,cell_area_um2,852807
dubhe_sar,core_area_um2,7.69662e+06
dubhe_sar,die_area_um2,7.75388e+06
dubhe_sar,excepted_endpoints,6842
dubhe_sar,exceptions,10
dubhe_sar,hold_slack_ns,0.077113
dubhe_sar,max_delays_ns,12.5
dubhe_sar,period_ns,12.5
dubhe_sar,power_mw,108.052
dubhe_sar,setup_slack_ns,0.639039
dubhe_sar,synth_cells,46885
dubhe_sar,timed_endpoints,90915
dubhe_sar,wire_length_um,4.5271e+06
