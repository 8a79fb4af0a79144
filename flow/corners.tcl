define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints: a name that matches nothing, or an endpoint without a constraint, stops the flow
set ::MODE $::env(PLACE_MODE)
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "the constraints name objects that do not exist:\n[join $unmatched \n]"
}

# scan inputs stay open until the chains are stitched after placement, so they are no finding before that
# outside shift, the first flop of each chain hears only its scan_in port, which is a false path there
set ::scan_inputs {}
foreach pin [get_pins -quiet */SI] {
  dict set ::scan_inputs [get_full_name $pin] $pin
}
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

# shift and capture paths join the functional ones once the chains exist, so hold repair covers the chain hops
proc free_test_pins {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  # both pins are static within every mode, where sign-off holds them by case analysis
  set_false_path -from [get_ports {scan_en test_mode}]
  # the scan inputs keep their hold check, which binds in shift, so the first flop of each chain is repaired too
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
