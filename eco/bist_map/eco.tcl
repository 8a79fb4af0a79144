set design $::env(DESIGN_NAME)
file mkdir $::env(BUILD)/edit $::env(BUILD)/stitch

read_db $::env(BIST_MAP_START)
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every release 1.0 cell, fill aside, stays where it is
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# cells of the patched synthesis, by instance name: master and pin-to-net pairs
set channel [open $::env(BIST_MAP_NETLIST)]
set text [read $channel]
close $channel
set cells {}
set driver {}
foreach {whole master name body} [regexp -all -inline -line -- {^  (\S+) (\S+) +\(((?:\n    \..*)+)\n  \);} $text] {
  set pins {}
  foreach {whole pin net} [regexp -all -inline -- {\.(\w+)\(([^()]+?) ?\)} $body] {
    dict set pins $pin $net
    if {$pin in {Y QN}} {
      dict set driver $net $name
    }
  }
  dict set cells $name [list $master $pins]
}
unset text

# names as the database keeps them: escaped identifiers lose the backslash and keep their brackets escaped
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}

# registers of release 1.0 by their RTL name, since the cell-type suffix changes where a reset is dropped
set registers {}
foreach inst [$block getInsts] {
  set at [string first {$_} [$inst getName]]
  if {$at > 0} {
    dict set registers [string range [$inst getName] 0 [expr {$at - 1}]] $inst
  }
}
proc register_of {name} {
  set name [db_name $name]
  set base [string range $name 0 [expr {[string first {$_} $name] - 1}]]
  if {[dict exists $::registers $base]} {
    return [dict get $::registers $base]
  }
  return ""
}

# registers that release 1.0 lacks
set new_flops {}
dict for {name cell} $cells {
  if {[string match DFF* [lindex $cell 0]] && [register_of $name] eq ""} {
    lappend new_flops $name
  }
}
puts "new registers: [llength $new_flops]"
if {[llength $new_flops] != $::env(BIST_MAP_FLOPS)} {
  error "the patched synthesis has [llength $new_flops] new registers, the plan $::env(BIST_MAP_FLOPS)"
}

set serial 0
set added {}
proc new_net {} {
  return [odb::dbNet_create $::block "bist_map_net_[incr ::serial]"]
}
proc new_inst {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::added $inst
  return $inst
}

# the scan twin of each new register, named as synthesis names it, so that equivalence pairs it
set twin_of {}
foreach name $new_flops {
  set master [string map [list $::env(SCAN_FLOP) $::env(SCAN_TWIN)] [lindex [dict get $cells $name] 0]]
  set inst [new_inst $master [db_name $name]]
  set output [new_net]
  [$inst findITerm QN] connect $output
  dict set twin_of $name $inst
}

# fan-in cones of the new registers, copied from the patched netlist down to nets that release 1.0 has:
# its registers' outputs, ports and the nets that keep an RTL name; buffers are left out
set copied {}

