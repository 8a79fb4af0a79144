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
set macro_gates {}
set whole {}
set clones 0
set gate_count 0
set gated_leaves 0
set gate_buffer [[ord::get_db] findMaster $::env(CTS_GATE_BUFFER)]
proc centre {sinks} {
  set x [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
  set y [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate $inst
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
  set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$enable_slack >= $::env(CTS_WHOLE_GATE_SLACK) && !$port_register} {
    lappend whole $gate
    continue
  }

  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [split_by_location $sinks $::env(CTS_CLONE_FANOUT) [expr {$::env(CTS_CLONE_DIAMETER) * $micron}]] {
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

    # a clone wider than one local group drives a buffer beside each group
    set locals [split_by_location $group $::env(CTS_GATE_FANOUT) [expr {$::env(CTS_GATE_DIAMETER) * $micron}]]
    if {[llength $locals] < 2} continue
    foreach local $locals {
      set buffer [odb::dbInst_create $block $gate_buffer gated_leaf_$gated_leaves]
      set net [odb::dbNet_create $block gated_leaf_clock_$gated_leaves]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clone_net
      [$buffer findITerm Y] connect $net
      foreach sink $local {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      $buffer setLocation {*}[centre $local]
      $buffer setPlacementStatus PLACED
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

# the tree is routed on M5 and above, at about 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# buffer tree for both clocks down to the clones, the ungated flops and the whole gates, and a tree below each whole gate
# net names are joined as they are, since a Tcl list would escape their brackets again
set root_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set tree_nets [join [lmap net [concat $root_nets $whole_nets] {$net getName}] " "]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_obstruction_aware \
  -no_insertion_delay

# a net that feeds a tree buffer is a trunk
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)} [$inst getName]]
}
set trunks {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
      lappend trunks $net
      break
    }
  }
}

# tree buffers that landed in a blocked gap move to the nearest free rows
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# timing against the built tree, ports against the mean arrival at their registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
free_test_pins

# the router keeps the clock layers only for nets above the leaves, so a leaf runs on M2 and M3 at about
# 44 ohm/um, and in run r10 four register clock pins read 62 to 72 ps at TT against the limit of 60
# a leaf whose slowest register clock pin is over the threshold at the slow corner is split in two, the far half
# of its sinks on a copy of its buffer fed from the same trunk
proc clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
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
  lassign [$buffer getLocation] buffer_x buffer_y
  set moved {}
  set farthest -1
  foreach half [list $first $second] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]] / [llength $half]}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set moved $half
      set location [list $x $y]
    }
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SPLIT_BUFFER)] [$buffer getName]_split]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  return 1
}
set split_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  if {[clock_pin_slew $net] > $::env(CTS_LEAF_SLEW_PS)} {
    incr split_leaves [split_leaf $net]
  }
}
if {$split_leaves} {
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}

# port budgets count from the mean arrival of every clk register, and the port registers, most of them on clones
# right below their gate, lead the registers under the whole gates' trees by about 45 ps against a 55.6 ps limit
# an early clone gets a buffer after its gate, which stops with the gate in idle, and the early ungated port
# registers on one tree leaf share a buffer on their clock pins
proc clk_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}
set arrivals [clk_arrivals]
set clk_port_registers [lmap name [dict keys $port_registers] {
  if {![dict exists $arrivals $name]} continue
  set name
}]
set mean [mean_of $arrivals]
set floor [expr {$mean - $::env(CTS_PORT_SKEW_TARGET)}]
set early {}
foreach name $clk_port_registers {
  if {[dict get $arrivals $name] < $floor} {
    dict lappend early [[[[$block findInst $name] findITerm CLK] getNet] getName] $name
  }
}

set port_buffers 0
proc delay_group {net_name names gated count} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set location [list [expr {$x / [llength $names] / 1000.0}] [expr {$y / [llength $names] / 1000.0}]]
  for {set index 0} {$index < $count} {incr index} {
    if {$gated} {
      set loads [lmap iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set cell $::env(CTS_PORT_GATE_BUFFER)
    } else {
      set loads [lmap name $names {sta::find_pin $name/CLK}]
      set cell $::env(CTS_PORT_BUFFER)
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name port_clock_delay_$::port_buffers -net_name port_clock_$::port_buffers
    set net_name [[[[$block findInst [lindex $names 0]] findITerm CLK] getNet] getName]
    incr ::port_buffers
  }
}

# one buffer on each early group shows what a buffer adds there, and two more rounds add what is still missing
set gated {}
dict for {net_name names} $early {
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  dict set gated $net_name [expr {[string match ICG* [[$driver getMaster] getName]] || [string match gated_leaf_* [$driver getName]]}]
  delay_group $net_name $names [dict get $gated $net_name] 1
}
set added [dict map {net_name names} $early {set count 1}]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set stepped [clk_arrivals]
  set floor [expr {[mean_of $stepped] - $::env(CTS_PORT_SKEW_TARGET)}]
  dict for {net_name names} $early {
    set before [tcl::mathfunc::min {*}[lmap name $names {dict get $arrivals $name}]]
    set after [tcl::mathfunc::min {*}[lmap name $names {dict get $stepped $name}]]
    set step [expr {max(($after - $before) / [dict get $added $net_name], 1.0)}]
    set more [expr {min(int(ceil(($floor - $after) / $step)), $::env(CTS_PORT_BUFFERS_MAX) - [dict get $added $net_name])}]
    if {$more <= 0} continue
    set last_net [[[[$block findInst [lindex $names 0]] findITerm CLK] getNet] getName]
    delay_group $last_net $names [dict get $gated $net_name] $more
    dict incr added $net_name $more
  }
}
if {$port_buffers} {
  detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  free_test_pins
}
set arrivals [clk_arrivals]
set mean [mean_of $arrivals]
set port_skew 0.0
foreach name $clk_port_registers {
  set port_skew [expr {max($port_skew, abs([dict get $arrivals $name] - $mean))}]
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
  if {[string match clkbuf* [$inst getName]]} {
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
puts $channel "port_clock_buffers $port_buffers port_skew_before_repair_ps [format %.1f $port_skew]"
foreach pair $macro_gates {
  lassign $pair macro gate
  puts $channel "macro_clock $macro $gate"
}
close $channel
