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

# the router's own passes, less those with workers offset by five gcells
# on this database its third pass (incremental, offset -5) stopped with DRT-1231 in three runs, each time on a pin of
# a net that the ECO had not touched, while the passes at other offsets ran through
# pass: size, offset, maze iterations, drc, marker and fixed-shape costs, marker decay, rip-up (3 only the nets
# without wires, 0 the nets in violations), follow guides
set schedule {
  {7  0 3  8  0  8 0.95 3 1}
  {7 -2 3  8  8  8 0.95 3 1}
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7 -4 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
}
detailed_route -single_step_dr -output_drc $stage_dir/drc.rpt -verbose 1
foreach pass $schedule {
  drt::step_dr {*}$pass
  set markers [drt::detailed_route_num_drvs]
  puts "pass [list $pass]: $markers violations"
  if {$markers == 0} break
}
drt::step_end
write_db $stage_dir/routed.odb
