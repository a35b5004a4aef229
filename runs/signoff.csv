name,figure,value
idx_partition,bench_query_cycles,4306
idx_partition,cell_area_um2,9666.18
idx_partition,core_area_um2,23935.2
idx_partition,die_area_um2,24608.2
idx_partition,excepted_endpoints,0
idx_partition,exceptions,4
idx_partition,hold_slack_ns,0.009317
idx_partition,period_ns,1.176
idx_partition,power_mw,29.3822
idx_partition,setup_slack_ns,0.173046
idx_partition,synth_cells,48386
idx_partition,timed_endpoints,61482
idx_partition,wire_length_um,476100
idx_partition_drop,bench_query_cycles,4319
idx_partition_drop,cell_area_um2,10182.1
idx_partition_drop,core_area_um2,23935.2
idx_partition_drop,die_area_um2,24608.2
idx_partition_drop,excepted_endpoints,0
idx_partition_drop,exceptions,4
idx_partition_drop,hold_slack_ns,0.009281
idx_partition_drop,period_ns,1.176
idx_partition_drop,power_mw,29.4371
idx_partition_drop,routed_utilization_pct,56.1454
idx_partition_drop,setup_slack_ns,0.150794
idx_partition_drop,synth_cells,52168
idx_partition_drop,timed_endpoints,63808
idx_partition_drop,wire_length_um,525769
tropicbird_idx,bench_query_cycles,4306
tropicbird_idx,cell_area_um2,6419.91
tropicbird_idx,core_area_um2,78077.9
tropicbird_idx,die_area_um2,306356
tropicbird_idx,excepted_endpoints,392
tropicbird_idx,exceptions,13
tropicbird_idx,hold_slack_ns,0.00623
tropicbird_idx,max_delays_ns,16.176
tropicbird_idx,period_ns,1.176
tropicbird_idx,power_mw,249.186
tropicbird_idx,setup_slack_ns,0.078847
tropicbird_idx,synth_cells,17641
tropicbird_idx,timed_endpoints,44527
tropicbird_idx,wire_length_um,2.12278e+06
tropicbird_idx_drop,bench_query_cycles,4319
tropicbird_idx_drop,cell_area_um2,6491.03
tropicbird_idx_drop,core_area_um2,78077.9
tropicbird_idx_drop,die_area_um2,306356
tropicbird_idx_drop,excepted_endpoints,392
tropicbird_idx_drop,exceptions,13
tropicbird_idx_drop,hold_slack_ns,0.006608
tropicbird_idx_drop,max_delays_ns,16.176
tropicbird_idx_drop,period_ns,1.176
tropicbird_idx_drop,power_mw,251.376
tropicbird_idx_drop,setup_slack_ns,0.074269
tropicbird_idx_drop,synth_cells,17527
tropicbird_idx_drop,timed_endpoints,45159
tropicbird_idx_drop,wire_length_um,2.16654e+06
