set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/final
file mkdir $stage_dir

read_db $::env(BUILD)/eco/$design.odb
set block [ord::get_db_block]

# every row filled, with plain fill only, since decap metal placed after routing can break spacing to the wires
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# gds with the platform's layer map and the kit's cell layouts, cells kept as instances
exec klayout -zz -r flow/stream.py -rd def_file=$stage_dir/$design.def -rd gds_file=$stage_dir/$design.gds \
  -rd design=$design > $stage_dir/stream.log 2>@1

# figures: the router's markers, then timing on extracted parasitics, read back for each corner
set markers 0
set channel [open $::env(BUILD)/eco/drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $channel
set ::clock_tree_built 1
source flow/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_constraints
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.rpt
report_clock_skew > $stage_dir/skew.rpt

set fill 0
set cells 0
set cell_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
}
set channel [open $stage_dir/final.txt w]
tee -variable report {report_worst_slack -max -digits 1}
puts $channel "setup_wns_ps [lindex $report end]"
tee -variable report {report_tns -max -digits 1}
puts $channel "setup_tns_ps [lindex $report end]"
tee -variable report {report_worst_slack -min -digits 1}
puts $channel "hold_wns_ps [lindex $report end]"
tee -variable report {report_tns -min -digits 1}
puts $channel "hold_tns_ps [lindex $report end]"
puts $channel "router_markers $markers"
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "fill_cells $fill"
puts $channel "gds_bytes [file size $stage_dir/$design.gds]"
close $channel
