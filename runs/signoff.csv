name,figure,value
pmh,bench_hit_stream_cycles,224
pmh,bench_hit_stream_lookups,224
pmh,bench_pb_hit_latency_max,4
pmh,cell_area_um2,7204.34
pmh,core_area_um2,21957.6
pmh,die_area_um2,22605
pmh,excepted_endpoints,9796
pmh,exceptions,7
pmh,hit_stream_cycles_per_lookup,1
pmh,hold_slack_ns,0.002809
pmh,max_delays_ns,1.111
pmh,period_ns,1.111
pmh,power_mw,48.2818
pmh,setup_slack_ns,0.013087
pmh,synth_cells,43465
pmh,timed_endpoints,74263
pmh,wire_length_um,379898
