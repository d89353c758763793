name,figure,value
sde_partition,bench_burst_lost_events,0
sde_partition,bench_core_cycles_per_event,3.196
sde_partition,bench_map_dropped_matches,0
sde_partition,cell_area_um2,5323.07
sde_partition,core_area_um2,18220.3
sde_partition,die_area_um2,18513.1
sde_partition,excepted_endpoints,94
sde_partition,exceptions,14
sde_partition,hold_slack_ns,0.005427
sde_partition,max_delays_ns,0.6944
sde_partition,period_ns,0.6944
sde_partition,power_mw,28.3696
sde_partition,setup_slack_ns,0.014631
sde_partition,synth_cells,34622
sde_partition,timed_endpoints,20057
sde_partition,wire_length_um,320486
sde_top,bench_burst_lost_events,0
sde_top,bench_core_cycles_per_event,3.196
sde_top,bench_map_dropped_matches,0
sde_top,cell_area_um2,6513.8
sde_top,core_area_um2,165863
sde_top,die_area_um2,166796
sde_top,excepted_endpoints,538
sde_top,exceptions,26
sde_top,hold_slack_ns,0.005747
sde_top,max_delays_ns,0.6944
sde_top,period_ns,0.6944
sde_top,power_mw,163.683
sde_top,setup_slack_ns,0.022183
sde_top,synth_cells,34914
sde_top,timed_endpoints,38493
sde_top,wire_length_um,596218
