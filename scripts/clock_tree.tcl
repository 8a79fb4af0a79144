proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

proc read_text {path} {
  require $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set build [setting BUILD build/pmh]
set design [setting DESIGN_NAME pmh_top]
set stage [setting CLOCK_TREE_STAGE final]
if {$stage ni {final cts}} {
  fail "CLOCK_TREE_STAGE is $stage, not final or cts"
}
set trial [expr {$stage eq "cts"}]
set corners [setting CLOCK_TREE_CORNERS [expr {$trial ? "slow fast typical" : "slow fast"}]]
set clocks [setting CLOCK_TREE_CLOCKS "clk pclk"]
set ::env(MODE) [setting MODE func]
if {[setting GRADE ""] eq ""} {
  fail "GRADE is not set, and the constraints take the speed grade from it"
}
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms asap7]]
set corner_labels {slow SS fast FF typical TT}
foreach corner $corners {
  if {![dict exists $corner_labels $corner]} {
    fail "corner $corner is not one of [dict keys $corner_labels]"
  }
}

# bounds, a flat toml of tables with number or string values
set bounds_file [setting CLOCK_BOUNDS scripts/clock_bounds.toml]
set bounds {}
set table ""
foreach line [split [read_text $bounds_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [regexp {^\[([\w.]+)\]$} $line -> table]} continue
  if {![regexp {^(\w+)\s*=\s*(?:"([^"]*)"|([-+\d.eE]+))\s*(?:#.*)?$} $line -> key text number]} {
    fail "$bounds_file: line not understood: $line"
  }
  dict set bounds $table $key [expr {$number ne "" ? $number : $text}]
}
foreach name {insertion skew port_spread} {
  if {![dict exists $bounds clock_tree.$name bound_ps]
      || ![string is double -strict [dict get $bounds clock_tree.$name bound_ps]]} {
    fail "$bounds_file gives no bound_ps in \[clock_tree.$name\]"
  }
  set entry [dict merge {baseline_ps "" baseline_run ""} [dict get $bounds clock_tree.$name]]
  if {[dict get $entry baseline_ps] ne "" && (![string is double -strict [dict get $entry baseline_ps]]
      || [dict get $entry baseline_run] eq "")} {
    fail "$bounds_file \[clock_tree.$name\] needs baseline_ps as a number and the run that gave it in baseline_run"
  }
}

# walk-storm power by group at the same grade, which a trial does without
if {!$trial} {
  set power_dir [setting POWER_OUT $build/power]
  set power_report $power_dir/walk_storm.rpt
  set text [read_text $power_report]
  foreach group {Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\[\\d.\]+)%" $text -> watts($group) percent($group)] ||
        ![string is double -strict $watts($group)]} {
      fail "$power_report has no $group group"
    }
  }
  set text [read_text $power_dir/walk_storm.txt]
  if {![regexp -line {^database (\S+) ([0-9a-f]{64})$} $text -> power_database power_hash]} {
    fail "$power_dir/walk_storm.txt names no database"
  }
  if {![regexp -line {^grade (\S+)$} $text -> power_grade] || $power_grade ne $::env(GRADE)} {
    fail "$power_dir/walk_storm.txt is not of grade $::env(GRADE)"
  }
  foreach figure {cell_mw total_mw} {
    if {![regexp -line "^$figure (\\S+)$" $text -> power($figure)] || ![string is double -strict $power($figure)]} {
      fail "$power_dir/walk_storm.txt gives no $figure"
    }
  }
}

# clock tree latency arcs of the timing models, which a trial does without
foreach corner [expr {$trial ? {} : $corners}] {
  set file $build/views/${design}_$corner.lib
  set text [read_text $file]
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    fail "$file gives no time unit"
  }
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      fail "$file has no pin $clock"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end end
    }
    foreach group [split [string map {timing() \x01} [string range $text $start $end]] \x01] {
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> side]
          && [regexp {cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\)} $group -> value]} {
        set model($clock,$corner,$side) [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
      }
    }
    if {![info exists model($clock,$corner,min)] || ![info exists model($clock,$corner,max)]} {
      fail "$file has no min and max clock tree path at $clock"
    }
  }
}

# database and libraries, the flow's lists under make, else the build's copies and the kit's macro models
set database $build/$stage/$design.odb
require $database
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]

