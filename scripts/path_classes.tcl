proc fail {message} {
  puts "FAIL path_classes: $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# settings from the environment, else the flow's defaults
set started [clock milliseconds]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
foreach {name default} [list BUILD build/pmh DESIGN_NAME pmh_top GRADE 1ghz MODE func SDC_FILE constraints/pmh.sdc \
    PLATFORM_DIR $flow_home/platforms/asap7 SLOW_LIBS "" PATH_CLASS_SPEF "" PATH_CLASS_ESTIMATE placement \
    PATH_CLASS_SLACK_PS 0] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
set build $::env(BUILD)
set database $build/final/$::env(DESIGN_NAME).odb
if {[info exists ::env(PATH_CLASS_DB)] && $::env(PATH_CLASS_DB) ne ""} {
  set database $::env(PATH_CLASS_DB)
}
set spef $::env(PATH_CLASS_SPEF)
set estimate $::env(PATH_CLASS_ESTIMATE)
set threshold $::env(PATH_CLASS_SLACK_PS)
set sdc $::env(SDC_FILE)
set platform $::env(PLATFORM_DIR)
if {$estimate ni {placement global_routing}} {
  fail "PATH_CLASS_ESTIMATE is $estimate, not placement or global_routing"
}
if {![string is double -strict $threshold]} {
  fail "PATH_CLASS_SLACK_PS is $threshold, not a number"
}
foreach path [concat $database $spef $sdc] {
  require $path
}

# database and slow libraries, the flow's list under make, else the build's copies and a model for each macro
read_db $database
set block [ord::get_db_block]
set libs $::env(SLOW_LIBS)
if {$libs eq ""} {
  set libs [lsort [glob -nocomplain $build/lib/*_SS_nldm_*.lib]]
  if {![llength $libs]} {
    fail "no slow cell Liberty in $build/lib"
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
}
foreach lib $libs {
  require $lib
  read_liberty $lib
}

# parasitics before the constraints, since the port budgets hang on the register nearest the mean clock arrival
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -$estimate} message]} {
    fail "estimate_parasitics -$estimate: $message"
  }
  set parasitics "estimated from $estimate"
}

# clocks propagate once the tree is built, that is once the clk port drives buffers alone
set tree_built 1
set pins [[sta::find_net [[[$block findBTerm clk] getNet] getName]] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_load] || [$pin is_top_level_port]} continue
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    set tree_built 0
  }
}
$pins finish
set ::clock_tree_built $tree_built
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}

# path classes, the first that matches wins
# a port class matches the start for inputs and the end for outputs, a unit class either point
# bist and reset paths come first, since they reach into every unit
set port_classes {
  L2-TLB {l2t_*}
  cache {cache_*}
  snoop {snoop_*}
  load/store {ld_* st_*}
}
set unit_classes {
  BIST {mbist.* bist_* *.bist.*}
  resets {rst_n presetn *reset_sync*}
  "snoop compare" {walk.snoop.*}
  selector {lookup.selector.*}
  "response broadcast" {leaf_line* walk.response_* walk.entry*}
  "replay queue" {walk.replay.*}
  PDC {walk.pdc.* walk.pdc_*}
  stride {stride.*}
  "walker control" {walk.*}
  APB {apb.* apb_*}
  "lookup and fill skid" {lookup.* epoch*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {start start_kind end end_kind} {
  foreach class {BIST resets} {
    set patterns [dict get $::unit_classes $class]
    if {[matches $start $patterns] || [matches $end $patterns]} {
      return $class
    }
  }
  foreach {class patterns} $::port_classes {
    if {$start_kind eq "port" && [matches $start $patterns]} {
      return [expr {$end_kind eq "gate" ? "port-gate enables" : "$class inputs"}]
    }
    if {$end_kind eq "port" && [matches $end $patterns]} {
      return "$class outputs"
    }
  }
  set compare_ends {lookup.pb.hit* lookup.pb.data_row*}
  if {($start_kind eq "macro" && [string match lookup.pb.* $start]) || [matches $end $compare_ends]} {
    return "PB read and tag compare"
  }
  if {$end_kind eq "macro" && [string match lookup.pb.* $end]} {
    return "PB insert row"
  }
  foreach {class patterns} $::unit_classes {
    if {[matches $start $patterns] || [matches $end $patterns]} {
      return $class
    }
  }
  return other
}

proc point_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return macro
  }
  set cell [$instance liberty_cell]
  if {$cell ne "NULL" && [string match ICG* [$cell name]] && [string match */ENA [get_full_name $pin]]} {
    return gate
  }
  return register
}

# cells of the data path between its start and its end, and how many of them are buffers or inverters
proc path_depth {end} {
  set start [get_property $end startpoint]
  set last [[$end pin] instance]
  set seen {}
  set buffers 0
  foreach pin [[$end path] pins] {
    if {$pin eq $start} break
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    if {$instance eq $last || $instance eq [$start instance] || [dict exists $seen $instance]} continue
    dict set seen $instance 1
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr buffers
    }
  }
  return [list [dict size $seen] $buffers]
}

