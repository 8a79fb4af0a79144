read_db $::env(IR_ODB)

# a library without cells sets the kit's units for set_layer_rc and gives no instance Liberty power, so the grid
# carries exactly the loads set below
read_liberty $::env(IR_OUT)/units.lib
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, so they take 0.4 ohm a square, as sign-off does
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

# loads
set channel [open $::env(IR_OUT)/loads.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name watts
  set_pdnsim_inst_power -inst $name -power $watts
}
close $channel

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(IR_OUT)/ir.txt w]
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv]
  regexp {Total power\s*:\s*(\S+)} $analysis -> watts
  regexp {Average IR drop\s*:\s*(\S+)} $analysis -> average
  regexp {Worstcase IR drop\s*:\s*(\S+)} $analysis -> worst
  puts $report "$net $watts $average $worst"
}
close $report
