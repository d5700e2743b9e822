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
tsa-1.6,bench_direct_cycles_per_slot,2
tsa-1.6,bench_mixed_update_cycles,7128
tsa-1.6,bench_readout_latency_cycles,3
tsa-1.6,bench_release_update_cycles,6434
tsa-1.6,bench_swap_cycles_beyond_hops,9
tsa-1.6,bench_update_cycles,5339
tsa-1.6,bench_walk_cycles_per_hop,1
tsa-1.6,cell_area_um2,5364
tsa-1.6,core_area_um2,34184.9
tsa-1.6,die_area_um2,34184.9
tsa-1.6,excepted_endpoints,240
tsa-1.6,exceptions,16
tsa-1.6,hold_slack_ns,0.007794
tsa-1.6,max_delays_ns,6.176
tsa-1.6,period_ns,1.176
tsa-1.6,power_mw,59.6741
tsa-1.6,setup_slack_ns,0.178764
tsa-1.6,synth_cells,32822
tsa-1.6,timed_endpoints,26296
tsa-1.6,wire_length_um,462441
tsa-1.7,bench_direct_cycles_per_slot,2
tsa-1.7,bench_mixed_update_cycles,7128
tsa-1.7,bench_readout_latency_cycles,3
tsa-1.7,bench_release_update_cycles,6434
tsa-1.7,bench_swap_cycles_beyond_hops,9
tsa-1.7,bench_update_cycles,5339
tsa-1.7,bench_walk_cycles_per_hop,1
tsa-1.7,cell_area_um2,5445.27
tsa-1.7,core_area_um2,34184.9
tsa-1.7,die_area_um2,34184.9
tsa-1.7,excepted_endpoints,244
tsa-1.7,exceptions,16
tsa-1.7,hold_slack_ns,0.005489
tsa-1.7,max_delays_ns,6.176
tsa-1.7,period_ns,1.176
tsa-1.7,power_mw,61.2952
tsa-1.7,setup_slack_ns,0.176773
tsa-1.7,synth_cells,34496
tsa-1.7,timed_endpoints,26202
tsa-1.7,wire_length_um,482786
tsa-1ghz,bench_direct_cycles_per_slot,2
tsa-1ghz,bench_mixed_update_cycles,7255
tsa-1ghz,bench_readout_latency_cycles,3
tsa-1ghz,bench_release_update_cycles,6519
tsa-1ghz,bench_swap_cycles_beyond_hops,9
tsa-1ghz,bench_update_cycles,5263
tsa-1ghz,bench_walk_cycles_per_hop,1
tsa-1ghz,cell_area_um2,5354.64
tsa-1ghz,core_area_um2,34184.9
tsa-1ghz,die_area_um2,34184.9
tsa-1ghz,excepted_endpoints,240
tsa-1ghz,exceptions,16
tsa-1ghz,hold_slack_ns,0.008121
tsa-1ghz,max_delays_ns,5.85
tsa-1ghz,period_ns,1
tsa-1ghz,power_mw,72.355
tsa-1ghz,setup_slack_ns,0.127966
tsa-1ghz,synth_cells,33164
tsa-1ghz,timed_endpoints,26200
tsa-1ghz,wire_length_um,459906
tsa-1ghz-1.7,bench_direct_cycles_per_slot,2
tsa-1ghz-1.7,bench_mixed_update_cycles,7255
tsa-1ghz-1.7,bench_readout_latency_cycles,3
tsa-1ghz-1.7,bench_release_update_cycles,6519
tsa-1ghz-1.7,bench_swap_cycles_beyond_hops,9
tsa-1ghz-1.7,bench_update_cycles,5263
tsa-1ghz-1.7,bench_walk_cycles_per_hop,1
tsa-1ghz-1.7,cell_area_um2,5356.76
tsa-1ghz-1.7,core_area_um2,34184.9
tsa-1ghz-1.7,die_area_um2,34184.9
tsa-1ghz-1.7,excepted_endpoints,244
tsa-1ghz-1.7,exceptions,16
tsa-1ghz-1.7,hold_slack_ns,0.008121
tsa-1ghz-1.7,max_delays_ns,5.85
tsa-1ghz-1.7,period_ns,1
tsa-1ghz-1.7,power_mw,72.3563
tsa-1ghz-1.7,setup_slack_ns,0.128287
tsa-1ghz-1.7,synth_cells,33117
tsa-1ghz-1.7,timed_endpoints,26202
tsa-1ghz-1.7,wire_length_um,459981
