# one round of detailed routing, with release 1.0's wires held as special wires
set stage_dir $::env(BUILD)/eco
read_db $stage_dir/held.odb
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
write_db $stage_dir/routed.odb
