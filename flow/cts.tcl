set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/cts
file mkdir $stage_dir

read_db $::env(BUILD)/stitch/$design.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# halves of a set of {pin x y}, split across its wider side, until each holds at most limit pins within the diameter
proc split_by_location {sinks limit diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($wide, $tall) <= $diameter} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [split_by_location [lrange $sorted $half end] $limit $diameter]]
}

source flow/corners.tcl
estimate_parasitics -placement

# registers on port paths, found through logic from the data ports, so that their gates stay beside them
proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]
}
set port_registers {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|bist_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
set seen {}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[sequential $inst]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend forward [$output getNet]
      }
    }
  }
}
set seen {}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $seen [[$driver getInst] getName]]} continue
  set inst [$driver getInst]
  dict set seen [$inst getName] 1
  if {[sequential $inst]} {
    dict set port_registers [$inst getName] 1
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend backward [$input getNet]
    }
  }
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $sinks
}
proc gate_sinks {gate} {
  return [net_sinks [[$gate findITerm GCLK] getNet]]
}

# three kinds of gate
# a macro's gate drives its clock pin from just outside the halo
# a gate with an early enable and no port register stays whole and gets a tree of its own below it, so that the
# clock stops at the gate in idle
# any other gate is cloned beside its flops, each clone driving one local group directly
set gate_cell [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]

# gates behind another gate go first, so that their clones are in place when the parent groups its sinks, and a
# parent's local buffers never hide them
set child_gates {}
set top_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict set child_gates [$inst getName] 1
  } else {
    lappend top_gates $inst
  }
}

set macro_gates {}
set whole {}
set clones 0
set gate_count 0
set gated_leaves 0
proc centre {sinks} {
  set x [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
  set y [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# a buffer in the middle of a group of sinks, driving them from a net of its own, a small one for a few sinks
# unless the cell is fixed, as at the root and the regions, whose input wires are long
set tree_buffers 0
proc add_buffer {cell prefix parent sinks {fixed 0}} {
  set block [ord::get_db_block]
  if {!$fixed && [llength $sinks] <= $::env(CTS_SMALL_FANOUT)} {
    set cell [expr {[string match *_tree_* $prefix] ? $::env(CTS_TOP_SMALL_BUFFER) : $::env(CTS_SMALL_BUFFER)}]
  }
  set name ${prefix}_$::tree_buffers
  incr ::tree_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  lassign [centre $sinks] x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}
foreach gate [concat [lmap name [dict keys $child_gates] {$block findInst $name}] $top_gates] {
  incr gate_count
  $gate swapMaster $gate_cell
  set sinks [gate_sinks $gate]

  set macro_pins {}
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend macro_pins [lindex $sink 0]
    }
  }
  if {[llength $macro_pins]} {
    set macro [[lindex $macro_pins 0] getInst]
    set pin_box [[lindex $macro_pins 0] getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    $gate setLocation [expr {int($pin_x + $outward * $::env(CTS_MACRO_GATE_OFFSET) * $micron)}] $pin_y
    $gate setPlacementStatus PLACED
    lappend macro_gates [list [$macro getName] [$gate getName]]
    continue
  }

  set port_register 0
  foreach sink $sinks {
    if {[dict exists $port_registers [[[lindex $sink 0] getInst] getName]]} {
      set port_register 1
    }
  }
  # a gate behind another gate is cloned beside its flops, so that the tree below the parent has one gate level
  set child [dict exists $child_gates [$gate getName]]
  set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$enable_slack >= $::env(CTS_WHOLE_GATE_SLACK) && !$port_register && !$child} {
    lappend whole $gate
    continue
  }

  # a child gate's clones drive their flops directly, a top gate's clones through a local buffer each, so that
  # every gated flop sits two cells below the gate on the tree above the gates
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  if {$child} {
    set fanout $::env(CTS_CHILD_FANOUT)
    set diameter $::env(CTS_GATE_DIAMETER)
  } else {
    set fanout $::env(CTS_CLONE_FANOUT)
    set diameter $::env(CTS_CLONE_DIAMETER)
  }
  foreach group [split_by_location $sinks $fanout [expr {$diameter * $micron}]] {
    if {$index == 0} {
      set clone $gate
      set clone_net $gated_net
    } else {
      set clone [odb::dbInst_create $block $gate_cell [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$gated_net getName]_$index]
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $clone_net
      }
      incr clones
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr index

    if {$child} continue
    set registers {}
    set upper {}
    foreach sink $group {
      if {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
        lappend upper $sink
      } else {
        lappend registers $sink
      }
    }
    set children [llength $upper]
    foreach local [split_by_location $registers $::env(CTS_GATE_FANOUT) [expr {$::env(CTS_GATE_DIAMETER) * $micron}]] {
      lappend upper [add_buffer $::env(CTS_GATE_BUFFER) gated_leaf $clone_net $local]
      incr gated_leaves
    }

    # a parent's own registers take a second buffer, so that they sit as deep as the flops of its child gates
    if {!$children} continue
    foreach local [split_by_location $upper $::env(CTS_GATE_FANOUT) [expr {$::env(CTS_GATE_DIAMETER) * $micron}]] {
      add_buffer $::env(CTS_GATE_BUFFER) gated_leaf $clone_net $local
      incr gated_leaves
    }
  }
}

# whole gates go to the middle of their sinks once every clone below them is in place
set whole_nets {}
foreach gate $whole {
  $gate setLocation {*}[centre [gate_sinks $gate]]
  $gate setPlacementStatus PLACED
  lappend whole_nets [[$gate findITerm GCLK] getNet]
}
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# a macro gate that legalization pushed away from its pin, where the pins face a blocked gap, needs a stronger cell
set far_gates 0
foreach pair $macro_gates {
  lassign $pair macro name
  set gate [$block findInst $name]
  set pin_box [[lindex [gate_sinks $gate] 0 0] getBBox]
  set gate_box [$gate getBBox]
  set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2)
    + abs(([$gate_box yMin] + [$gate_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]
  if {$distance > $::env(CTS_MACRO_GATE_REACH) * $micron} {
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_FAR_GATE_CELL)]
    incr far_gates
  }
}
if {$far_gates} {
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFL* DHL* DLL* ICG*}

