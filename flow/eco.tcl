set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/eco
file mkdir $stage_dir

# extraction drops the router's patches, so the swaps found here are applied in a session of their own,
# on the parasitics extracted here, since a swap changes no wire
# the clock tree's swaps are sought in a third session, on the data swaps as applied, and applied in a fourth
if {[info exists ::env(ECO_BASE)]} {
  read_db $::env(ECO_BASE)
} else {
  read_db $::env(BUILD)/route/$design.odb
}
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]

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
proc timing {} {
  tee -variable hold {report_worst_slack -min -digits 2}
  tee -variable total {report_tns -min -digits 2}
  tee -variable setup {report_worst_slack -max -digits 2}
  return [list [lindex $hold end] [lindex $total end] [lindex $setup end]]
}

# the clock cells above a register or a macro, from its clock pin up, at most depth of them
# a macro's clock pin is clk, a register's CLK
proc clock_cells {inst depth} {
  set cells {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL" && [llength $cells] < $depth} {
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
  puts $channel "$::env(ECO_STEP)_setup_wns_ps [lindex $after_setup end]"
  puts $channel "$::env(ECO_STEP)_hold_wns_ps [lindex $after_hold end]"
  close $channel
  write_db $::env(ECO_RESULT)
  exit
}

# clock tree: a clock cell takes a faster flavour above a late sink and a slower one above an early sink, until the
# port registers lie near the mean clk arrival of all registers, as sign-off reads port skew, and the greatest
# insertion and the register skew meet the clock-tree bounds, all at the slow corner
# run r29's tree left cache_req_valid 58.4 ps early at sign-off, and its west region 403.2 ps late, against
# 50.0 ps at 1.0 GHz and 380 ps
# a swap stays only where it brings its figure nearer the bound, takes no other figure over its bound, keeps the
# worst hold at ECO_TREE_HOLD_PS and adds no hold miss, and keeps setup above its margin
if {[info exists ::env(ECO_TREE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/routed.spef
  }
  read_constraints
  free_test_pins
  set now [timing]
  proc slower {master} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} {
      return ${base}L
    }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
      return ${base}R
    }
    return ""
  }

  # registers that a data port reaches or that reach one
  set data_inputs [lmap port [all_inputs] {
    if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|bist_mode|scan_in.*)$} [get_full_name $port]]} continue
    set port
  }]
  set data_outputs [lmap port [all_outputs] {
    if {[regexp {^scan_out} [get_full_name $port]]} continue
    set port
  }]
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  set clock_sinks {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set name [get_full_name [$pin instance]]
    if {$kind eq "register" && [dict exists $port_registers $name]} {
      set kind port
    }
    dict set clock_sinks $name [list [lindex [$pin vertices] 0] $kind $inst]
  }

  # early and late arrival in ps at the slow corner, and the figures: the greatest distance of a port register from
  # the mean, the greatest late arrival and the register skew, the last two without the derate
  proc clock_figures {} {
    set early_derate 0.95
    set late_derate 1.05
    set total 0.0
    set count 0
    set arrivals {}
    dict for {name sink} $::clock_sinks {
      lassign $sink vertex kind
      set times {min {} max {}}
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
            dict lappend times $side [expr {[$path arrival] * 1e12}]
          }
        }
        $paths finish
      }
      set early [tcl::mathfunc::min {*}[dict get $times min]]
      set late [tcl::mathfunc::max {*}[dict get $times max]]
      dict set arrivals $name [list $early $late]
      if {$kind ne "macro"} {
        set total [expr {$total + ($early + $late) / 2}]
        incr count
      }
    }
    set mean [expr {$total / $count}]
    set port {0.0 ""}
    set latest {0.0 ""}
    set earliest {1e9 ""}
    set register_latest {0.0 ""}
    dict for {name times} $arrivals {
      lassign $times early late
      set kind [lindex [dict get $::clock_sinks $name] 1]
      set late [expr {$late / $late_derate}]
      if {$late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {$kind eq "macro"} continue
      set early [expr {$early / $early_derate}]
      if {$late > [lindex $register_latest 0]} {
        set register_latest [list $late $name]
      }
      if {$early < [lindex $earliest 0]} {
        set earliest [list $early $name]
      }
      if {$kind eq "port"} {
        set distance [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
        if {abs($distance) > abs([lindex $port 0])} {
          set port [list $distance $name]
        }
      }
    }
    return [dict create mean $mean port $port latest $latest earliest $earliest \
      skew [list [expr {[lindex $register_latest 0] - [lindex $earliest 0]}] [lindex $register_latest 1] [lindex $earliest 1]]]
  }

  # excess of each figure over its bound, the sink that sets it and the way its clock has to move
  proc clock_excess {figures} {
    set found {}
    lassign [dict get $figures port] distance name
    lappend found [list [expr {abs($distance) - $::env(ECO_PORT_SKEW_PS)}] port $name [expr {$distance > 0 ? "faster" : "slower"}]]
    lassign [dict get $figures latest] late name
    lappend found [list [expr {$late - $::env(ECO_INSERTION_PS)}] insertion $name faster]
    lassign [dict get $figures skew] skew latest earliest
    lappend found [list [expr {$skew - $::env(ECO_REGISTER_SKEW_PS)}] skew $latest faster]
    lappend found [list [expr {$skew - $::env(ECO_REGISTER_SKEW_PS)}] skew $earliest slower]
    return $found
  }

  set tree_swaps {}
  set tree_before [clock_figures]
  set figures $tree_before
  set tried {}
  for {set round 0} {$round < $::env(ECO_TREE_ROUNDS)} {incr round} {
    set excess [clock_excess $figures]
    set changed 0
    foreach target [lsort -real -decreasing -index 0 $excess] {
      lassign $target over figure name direction
      if {$over <= 0.0} break
      set cells [clock_cells [lindex [dict get $clock_sinks $name] 2] inf]
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        set flavour [expr {$direction eq "faster" ? [faster $master] : [slower $master]}]
        if {$flavour eq "" || [dict exists $tried $figure,[$cell getName],$flavour]} continue
        dict set tried $figure,[$cell getName],$flavour 1
        set misses [sta::endpoint_violation_count min]
        $cell swapMaster [[ord::get_db] findMaster $flavour]
        set trial [timing]
        set new_figures [clock_figures]
        set new_excess [clock_excess $new_figures]
        set worse 0
        foreach old $excess new $new_excess {
          if {[lindex $new 0] > max([lindex $old 0], 0.0) + 0.1} {
            set worse 1
          }
        }
        set target_after [lindex [lsearch -inline -index 1 -all $new_excess $figure] 0 0]
        lassign $::now hold hold_total setup
        lassign $trial new_hold new_total new_setup
        if {$worse || $target_after > $over - 0.5 || $new_hold < min($hold, $::env(ECO_TREE_HOLD_PS)) || $new_total < $hold_total
            || [sta::endpoint_violation_count min] > $misses || $new_setup < min($setup, $::env(ECO_SETUP_MARGIN))} {
          $cell swapMaster [[ord::get_db] findMaster $master]
          puts "tree trial $figure [$cell getName] $master to $flavour: no ([format %.1f $target_after] from [format %.1f $over], hold $new_hold setup $new_setup worse $worse)"
          continue
        }
        puts "tree swap $figure [$cell getName] $master to $flavour: [format %.1f $over] to [format %.1f $target_after]"
        dict set tree_swaps [$cell getName] [list [expr {[dict exists $tree_swaps [$cell getName]]
          ? [lindex [dict get $tree_swaps [$cell getName]] 0] : $master}] $flavour]
        set ::now $trial
        set figures $new_figures
        set tried {}
        set changed 1
        break
      }
      if {$changed} break
    }
    if {!$changed} break
  }
  set tree_after $figures

  set channel [open $stage_dir/tree_swaps.txt w]
  dict for {name change} $tree_swaps {
    puts $channel [list $name [lindex $change 1]]
  }
  close $channel
  set channel [open $stage_dir/eco.txt a]
  puts $channel "tree_swaps [dict size $tree_swaps]"
  foreach {label key} {port_skew port insertion latest register_skew skew} {
    puts $channel [format "tree_%s_ps %.1f to %.1f" $label [expr {abs([lindex [dict get $tree_before $key] 0])}] \
      [expr {abs([lindex [dict get $tree_after $key] 0])}]]
  }
  puts $channel "tree_mean_arrival_ps [format %.1f [dict get $tree_before mean]] to [format %.1f [dict get $tree_after mean]]"
  dict for {name change} $tree_swaps {
    puts $channel "tree_swap $name [join $change { to }]"
  }
  close $channel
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
  foreach cell [clock_cells [sta::sta_to_db_inst [$endpoint instance]] $::env(ECO_CLOCK_DEPTH)] {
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
