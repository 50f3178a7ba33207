name,figure,value
tsu,bench_completion_to_ring_cycles,9
tsu,bench_decrements_per_cycle,2
tsu,bench_injections_per_cycle,2
tsu,bench_mixed_injections_per_cycle,0.382
tsu,bench_pending_wait_cycles,141
tsu,bench_targeted_injections_per_cycle,2
tsu,cell_area_um2,8827.23
tsu,core_area_um2,30406
tsu,die_area_um2,31497.9
tsu,excepted_endpoints,0
tsu,exceptions,2
tsu,hold_slack_ns,0.007839
tsu,period_ns,1.176
tsu,setup_slack_ns,0.177329
tsu,synth_cells,43440
tsu,timed_endpoints,60916
tsu,wire_length_um,650506
