set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/eco
file mkdir $stage_dir

# extraction drops the router's patches, so the swaps found here are applied in a session of their own
read_db $::env(BUILD)/route/$design.odb
if {[info exists ::env(ECO_SWAPS)]} {
  set block [ord::get_db_block]
  set channel [open $::env(ECO_SWAPS)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name regular
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $regular]
  }
  close $channel
  write_db $stage_dir/$design.odb
  exit
}
set ::clock_tree_built 1
source flow/corners.tcl
free_test_pins
set block [ord::get_db_block]

# timing on the routed wires, as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/routed.spef
}
tee -variable before_setup {report_worst_slack -max -digits 1}
tee -variable before_hold {report_worst_slack -min -digits 1}

# hold: every data-path cell of a low threshold flavour on a path under the margin takes the regular flavour
# the flavours share footprint and pins, so no wire changes and the routing stays as it is
set swaps {}
set margin [expr {$::env(ECO_HOLD_MARGIN) / 1000.0}]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} continue
    set regular [[ord::get_db] findMaster ${base}R]
    if {$regular eq "NULL" || [dict exists $swaps [$inst getName]]} continue
    dict set swaps [$inst getName] [list $master ${base}R]
    $inst swapMaster $regular
  }
}

# a swap that costs setup is taken back
tee -variable after_setup {report_worst_slack -max -digits 1}
if {[lindex $after_setup end] < min(0.0, [lindex $before_setup end])} {
  error "the threshold swaps cost setup: [lindex $before_setup end] ps before, [lindex $after_setup end] ps after"
}
tee -variable after_hold {report_worst_slack -min -digits 1}
set channel [open $stage_dir/swaps.txt w]
dict for {name change} $swaps {
  puts $channel [list $name [lindex $change 1]]
}
close $channel
file copy -force $::env(BUILD)/route/drc.rpt $stage_dir/drc.rpt

set channel [open $stage_dir/eco.txt w]
puts $channel "routed_setup_wns_ps [lindex $before_setup end]"
puts $channel "routed_hold_wns_ps [lindex $before_hold end]"
puts $channel "threshold_swaps [dict size $swaps]"
dict for {name change} $swaps {
  puts $channel "swap $name [join $change { to }]"
}
puts $channel "eco_setup_wns_ps [lindex $after_setup end]"
puts $channel "eco_hold_wns_ps [lindex $after_hold end]"
close $channel