# clock wires are estimated on M5, and only after the constraints are read: read before the clocks exist, a
# clock net keeps no wire parasitics, which left the tree stage of earlier runs reading leaf slew and latency low
set_wire_rc -clock -layer M5

proc register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# sinks in groups within a fanout and a diameter, a buffer for each group of more than one unless single is set
proc buffer_groups {cell prefix parent sinks fanout diameter {single 0} {fixed 0}} {
  set upper {}
  if {![llength $sinks]} {
    return $upper
  }
  foreach group [split_by_location $sinks $fanout [expr {$diameter * $::micron}]] {
    if {[llength $group] == 1 && !$single} {
      lappend upper [lindex $group 0]
    } else {
      lappend upper [add_buffer $cell $prefix $parent $group $fixed]
    }
  }
  return $upper
}

# whole gates: registers in local groups behind a leaf buffer, child gates' clones beside their flops, and a level
# of branch buffers over both, so that every gated flop sits three cells below its gate and the gates can share
# a level of the tree above them; the gates then hang near the root and the idle tree stays short
foreach gate $whole {
  set net [[$gate findITerm GCLK] getNet]
  set registers {}
  set upper {}
  foreach sink [gate_sinks $gate] {
    if {[register [[lindex $sink 0] getInst]]} {
      lappend registers $sink
    } else {
      lappend upper $sink
    }
  }
  lappend upper {*}[buffer_groups $::env(CTS_GATE_BUFFER) gate_leaf $net $registers $::env(CTS_GATE_FANOUT) \
    $::env(CTS_GATE_DIAMETER) 1]
  set upper [buffer_groups $::env(CTS_BRANCH_BUFFER) gate_branch $net $upper $::env(CTS_BRANCH_FANOUT) \
    $::env(CTS_BRANCH_DIAMETER) 1]
  lassign [centre $upper] x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  if {[llength $upper] > $::env(CTS_STRONG_GATE_FANOUT)} {
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_STRONG_GATE_CELL)]
  }
}
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# regions of the floorplan, from the macros: the PB and SQ column bounds the west strip, the PDC column the
# selector below it and the east port strip beside it, the stride banks the north band
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west_x [$core xMin]
set pdc_x1 [$core xMax]
set pdc_y1 [$core yMax]
set north_y [$core yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$master in {fakeram7_64x256 fakeram_32x46} && $x < $middle_x} {
    set west_x [expr {max($west_x, [$box xMax])}]
  } elseif {$master eq "fakeram7_64x256"} {
    set pdc_x1 [expr {min($pdc_x1, [$box xMin])}]
    set pdc_y1 [expr {min($pdc_y1, [$box yMin])}]
  } elseif {$master eq "fakeram_256x64"} {
    set north_y [expr {min($north_y, [$box yMin])}]
  }
}
proc region {x y} {
  if {$x < $::west_x} {
    return west
  } elseif {$x > $::pdc_x1 && $y < $::pdc_y1} {
    return selector
  } elseif {$x > $::pdc_x1} {
    return east
  } elseif {$y > $::north_y} {
    return north
  }
  return walker
}

