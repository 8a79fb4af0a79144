set design $::env(DESIGN_NAME)
set stage_dir $::env(BUILD)/grt
file mkdir $stage_dir

read_db $::env(BUILD)/cts/$design.odb
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFL* DHL* DLL* ICG*}
set_wire_rc -clock -layer M5

# signals stay below M8, which carries power only
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
# M2 and M3 keep room for pin access: in run r10 they carried most of the demand, and detailed routing took over
# two hours
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable routed {global_route -congestion_iterations 100 -allow_congestion -verbose}

# repair on global-route parasitics, then the changed nets are routed again
estimate_parasitics -global_routing
read_constraints
free_test_pins
global_route -start_incremental
# global-route wires read shorter than the extracted ones, so slew and load are repaired with a margin
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
tee -variable rerouted [list global_route -end_incremental -allow_congestion -verbose]

# a register clock pin over the threshold at the slow corner gets the next larger tree buffer at its driver
# global-route wires read clock pins as the extracted ones do: in run r15 the worst read 91.0 ps here and 90.8 ps
# extracted, and 63.8 ps at TT against sign-off's 60, where the next worst read 73.1 ps here and 46.4 ps at TT
# a gate clone that drives its flops directly steps up among the gate sizes, whatever its threshold voltage
# (run r23 left an ICGx4 clone at 61.3 ps at TT, since only buffers were stepped)
proc next_size {master} {
  regexp {^(.*)_ASAP7_75t_(.*)$} $master -> base flavour
  foreach sizes [list $::env(CTS_BUFFERS) $::env(CTS_GATE_SIZES)] {
    set bases [lmap cell $sizes {regsub {_ASAP7_75t_.*$} $cell {}}]
    set at [lsearch -exact $bases $base]
    if {$at < 0 || $at == [llength $bases] - 1} continue
    set larger [lindex $bases [expr {$at + 1}]]_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $larger] eq "NULL"} {
      set larger [lindex $sizes [expr {$at + 1}]]
    }
    return $larger
  }
  return ""
}
proc upsize_clock_drivers {} {
  set upsized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(GRT_CLOCK_PIN_SLEW_PS)} continue
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set larger [next_size $master]
    if {[dict exists $upsized [$driver getName]] || $larger eq ""} continue
    replace_cell [sta::find_instance [$driver getName]] $larger
    dict set upsized [$driver getName] [list $master $larger $slew]
  }
  return $upsized
}
proc clock_pin_slew_max {} {
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the clock drivers are upsized in a round of their own, since the resizer stopped on inconsistent parasitics
# (EST-0104) when a cell had been replaced in a round before it repaired
estimate_parasitics -global_routing
global_route -start_incremental
set upsized [upsize_clock_drivers]
detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
tee -variable rerouted_clock [list global_route -end_incremental -allow_congestion -verbose]

# a replaced cell leaves its nets marked for estimation, which only the placement estimate clears; with them marked,
# the hold repair below stopped on EST-0104
estimate_parasitics -placement

# legalization moves the first round's hold buffers up to 36 um and their nets are routed again, which took the
# fast corner from +5.0 to -4.0 ps in run r10, and an upsized clock driver moves hold on every register below it,
# so hold is read and repaired once more on the new routes, after the last change to a clock cell
# setup is repaired first in this round, since the rerouted repair nets took it from +10.8 ps at the repair to
# -16.5 ps at 1.0 GHz (trial A)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
tee -variable rerouted_again [list global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose]

set channel [open $stage_dir/global_route.rpt w]
puts $channel $routed
puts $channel $rerouted
puts $channel $rerouted_clock
puts $channel $rerouted_again
close $channel
global_connect
write_db $stage_dir/unchecked.odb

# judged at global route: detailed routing starts only without overflow and with setup nearly met
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/global_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/global_setup.rpt
tee -variable report {report_worst_slack -max -digits 1}
set setup [lindex $report end]
tee -variable report {report_worst_slack -min -digits 1}
set hold [lindex $report end]
tee -variable report {report_tns -max -digits 1}
set tns [lindex $report end]
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} "$routed\n$rerouted\n$rerouted_clock\n$rerouted_again"] end]
if {$overflow eq ""} {
  error "no overflow figure in the global route report"
}
set clock_slew [clock_pin_slew_max]
set channel [open $stage_dir/global.txt w]
puts $channel "setup_wns_ps $setup"
puts $channel "setup_tns_ps $tns"
puts $channel "hold_wns_ps $hold"
puts $channel "overflow $overflow"
puts $channel "clock_pin_slew_slow_max_ps [format %.1f $clock_slew]"
puts $channel "clock_drivers_upsized [dict size $upsized]"
dict for {name change} $upsized {
  puts $channel "upsized $name [lindex $change 0] to [lindex $change 1] at [format %.1f [lindex $change 2]] ps"
}
close $channel
if {$overflow > 0} {
  error "global route overflows on $overflow edges ($stage_dir/congestion.rpt)"
}
if {$setup < -$::env(GRT_START_WNS_PS)} {
  error "setup at global route is $setup ps, beyond the $::env(GRT_START_WNS_PS) ps at which detailed routing starts"
}
write_db $stage_dir/$design.odb
