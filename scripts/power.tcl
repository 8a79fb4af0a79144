read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set ::env(MODE) func

# both stages that are measured have the tree built; read as ideal, the clock nets got no placement wires, which
# left the tree stage of run r23 reading idle tree power 0.305 mW against 0.441 mW on the final database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# views of a database before the final stage
# a routed one is extracted as the final stage does, an unrouted one gets placement estimates
if {$::env(POWER_STEP) eq "views"} {
  write_verilog $::env(POWER_NETLIST)
  if {$::env(POWER_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(POWER_SPEF)
  } else {
    estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
  }
  exit
}

read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
tee -variable annotation {report_activity_annotation}
report_power > $::env(POWER_REPORT).rpt

set scene [sta::cmd_scene]
set report [open $::env(POWER_REPORT).txt w]
puts $report "database $::env(POWER_ODB) [lindex [exec sha256sum $::env(POWER_ODB)] 0]"
puts $report "grade $::env(GRADE)"
puts $report "clk_period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]"
foreach line [split $annotation \n] {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
    puts $report "pins $origin $count"
  }
}

# design groups: total, sequential, combinational, clock, macro, pad
set groups [sta::design_power $scene]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells [expr {$total - $macro - $pad}]
puts $report "total_mw [expr {$total * 1e3}]"
puts $report "macro_mw [expr {$macro * 1e3}]"
puts $report "cell_mw [expr {$cells * 1e3}]"
foreach {name index} {internal 0 switching 1 leakage 2} {
  set part [lindex $groups $index]
  set part [expr {$part - [lindex $groups [expr {16 + $index}]] - [lindex $groups [expr {20 + $index}]]}]
  puts $report "cell_${name}_mw [expr {$part * 1e3}]"
}

# dynamic power of the cell groups, leakage apart
foreach {name index} {sequential 4 combinational 8 clock 12} {
  set dynamic [expr {[lindex $groups $index] + [lindex $groups [expr {$index + 1}]]}]
  puts $report "${name}_dynamic_mw [expr {$dynamic * 1e3}]"
}

# each macro with the duty of its enables, since a macro whose enables never rise counts as disabled
set instances [open $::env(POWER_REPORT).instances.tsv w]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set watts [lindex [sta::instance_power $inst $scene] 3]
  puts $instances "[$db_inst getName]\t[$master getName]\t[$master isBlock]\t$watts"
  if {[$master isBlock]} {
    set duty 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[lindex [split [get_full_name $pin] /] end] in {ce_in ren_in wen_in}} {
        set duty [expr {max($duty, [lindex [get_property $pin activity] 1])}]
      }
    }
    puts $report "macro [$db_inst getName] [$master getName] [expr {$watts * 1e3}] $duty"
  }
}
close $instances
close $report
