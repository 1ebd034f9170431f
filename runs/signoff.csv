name,figure,value
cluster,bench_reduce_cycles,7
cluster,bench_step_cycles,14
cluster,bench_tile_issue_pct,86
cluster,cell_area_um2,3153.13
cluster,core_area_um2,47939.4
cluster,die_area_um2,48546
cluster,excepted_endpoints,148
cluster,exceptions,14
cluster,hold_slack_ns,0.008274
cluster,max_delays_ns,1.111
cluster,period_ns,1.111
cluster,power_mw,115.141
cluster,setup_slack_ns,0.028727
cluster,synth_cells,11176
cluster,timed_endpoints,20428
cluster,wire_length_um,229333
cluster_1g,bench_reduce_cycles,7
cluster_1g,bench_step_cycles,14
cluster_1g,bench_tile_issue_pct,86
cluster_1g,cell_area_um2,3240.75
cluster_1g,core_area_um2,47939.4
cluster_1g,die_area_um2,48546
cluster_1g,excepted_endpoints,148
cluster_1g,exceptions,14
cluster_1g,hold_slack_ns,0.008992
cluster_1g,max_delays_ns,1
cluster_1g,period_ns,1
cluster_1g,power_mw,124.778
cluster_1g,setup_slack_ns,0.011785
cluster_1g,synth_cells,11176
cluster_1g,timed_endpoints,20428
cluster_1g,wire_length_um,234666
cluster_b0,bench_reduce_cycles,7
cluster_b0,bench_step_cycles,14
cluster_b0,bench_tile_issue_pct,86
cluster_b0,cell_area_um2,3154.56
cluster_b0,core_area_um2,47939.4
cluster_b0,die_area_um2,48546
cluster_b0,excepted_endpoints,148
cluster_b0,exceptions,14
cluster_b0,hold_slack_ns,0.008274
cluster_b0,max_delays_ns,1.111
cluster_b0,period_ns,1.111
cluster_b0,power_mw,116.205
cluster_b0,setup_slack_ns,0.028788
cluster_b0,synth_cells,11176
cluster_b0,timed_endpoints,20428
cluster_b0,wire_length_um,229365
cluster_b1,bench_reduce_cycles,7
cluster_b1,bench_step_cycles,14
cluster_b1,bench_tile_issue_pct,86
cluster_b1,cell_area_um2,2811.68
cluster_b1,core_area_um2,47939.4
cluster_b1,die_area_um2,48546
cluster_b1,excepted_endpoints,148
cluster_b1,exceptions,14
cluster_b1,hold_slack_ns,0.010669
cluster_b1,max_delays_ns,1.111
cluster_b1,period_ns,1.111
cluster_b1,power_mw,77.802
cluster_b1,setup_slack_ns,0.037965
cluster_b1,synth_cells,11176
cluster_b1,timed_endpoints,20428
cluster_b1,wire_length_um,242489
cluster_lp,bench_reduce_cycles,7
cluster_lp,bench_step_cycles,14
cluster_lp,bench_tile_issue_pct,86
cluster_lp,cell_area_um2,3153.26
cluster_lp,core_area_um2,47939.4
cluster_lp,die_area_um2,48546
cluster_lp,excepted_endpoints,148
cluster_lp,exceptions,14
cluster_lp,hold_slack_ns,0.008274
cluster_lp,max_delays_ns,1.111
cluster_lp,period_ns,1.111
cluster_lp,power_mw,78.5844
cluster_lp,setup_slack_ns,0.029639
cluster_lp,synth_cells,11176
cluster_lp,timed_endpoints,20428
cluster_lp,wire_length_um,229335
cluster_lp2,bench_reduce_cycles,7
cluster_lp2,bench_step_cycles,14
cluster_lp2,bench_tile_issue_pct,86
cluster_lp2,cell_area_um2,2774.24
cluster_lp2,core_area_um2,47939.4
cluster_lp2,die_area_um2,48546
cluster_lp2,excepted_endpoints,148
cluster_lp2,exceptions,14
cluster_lp2,hold_slack_ns,0.010669
cluster_lp2,max_delays_ns,1.111
cluster_lp2,period_ns,1.111
cluster_lp2,power_mw,77.799
cluster_lp2,setup_slack_ns,0.037966
cluster_lp2,synth_cells,11176
cluster_lp2,timed_endpoints,20428
cluster_lp2,wire_length_um,242327
cluster_sp,bench_reduce_cycles,7
cluster_sp,bench_step_cycles,14
cluster_sp,bench_tile_issue_pct,86
cluster_sp,cell_area_um2,2811.68
cluster_sp,core_area_um2,47939.4
cluster_sp,die_area_um2,48546
cluster_sp,excepted_endpoints,148
cluster_sp,exceptions,14
cluster_sp,hold_slack_ns,0.010669
cluster_sp,max_delays_ns,1.111
cluster_sp,period_ns,1.111
cluster_sp,power_mw,77.8019
cluster_sp,setup_slack_ns,0.037965
cluster_sp,synth_cells,11176
cluster_sp,timed_endpoints,20428
cluster_sp,wire_length_um,242489
pe_tile,bench_reduce_cycles,7
pe_tile,bench_step_cycles,14
pe_tile,bench_tile_issue_pct,86
pe_tile,cell_area_um2,2538.25
pe_tile,core_area_um2,7175.63
pe_tile,die_area_um2,7175.63
pe_tile,excepted_endpoints,920
pe_tile,exceptions,10
pe_tile,hold_slack_ns,0.018451
pe_tile,max_delays_ns,1.111
pe_tile,period_ns,1.111
pe_tile,power_mw,27.6061
pe_tile,setup_slack_ns,0.040102
pe_tile,synth_cells,13327
pe_tile,timed_endpoints,13478
pe_tile,wire_length_um,145011
pe_tile_1g,bench_reduce_cycles,7
pe_tile_1g,bench_step_cycles,14
pe_tile_1g,bench_tile_issue_pct,86
pe_tile_1g,cell_area_um2,2626.22
pe_tile_1g,core_area_um2,7175.63
pe_tile_1g,die_area_um2,7175.63
pe_tile_1g,excepted_endpoints,920
pe_tile_1g,exceptions,10
pe_tile_1g,hold_slack_ns,0.010228
pe_tile_1g,max_delays_ns,1
pe_tile_1g,period_ns,1
pe_tile_1g,power_mw,29.91
pe_tile_1g,setup_slack_ns,0.013475
pe_tile_1g,synth_cells,13737
pe_tile_1g,timed_endpoints,13946
pe_tile_1g,wire_length_um,143101
pe_tile_b0,bench_reduce_cycles,7
pe_tile_b0,bench_step_cycles,14
pe_tile_b0,bench_tile_issue_pct,86
pe_tile_b0,cell_area_um2,2626.12
pe_tile_b0,core_area_um2,7175.63
pe_tile_b0,die_area_um2,7175.63
pe_tile_b0,excepted_endpoints,920
pe_tile_b0,exceptions,10
pe_tile_b0,hold_slack_ns,0.010203
pe_tile_b0,max_delays_ns,1.111
pe_tile_b0,period_ns,1.111
pe_tile_b0,power_mw,27.8722
pe_tile_b0,setup_slack_ns,0.036487
pe_tile_b0,synth_cells,13737
pe_tile_b0,timed_endpoints,13946
pe_tile_b0,wire_length_um,143040
pe_tile_lp,bench_reduce_cycles,7
pe_tile_lp,bench_step_cycles,14
pe_tile_lp,bench_tile_issue_pct,86
pe_tile_lp,cell_area_um2,2653.25
pe_tile_lp,core_area_um2,7175.63
pe_tile_lp,die_area_um2,7175.63
pe_tile_lp,excepted_endpoints,920
pe_tile_lp,exceptions,10
pe_tile_lp,hold_slack_ns,0.0144
pe_tile_lp,max_delays_ns,1.111
pe_tile_lp,period_ns,1.111
pe_tile_lp,power_mw,18.4672
pe_tile_lp,setup_slack_ns,0.036356
pe_tile_lp,synth_cells,13799
pe_tile_lp,timed_endpoints,13958
pe_tile_lp,wire_length_um,143830
pe_tile_sp,bench_reduce_cycles,7
pe_tile_sp,bench_step_cycles,14
pe_tile_sp,bench_tile_issue_pct,86
pe_tile_sp,cell_area_um2,2687.58
pe_tile_sp,core_area_um2,7175.63
pe_tile_sp,die_area_um2,7175.63
pe_tile_sp,excepted_endpoints,920
pe_tile_sp,exceptions,10
pe_tile_sp,hold_slack_ns,0.014399
pe_tile_sp,max_delays_ns,1.111
pe_tile_sp,period_ns,1.111
pe_tile_sp,power_mw,18.4677
pe_tile_sp,setup_slack_ns,0.036344
pe_tile_sp,synth_cells,13799
pe_tile_sp,timed_endpoints,13958
pe_tile_sp,wire_length_um,144131
reduction,bench_reduce_cycles,7
reduction,bench_step_cycles,14
reduction,bench_tile_issue_pct,86
reduction,cell_area_um2,1335.54
reduction,core_area_um2,2131.01
reduction,die_area_um2,2131.01
reduction,excepted_endpoints,404
reduction,exceptions,10
reduction,hold_slack_ns,0.015639
reduction,max_delays_ns,1.111
reduction,period_ns,1.111
reduction,power_mw,1.03109
reduction,setup_slack_ns,0.019406
reduction,synth_cells,7876
reduction,timed_endpoints,6594
reduction,wire_length_um,33848.9
reduction_1g,bench_reduce_cycles,7
reduction_1g,bench_step_cycles,14
reduction_1g,bench_tile_issue_pct,86
reduction_1g,cell_area_um2,1339.36
reduction_1g,core_area_um2,2131.01
reduction_1g,die_area_um2,2131.01
reduction_1g,excepted_endpoints,404
reduction_1g,exceptions,10
reduction_1g,hold_slack_ns,0.015607
reduction_1g,max_delays_ns,1
reduction_1g,period_ns,1
reduction_1g,power_mw,1.1792
reduction_1g,setup_slack_ns,0.007995
reduction_1g,synth_cells,7876
reduction_1g,timed_endpoints,6594
reduction_1g,wire_length_um,33936.9
reduction_b1,bench_reduce_cycles,7
reduction_b1,bench_step_cycles,14
reduction_b1,bench_tile_issue_pct,86
reduction_b1,cell_area_um2,1352.7
reduction_b1,core_area_um2,2131.01
reduction_b1,die_area_um2,2131.01
reduction_b1,excepted_endpoints,404
reduction_b1,exceptions,10
reduction_b1,hold_slack_ns,0.015636
reduction_b1,max_delays_ns,1.111
reduction_b1,period_ns,1.111
reduction_b1,power_mw,1.03145
reduction_b1,setup_slack_ns,0.019406
reduction_b1,synth_cells,7844
reduction_b1,timed_endpoints,6594
reduction_b1,wire_length_um,34257.4
reduction_sp,bench_reduce_cycles,7
reduction_sp,bench_step_cycles,14
reduction_sp,bench_tile_issue_pct,86
reduction_sp,cell_area_um2,1352.7
reduction_sp,core_area_um2,2131.01
reduction_sp,die_area_um2,2131.01
reduction_sp,excepted_endpoints,404
reduction_sp,exceptions,10
reduction_sp,hold_slack_ns,0.015639
reduction_sp,max_delays_ns,1.111
reduction_sp,period_ns,1.111
reduction_sp,power_mw,1.0313
reduction_sp,setup_slack_ns,0.019407
reduction_sp,synth_cells,7876
reduction_sp,timed_endpoints,6594
reduction_sp,wire_length_um,33971
