define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# outside shift, the first flop of each chain hears only its scan_in port, which is a false path there
proc excused {name} {
  if {![dict exists $::scan_inputs $name]} {
    return 0
  }
  set pin [dict get $::scan_inputs $name]
  if {[$pin net] eq "NULL"} {
    return 1
  }
  if {$::MODE eq "shift"} {
    return 0
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {![string match scan_in* [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

# constraints: a name that matches nothing, or an endpoint without a constraint, stops the flow
# with the tree built, the sdc ties each port budget to the register nearest the mean clock arrival as it reads,
# so a stage after the tree reads it once its parasitics are in, as sign-off does; read before them, the budgets
# of run r15 hung on registers that were not near the mean on the routed wires, and sign-off timed a clock-gate
# enable from cache_req_ready at -1.7 ps where the flow read +9.1 ps
proc read_constraints {} {
  set ::MODE $::env(PLACE_MODE)
  tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
  if {[llength $unmatched]} {
    error "the constraints name objects that do not exist:\n[join $unmatched \n]"
  }

  # scan inputs stay open until the chains are stitched after placement, so they are no finding before that
  set ::scan_inputs {}
  foreach pin [get_pins -quiet */SI] {
    dict set ::scan_inputs [get_full_name $pin] $pin
  }
  tee -variable setup_messages {check_setup -verbose}
  set findings {}
  set listed {}
  set heading ""
  foreach line [split $setup_messages \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      set heading $line
      dict set listed $heading 0
      continue
    }
    dict incr listed $heading
    if {![excused [string trim $line]]} {
      dict lappend findings $heading [string trim $line]
    }
  }
  dict for {heading count} $listed {
    if {$count == 0} {
      dict set findings $heading {}
    }
  }
  if {[dict size $findings]} {
    set text {}
    dict for {heading names} $findings {
      lappend text $heading {*}[lrange $names 0 19]
    }
    error "check_setup in mode $::MODE:\n[join $text \n]"
  }
}
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  read_constraints
}

# shift and capture paths join the functional ones once the chains exist, so hold repair covers the chain hops
proc free_test_pins {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  # both pins are static within every mode, where sign-off holds them by case analysis
  set_false_path -from [get_ports {scan_en test_mode}]
  # the scan inputs keep their hold check, which binds in shift, so the first flop of each chain is repaired too
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # the tester strobes scan_out while shifting, so the last flop of each chain keeps the port's hold check, which
  # sign-off timed at -16.3 ps FF in shift on run r15 when the flow left it out
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