# latest register or macro clock arrival below a clock net
proc latest_under {net} {
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[register $inst] || [[$inst getMaster] isBlock]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set latest [expr {max($latest, [latest_under [$output getNet]])}]
      }
    }
  }
  return $latest
}
proc arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# each sink's own insertion delay below its clock pin, zero for a register
proc own_delays {sinks} {
  set delays {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set inst [$iterm getInst]
    if {[register $inst] || [[$inst getMaster] isBlock]} {
      lappend delays 0.0
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set term
    }] 0]
    lappend delays [expr {[latest_under [$output getNet]] - [arrival $iterm]}]
  }
  return $delays
}

# the tree above the gates: a root buffer at the pin, a driver for each region fed over the trunk, and levels of
# branch buffers below it within the region; a sink with a deep tree of its own taps a level near the root, a
# register the last level, so that sinks are balanced by where they tap rather than by delay buffers
proc build_levels {trunk sinks taps prefix} {
  set pending {}
  for {set level $::env(CTS_LEVELS)} {$level >= 1} {incr level -1} {
    set members {}
    foreach sink $sinks tap $taps {
      if {$tap == $level} {
        dict lappend members [region [lindex $sink 1] [lindex $sink 2]] $sink
      }
    }
    dict for {name items} $pending {
      dict lappend members $name {*}$items
    }
    set pending {}
    dict for {name items} $members {
      if {$level == 1} {
        set drivers [buffer_groups $::env(CTS_REGION_BUFFER) ${prefix}_${name} $trunk $items \
          $::env(CTS_REGION_FANOUT) inf 1 1]
        continue
      }
      set registers {}
      set others {}
      foreach item $items {
        if {[register [[lindex $item 0] getInst]]} {
          lappend registers $item
        } else {
          lappend others $item
        }
      }
      dict lappend pending $name {*}[buffer_groups $::env(CTS_LEAF_BUFFER) ${prefix}_${name}_leaf $trunk \
        $registers $::env(CTS_LEAF_FANOUT) $::env(CTS_LEAF_DIAMETER) 1]
      dict lappend pending $name {*}[buffer_groups $::env(CTS_TOP_BRANCH_BUFFER) ${prefix}_${name}_branch $trunk \
        $others $::env(CTS_TOP_BRANCH_FANOUT) $::env(CTS_BRANCH_DIAMETER) 1]
    }
  }
}

# the levels are taken down again before a better assignment is built
proc remove_levels {trunk prefix} {
  set block [ord::get_db_block]
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$trunk getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ${prefix}_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          $sink disconnect
          $sink connect $trunk
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set again 1
      break
    }
  }
}

