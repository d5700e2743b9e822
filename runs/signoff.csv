name,figure,value
tsa,bench_direct_cycles_per_slot,2
tsa,bench_readout_latency_cycles,3
tsa,bench_update_cycles,5284
tsa,cell_area_um2,4514.41
tsa,core_area_um2,34184.9
tsa,die_area_um2,34184.9
tsa,excepted_endpoints,240
tsa,exceptions,16
tsa,hold_slack_ns,0.003769
tsa,max_delays_ns,6.176
tsa,period_ns,1.176
tsa,power_mw,59.5887
tsa,setup_slack_ns,0.11844
tsa,synth_cells,28283
tsa,timed_endpoints,21768
tsa,wire_length_um,413288
