set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/route
file mkdir $stage_dir

read_db $::env(BUILD)/grt/$design.odb
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
write_db $stage_dir/$design.odb