# the mean arrival at a level of a region, stepped from the nearest level that has sinks
proc level_arrival {arrivals name level} {
  if {[dict exists $arrivals $name,$level]} {
    return [dict get $arrivals $name,$level]
  }
  for {set known [expr {$level - 1}]} {$known >= 0} {incr known -1} {
    if {[dict exists $arrivals $name,$known]} {
      return [expr {[dict get $arrivals $name,$known] + ($level - $known) * $::env(CTS_LEVEL_PS)}]
    }
  }
  for {set known [expr {$level + 1}]} {$known <= $::env(CTS_LEVELS)} {incr known} {
    if {[dict exists $arrivals $name,$known]} {
      return [expr {[dict get $arrivals $name,$known] - ($known - $level) * $::env(CTS_LEVEL_PS)}]
    }
  }
  return [expr {$level * $::env(CTS_LEVEL_PS)}]
}
set_propagated_clock [all_clocks]
set balance {}
foreach clock {clk pclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set sinks [net_sinks $port_net]
  set root [add_buffer $::env(CTS_ROOT_BUFFER) ${clock}_root $port_net $sinks 1]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root_inst [[lindex $root 0] getInst]
  $root_inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + $micron}]
  set trunk [[$root_inst findITerm Y] getNet]
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  set delays [own_delays $sinks]
  set deepest [tcl::mathfunc::max {*}$delays]
  # only a sink beside the root may tap its net, which would otherwise reach across the block
  lassign [$root_inst getLocation] root_x root_y
  set floors [lmap sink $sinks {
    expr {abs([lindex $sink 1] - $root_x) + abs([lindex $sink 2] - $root_y) <= $::env(CTS_ROOT_REACH) * $micron ? 0 : 1}
  }]
  set taps [lmap delay $delays floor $floors {
    expr {max($floor, min($::env(CTS_LEVELS), int(round(($deepest - $delay) / $::env(CTS_LEVEL_PS)))))}
  }]

  # a first tree gives the arrival at each level of each region; each sink then taps the level that brings it
  # nearest the latest sink on its region's driver, and the tree is built again
  # a sink's own delay is read again on the first tree, since on the trunk alone its clock slew is far too slow
  build_levels $trunk $sinks $taps ${clock}_tree
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  set delays [own_delays $sinks]
  set latencies [lmap sink $sinks delay $delays {expr {[arrival [lindex $sink 0]] + $delay}}]

  # the deepest sinks, within half a level of the deepest own delay, may hang on the root net wherever they are,
  # since they set the insertion delay of the whole tree
  set deepest [tcl::mathfunc::max {*}$delays]
  set floors [lmap floor $floors delay $delays {
    expr {$delay >= $deepest - $::env(CTS_LEVEL_PS) / 2.0 ? 0 : $floor}
  }]
  dict lappend balance $clock [format "first insertion %.1f..%.1f" [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies]]
  set levels {}
  foreach sink $sinks tap $taps {
    dict lappend levels [region [lindex $sink 1] [lindex $sink 2]],$tap [arrival [lindex $sink 0]]
  }
  set arrivals {}
  dict for {key values} $levels {
    dict set arrivals $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set target 0.0
  foreach sink $sinks delay $delays floor $floors {
    set name [region [lindex $sink 1] [lindex $sink 2]]
    set target [expr {max($target, [level_arrival $arrivals $name $floor] + $delay)}]
  }
  set taps [lmap sink $sinks delay $delays floor $floors {
    set name [region [lindex $sink 1] [lindex $sink 2]]
    set best $floor
    for {set level $floor} {$level <= $::env(CTS_LEVELS)} {incr level} {
      if {abs([level_arrival $arrivals $name $level] + $delay - $target) <
          abs([level_arrival $arrivals $name $best] + $delay - $target)} {
        set best $level
      }
    }
    set best
  }]
  # then a sink more than the tolerance from the latest sink at its nearest level moves one level, for some rounds,
  # and the assignment with the least spread and latest arrival, the latter weighed at half, is kept
  set best_taps {}
  set best_score inf
  for {set round 0} {1} {incr round} {
    remove_levels $trunk ${clock}_tree
    build_levels $trunk $sinks $taps ${clock}_tree
    detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
    estimate_parasitics -placement
    set latencies [lmap sink $sinks delay $delays {expr {[arrival [lindex $sink 0]] + $delay}}]
    set least [tcl::mathfunc::min {*}$latencies]
    set greatest [tcl::mathfunc::max {*}$latencies]
    dict lappend balance $clock [format "round %d target %.1f, insertion %.1f..%.1f" $round $target $least $greatest]
    if {$greatest - $least + $greatest / 2 < $best_score} {
      set best_score [expr {$greatest - $least + $greatest / 2}]
      set best_taps $taps
    }
    if {$round == $::env(CTS_BALANCE_ROUNDS)} break
    set floored [lmap latency $latencies tap $taps floor $floors {
      if {$tap != $floor} continue
      set latency
    }]
    if {[llength $floored]} {
      set target [tcl::mathfunc::max {*}$floored]
    }
    set moved 0
    set taps [lmap tap $taps latency $latencies floor $floors {
      if {$latency > $target + $::env(CTS_BALANCE_TOLERANCE) && $tap > $floor} {
        incr moved
        expr {$tap - 1}
      } elseif {$latency < $target - $::env(CTS_BALANCE_TOLERANCE) && $tap < $::env(CTS_LEVELS)} {
        incr moved
        expr {$tap + 1}
      } else {
        set tap
      }
    }]
    if {!$moved} break
  }
  if {$taps ne $best_taps} {
    set taps $best_taps
    remove_levels $trunk ${clock}_tree
    build_levels $trunk $sinks $taps ${clock}_tree
    detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
    estimate_parasitics -placement
    set latencies [lmap sink $sinks delay $delays {expr {[arrival [lindex $sink 0]] + $delay}}]
    dict lappend balance $clock [format "kept insertion %.1f..%.1f" [tcl::mathfunc::min {*}$latencies] \
      [tcl::mathfunc::max {*}$latencies]]
  }

  # each sink of the tree above the gates, latest first
  set rows [lmap sink $sinks delay $delays tap $taps latency $latencies {
    list $latency $delay $tap [region [lindex $sink 1] [lindex $sink 2]] [[[lindex $sink 0] getInst] getName]
  }]
  set channel [open $stage_dir/${clock}_sinks.rpt w]
  puts $channel "latency_ps own_delay_ps level region sink"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $channel [format "%.1f %.1f %d %s %s" {*}$row]
  }
  close $channel
}

