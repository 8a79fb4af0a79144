set design $::env(DESIGN_NAME)
set view_dir $::env(BUILD)/views
file mkdir $view_dir

read_db $::env(BUILD)/final/$design.odb

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }

  # parasitics, the same at every corner since the kit has one set of extraction rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef $view_dir/${design}_$corner.spef

  # the model counts the clock port's driving cell into every arc, so the constraints are read without it
  set channel [open $::env(SDC_FILE)]
  set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $channel] {}]
  close $channel
  set model_sdc $view_dir/model_$corner.sdc
  set channel [open $model_sdc w]
  puts -nonewline $channel $constraints
  close $channel
  set ::clock_tree_built 1
  read_sdc $model_sdc

  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
} elseif {[info exists ::env(MODE)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $view_dir/${design}_$corner.spef
  }

  # constraints as read, with each port budget tied to the register nearest the mean clock arrival
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set sdc_view $view_dir/${design}_$::env(MODE)_$::env(GRADE).sdc
  write_sdc -no_timestamp $sdc_view

  # write_sdc gives every value in the session's ps and fF but leaves out set_units, which a reader then needs
  set channel [open $sdc_view]
  set constraints [read $channel]
  close $channel
  set channel [open $sdc_view w]
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $constraints
  close $channel
} else {
  write_abstract_lef $view_dir/$design.lef

  # fill and well taps have no function and no pins, so the netlist leaves them out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
}
