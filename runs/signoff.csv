name,figure,value
int_issue,bench_cycles,8196
int_issue,bench_empty_queue_latency_cycles,6
int_issue,bench_issue_ops_per_cycle,2
int_issue,bench_lane_ops_per_cycle,3
int_issue,bench_load_stream_issue_per_cycle,1.635
int_issue,bench_multiply_stream_issue_per_cycle,1.8
int_issue,bench_retire_ops_per_cycle,3
int_issue,bench_south_completion_backlog_max,3
int_issue,cell_area_um2,8880.61
int_issue,core_area_um2,18551.8
int_issue,die_area_um2,19609.1
int_issue,die_aspect,4.5
int_issue,excepted_endpoints,1166
int_issue,exceptions,14
int_issue,hold_slack_ns,0.003374
int_issue,max_delays_ns,1.06667
int_issue,period_ns,1.06667
int_issue,power_mw,35.9125
int_issue,setup_slack_ns,0.009332
int_issue,synth_cells,63247
int_issue,timed_endpoints,32320
int_issue,wire_length_um,576063
int_issue_eco,bench_cycles,8740
int_issue_eco,bench_empty_queue_latency_cycles,6
int_issue_eco,bench_issue_ops_per_cycle,2
int_issue_eco,bench_lane_ops_per_cycle,3
int_issue_eco,bench_load_stream_issue_per_cycle,1.34
int_issue_eco,bench_multiply_stream_issue_per_cycle,1.5
int_issue_eco,bench_retire_ops_per_cycle,3
int_issue_eco,bench_south_completion_backlog_max,3
int_issue_eco,cell_area_um2,8886.9
int_issue_eco,cells_added_or_moved,42
int_issue_eco,core_area_um2,18551.8
int_issue_eco,die_area_um2,19609.1
int_issue_eco,die_aspect,4.5
int_issue_eco,excepted_endpoints,1166
int_issue_eco,exceptions,14
int_issue_eco,hold_slack_ns,0.003265
int_issue_eco,max_delays_ns,1.06667
int_issue_eco,period_ns,1.06667
int_issue_eco,power_mw,35.3579
int_issue_eco,setup_slack_ns,0.005221
int_issue_eco,synth_cells,63233
int_issue_eco,timed_endpoints,32320
int_issue_eco,wire_length_um,576654
