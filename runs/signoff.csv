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
lpm_pipe_final,bench_lookups_lost_per_row,4.008
lpm_pipe_final,bench_lookups_per_cycle,4
lpm_pipe_final,bench_max_latency_cycles,10
lpm_pipe_final,cell_area_um2,2902.62
lpm_pipe_final,core_area_um2,13361.3
lpm_pipe_final,die_area_um2,13633.2
lpm_pipe_final,excepted_endpoints,0
lpm_pipe_final,exceptions,4
lpm_pipe_final,hold_slack_ns,0.004814
lpm_pipe_final,period_ns,1
lpm_pipe_final,power_mw,40.8828
lpm_pipe_final,setup_slack_ns,0.036747
lpm_pipe_final,synth_cells,12379
lpm_pipe_final,timed_endpoints,32970
lpm_pipe_final,wire_length_um,205931
lpm_top,bench_lookups_lost_per_row,4.002
lpm_top,bench_lookups_per_cycle,4
lpm_top,bench_max_latency_cycles,8
lpm_top,cell_area_um2,3375.77
lpm_top,core_area_um2,76116.5
lpm_top,die_area_um2,76745.4
lpm_top,excepted_endpoints,2351
lpm_top,exceptions,5
lpm_top,hold_slack_ns,0.007825
lpm_top,period_ns,1
lpm_top,power_mw,176.39
lpm_top,setup_slack_ns,0.072096
lpm_top,synth_cells,17680
lpm_top,timed_endpoints,34050
lpm_top,wire_length_um,267322
lpm_top_final,bench_lookups_lost_per_row,4.008
lpm_top_final,bench_lookups_per_cycle,4
lpm_top_final,bench_max_latency_cycles,10
lpm_top_final,cell_area_um2,3393.16
lpm_top_final,core_area_um2,76116.5
lpm_top_final,die_area_um2,76745.4
lpm_top_final,excepted_endpoints,2357
lpm_top_final,exceptions,5
lpm_top_final,hold_slack_ns,0.007214
lpm_top_final,period_ns,1
lpm_top_final,power_mw,179.26
lpm_top_final,setup_slack_ns,0.068906
lpm_top_final,synth_cells,17859
lpm_top_final,timed_endpoints,34278
lpm_top_final,wire_length_um,270185