# a net that feeds a tree buffer or a gate is a trunk, routed on the clock layers with the trunk rule
proc tree_buffer {inst} {
  return [regexp {_(root|tree_.*|leaf|branch)_[0-9]+$} [$inst getName]]
}
set trunks {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
      lappend trunks $net
      break
    }
  }
}

# timing against the built tree, ports against the mean arrival at their registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_pins
estimate_parasitics -placement

# a leaf whose slowest register clock pin is over the threshold at the slow corner is split in two
proc clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![register [$iterm getInst]]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc split_leaf {net} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set sinks [net_sinks $net]
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}] inf] first second
  set copy [add_buffer [[$buffer getMaster] getName] [$buffer getName]_split [[$buffer findITerm A] getNet] $second]
  return 1
}
set split_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {_leaf_[0-9]+$} [[$driver getInst] getName]]} continue
  if {[clock_pin_slew $net] > $::env(CTS_LEAF_SLEW_PS)} {
    incr split_leaves [split_leaf $net]
  }
}
if {$split_leaves} {
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}

# port registers against the mean arrival of every clk register
proc clk_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![register $inst]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
set arrivals [clk_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set port_skew 0.0
foreach name [dict keys $port_registers] {
  if {[dict exists $arrivals $name]} {
    set port_skew [expr {max($port_skew, abs([dict get $arrivals $name] - $mean))}]
  }
}

report_clock_skew > $stage_dir/skew_before_repair.rpt

# the enables now reach every clone of their gate, so slew and load come first
repair_design

# setup at the slow corner, then hold at every corner with the fast one binding
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect

# trunks at double spacing, set after repair, which stops on rules it does not expect (ODB-0445)
# double width left 192 rect-only markers on M5 at the trunks' vias and jogs
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
write_db $stage_dir/$design.odb

# figures
estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.rpt
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[tree_buffer $inst]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set channel [open $stage_dir/cts.txt w]
tee -variable report {report_worst_slack -max -digits 1}
puts $channel "setup_wns_ps [lindex $report end]"
tee -variable report {report_worst_slack -min -digits 1}
puts $channel "hold_wns_ps [lindex $report end]"
tee -variable report {report_tns -max -digits 1}
puts $channel "setup_tns_ps [lindex $report end]"
tee -variable report {report_tns -min -digits 1}
puts $channel "hold_tns_ps [lindex $report end]"
set clock_slew 0.0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk] [get_pins -hierarchical */?clk]] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
puts $channel "clock_pin_slew_max_ps [format %.1f $clock_slew]"
puts $channel "cells $cells"
puts $channel "clock_buffers $buffers"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "trunk_nets [llength $trunks]"
puts $channel "clock_gates $gate_count cloned_gates $clones whole_gates [llength $whole] macro_gates [llength $macro_gates] far_macro_gates $far_gates port_registers [dict size $port_registers]"
puts $channel "split_leaves $split_leaves gated_leaf_buffers $gated_leaves"
puts $channel "port_skew_before_repair_ps [format %.1f $port_skew]"
dict for {clock rounds} $balance {
  foreach line $rounds {
    puts $channel "balance $clock $line"
  }
}
foreach pair $macro_gates {
  lassign $pair macro gate
  puts $channel "macro_clock $macro $gate"
}
close $channel
