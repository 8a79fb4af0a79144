name,figure,value
pmh,bench_hit_stream_cycles,224
pmh,bench_hit_stream_lookups,224
pmh,bench_pb_hit_latency_max,4
pmh,cell_area_um2,7250.01
pmh,core_area_um2,21957.6
pmh,die_area_um2,22605
pmh,excepted_endpoints,10092
pmh,exceptions,7
pmh,hit_stream_cycles_per_lookup,1
pmh,hold_slack_ns,0.000469
pmh,max_delays_ns,1.111
pmh,period_ns,1.111
pmh,power_mw,47.6439
pmh,setup_slack_ns,0.076362
pmh,synth_cells,43863
pmh,timed_endpoints,75646
pmh,wire_length_um,384602
pmh_1ghz,bench_hit_stream_cycles,224
pmh_1ghz,bench_hit_stream_lookups,224
pmh_1ghz,bench_pb_hit_latency_max,4
pmh_1ghz,cell_area_um2,7250.01
pmh_1ghz,core_area_um2,21957.6
pmh_1ghz,die_area_um2,22605
pmh_1ghz,excepted_endpoints,10092
pmh_1ghz,exceptions,7
pmh_1ghz,hit_stream_cycles_per_lookup,1
pmh_1ghz,hold_slack_ns,0.000469
pmh_1ghz,max_delays_ns,1
pmh_1ghz,period_ns,1
pmh_1ghz,power_mw,48.7723
pmh_1ghz,setup_slack_ns,0.009685
pmh_1ghz,synth_cells,43863
pmh_1ghz,timed_endpoints,75646
pmh_1ghz,wire_length_um,384602
pmh_bist_map,bench_hit_stream_cycles,224
pmh_bist_map,bench_hit_stream_lookups,224
pmh_bist_map,bench_pb_hit_latency_max,4
pmh_bist_map,cell_area_um2,7222.61
pmh_bist_map,core_area_um2,21957.6
pmh_bist_map,die_area_um2,22605
pmh_bist_map,excepted_endpoints,9956
pmh_bist_map,exceptions,7
pmh_bist_map,hit_stream_cycles_per_lookup,1
pmh_bist_map,hold_slack_ns,0.002264
pmh_bist_map,max_delays_ns,1.111
pmh_bist_map,period_ns,1.111
pmh_bist_map,power_mw,48.2868
pmh_bist_map,setup_slack_ns,0.012751
pmh_bist_map,synth_cells,43600
pmh_bist_map,timed_endpoints,74434
pmh_bist_map,wire_length_um,382136
