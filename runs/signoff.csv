name,figure,value
idx_partition,bench_query_cycles,4306
idx_partition,cell_area_um2,11459.8
idx_partition,core_area_um2,23935.2
idx_partition,die_area_um2,24608.2
idx_partition,excepted_endpoints,0
idx_partition,exceptions,4
idx_partition,hold_slack_ns,0.01661
idx_partition,period_ns,1.176
idx_partition,power_mw,29.5207
idx_partition,setup_slack_ns,0.203029
idx_partition,synth_cells,48378
idx_partition,timed_endpoints,61482
idx_partition,wire_length_um,502790
tropicbird_idx,bench_query_cycles,4306
tropicbird_idx,cell_area_um2,8450.26
tropicbird_idx,core_area_um2,78077.9
tropicbird_idx,die_area_um2,306356
tropicbird_idx,excepted_endpoints,388
tropicbird_idx,exceptions,12
tropicbird_idx,hold_slack_ns,0.018009
tropicbird_idx,max_delays_ns,16.176
tropicbird_idx,period_ns,1.176
tropicbird_idx,power_mw,251.924
tropicbird_idx,setup_slack_ns,-0.005179
tropicbird_idx,synth_cells,17119
tropicbird_idx,timed_endpoints,44002
tropicbird_idx,wire_length_um,2.20576e+06
