name,figure,value
pmh,bench_hit_stream_cycles,224
pmh,bench_hit_stream_lookups,224
pmh,bench_pb_hit_latency_max,4
pmh,cell_area_um2,7024.19
pmh,core_area_um2,21870
pmh,die_area_um2,22516.2
pmh,excepted_endpoints,10612
pmh,exceptions,7
pmh,hit_stream_cycles_per_lookup,1
pmh,hold_slack_ns,0.00253
pmh,max_delays_ns,1.111
pmh,period_ns,1.111
pmh,power_mw,67.3324
pmh,setup_slack_ns,0.003076
pmh,synth_cells,43321
pmh,timed_endpoints,77583
pmh,wire_length_um,382956
