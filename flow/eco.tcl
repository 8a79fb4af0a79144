set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/eco
file mkdir $stage_dir

# extraction drops the router's patches, so the swaps found here are applied in a session of their own,
# on the parasitics extracted here, since a swap changes no wire
read_db $::env(BUILD)/route/$design.odb
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
if {[info exists ::env(ECO_SWAPS)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/routed.spef
  }
  read_constraints
  free_test_pins
  tee -variable before_setup {report_worst_slack -max -digits 1}
  tee -variable before_hold {report_worst_slack -min -digits 1}
  set channel [open $::env(ECO_SWAPS)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name flavour
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $flavour]
  }
  close $channel

  # the swaps together may cost neither setup nor hold
  tee -variable after_setup {report_worst_slack -max -digits 1}
  tee -variable after_hold {report_worst_slack -min -digits 1}
  if {[lindex $after_setup end] < min(0.0, [lindex $before_setup end])} {
    error "the threshold swaps cost setup: [lindex $before_setup end] ps before, [lindex $after_setup end] ps after"
  }
  if {[lindex $after_hold end] < min(0.0, [lindex $before_hold end])} {
    error "the threshold swaps cost hold: [lindex $before_hold end] ps before, [lindex $after_hold end] ps after"
  }
  set channel [open $stage_dir/eco.txt a]
  puts $channel "eco_setup_wns_ps [lindex $after_setup end]"
  puts $channel "eco_hold_wns_ps [lindex $after_hold end]"
  close $channel
  write_db $stage_dir/$design.odb
  exit
}

# timing on the routed wires, as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_constraints
free_test_pins
tee -variable before_setup {report_worst_slack -max -digits 1}
tee -variable before_hold {report_worst_slack -min -digits 1}

# data-path cells on the paths under a margin, gathered before any swap, since a swap frees the paths found
proc path_cells {delay margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      dict set cells [[sta::sta_to_db_inst [$pin instance]] getName] $pin
    }
  }
  return $cells
}

# hold: every low-flavour logic cell on a path under the margin takes the regular flavour where setup through it
# has room to spare; flops and clock gates keep theirs, since a flop swapped for hold in run r23 moved its
# clock-to-output on every path it launches and took setup from +22 to -13.7 ps
# the flavours share footprint and pins, so no wire changes and the routing stays as it is
# the session keeps the sdc's units, so margins and slacks are in ps
set swaps {}
set margin $::env(ECO_HOLD_MARGIN)
dict for {name pin} [path_cells min $margin] {
  if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_ROOM)} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} continue
  if {[[ord::get_db] findMaster ${base}R] eq "NULL"} continue
  dict set swaps $name [list $master ${base}R]
}

# the next faster flavour: regular to low, low to super-low
proc faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
    return ${base}SL
  }
  return ""
}

# setup: a logic cell on a path under the margin takes the next faster flavour where hold through it has room to
# spare; flops, clock gates and the cells taken for hold keep their flavour
# the low flavour goes to super-low too, since global route read -16.5 ps on a path of run r16 whose regular cells
# alone might not lift it
# both lists are read before any swap, because this session's timer read -1144 ps of setup after swaps that a
# fresh session timed at +16.9 ps
set room {}
dict for {name pin} [path_cells max $::env(ECO_SETUP_MARGIN)] {
  dict set room $name [get_property $pin slack_min]
}
dict for {name hold_slack} $room {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [set flavour [faster $master]] eq ""} continue
  if {$hold_slack < $::env(ECO_SETUP_HOLD_ROOM) || [dict exists $swaps $name]} continue
  if {[[ord::get_db] findMaster $flavour] eq "NULL"} continue
  dict set swaps $name [list $master $flavour]
}

# hold: an endpoint under the margin that its swaps cannot lift, such as a scan input fed straight from the
# previous flop's QN, takes a faster flavour on the cells of its capture clock, from the register up
# a delay cell there needs the block routed again, and the router stopped with DRT-1231 (a pin without access
# point) when that was tried on the routed database of run r13
# a swap stays only where it lifts the endpoint and costs neither the worst hold, the hold total nor setup
# a swap to the regular flavour adds about 2 ps at FF
# the paths are read out first, since the trial swaps retime and free them
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin ne "NULL" && ![$pin is_top_level_port] && [dict exists $swaps [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      incr swapped
    }
  }
  lappend short [list [get_property $path endpoint] [get_property $path slack] $swapped]
}
# a macro's clock pin is clk, a register's CLK
proc capture_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL" && [llength $cells] < $::env(ECO_CLOCK_DEPTH)} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set cell [[$net getFirstOutput] getInst]
    lappend cells $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm CLK]
    }
  }
  return $cells
}
# one clock cell tried in a flavour, kept only where it lifts the endpoint and costs neither the worst hold, the hold
# total nor setup
proc try_clock_swap {cell master flavour endpoint slack} {
  $cell swapMaster [[ord::get_db] findMaster $flavour]
  set trial [timing]
  set lifted [get_property $endpoint slack_min]
  lassign $::now hold total setup
  lassign $trial new_hold new_total new_setup
  if {$lifted < $slack + 0.5 || $new_hold < $hold || $new_total < $total
      || $new_setup < min($setup, $::env(ECO_SETUP_MARGIN))} {
    $cell swapMaster [[ord::get_db] findMaster $master]
    return ""
  }
  dict set ::clock_swaps [$cell getName] [list [expr {[dict exists $::clock_swaps [$cell getName]]
    ? [lindex [dict get $::clock_swaps [$cell getName]] 0] : $master}] $flavour]
  set ::now $trial
  return $lifted
}
proc timing {} {
  tee -variable hold {report_worst_slack -min -digits 2}
  tee -variable total {report_tns -min -digits 2}
  tee -variable setup {report_worst_slack -max -digits 2}
  return [list [lindex $hold end] [lindex $total end] [lindex $setup end]]
}
set uncovered {}
set clock_swaps {}
set now [timing]
foreach entry $short {
  lassign $entry endpoint slack swapped
  if {$margin - $slack <= 2.0 * $swapped} continue
  if {[$endpoint is_top_level_port]} {
    lappend uncovered [get_full_name $endpoint]
    continue
  }
  set slack [get_property $endpoint slack_min]
  foreach cell [capture_cells [sta::sta_to_db_inst [$endpoint instance]]] {
    set master [[$cell getMaster] getName]
    while {$slack < $margin && [set flavour [faster $master]] ne "" && ![dict exists $swaps [$cell getName]]} {
      set lifted [try_clock_swap $cell $master $flavour $endpoint $slack]
      if {$lifted eq ""} break
      set master $flavour
      set slack $lifted
    }
  }
  if {$slack < 0.0} {
    lappend uncovered [get_full_name $endpoint]
  }
}
set swaps [dict merge $swaps $clock_swaps]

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
puts $channel "clock_swaps [dict size $clock_swaps]"
puts $channel "hold_uncovered [llength $uncovered]"
foreach name $uncovered {
  puts $channel "uncovered $name"
}
dict for {name change} $swaps {
  puts $channel "swap $name [join $change { to }]"
}
close $channel
