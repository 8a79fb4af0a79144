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

# clock gates cloned by location, so that each drives one local group without a tree below it
# synthesis gives one gate to each enable, and the largest drove 515 flops across 105 um
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set gate_cell [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach gate $gates {
  $gate swapMaster $gate_cell
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set index 0
  foreach group [split_by_location $sinks $::env(CTS_GATE_FANOUT) [expr {$::env(CTS_GATE_DIAMETER) * $micron}]] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_cell [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    set x [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]
    set y [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

source flow/corners.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFL* DHL* DLL* ICG*}

# the tree is routed on M5 and above, at about 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macro clock pins leave the root net, so the builder gives them no separate macro tree
set root_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# buffer tree for both clocks down to the gates and the ungated flops; each gate drives its own group directly
set root_nets [list [$root_net getName] [[[$block findBTerm pclk] getNet] getName]]
clock_tree_synthesis -clk_nets $root_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_obstruction_aware \
  -no_insertion_delay

# tree nets: a net that feeds a tree buffer is a trunk, one that a tree buffer drives and that feeds none is a leaf
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)} [$inst getName]]
}
set trunks {}
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
      set feeds 1
    }
  }
  set driver [$net getFirstOutput]
  if {$feeds} {
    lappend trunks $net
  } elseif {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
    lappend leaves $net
  }
}

# the port behind a tree net through buffers alone, none behind a clock gate
proc tree_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# macro clock pins hang on the nearest ungated leaf of the clk tree, each macro behind a buffer of its own beside its pins
set taps {}
foreach net $leaves {
  if {[tree_port $net] ne "clk"} continue
  set box [[[$net getFirstOutput] getInst] getBBox]
  lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $taps]} {
  error "the clk tree has no ungated leaf to take the macro clock pins"
}
set by_macro {}
foreach iterm $macro_pins {
  dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set hung {}
dict for {name pins} $by_macro {
  set macro [[lindex $pins 0] getInst]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  set macro_box [$macro getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x / double($micron) + $outward * $::env(CTS_MACRO_BUFFER_OFFSET)}]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [lmap iterm $pins {get_pins $name/[[$iterm getMTerm] getName]}] \
    -location [list $x [expr {$pin_y / double($micron)}]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  lappend hung [format "%s %s %.1f" $name [$best getName] [expr {$best_distance / double($micron)}]]
}

# tree buffers that landed in a blocked gap move to the nearest free rows
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# timing against the built tree, ports against the mean arrival at their registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_pins
estimate_parasitics -placement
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
puts $channel "clock_gates [llength $gates] cloned_gates $clones"
foreach line $hung {
  puts $channel "macro_clock $line"
}
close $channel
