name,figure,value
int_issue,bench_cycles,8149
int_issue,bench_empty_queue_latency_cycles,6
int_issue,bench_issue_ops_per_cycle,2
int_issue,bench_lane_ops_per_cycle,3
int_issue,bench_load_stream_issue_per_cycle,1.635
int_issue,bench_multiply_stream_issue_per_cycle,1.8
int_issue,bench_retire_ops_per_cycle,3
int_issue,bench_south_completion_backlog_max,4
int_issue,cell_area_um2,8849.99
int_issue,core_area_um2,19010.9
int_issue,die_area_um2,20068.1
int_issue,die_aspect,4.5
int_issue,excepted_endpoints,1166
int_issue,exceptions,14
int_issue,hold_slack_ns,0.000869
int_issue,max_delays_ns,1.06667
int_issue,period_ns,1.06667
int_issue,power_mw,35.9696
int_issue,setup_slack_ns,0.020868
int_issue,synth_cells,65273
int_issue,timed_endpoints,32424
int_issue,wire_length_um,586192
int_issue_eco,bench_cycles,8693
int_issue_eco,bench_empty_queue_latency_cycles,6
int_issue_eco,bench_issue_ops_per_cycle,2
int_issue_eco,bench_lane_ops_per_cycle,3
int_issue_eco,bench_load_stream_issue_per_cycle,1.34
int_issue_eco,bench_multiply_stream_issue_per_cycle,1.5
int_issue_eco,bench_retire_ops_per_cycle,3
int_issue_eco,bench_south_completion_backlog_max,3
int_issue_eco,cell_area_um2,8855.57
int_issue_eco,cells_added_or_moved,35
int_issue_eco,core_area_um2,19010.9
int_issue_eco,die_area_um2,20068.1
int_issue_eco,die_aspect,4.5
int_issue_eco,excepted_endpoints,1166
int_issue_eco,exceptions,14
int_issue_eco,hold_slack_ns,0.001821
int_issue_eco,max_delays_ns,1.06667
int_issue_eco,period_ns,1.06667
int_issue_eco,power_mw,35.4717
int_issue_eco,setup_slack_ns,0.012871
int_issue_eco,synth_cells,65331
int_issue_eco,timed_endpoints,32424
int_issue_eco,wire_length_um,586786
