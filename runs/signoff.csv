name,figure,value
sde_partition,bench_burst_lost_events,0
sde_partition,bench_core_cycles_per_event,3.995
sde_partition,bench_map_dropped_matches,0
sde_partition,cell_area_um2,5333.26
sde_partition,core_area_um2,18220.3
sde_partition,die_area_um2,18513.1
sde_partition,excepted_endpoints,94
sde_partition,exceptions,14
sde_partition,hold_slack_ns,0.004907
sde_partition,max_delays_ns,0.6944
sde_partition,period_ns,0.6944
sde_partition,power_mw,30.325
sde_partition,setup_slack_ns,0.015146
sde_partition,synth_cells,34521
sde_partition,timed_endpoints,20117
sde_partition,wire_length_um,319441
sde_top,bench_burst_lost_events,0
sde_top,bench_core_cycles_per_event,3.995
sde_top,bench_map_dropped_matches,0
sde_top,cell_area_um2,6579.78
sde_top,core_area_um2,165863
sde_top,die_area_um2,166796
sde_top,excepted_endpoints,538
sde_top,exceptions,26
sde_top,hold_slack_ns,0.004576
sde_top,max_delays_ns,0.6944
sde_top,period_ns,0.6944
sde_top,power_mw,172.107
sde_top,setup_slack_ns,0.021251
sde_top,synth_cells,34938
sde_top,timed_endpoints,38649
sde_top,wire_length_um,611868
