set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/eco
file mkdir $stage_dir

read_db $::env(BUILD)/route/$design.odb
set ::clock_tree_built 1
source flow/corners.tcl
free_test_pins
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFL* DHL* DLL* ICG*}
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# each net's pins and their places, to find the nets that the repair touches
proc pin_places {block} {
  set places {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# timing on the routed wires, as extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/routed.spef
}
tee -variable before_setup {report_worst_slack -max -digits 1}
tee -variable before_hold {report_worst_slack -min -digits 1}
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/routed_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/routed_hold_ends.rpt

# repair, then only the nets whose pins changed or moved lose their wires and are routed again
set before [pin_places $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
set after [pin_places $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
write_db $stage_dir/$design.odb

set markers 0
set channel [open $stage_dir/drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $channel
set channel [open $stage_dir/eco.txt w]
puts $channel "routed_setup_wns_ps [lindex $before_setup end]"
puts $channel "routed_hold_wns_ps [lindex $before_hold end]"
puts $channel "touched_nets $touched"
puts $channel "router_markers $markers"
close $channel
