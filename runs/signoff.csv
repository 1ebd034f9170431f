name,figure,value
cluster,bench_reduce_cycles,7
cluster,bench_step_cycles,14
cluster,bench_tile_issue_pct,86
cluster,cell_area_um2,3239.87
cluster,core_area_um2,47939.4
cluster,die_area_um2,48546
cluster,excepted_endpoints,12134
cluster,exceptions,14
cluster,hold_slack_ns,0.011312
cluster,max_delays_ns,11.111
cluster,period_ns,1.111
cluster,power_mw,115.106
cluster,setup_slack_ns,0.036265
cluster,synth_cells,11176
cluster,timed_endpoints,24420
cluster,wire_length_um,227862
cluster_1g,bench_reduce_cycles,7
cluster_1g,bench_step_cycles,14
cluster_1g,bench_tile_issue_pct,86
cluster_1g,cell_area_um2,3215.9
cluster_1g,core_area_um2,47939.4
cluster_1g,die_area_um2,48546
cluster_1g,excepted_endpoints,12134
cluster_1g,exceptions,14
cluster_1g,hold_slack_ns,0.011755
cluster_1g,max_delays_ns,11
cluster_1g,period_ns,1
cluster_1g,power_mw,125.138
cluster_1g,setup_slack_ns,0.01444
cluster_1g,synth_cells,11176
cluster_1g,timed_endpoints,24420
cluster_1g,wire_length_um,228170
cluster_b0,bench_reduce_cycles,7
cluster_b0,bench_step_cycles,14
cluster_b0,bench_tile_issue_pct,86
cluster_b0,cell_area_um2,3218.1
cluster_b0,core_area_um2,47939.4
cluster_b0,die_area_um2,48546
cluster_b0,excepted_endpoints,12134
cluster_b0,exceptions,14
cluster_b0,hold_slack_ns,0.015445
cluster_b0,max_delays_ns,11.111
cluster_b0,period_ns,1.111
cluster_b0,power_mw,116.341
cluster_b0,setup_slack_ns,0.037117
cluster_b0,synth_cells,11176
cluster_b0,timed_endpoints,24420
cluster_b0,wire_length_um,227637
cluster_b1,bench_reduce_cycles,7
cluster_b1,bench_step_cycles,14
cluster_b1,bench_tile_issue_pct,86
cluster_b1,cell_area_um2,2939.33
cluster_b1,core_area_um2,47939.4
cluster_b1,die_area_um2,48546
cluster_b1,excepted_endpoints,12134
cluster_b1,exceptions,14
cluster_b1,hold_slack_ns,0.012419
cluster_b1,max_delays_ns,11.111
cluster_b1,period_ns,1.111
cluster_b1,power_mw,78.1191
cluster_b1,setup_slack_ns,0.033648
cluster_b1,synth_cells,11176
cluster_b1,timed_endpoints,24420
cluster_b1,wire_length_um,245148
cluster_lp,bench_reduce_cycles,7
cluster_lp,bench_step_cycles,14
cluster_lp,bench_tile_issue_pct,86
cluster_lp,cell_area_um2,3218.1
cluster_lp,core_area_um2,47939.4
cluster_lp,die_area_um2,48546
cluster_lp,excepted_endpoints,12134
cluster_lp,exceptions,14
cluster_lp,hold_slack_ns,0.015445
cluster_lp,max_delays_ns,11.111
cluster_lp,period_ns,1.111
cluster_lp,power_mw,78.7077
cluster_lp,setup_slack_ns,0.037117
cluster_lp,synth_cells,11176
cluster_lp,timed_endpoints,24420
cluster_lp,wire_length_um,227637
cluster_lp2,bench_reduce_cycles,7
cluster_lp2,bench_step_cycles,14
cluster_lp2,bench_tile_issue_pct,86
cluster_lp2,cell_area_um2,2901.89
cluster_lp2,core_area_um2,47939.4
cluster_lp2,die_area_um2,48546
cluster_lp2,excepted_endpoints,12134
cluster_lp2,exceptions,14
cluster_lp2,hold_slack_ns,0.012419
cluster_lp2,max_delays_ns,11.111
cluster_lp2,period_ns,1.111
cluster_lp2,power_mw,78.1161
cluster_lp2,setup_slack_ns,0.033649
cluster_lp2,synth_cells,11176
cluster_lp2,timed_endpoints,24420
cluster_lp2,wire_length_um,244993
cluster_sp,bench_reduce_cycles,7
cluster_sp,bench_step_cycles,14
cluster_sp,bench_tile_issue_pct,86
cluster_sp,cell_area_um2,2939.33
cluster_sp,core_area_um2,47939.4
cluster_sp,die_area_um2,48546
cluster_sp,excepted_endpoints,12134
cluster_sp,exceptions,14
cluster_sp,hold_slack_ns,0.012419
cluster_sp,max_delays_ns,11.111
cluster_sp,period_ns,1.111
cluster_sp,power_mw,78.1189
cluster_sp,setup_slack_ns,0.033648
cluster_sp,synth_cells,11176
cluster_sp,timed_endpoints,24420
cluster_sp,wire_length_um,245148
pe_tile,bench_reduce_cycles,7
pe_tile,bench_step_cycles,14
pe_tile,bench_tile_issue_pct,86
pe_tile,cell_area_um2,2538.8
pe_tile,core_area_um2,7175.63
pe_tile,die_area_um2,7175.63
pe_tile,excepted_endpoints,9920
pe_tile,exceptions,10
pe_tile,hold_slack_ns,0.018288
pe_tile,max_delays_ns,11.111
pe_tile,period_ns,1.111
pe_tile,power_mw,27.6037
pe_tile,setup_slack_ns,0.040976
pe_tile,synth_cells,13327
pe_tile,timed_endpoints,16478
pe_tile,wire_length_um,144990
pe_tile_1g,bench_reduce_cycles,7
pe_tile_1g,bench_step_cycles,14
pe_tile_1g,bench_tile_issue_pct,86
pe_tile_1g,cell_area_um2,2626.72
pe_tile_1g,core_area_um2,7175.63
pe_tile_1g,die_area_um2,7175.63
pe_tile_1g,excepted_endpoints,10271
pe_tile_1g,exceptions,10
pe_tile_1g,hold_slack_ns,0.010419
pe_tile_1g,max_delays_ns,11
pe_tile_1g,period_ns,1
pe_tile_1g,power_mw,29.9498
pe_tile_1g,setup_slack_ns,0.012106
pe_tile_1g,synth_cells,13737
pe_tile_1g,timed_endpoints,17063
pe_tile_1g,wire_length_um,143497
pe_tile_b0,bench_reduce_cycles,7
pe_tile_b0,bench_step_cycles,14
pe_tile_b0,bench_tile_issue_pct,86
pe_tile_b0,cell_area_um2,2626.21
pe_tile_b0,core_area_um2,7175.63
pe_tile_b0,die_area_um2,7175.63
pe_tile_b0,excepted_endpoints,10271
pe_tile_b0,exceptions,10
pe_tile_b0,hold_slack_ns,0.010419
pe_tile_b0,max_delays_ns,11.111
pe_tile_b0,period_ns,1.111
pe_tile_b0,power_mw,27.92
pe_tile_b0,setup_slack_ns,0.070638
pe_tile_b0,synth_cells,13737
pe_tile_b0,timed_endpoints,17063
pe_tile_b0,wire_length_um,143438
pe_tile_lp,bench_reduce_cycles,7
pe_tile_lp,bench_step_cycles,14
pe_tile_lp,bench_tile_issue_pct,86
pe_tile_lp,cell_area_um2,2645.88
pe_tile_lp,core_area_um2,7175.63
pe_tile_lp,die_area_um2,7175.63
pe_tile_lp,excepted_endpoints,10289
pe_tile_lp,exceptions,10
pe_tile_lp,hold_slack_ns,0.013995
pe_tile_lp,max_delays_ns,11.111
pe_tile_lp,period_ns,1.111
pe_tile_lp,power_mw,18.5115
pe_tile_lp,setup_slack_ns,0.063154
pe_tile_lp,synth_cells,13799
pe_tile_lp,timed_endpoints,17081
pe_tile_lp,wire_length_um,143926
pe_tile_sp,bench_reduce_cycles,7
pe_tile_sp,bench_step_cycles,14
pe_tile_sp,bench_tile_issue_pct,86
pe_tile_sp,cell_area_um2,2680.2
pe_tile_sp,core_area_um2,7175.63
pe_tile_sp,die_area_um2,7175.63
pe_tile_sp,excepted_endpoints,10289
pe_tile_sp,exceptions,10
pe_tile_sp,hold_slack_ns,0.013993
pe_tile_sp,max_delays_ns,11.111
pe_tile_sp,period_ns,1.111
pe_tile_sp,power_mw,18.5121
pe_tile_sp,setup_slack_ns,0.062488
pe_tile_sp,synth_cells,13799
pe_tile_sp,timed_endpoints,17081
pe_tile_sp,wire_length_um,144217
reduction,bench_reduce_cycles,7
reduction,bench_step_cycles,14
reduction,bench_tile_issue_pct,86
reduction,cell_area_um2,1344.25
reduction,core_area_um2,2131.01
reduction,die_area_um2,2131.01
reduction,excepted_endpoints,5246
reduction,exceptions,10
reduction,hold_slack_ns,0.016109
reduction,max_delays_ns,11.111
reduction,period_ns,1.111
reduction,power_mw,1.02928
reduction,setup_slack_ns,0.022201
reduction,synth_cells,7876
reduction,timed_endpoints,8208
reduction,wire_length_um,34002.9
reduction_1g,bench_reduce_cycles,7
reduction_1g,bench_step_cycles,14
reduction_1g,bench_tile_issue_pct,86
reduction_1g,cell_area_um2,1347.18
reduction_1g,core_area_um2,2131.01
reduction_1g,die_area_um2,2131.01
reduction_1g,excepted_endpoints,5246
reduction_1g,exceptions,10
reduction_1g,hold_slack_ns,0.015391
reduction_1g,max_delays_ns,11
reduction_1g,period_ns,1
reduction_1g,power_mw,1.18039
reduction_1g,setup_slack_ns,0.009825
reduction_1g,synth_cells,7876
reduction_1g,timed_endpoints,8208
reduction_1g,wire_length_um,34104.8
reduction_b1,bench_reduce_cycles,7
reduction_b1,bench_step_cycles,14
reduction_b1,bench_tile_issue_pct,86
reduction_b1,cell_area_um2,1361.41
reduction_b1,core_area_um2,2131.01
reduction_b1,die_area_um2,2131.01
reduction_b1,excepted_endpoints,5246
reduction_b1,exceptions,10
reduction_b1,hold_slack_ns,0.016113
reduction_b1,max_delays_ns,11.111
reduction_b1,period_ns,1.111
reduction_b1,power_mw,1.02963
reduction_b1,setup_slack_ns,0.022203
reduction_b1,synth_cells,7844
reduction_b1,timed_endpoints,8208
reduction_b1,wire_length_um,34416.2
reduction_sp,bench_reduce_cycles,7
reduction_sp,bench_step_cycles,14
reduction_sp,bench_tile_issue_pct,86
reduction_sp,cell_area_um2,1361.41
reduction_sp,core_area_um2,2131.01
reduction_sp,die_area_um2,2131.01
reduction_sp,excepted_endpoints,5246
reduction_sp,exceptions,10
reduction_sp,hold_slack_ns,0.016112
reduction_sp,max_delays_ns,11.111
reduction_sp,period_ns,1.111
reduction_sp,power_mw,1.02948
reduction_sp,setup_slack_ns,0.022204
reduction_sp,synth_cells,7876
reduction_sp,timed_endpoints,8208
reduction_sp,wire_length_um,34131.7
