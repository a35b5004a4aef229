name,figure,value
idx_partition,bench_query_cycles,4395
idx_partition,cell_area_um2,9682.26
idx_partition,core_area_um2,23935.2
idx_partition,die_area_um2,24608.2
idx_partition,excepted_endpoints,0
idx_partition,exceptions,4
idx_partition,hold_slack_ns,0.009062
idx_partition,period_ns,1.176
idx_partition,power_mw,29.0114
idx_partition,setup_slack_ns,0.12866
idx_partition,synth_cells,48239
idx_partition,timed_endpoints,61518
idx_partition,wire_length_um,489473
idx_partition_drop,bench_query_cycles,4331
idx_partition_drop,cell_area_um2,10186.3
idx_partition_drop,core_area_um2,23935.2
idx_partition_drop,die_area_um2,24608.2
idx_partition_drop,excepted_endpoints,0
idx_partition_drop,exceptions,4
idx_partition_drop,hold_slack_ns,0.009005
idx_partition_drop,period_ns,1.176
idx_partition_drop,power_mw,29.4243
idx_partition_drop,routed_utilization_pct,56.1683
idx_partition_drop,setup_slack_ns,0.165537
idx_partition_drop,synth_cells,51791
idx_partition_drop,timed_endpoints,63808
idx_partition_drop,wire_length_um,528128
tropicbird_idx,bench_query_cycles,4395
tropicbird_idx,cell_area_um2,6569.66
tropicbird_idx,core_area_um2,78077.9
tropicbird_idx,die_area_um2,306356
tropicbird_idx,excepted_endpoints,392
tropicbird_idx,exceptions,13
tropicbird_idx,hold_slack_ns,0.008734
tropicbird_idx,max_delays_ns,16.176
tropicbird_idx,period_ns,1.176
tropicbird_idx,power_mw,246.04
tropicbird_idx,setup_slack_ns,0.06981
tropicbird_idx,synth_cells,17565
tropicbird_idx,timed_endpoints,44527
tropicbird_idx,wire_length_um,2.11467e+06
tropicbird_idx_drop,bench_query_cycles,4331
tropicbird_idx_drop,cell_area_um2,6464.89
tropicbird_idx_drop,core_area_um2,78077.9
tropicbird_idx_drop,die_area_um2,306356
tropicbird_idx_drop,excepted_endpoints,392
tropicbird_idx_drop,exceptions,13
tropicbird_idx_drop,hold_slack_ns,0.006281
tropicbird_idx_drop,max_delays_ns,16.176
tropicbird_idx_drop,period_ns,1.176
tropicbird_idx_drop,power_mw,250.533
tropicbird_idx_drop,setup_slack_ns,0.070747
tropicbird_idx_drop,synth_cells,17511
tropicbird_idx_drop,timed_endpoints,45159
tropicbird_idx_drop,wire_length_um,2.13343e+06
