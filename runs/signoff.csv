name,figure,value
lpm_pipe,bench_lookups_lost_per_row,4.002
lpm_pipe,bench_lookups_per_cycle,4
lpm_pipe,bench_max_latency_cycles,8
lpm_pipe,cell_area_um2,2628.69
lpm_pipe,core_area_um2,13361.3
lpm_pipe,die_area_um2,13633.2
lpm_pipe,excepted_endpoints,0
lpm_pipe,exceptions,4
lpm_pipe,hold_slack_ns,0.01069
lpm_pipe,period_ns,1
lpm_pipe,power_mw,40.3233
lpm_pipe,setup_slack_ns,0.059778
lpm_pipe,synth_cells,10987
lpm_pipe,timed_endpoints,33610
lpm_pipe,wire_length_um,197418
lpm_pipe_eco1,bench_lookups_lost_per_row,4.008
lpm_pipe_eco1,bench_lookups_per_cycle,4
lpm_pipe_eco1,bench_max_latency_cycles,10
lpm_pipe_eco1,cell_area_um2,2969.87
lpm_pipe_eco1,core_area_um2,13361.3
lpm_pipe_eco1,die_area_um2,13633.2
lpm_pipe_eco1,excepted_endpoints,0
lpm_pipe_eco1,exceptions,4
lpm_pipe_eco1,hold_slack_ns,0.010231
lpm_pipe_eco1,period_ns,1
lpm_pipe_eco1,power_mw,41.1092
lpm_pipe_eco1,setup_slack_ns,0.069915
lpm_pipe_eco1,synth_cells,12366
lpm_pipe_eco1,timed_endpoints,37963
lpm_pipe_eco1,wire_length_um,207118
lpm_pipe_fast,bench_lookups_lost_per_row,4.008
lpm_pipe_fast,bench_lookups_per_cycle,4
lpm_pipe_fast,bench_max_latency_cycles,10
lpm_pipe_fast,cell_area_um2,2976.33
lpm_pipe_fast,core_area_um2,13361.3
lpm_pipe_fast,die_area_um2,13633.2
lpm_pipe_fast,excepted_endpoints,0
lpm_pipe_fast,exceptions,4
lpm_pipe_fast,hold_slack_ns,0.007368
lpm_pipe_fast,period_ns,0.909
lpm_pipe_fast,power_mw,44.9469
lpm_pipe_fast,setup_slack_ns,0.010778
lpm_pipe_fast,synth_cells,12336
lpm_pipe_fast,timed_endpoints,37963
lpm_pipe_fast,wire_length_um,207635
lpm_pipe_final,bench_lookups_lost_per_row,4.008
lpm_pipe_final,bench_lookups_per_cycle,4
lpm_pipe_final,bench_max_latency_cycles,10
lpm_pipe_final,cell_area_um2,2969.87
lpm_pipe_final,core_area_um2,13361.3
lpm_pipe_final,die_area_um2,13633.2
lpm_pipe_final,excepted_endpoints,0
lpm_pipe_final,exceptions,4
lpm_pipe_final,hold_slack_ns,0.010231
lpm_pipe_final,period_ns,1
lpm_pipe_final,power_mw,41.1033
lpm_pipe_final,setup_slack_ns,0.069915
lpm_pipe_final,synth_cells,12379
lpm_pipe_final,timed_endpoints,37963
lpm_pipe_final,wire_length_um,207093
lpm_pipe_lp,bench_lookups_lost_per_row,4.008
lpm_pipe_lp,bench_lookups_per_cycle,4
lpm_pipe_lp,bench_max_latency_cycles,10
lpm_pipe_lp,cell_area_um2,3004.4
lpm_pipe_lp,core_area_um2,13361.3
lpm_pipe_lp,die_area_um2,13633.2
lpm_pipe_lp,excepted_endpoints,0
lpm_pipe_lp,exceptions,4
lpm_pipe_lp,hold_slack_ns,0.010403
lpm_pipe_lp,period_ns,1
lpm_pipe_lp,power_mw,25.6663
lpm_pipe_lp,setup_slack_ns,0.016392
lpm_pipe_lp,synth_cells,12407
lpm_pipe_lp,timed_endpoints,37995
lpm_pipe_lp,wire_length_um,208631
lpm_top,bench_lookups_lost_per_row,4.002
lpm_top,bench_lookups_per_cycle,4
lpm_top,bench_max_latency_cycles,8
lpm_top,cell_area_um2,3406.12
lpm_top,core_area_um2,76116.5
lpm_top,die_area_um2,76745.4
lpm_top,excepted_endpoints,2353
lpm_top,exceptions,6
lpm_top,hold_slack_ns,0.007474
lpm_top,period_ns,1
lpm_top,power_mw,176.885
lpm_top,setup_slack_ns,0.103232
lpm_top,synth_cells,17555
lpm_top,timed_endpoints,38878
lpm_top,wire_length_um,269468
lpm_top_2x2,bench_lookups_lost_per_row,4.008
lpm_top_2x2,bench_lookups_per_cycle,4
lpm_top_2x2,bench_max_latency_cycles,10
lpm_top_2x2,cell_area_um2,3536.03
lpm_top_2x2,core_area_um2,76082.1
lpm_top_2x2,die_area_um2,76708.3
lpm_top_2x2,excepted_endpoints,2359
lpm_top_2x2,exceptions,6
lpm_top_2x2,hold_slack_ns,0.009758
lpm_top_2x2,period_ns,1
lpm_top_2x2,power_mw,180.236
lpm_top_2x2,setup_slack_ns,0.126654
lpm_top_2x2,synth_cells,17712
lpm_top_2x2,timed_endpoints,39112
lpm_top_2x2,wire_length_um,277215
lpm_top_eco1,bench_lookups_lost_per_row,4.008
lpm_top_eco1,bench_lookups_per_cycle,4
lpm_top_eco1,bench_max_latency_cycles,10
lpm_top_eco1,cell_area_um2,3442.29
lpm_top_eco1,core_area_um2,76116.5
lpm_top_eco1,die_area_um2,76745.4
lpm_top_eco1,excepted_endpoints,2359
lpm_top_eco1,exceptions,6
lpm_top_eco1,hold_slack_ns,0.012022
lpm_top_eco1,period_ns,1
lpm_top_eco1,power_mw,180.262
lpm_top_eco1,setup_slack_ns,0.099721
lpm_top_eco1,synth_cells,17712
lpm_top_eco1,timed_endpoints,39112
lpm_top_eco1,wire_length_um,269009
lpm_top_fast,bench_lookups_lost_per_row,4.008
lpm_top_fast,bench_lookups_per_cycle,4
lpm_top_fast,bench_max_latency_cycles,10
lpm_top_fast,cell_area_um2,3421.75
lpm_top_fast,core_area_um2,76116.5
lpm_top_fast,die_area_um2,76745.4
lpm_top_fast,excepted_endpoints,2359
lpm_top_fast,exceptions,6
lpm_top_fast,hold_slack_ns,0.009194
lpm_top_fast,period_ns,0.909
lpm_top_fast,power_mw,196.957
lpm_top_fast,setup_slack_ns,0.077199
lpm_top_fast,synth_cells,17809
lpm_top_fast,timed_endpoints,39112
lpm_top_fast,wire_length_um,271920
lpm_top_final,bench_lookups_lost_per_row,4.008
lpm_top_final,bench_lookups_per_cycle,4
lpm_top_final,bench_max_latency_cycles,10
lpm_top_final,cell_area_um2,3442.29
lpm_top_final,core_area_um2,76116.5
lpm_top_final,die_area_um2,76745.4
lpm_top_final,excepted_endpoints,2359
lpm_top_final,exceptions,6
lpm_top_final,hold_slack_ns,0.012022
lpm_top_final,period_ns,1
lpm_top_final,power_mw,180.238
lpm_top_final,setup_slack_ns,0.099721
lpm_top_final,synth_cells,17712
lpm_top_final,timed_endpoints,39112
lpm_top_final,wire_length_um,269009
lpm_top_lp,bench_lookups_lost_per_row,4.008
lpm_top_lp,bench_lookups_per_cycle,4
lpm_top_lp,bench_max_latency_cycles,10
lpm_top_lp,cell_area_um2,3454.6
lpm_top_lp,core_area_um2,76116.5
lpm_top_lp,die_area_um2,76745.4
lpm_top_lp,excepted_endpoints,2359
lpm_top_lp,exceptions,6
lpm_top_lp,hold_slack_ns,0.009404
lpm_top_lp,period_ns,1
lpm_top_lp,power_mw,118.392
lpm_top_lp,setup_slack_ns,0.070647
lpm_top_lp,synth_cells,17712
lpm_top_lp,timed_endpoints,39112
lpm_top_lp,wire_length_um,268518
