name,figure,value
dubhe_sar,bench_cell_gap_max_line_cycles,53
dubhe_sar,bench_state_writeback_max_core_cycles,5
dubhe_sar,bench_workload_cells_min_stream,125
dubhe_sar,cell_area_um2,942760
dubhe_sar,core_area_um2,7.71021e+06
dubhe_sar,die_area_um2,7.75034e+06
dubhe_sar,excepted_endpoints,7256
dubhe_sar,exceptions,10
dubhe_sar,hold_slack_ns,0.115497
dubhe_sar,max_delays_ns,12.5
dubhe_sar,period_ns,12.5
dubhe_sar,power_mw,122.891
dubhe_sar,setup_slack_ns,1.20405
dubhe_sar,synth_cells,48888
dubhe_sar,timed_endpoints,103079
dubhe_sar,wire_length_um,4.96288e+06
dubhe_sar_irqmod,bench_cell_gap_max_line_cycles,53
dubhe_sar_irqmod,bench_state_writeback_max_core_cycles,5
dubhe_sar_irqmod,bench_workload_cells_min_stream,199
dubhe_sar_irqmod,cell_area_um2,890833
dubhe_sar_irqmod,core_area_um2,7.6902e+06
dubhe_sar_irqmod,die_area_um2,7.75034e+06
dubhe_sar_irqmod,excepted_endpoints,6968
dubhe_sar_irqmod,exceptions,10
dubhe_sar_irqmod,hold_slack_ns,0.087051
dubhe_sar_irqmod,max_delays_ns,12.5
dubhe_sar_irqmod,period_ns,12.5
dubhe_sar_irqmod,power_mw,119.36
dubhe_sar_irqmod,setup_slack_ns,0.664149
dubhe_sar_irqmod,synth_cells,47341
dubhe_sar_irqmod,timed_endpoints,96937
dubhe_sar_irqmod,wire_length_um,4.73373e+06
dubhe_sar_rev12,bench_cell_gap_max_line_cycles,53
dubhe_sar_rev12,bench_state_writeback_max_core_cycles,5
dubhe_sar_rev12,bench_workload_cells_min_stream,125
dubhe_sar_rev12,cell_area_um2,890833
dubhe_sar_rev12,core_area_um2,7.6902e+06
dubhe_sar_rev12,die_area_um2,7.75034e+06
dubhe_sar_rev12,excepted_endpoints,6968
dubhe_sar_rev12,exceptions,10
dubhe_sar_rev12,hold_slack_ns,0.087067
dubhe_sar_rev12,max_delays_ns,12.5
dubhe_sar_rev12,period_ns,12.5
dubhe_sar_rev12,power_mw,119.151
dubhe_sar_rev12,setup_slack_ns,0.178836
dubhe_sar_rev12,synth_cells,47260
dubhe_sar_rev12,timed_endpoints,96937
dubhe_sar_rev12,wire_length_um,4.75298e+06