set macro_libs {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_libs $platform/lib/NLDM/[$master getName].lib
    }
  }
}
define_corners {*}$corners
foreach corner $corners {
  set libs [setting [string toupper $corner]_LIBS ""]
  if {$libs eq ""} {
    set libs [concat [lsort [glob -nocomplain $build/lib/*_[dict get $corner_labels $corner]_nldm_*.lib]] $macro_libs]
  }
  if {[llength $libs] <= [llength $macro_libs]} {
    fail "no cell Liberty for corner $corner in $build/lib"
  }
  foreach lib $libs {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "$lib: $message"
    }
  }
}

# parasitics before the constraints, as sign-off reads them
source $platform/setRC.tcl
if {$trial} {
  # clock wires on M5, as the tree and global-route stages estimate them, where the platform's clock RC read the
  # release 1.0 tree 66 ps later at SS and its hold at FF 35 ps worse than the tree stage itself did
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set spef "parasitics estimated from placement, clock wires on M5"
} else {
  set spef $build/final/$design.spef
  require $spef
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail "$spef: $message"
    }
  }
}

# the constraints set no propagated clock, but at_mean_arrival propagates every clock once the tree is built
set ::clock_tree_built 1
set sdc [setting SDC_FILE constraints/pmh.sdc]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock $clocks {
  set object [sta::find_clock $clock]
  if {$object eq "NULL"} {
    fail "the constraints define no clock $clock"
  }
  if {![$object is_propagated]} {
    fail "clock $clock is ideal after the constraints"
  }
}
sta::find_timing

# a trial reads shift hold in a session of its own, since a session holds the constraints of one mode
if {$trial && $::env(MODE) eq "shift"} {
  puts [format "shift hold SS %.1f" [sta::worst_slack -min -scene slow]]
  exit 0
}

# tree walk from each clock port
# a cell that passes the clock and checks an enable against it is a clock gate, one that only checks or
# launches on it is a sink
proc out_roles {pin} {
  set roles {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    dict set roles [$edge role] [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $roles
}

set drivers {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock with a net"
  }
  set sinks($clock) {}
  set buffers($clock) {}
  set others($clock) {}
  set gates($clock) {}
  set clones($clock) {}
  set port_delays($clock) 0
  set queue [list [list [sta::find_net [[$port getNet] getName]] 0]]
  lappend drivers $clock
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load]} continue
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        fail "[get_full_name $instance] has no Liberty cell"
      }
      set master [$cell name]
      set roles [out_roles $pin]
      set next_level $level
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        dict set sinks($clock) [get_full_name $pin] [list $pin macro rise]
        continue
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        dict incr buffers($clock) $master
        if {[string match port_clock_delay_* [get_full_name $instance]]} {
          incr port_delays($clock)
        }
      } elseif {[dict exists $roles combinational] && [dict exists $roles setup]} {
        incr next_level
        dict incr gates($clock) $next_level

        # the tree stage names a clone after its gate with an index
        set name [[sta::sta_to_db_inst $instance] getName]
        if {[regexp {^(.*)_\d+$} $name -> original] && [$block findInst $original] ne "NULL"} {
          dict incr clones($clock) $next_level
        }
      } elseif {[dict exists $roles setup] || [dict exists $roles "Reg Clk to Q"]} {
        set edge [dict get $roles [expr {[dict exists $roles "Reg Clk to Q"] ? "Reg Clk to Q" : "setup"}]]
        dict set sinks($clock) [get_full_name $pin] [list $pin register $edge]
        continue
      } else {
        dict incr others($clock) $master
      }
      set outputs [$instance pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && [$output net] ne "NULL"} {
          lappend queue [list [$output net] $next_level]
          lappend drivers [get_full_name $output]
        }
      }
      $outputs finish
    }
    $pins finish
  }
  if {![dict size $sinks($clock)]} {
    fail "clock $clock reaches no register or macro"
  }
}

# every net of the trees must have extracted parasitics
if {!$trial} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation -> unannotated]} {
    fail "report_parasitic_annotation gave no count"
  }
  foreach driver $drivers {
    if {$driver in $unannotated} {
      fail "$driver drives a clock net without parasitics from $spef"
    }
  }
}

# least and greatest arrival of the active edge at the sinks in ps, by corner and by kind of sink, and the middle of
# each register's early and late arrival
proc insertion {clock} {
  set found {}
  dict for {name sink} $::sinks($clock) {
    lassign $sink pin kind edge
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner path_clock mark]} continue
        if {$path_clock ne $clock} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
        dict lappend times $corner,$side $time
      }
      $paths finish
    }
    foreach corner $::corners {
      if {![dict exists $times $corner,min] || ![dict exists $times $corner,max]} {
        fail "no propagated arrival of $clock at $name in corner $corner"
      }
      set early [tcl::mathfunc::min {*}[dict get $times $corner,min]]
      set late [tcl::mathfunc::max {*}[dict get $times $corner,max]]
      if {$kind eq "register"} {
        dict set found $corner middle $name [expr {($early + $late) / 2}]
      }
      foreach group [list $kind all] {
        if {![dict exists $found $corner $group]} {
          dict set found $corner $group [list $early $name $late $name]
        }
        lassign [dict get $found $corner $group] least least_name greatest greatest_name
        if {$early < $least} {
          dict set found $corner $group [list $early $name $greatest $greatest_name]
        }
        if {$late > $greatest} {
          dict set found $corner $group [lreplace [dict get $found $corner $group] 2 3 $late $name]
        }
      }
    }
  }
  return $found
}

# sign-off view with ocv derate, board driver and uncertainty
foreach clock $clocks {
  set ocv($clock) [insertion $clock]
}

# port registers of a trial, those that the constraints time from a data input or to an output, against the mean clk
# arrival of all registers at SS with ocv
if {$trial && "clk" in $clocks && "slow" in $corners} {
  set port_pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_check] && ![$end is_path_delay]} {
      dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] 1
  }
  set middles [dict get $ocv(clk) slow middle]

  # a buffer or inverter that clocks one port register alone delays it against the tree, whatever its name, so each
  # is listed for the record to give its reason
  set delay_buffers {}
  foreach name [dict keys $port_pins] {
    if {![dict exists $middles $name]} continue
    set pin [sta::find_pin $name]
    while {[$pin net] ne "NULL"} {
      set loads 0
      set driver NULL
      set pins [[$pin net] pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load]} {
          incr loads
        } elseif {[$other is_driver]} {
          set driver $other
        }
      }
      $pins finish
      if {$loads != 1 || $driver eq "NULL" || [$driver is_top_level_port]} break
      set cell [[$driver instance] liberty_cell]
      if {![$cell is_buffer] && ![$cell is_inverter]} break
      lappend delay_buffers "[get_full_name [$driver instance]] ([$cell name]) before $name"
      set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
    }
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
  set port_registers 0
  set port_spread {0.0 none 0.0}
  dict for {name middle} $middles {
    if {![dict exists $port_pins $name]} continue
    incr port_registers
    if {abs($middle - $mean) > [lindex $port_spread 0]} {
      set port_spread [list [expr {abs($middle - $mean)}] $name $middle]
    }
  }
}

foreach corner $corners {
  # this release of report_clock_skew breaks on -clocks, so every clock is reported
  tee -quiet -variable text [list report_clock_skew -setup -scenes $corner]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> reported
    if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} {
      set skew($reported,$corner) $value
    }
  }
  foreach clock $clocks {
    if {![info exists skew($clock,$corner)]} {
      fail "report_clock_skew gave no setup skew for $clock at $corner"
    }
  }
}

# timing of a trial with the derate, shift hold from a second session
if {$trial} {
  set setup_slow [sta::worst_slack -max -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  set command [list env MODE=shift CLOCK_TREE_CORNERS=slow CLOCK_TREE_REPORT= \
    openroad -exit -no_init -threads 1 [info script]]
  if {[catch {exec {*}$command 2>@1} text] || ![regexp -line {^shift hold SS (\S+)$} $text -> shift_hold_slow]} {
    fail "the shift-mode session gave no hold figure:\n[join [lrange [split $text \n] end-20 end] \n]"
  }
}

# the tree's own figures, without the derate
unset_timing_derate
sta::find_timing
foreach clock $clocks {
  set nominal($clock) [insertion $clock]
}

# worst register clock-pin slew of a trial at each corner
if {$trial} {
  foreach corner $corners {
    set slew($corner) {0.0 none}
  }
  foreach clock $clocks {
    dict for {name sink} $sinks($clock) {
      lassign $sink pin kind
      if {$kind ne "register"} continue
      foreach corner $corners {
        tee -quiet -variable text [list report_slews -scenes $corner -digits 2 $pin]
        if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
          fail "report_slews gave no slew at $name in corner $corner"
        }
        if {max($rise, $fall) > [lindex $slew($corner) 0]} {
          set slew($corner) [list [expr {max($rise, $fall)}] $name]
        }
      }
    }
  }
}

# views.tcl writes the models from constraints without set_driving_cell, so a null cell takes the driver off here
if {!$trial} {
  foreach clock $clocks {
    sta::set_drive_cell_cmd NULL NULL [get_ports $clock] NULL 0 0 NULL rise_fall all
  }
  sta::find_timing
  foreach clock $clocks {
    set undriven($clock) [insertion $clock]
  }
}

# report
set lines {}
lappend lines "clock tree of $design in mode $::env(MODE) at $::env(GRADE), $database with $spef"
lappend lines "insertion delay in ps: propagated arrival of the active edge at register and macro clock pins, with the"
lappend lines "board driver of the constraints and without ocv derate, or with it where marked ocv (early least, late greatest)"
set rows {}
foreach clock $clocks {
  set registers 0
  set macros 0
  dict for {name sink} $sinks($clock) {
    if {[lindex $sink 1] eq "macro"} {
      incr macros
    } else {
      incr registers
    }
  }
  set tree {}
  set buffer_count 0
  foreach master [lsort [dict keys $buffers($clock)]] {
    lappend tree "$master [dict get $buffers($clock) $master]"
    incr buffer_count [dict get $buffers($clock) $master]
  }
  set other_cells {}
  dict for {master count} $others($clock) {
    lappend other_cells "$master $count"
  }
  set levels {}
  set gate_count 0
  foreach level [lsort -integer [dict keys $gates($clock)]] {
    lappend levels "[dict get $gates($clock) $level] at level $level"
    incr gate_count [dict get $gates($clock) $level]
  }
  if {![llength $levels]} {
    set levels none
  }

  foreach corner $corners {
    set label [dict get $corner_labels $corner]
    lassign [dict get $nominal($clock) $corner all] least least_pin greatest greatest_pin
    set text [format "insertion %.1f..%.1f (" $least $greatest]
    foreach kind {register macro} {
      if {[dict exists $nominal($clock) $corner $kind]} {
        lassign [dict get $nominal($clock) $corner $kind] kind_least - kind_greatest
        append text [format "${kind}s %.1f..%.1f, " $kind_least $kind_greatest]
      }
    }
    lassign [dict get $ocv($clock) $corner all] ocv_least - ocv_greatest
    append text [format "ocv %.1f..%.1f)" $ocv_least $ocv_greatest]
    set parts [list "sinks $registers registers + $macros macro pins" $text]
    lappend parts [format "global skew %.1f, report_clock_skew setup %s" [expr {$greatest - $least}] $skew($clock,$corner)]
    lappend parts "tree $buffer_count buffers and inverters ([join $tree {, }])"
    if {[llength $other_cells]} {
      lappend parts "other cells [join $other_cells {, }]"
    }
    lappend parts "gates $gate_count ([join $levels {, }])"
    lappend lines "$clock $label: [join $parts {; }]"
    lappend lines "  earliest $least_pin, latest $greatest_pin"
    lappend rows [list $clock $label "$registers + $macros" [format "%.1f / %.1f" $least $greatest] \
      [format "%.1f" [expr {$greatest - $least}]] $buffer_count [join $levels {, }]]
  }
}

# list-table
lappend lines "" ".. list-table::" "   :header-rows: 1" ""
set header {Clock Corner "Sinks (registers + macro pins)" "Insertion delay least / greatest (ps)" "Global skew (ps)"
  "Tree buffers" "Clock gates by level"}
foreach row [linsert $rows 0 $header] {
  set first 1
  foreach cell $row {
    lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
lappend lines ""

# power share against the cells without the macros, and against the total
if {$trial} {
  lappend lines "tree-stage trial: the walk-storm power split and the timing models' latency arcs are not read, since they" \
    "need a final power run and the views"
} else {
  set clock_mw [expr {$watts(Clock) * 1e3}]
  set line [format "walk-storm power at $::env(GRADE): clock tree %.2f mW, %.1f%% of the standard cells (%.3f mW) and %.1f%% of the total (%.3f mW)" \
    $clock_mw [expr {100.0 * $clock_mw / $power(cell_mw)}] $power(cell_mw) [expr {100.0 * $clock_mw / $power(total_mw)}] \
    $power(total_mw)]
  if {$power_hash ne [lindex [exec sha256sum $database] 0]} {
    append line " (the report is of $power_database, not of this database)"
  }
  lappend lines $line
}

# models against the measurement
set disagreements 0
foreach clock [expr {$trial ? {} : $clocks}] {
  foreach corner $corners {
    set least [lindex [dict get $nominal($clock) $corner all] 0]
    set greatest [lindex [dict get $nominal($clock) $corner all] 2]
    lassign [dict get $undriven($clock) $corner all] bare_least least_pin bare_greatest greatest_pin
    set low $model($clock,$corner,min)
    set high $model($clock,$corner,max)
    set line [format "model %s %s: %s min/max_clock_tree_path %.2f / %.2f, measured %.2f / %.2f" $clock \
      [dict get $corner_labels $corner] ${design}_$corner.lib $low $high $least $greatest]
    if {abs($low - $least) <= 1.0 && abs($high - $greatest) <= 1.0} {
      append line ", agree"
    } elseif {abs($low - $bare_least) <= 1.0 && abs($high - $bare_greatest) <= 1.0} {
      append line [format ", short by %.2f / %.2f, the board driver at %s, which the model leaves out" \
        [expr {$least - $low}] [expr {$greatest - $high}] $clock]
      append line [format " (without it %.2f / %.2f, at %s and %s)" $bare_least $bare_greatest $least_pin $greatest_pin]
    } else {
      append line [format ", differ, also without the board driver (%.2f / %.2f)" $bare_least $bare_greatest]
      incr disagreements
    }
    lappend lines $line
  }
}

# trial figures, with timing from placement parasitics and the derate
if {$trial} {
  foreach clock $clocks {
    set levels {}
    foreach level [lsort -integer [dict keys $gates($clock)]] {
      set cloned [expr {[dict exists $clones($clock) $level] ? [dict get $clones($clock) $level] : 0}]
      lappend levels "[dict get $gates($clock) $level] at level $level ($cloned clones)"
    }
    lappend lines "$clock gates and clones: [expr {[llength $levels] ? [join $levels {, }] : {none}}];\
      port clock delay buffers $port_delays($clock)"
  }
  set parts {}
  foreach corner $corners {
    lassign $slew($corner) value name
    lappend parts [format "%s %.1f at %s" [dict get $corner_labels $corner] $value $name]
  }
  lappend lines "worst register clock-pin slew in ps: [join $parts {, }]"
  lappend lines [format "worst slack in ps: setup SS %.1f and hold FF %.1f in mode %s, hold SS %.1f in mode shift" \
    $setup_slow $hold_fast $::env(MODE) $shift_hold_slow]
  lassign $port_spread spread farthest arrival
  lappend lines [format "clk port registers at SS with ocv: %d, mean arrival of all registers %.1f ps, farthest %s at\
    %.1f ps" $port_registers $mean $farthest $arrival]
  lappend lines "clk buffers that clock one port register alone: [llength $delay_buffers]"
  foreach buffer $delay_buffers {
    lappend lines "  buffer $buffer"
  }
}

# bounds on clk at SS, board driver included
if {"clk" ni $clocks || "slow" ni $corners} {
  fail "the bounds are on clk at corner slow, and the run has clocks $clocks at corners $corners"
}
lassign [dict get $nominal(clk) slow all] - - greatest
lassign [dict get $nominal(clk) slow register] register_least - register_greatest
set figures [list insertion "clk SS insertion greatest" $greatest \
  skew "clk SS register skew" [expr {$register_greatest - $register_least}]]
if {$trial} {
  lappend figures port_spread "clk SS port register spread from the mean" $spread
}
set exceeded 0
foreach {name label figure} $figures {
  set entry [dict merge {baseline_ps "" baseline_run ""} [dict get $bounds clock_tree.$name]]
  set bound [dict get $entry bound_ps]
  set line [format "%s %.1f ps (bound %s ps" $label $figure $bound]
  if {[dict get $entry baseline_ps] ne ""} {
    append line ", baseline [dict get $entry baseline_ps] ps from [dict get $entry baseline_run]"
  }
  append line [expr {$figure <= $bound ? ") ok" : ") FAIL"}]
  lappend lines $line
  if {$figure > $bound} {
    incr exceeded
  }
}
if {$trial} {
  lappend lines [format "trial clock: buffers %d, gates %d, insertion %.1f ps, skew %.1f ps, port registers %.1f ps" \
    [tcl::mathop::+ {*}[dict values $buffers(clk)]] [tcl::mathop::+ {*}[dict values $gates(clk)]] $greatest \
    [expr {$register_greatest - $register_least}] $spread]
  set leaf [lmap corner {slow typical} {
    if {$corner ni $corners} continue
    format "%s %.1f ps" [dict get $corner_labels $corner] [lindex $slew($corner) 0]
  }]
  lappend lines [format "trial timing: hold FF %.1f ps, shift hold SS %.1f ps, leaf slew %s" \
    $hold_fast $shift_hold_slow [join $leaf " "]]
}

set failed [expr {$disagreements + $exceeded}]
lappend lines [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
set report [join $lines \n]
puts $report
set output [setting CLOCK_TREE_REPORT ""]
if {$output ne ""} {
  set channel [open $output w]
  puts $channel $report
  close $channel
}
exit [expr {$failed ? 1 : 0}]
