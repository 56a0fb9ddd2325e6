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