# the net behind a port's buffer, since no port meets logic directly; ports under case analysis have no buffer
proc behind_port {net} {
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {[$iterm isInputSignal]} {
        return [[$inst findITerm Y] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc copy_net {net} {
  if {[dict exists $::copied $net]} {
    return [dict get $::copied $net]
  }
  if {[string index $net 0] ne "_"} {
    set existing [$::block findNet [db_name $net]]
    if {$existing ne "NULL"} {
      set existing [behind_port $existing]
      dict set ::copied $net $existing
      return $existing
    }
  }
  if {![dict exists $::driver $net]} {
    error "net $net of the patched netlist has no driver and no counterpart"
  }
  set name [dict get $::driver $net]
  lassign [dict get $::cells $name] master pins
  if {[string match DFF* $master]} {
    if {[dict exists $::twin_of $name]} {
      set flop [dict get $::twin_of $name]
    } else {
      set flop [register_of $name]
    }
    set result [[$flop findITerm QN] getNet]
  } elseif {[string match BUF* $master]} {
    set result [copy_net [dict get $pins A]]
  } else {
    set inst [new_inst $master "bist_map_[incr ::serial]"]
    set result [new_net]
    dict for {pin input} $pins {
      if {$pin eq "Y"} {
        [$inst findITerm Y] connect $result
      } else {
        [$inst findITerm $pin] connect [copy_net $input]
      }
    }
  }
  dict set ::copied $net $result
  return $result
}
foreach name $new_flops {
  set pins [lindex [dict get $cells $name] 1]
  [[dict get $twin_of $name] findITerm D] connect [copy_net [dict get $pins D]]
}

# read data: gates ahead of the D pins of the eleven APB read-data registers
# a pclk-side read of 0x000 (ID) or 0x008 (BIST_STATUS) outside reset takes the new value; every other read keeps
# the release 1.0 logic, which gives zero in bits 10 to 2 for both addresses
# a net that loses a pin is rerouted too, since its old wire still reaches that pin
set touched {}
proc unhook {iterm} {
  lappend ::touched [$iterm getNet]
  $iterm disconnect
}
proc pin_net {inst pin} {
  return [[[$::block findInst $inst] findITerm $pin] getNet]
}
proc gate {master inputs} {
  set inst [new_inst $master "bist_map_[incr ::serial]"]
  set output [new_net]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $output
}
proc port_net {name} {
  return [behind_port [[$::block findBTerm $name] getNet]]
}
proc flop_qn {register} {
  set names [lsearch -all -inline -glob [dict keys $::twin_of] "\\\\$register\\$*"]
  if {[llength $names] != 1} {
    error "register $register matches [llength $names] new registers"
  }
  return [[[dict get $::twin_of [lindex $names 0]] findITerm QN] getNet]
}

# address 0x000 or 0x008, outside bit 3
set high [gate OR4x1_ASAP7_75t_R [dict create A [port_net {apb_paddr[4]}] B [port_net {apb_paddr[5]}] \
  C [port_net {apb_paddr[6]}] D [port_net {apb_paddr[7]}]]]
set top [gate OR4x1_ASAP7_75t_R [dict create A [port_net {apb_paddr[8]}] B [port_net {apb_paddr[9]}] \
  C [port_net {apb_paddr[10]}] D [port_net {apb_paddr[11]}]]]
set low [gate OR3x1_ASAP7_75t_R [dict create A [port_net {apb_paddr[0]}] B [port_net {apb_paddr[1]}] \
  C [port_net {apb_paddr[2]}]]]
set page_zero [gate NOR3x1_ASAP7_75t_R [dict create A $high B $top C $low]]

# a transfer starts: psel, and penable low or a phase left over from reset (no pending access, pready low)
set pending_qn [pin_net {apb.pending$_SDFFE_PP0P_} QN]
set pready_qn [pin_net {apb_pready$_SDFF_PP0_} QN]
set idle [gate AND2x2_ASAP7_75t_R [dict create A $pending_qn B $pready_qn]]
set penable_n [gate INVx1_ASAP7_75t_R [dict create A [port_net apb_penable]]]
set phase [gate OR2x2_ASAP7_75t_R [dict create A $penable_n B $idle]]

# outside the pclk-domain reset: presetn itself in test mode, else the synchronizer's second stage
set test_mode [port_net test_mode]
set running [gate AO22x1_ASAP7_75t_R [dict create A1 $test_mode A2 [port_net presetn] \
  B1 [gate INVx1_ASAP7_75t_R [dict create A $test_mode]] B2 [pin_net {apb_reset_sync.second$_DFF_PN1_} QN]]]
set start [gate AND3x1_ASAP7_75t_R [dict create A [port_net apb_psel] B $phase C $running]]
set access [gate AND2x2_ASAP7_75t_R [dict create A $start B $page_zero]]
set status_select [gate AND2x2_ASAP7_75t_R [dict create A $access B [port_net {apb_paddr[3]}]]]
set id_select [gate NOR2x1_ASAP7_75t_R [dict create A [gate INVx1_ASAP7_75t_R [dict create A $access]] \
  B [port_net {apb_paddr[3]}]]]
set keep [gate NOR2x1_ASAP7_75t_R [dict create A $status_select B $id_select]]

# BIST_STATUS shows the map only with its valid bit, and release 1.0 reads zero in bits 10 to 2 there
set valid_qn [flop_qn apb.status_valid]
set shown [gate NOR2x1_ASAP7_75t_R [dict create A [gate INVx1_ASAP7_75t_R [dict create A $status_select]] \
  B $valid_qn]]
set shown_n [gate INVx1_ASAP7_75t_R [dict create A $shown]]
set map_qn {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend map_qn [flop_qn "apb.status_map\\\[$bit\\\]"]
}
proc take_d {bit} {
  set register [$::block findInst "apb_prdata\\\[$bit\\\]\$_SDFF_PP0_"]
  set old [[$register findITerm D] getNet]
  unhook [$register findITerm D]
  return [list $register $old]
}
for {set bit 2} {$bit <= 10} {incr bit} {
  lassign [take_d $bit] register old
  set map_bit [gate NOR2x1_ASAP7_75t_R [dict create A $shown_n B [lindex $map_qn [expr {$bit - 2}]]]]
  [$register findITerm D] connect [gate OR2x2_ASAP7_75t_R [dict create A $old B $map_bit]]
}

# bit 1: any map bit for BIST_STATUS, one for the ID's low byte 0x02
set all_clear [gate AND3x1_ASAP7_75t_R [dict create \
  A [gate AND3x1_ASAP7_75t_R [dict create A [lindex $map_qn 0] B [lindex $map_qn 1] C [lindex $map_qn 2]]] \
  B [gate AND3x1_ASAP7_75t_R [dict create A [lindex $map_qn 3] B [lindex $map_qn 4] C [lindex $map_qn 5]]] \
  C [gate AND3x1_ASAP7_75t_R [dict create A [lindex $map_qn 6] B [lindex $map_qn 7] C [lindex $map_qn 8]]]]]
lassign [take_d 1] register old
set failed [gate NOR2x1_ASAP7_75t_R [dict create A $shown_n B $all_clear]]
[$register findITerm D] connect [gate OR3x1_ASAP7_75t_R [dict create \
  A [gate AND2x2_ASAP7_75t_R [dict create A $keep B $old]] B $failed C $id_select]]

# bit 0: the valid bit for BIST_STATUS, zero for the ID's low byte
lassign [take_d 0] register old
[$register findITerm D] connect [gate OR2x2_ASAP7_75t_R [dict create \
  A [gate AND2x2_ASAP7_75t_R [dict create A $keep B $old]] B $shown]]

# the bist_mode synchronizer keeps no reset, so the function stays in reset when rst_n alone ends in a bist run:
# the reset input of the gate ahead of each stage's D pin is tied inactive
set first [dict get $registers bist_mode_sync_stage.first]
set second [dict get $registers bist_mode_sync]
foreach {register data} [list $first [port_net bist_mode] $second [[$first findITerm QN] getNet]] {
  set gate [[[$register findITerm D] getNet] getFirstOutput]
  set master [[[$gate getInst] getMaster] getName]
  if {[string match AND2* $master]} {
    set tie [new_inst TIEHIx1_ASAP7_75t_R "bist_map_[incr serial]"]
    set level H
  } elseif {[string match NOR2* $master]} {
    set tie [new_inst TIELOx1_ASAP7_75t_R "bist_map_[incr serial]"]
    set level L
  } else {
    error "the gate ahead of [$register getName] is a $master"
  }
  set tied 0
  foreach input {A B} {
    set iterm [[$gate getInst] findITerm $input]
    if {[$iterm getNet] ne $data} {
      unhook $iterm
      set output [new_net]
      [$tie findITerm $level] connect $output
      $iterm connect $output
      incr tied
    }
  }
  if {$tied != 1} {
    error "the gate ahead of [$register getName] has $tied inputs besides its data"
  }
}

# clocks: the map registers hang on the engine's gated clock, the status registers on the pclk branch of bist_done
set engine_clock [pin_net {apb.bist_engine_failed$_SDFFE_PP0P_} CLK]
set status_clock [pin_net {bist_done$_SDFF_PP0_} CLK]
foreach name $new_flops {
  set inst [dict get $twin_of $name]
  if {[string match {\\apb.bist_engine_map*} $name]} {
    [$inst findITerm CLK] connect $engine_clock
  } else {
    [$inst findITerm CLK] connect $status_clock
  }
}
puts "cells added by the netlist edit: [llength $added]"

# scan: each new register joins the chain of its clock at the nearest register, which it precedes
set channel [open $::env(BIST_MAP_CHAINS)]
set chains {}
foreach line [split [string trim [read $channel]] \n] {
  lappend chains [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
}
close $channel
proc place_near {inst anchor} {
  lassign [[$::block findInst $anchor] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# targets: the map beside the engine's failed flag, the status registers beside the pins' synchronizers,
# each new gate at the mean of the placed cells that it shares a net with
foreach name $new_flops {
  set inst [dict get $twin_of $name]
  if {[string match {\\apb.bist_engine_map*} $name]} {
    place_near $inst {apb.bist_engine_failed$_SDFFE_PP0P_}
  } else {
    place_near $inst {bist_done$_SDFF_PP0_}
  }
}
set gates [lrange $added [llength $new_flops] end]
foreach inst $gates {
  place_near $inst {bist_done$_SDFF_PP0_}
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $gates {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::env(BIST_MAP_MAX_DISPLACEMENT)
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
legalize

# stitch: the new register takes the SI net of the nearest register on its clock's chains and drives that SI
set stitched {}
foreach name $new_flops {
  set inst [dict get $twin_of $name]
  lassign [$inst getLocation] x y
  set pclk [expr {![string match {\\apb.bist_engine_map*} $name]}]
  set best ""
  foreach chain $chains {
    lassign $chain index clock members
    if {($clock eq "pclk") != $pclk} continue
    foreach member $members {
      set other [$block findInst $member]
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $member]
      }
    }
  }
  lassign $best distance index member
  set next [$block findInst $member]
  set chain_net [[$next findITerm SI] getNet]
  unhook [$next findITerm SI]
  [$inst findITerm SI] connect $chain_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set position [lsearch -exact [lindex $chains $index 2] $member]
  lset chains $index 2 [linsert [lindex $chains $index 2] $position [$inst getName]]
  lappend stitched "[$inst getName] chain $index before $member"
}
set channel [open $::env(BUILD)/stitch/chains.txt w]
foreach chain $chains {
  lassign $chain index clock members
  puts $channel [list $index $clock {*}$members]
}
close $channel

# repair of the new nets, the flag nets and the nets that lost a pin alone: every other cell and net of release 1.0
# is left as it is
estimate_parasitics -placement
read_constraints
free_test_pins
set references [lmap edge [list $::clk_edge $::pclk_edge] {get_full_name [lindex $edge end]}]
puts "port budget reference pins: $references"

# pclk arrival at the slow corner: release 1.0's registers against the new ones
set arrivals {old {} new {}}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "pclk"} continue
  dict lappend arrivals [expr {[dict exists $frozen [$inst getName]] ? "old" : "new"}] \
    [get_property $pin arrival_max_rise]
}
set clock_means {}
foreach kind {old new} {
  set values [dict get $arrivals $kind]
  lappend clock_means $kind [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "pclk register arrival means: $clock_means"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [get_name [sta::find_instance [$inst getName]]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      if {[llength [$net getITerms]] <= $::env(BIST_MAP_REPAIR_FANOUT)} {
        unset_dont_touch [sta::find_net [$net getName]]
      }
    }
  }
}
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# hold: delay cells ahead of each register pin that a new cell drives, or of a new register, while its hold slack is
# under the margin; the rest of the block keeps release 1.0's hold, so no general repair is run
set endpoints {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] in {D SI}} {
          lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {D SI}} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# the leaf nets that took the new registers load later, which takes hold from every register that they clock
set leaf_endpoints {}
foreach clock [list $engine_clock $status_clock] {
  foreach load [$clock getITerms] {
    set inst [$load getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      foreach pin {D SI} {
        if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          lappend leaf_endpoints "[$inst getName]/$pin"
        }
      }
    }
  }
}

# the twelve new pclk registers arrive early and pull the mean pclk arrival down, so the input budgets' reference
# pin moves earlier and every pclk register with a port in its fan-in loses hold; run r20 missed by 14.3 ps on the
# chain 15 scan input, which the leaf check does not reach
set input_names {}
foreach port [all_inputs] {
  dict set input_names [get_full_name $port] 1
}
set pclk_endpoints {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "pclk"} continue
  foreach pin {D SI} {
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
    set endpoint "[$inst getName]/$pin"
    foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
      if {[dict exists $input_names [get_full_name $start]]} {
        lappend pclk_endpoints $endpoint
        break
      }
    }
  }
}
set margins {}
foreach {group margin} [list $pclk_endpoints $::env(BIST_MAP_PCLK_HOLD_MARGIN) \
    $leaf_endpoints $::env(BIST_MAP_LEAF_HOLD_MARGIN) $endpoints $::env(BIST_MAP_HOLD_MARGIN)] {
  foreach endpoint $group {
    if {![dict exists $margins $endpoint] || [dict get $margins $endpoint] < $margin} {
      dict set margins $endpoint $margin
    }
  }
}
set delayed 0
dict for {endpoint margin} $margins {
  for {set step 0} {$step < 4} {incr step} {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_min] >= $margin} break
    insert_buffer -buffer_cell $::env(BIST_MAP_HOLD_CELL) -load_pins $pin -buffer_name bist_map_hold \
      -net_name bist_map_hold_net
    incr delayed
  }
}
puts "hold cells $delayed"
legalize

# wires of every net that gained or lost a pin are rerouted
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
tee -variable routed [list global_route -end_incremental -verbose]

set channel [open $::env(BUILD)/edit/edit.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    incr count
  }
}
puts $channel "cells_added $count"
puts $channel "nets_unrouted $rerouted"
puts $channel "reference_pins $references"
puts $channel "pclk_arrival_means $clock_means"
foreach line $stitched {
  puts $channel "stitched $line"
}
close $channel
write_db $::env(BUILD)/edit/$design.odb
