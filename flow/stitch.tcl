set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/stitch
file mkdir $stage_dir

read_db $::env(BUILD)/place/$design.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

# the scan flop whose D this flop feeds, straight or through one gate (an inverter, or the synchronous reset)
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  foreach load [[lindex $nets 0] getITerms] {
    set gate [$load getInst]
    if {$gate eq $inst || [string match SDFH* [[$gate getMaster] getName]] || ![$load isInputSignal]} continue
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend found [$load getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] feeds [llength $found] flops, so its second stage is unknown"
  }
  return [lindex $found 0]
}

# a chain that starts and ends at the south edge: up the west half of its stripe, down the east half
proc u_order {registers} {
  set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# scan flops by clock domain
set registers {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $registers $port]} {
    error "[$inst getName] is clocked from $port"
  }
  dict lappend registers $port $inst
}

# clk chains in stripes from west to east, each on the scan pins that lie furthest west of those left
set chain_count $::env(STITCH_CHAINS)
set clk_chains [expr {$chain_count - 1}]
set pclk_chain [expr {$chain_count - 1}]
set ports {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set pin [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]
  lappend ports [list $chain [[$pin getBBox] xMin]]
}
set by_x [lsort -integer -index 1 [lmap inst [dict get $registers clk] {list $inst {*}[center $inst]}]]
set total [llength $by_x]
set chains {}
set start 0
foreach port [lsort -integer -index 1 $ports] {
  set stripe [dict size $chains]
  set end [expr {($stripe + 1) * $total / $clk_chains}]
  dict set chains [lindex $port 0] [u_order [lmap entry [lrange $by_x $start [expr {$end - 1}]] {lindex $entry 0}]]
  set start $end
}
dict set chains $pclk_chain [u_order [dict get $registers pclk]]

# each synchronizer's second stage follows its first, so a first stage feeds nothing but its second and never ends a chain
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match $::env(STITCH_SYNC_FIRST) [$inst getName]]} {
    lappend first_stages $inst
  }
}
foreach first $first_stages {
  set second [next_stage $first]
  dict for {chain order} $chains {
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      dict set chains $chain [lreplace $order $at $at]
    }
  }
  dict for {chain order} $chains {
    set at [lsearch -exact $order $first]
    if {$at >= 0} {
      dict set chains $chain [linsert $order [expr {$at + 1}] $second]
    }
  }
}

# stitch: scan_in, then each flop's QN into the next SI, the last QN into the scan_out buffer
set report [open $stage_dir/stitch.txt w]
set listing [open $stage_dir/chains.txt w]
set stitched 0
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  lassign [center [lindex $order 0]] last_x last_y
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] SI is already connected"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
    lassign [center $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr stitched
  }
  set last [lindex $order end]
  if {[lsearch -exact $first_stages $last] >= 0} {
    error "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set out_driver [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no buffer to take the chain"
  }
  set out_input [[$out_driver getInst] findITerm A]
  $out_input disconnect
  $out_input connect $previous

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report [format "chain %2d %s flops %4d length_um %7.1f first %s last %s" $chain $clock [llength $order] \
    [expr {$length / double($micron)}] [[lindex $order 0] getName] [$last getName]]
  puts $listing "$chain $clock [lmap inst $order {$inst getName}]"
}
close $listing

# ties left without loads
set unloaded {}
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} continue
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    lappend unloaded $inst $net
  }
}
foreach {inst net} $unloaded {
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# every scan flop on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open scan flops are left off the chains"
}

# slew and load on the new scan wires, then legal placement again
source flow/corners.tcl

# a buffer at each scan input beside its pin, as every other port got one before the chains existed
foreach chain [lsort -integer [dict keys $chains]] {
  set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set first [lindex [dict get $chains $chain] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMax] / double($micron) + 2.0}]
  insert_buffer -buffer_cell $::env(STITCH_PORT_BUFFER) -load_pins [get_pins [$first getName]/SI] \
    -location [list $x $y] -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $stage_dir/$design.odb

puts $report "scan_flops $stitched"
puts $report "synchronizer_first_stages [llength $first_stages]"
close $report