# worst path to every endpoint under the threshold at ss
# a later search frees the path ends, so everything is read from them in this one pass
set worst_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set limit [sta::time_sta_ui [expr {$threshold * 1e-12}]]
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit] {
  set slack [expr {[$end slack] * 1e12}]
  set name [get_full_name [$end pin]]
  if {$slack >= $threshold || ([dict exists $worst $name] && $slack >= [dict get $worst $name slack])} continue
  set start [get_property $end startpoint]
  set end_kind [point_kind [$end pin]]
  set class [path_class [get_full_name $start] [point_kind $start] $name $end_kind]
  dict set worst $name [dict create slack $slack class $class start [get_full_name $start] depth [path_depth $end] \
    enable [expr {$end_kind eq "gate"}]]
}

# sort into classes
set order {}
foreach {class patterns} $port_classes {
  lappend order "$class inputs" "$class outputs"
}
lappend order "port-gate enables" "PB read and tag compare" "PB insert row" {*}[dict keys $unit_classes] other
foreach class $order {
  set figures($class) {count 0 enables 0 tns 0.0 worst ""}
}
dict for {name entry} $worst {
  set class [dict get $entry class]
  set slack [dict get $entry slack]
  dict incr figures($class) count
  dict incr figures($class) enables [dict get $entry enable]
  dict set figures($class) tns [expr {[dict get $figures($class) tns] + min($slack, 0.0)}]
  if {[dict get $figures($class) worst] eq "" || $slack < [dict get $figures($class) worst]} {
    dict set figures($class) worst $slack
    dict set figures($class) path [dict get $entry start]
    dict set figures($class) end $name
    dict set figures($class) depth [dict get $entry depth]
  }
}

# report
puts "database $database"
puts "parasitics $parasitics"
puts "grade $::env(GRADE), mode $::env(MODE), slow corner, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
set total [tcl::mathop::+ 0.0 {*}[lmap class $order {dict get $figures($class) tns}]]
puts [format "setup worst %.1f ps, total %.1f ps, %d endpoints below %s ps" $worst_slack $total [dict size $worst] \
  $threshold]
puts ""
set format "%-24s %9s %11s %9s %7s %7s %7s  %s"
puts [format $format class "worst ps" "tns ps" endpoints enables cells buffers "worst path"]
foreach class $order {
  set entry $figures($class)
  if {[dict get $entry count] == 0} {
    puts [format $format $class - - 0 0 - - ""]
    continue
  }
  lassign [dict get $entry depth] cells buffers
  puts [format $format $class [format %.1f [dict get $entry worst]] [format %.1f [dict get $entry tns]] \
    [dict get $entry count] [dict get $entry enables] $cells $buffers "[dict get $entry path] to [dict get $entry end]"]
}
puts ""
puts "other holds [dict get $figures(other) count] endpoints"
set listed 0
dict for {name entry} $worst {
  if {[dict get $entry class] ne "other" || [incr listed] > 20} continue
  puts [format "  %.1f ps %s to %s" [dict get $entry slack] [dict get $entry start] $name]
}
puts [format "runtime %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
