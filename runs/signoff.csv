name,figure,value
tsu,bench_completion_to_ring_cycles,9
tsu,bench_decrements_per_cycle,2
tsu,bench_injections_per_cycle,2
tsu,bench_masked_decrements_per_cycle,2
tsu,bench_masked_injections_per_cycle,2
tsu,bench_mixed_injections_per_cycle,0.38
tsu,bench_pending_wait_cycles,141
tsu,bench_targeted_injections_per_cycle,2
tsu,cell_area_um2,9095.05
tsu,core_area_um2,30530.6
tsu,die_area_um2,31623.2
tsu,excepted_endpoints,0
tsu,exceptions,2
tsu,hold_slack_ns,0.000245
tsu,period_ns,1.176
tsu,power_mw,152.141
tsu,setup_slack_ns,0.100131
tsu,synth_cells,46799
tsu,timed_endpoints,61728
tsu,wire_length_um,633893
