name,figure,value
tsa,bench_direct_cycles_per_slot,2
tsa,bench_mixed_update_cycles,7128
tsa,bench_readout_latency_cycles,3
tsa,bench_release_update_cycles,6434
tsa,bench_swap_cycles_beyond_hops,9
tsa,bench_update_cycles,5339
tsa,bench_walk_cycles_per_hop,1
tsa,cell_area_um2,5444.29
tsa,core_area_um2,34184.9
tsa,die_area_um2,34184.9
tsa,excepted_endpoints,240
tsa,exceptions,16
tsa,hold_slack_ns,0.005365
tsa,max_delays_ns,6.176
tsa,period_ns,1.176
tsa,power_mw,61.2948
tsa,setup_slack_ns,0.176777
tsa,synth_cells,34570
tsa,timed_endpoints,26200
tsa,wire_length_um,482748
tsa-1.1,bench_direct_cycles_per_slot,2
tsa-1.1,bench_mixed_update_cycles,7128
tsa-1.1,bench_readout_latency_cycles,3
tsa-1.1,bench_release_update_cycles,6434
tsa-1.1,bench_swap_cycles_beyond_hops,9
tsa-1.1,bench_update_cycles,5339
tsa-1.1,bench_walk_cycles_per_hop,1
tsa-1.1,cell_area_um2,5444.29
tsa-1.1,core_area_um2,34184.9
tsa-1.1,die_area_um2,34184.9
tsa-1.1,excepted_endpoints,240
tsa-1.1,exceptions,16
tsa-1.1,hold_slack_ns,0.005793
tsa-1.1,max_delays_ns,6.176
tsa-1.1,period_ns,1.176
tsa-1.1,power_mw,61.2948
tsa-1.1,setup_slack_ns,0.176778
tsa-1.1,synth_cells,34570
tsa-1.1,timed_endpoints,26200
tsa-1.1,wire_length_um,482748
