name,figure,value
idx_partition,bench_query_cycles,4306
idx_partition,cell_area_um2,11669.4
idx_partition,core_area_um2,23935.2
idx_partition,die_area_um2,24608.2
idx_partition,excepted_endpoints,0
idx_partition,exceptions,4
idx_partition,hold_slack_ns,0.018217
idx_partition,period_ns,1.176
idx_partition,power_mw,29.4917
idx_partition,setup_slack_ns,0.155848
idx_partition,synth_cells,48386
idx_partition,timed_endpoints,61482
idx_partition,wire_length_um,485222
