set stage_dir $::env(BUILD)/eco
read_db $stage_dir/start.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# nets whose pins the last run found without an access point lose their wires and are routed from their guides
set channel [open $stage_dir/access.txt]
set pins [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] {}]
close $channel
set unrouted 0
foreach pin [lsort -unique $pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "the router named pin $pin, which the database does not have"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "nets unrouted for pin access: $unrouted"
write_db $stage_dir/start.odb

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(BIST_MAP_ROUTE_ITERATIONS) -verbose 1
write_db $stage_dir/routed.odb
