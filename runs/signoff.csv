name,figure,value
idx_partition,bench_query_cycles,4395
idx_partition,cell_area_um2,9670.58
idx_partition,core_area_um2,23935.2
idx_partition,die_area_um2,24608.2
idx_partition,excepted_endpoints,0
idx_partition,exceptions,4
idx_partition,hold_slack_ns,0.009345
idx_partition,period_ns,1.176
idx_partition,power_mw,29.41
idx_partition,setup_slack_ns,0.194818
idx_partition,synth_cells,48239
idx_partition,timed_endpoints,61518
idx_partition,wire_length_um,483872
idx_partition_drop,bench_query_cycles,4331
idx_partition_drop,cell_area_um2,10228.5
idx_partition_drop,core_area_um2,23935.2
idx_partition_drop,die_area_um2,24608.2
idx_partition_drop,excepted_endpoints,0
idx_partition_drop,exceptions,4
idx_partition_drop,hold_slack_ns,0.008695
idx_partition_drop,period_ns,1.176
idx_partition_drop,power_mw,29.8622
idx_partition_drop,routed_utilization_pct,56.3988
idx_partition_drop,setup_slack_ns,0.172389
idx_partition_drop,synth_cells,51791
idx_partition_drop,timed_endpoints,63808
idx_partition_drop,wire_length_um,531030
tropicbird_idx,bench_query_cycles,4395
tropicbird_idx,cell_area_um2,5187.01
tropicbird_idx,core_area_um2,78077.9
tropicbird_idx,die_area_um2,306356
tropicbird_idx,excepted_endpoints,392
tropicbird_idx,exceptions,13
tropicbird_idx,hold_slack_ns,0.007574
tropicbird_idx,max_delays_ns,16.176
tropicbird_idx,period_ns,1.176
tropicbird_idx,power_mw,248.338
tropicbird_idx,setup_slack_ns,0.072831
tropicbird_idx,synth_cells,17980
tropicbird_idx,timed_endpoints,44531
tropicbird_idx,wire_length_um,1.96781e+06
tropicbird_idx_drop,bench_query_cycles,4331
tropicbird_idx_drop,cell_area_um2,5139.39
tropicbird_idx_drop,core_area_um2,78077.9
tropicbird_idx_drop,die_area_um2,306356
tropicbird_idx_drop,excepted_endpoints,392
tropicbird_idx_drop,exceptions,13
tropicbird_idx_drop,hold_slack_ns,0.009838
tropicbird_idx_drop,max_delays_ns,16.176
tropicbird_idx_drop,period_ns,1.176
tropicbird_idx_drop,power_mw,252.979
tropicbird_idx_drop,setup_slack_ns,0.074203
tropicbird_idx_drop,synth_cells,17939
tropicbird_idx_drop,timed_endpoints,45163
tropicbird_idx_drop,wire_length_um,1.95945e+06
