name,figure,value
lpm_pipe,bench_lookups_lost_per_row,4.004
lpm_pipe,bench_lookups_per_cycle,4
lpm_pipe,bench_max_latency_cycles,8
lpm_pipe,cell_area_um2,2597.62
lpm_pipe,core_area_um2,13361.3
lpm_pipe,die_area_um2,13633.2
lpm_pipe,excepted_endpoints,0
lpm_pipe,exceptions,4
lpm_pipe,hold_slack_ns,0.010214
lpm_pipe,period_ns,1
lpm_pipe,power_mw,40.2649
lpm_pipe,setup_slack_ns,0.051597
lpm_pipe,synth_cells,10987
lpm_pipe,timed_endpoints,29247
lpm_pipe,wire_length_um,197202
lpm_top,bench_lookups_lost_per_row,4.004
lpm_top,bench_lookups_per_cycle,4
lpm_top,bench_max_latency_cycles,8
lpm_top,cell_area_um2,3352.01
lpm_top,core_area_um2,76116.5
lpm_top,die_area_um2,76745.4
lpm_top,excepted_endpoints,2351
lpm_top,exceptions,5
lpm_top,hold_slack_ns,0.004206
lpm_top,period_ns,1
lpm_top,power_mw,176.673
lpm_top,setup_slack_ns,0.099974
lpm_top,synth_cells,17627
lpm_top,timed_endpoints,34038
lpm_top,wire_length_um,267290
