set mode [expr {[info exists ::MODE] ? $::MODE : $::env(MODE)}]
if {$mode ni {func shift capture mbist}} {
  error "MODE is '$mode', not one of func, shift, capture, mbist"
}
set grade [expr {[info exists ::GRADE] ? $::GRADE : $::env(GRADE)}]
set_units -time ps -capacitance fF

# speed grades: the clk period and the port delays that the core sets for each, in ps
set grades {
  900mhz {clk 1111 l2t 450 cache 600 load 500}
  1ghz {clk 1000 l2t 405 cache 540 load 450}
}
if {![dict exists $grades $grade]} {
  error "GRADE is '$grade', not one of [dict keys $grades]"
}
set budget [dict get $grades $grade]

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period [dict get $budget clk]
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
set controls {
  func {test_mode 0 scan_en 0 bist_mode 0}
  shift {test_mode 1 scan_en 1 bist_mode 0}
  capture {test_mode 1 scan_en 0 bist_mode 0}
  mbist {test_mode 0 scan_en 0 bist_mode 1}
}
foreach {port value} [dict get $controls $mode] {
  # the tester, or the bist sequence, holds this pin for the whole mode
  set_case_analysis $value [get_ports $port]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_32x46 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

# board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# l2 tlb, west
set inputs [get_ports {l2t_req_valid l2t_req_data[*] l2t_fill_ready}]
set outputs [get_ports {l2t_req_ready l2t_fill_valid l2t_fill_data[*]}]
set_input_delay {*}$clk_edge -min 0 $inputs
set_input_delay {*}$clk_edge -max [dict get $budget l2t] $inputs
set_output_delay {*}$clk_edge -min 0 $outputs
set_output_delay {*}$clk_edge -max [dict get $budget l2t] $outputs

# cache and snoop, east
set inputs [get_ports {cache_req_ready cache_rsp_valid cache_rsp_tag[*] cache_rsp_data[*] snoop_valid snoop_addr[*]}]
set outputs [get_ports {cache_req_valid cache_req_addr[*] cache_req_op[*] cache_req_word[*] cache_req_tag[*]
  cache_req_wdata[*] snoop_rsp_valid snoop_rsp_retry}]
set_input_delay {*}$clk_edge -min 0 $inputs
set_input_delay {*}$clk_edge -max [dict get $budget cache] $inputs
set_output_delay {*}$clk_edge -min 0 $outputs
set_output_delay {*}$clk_edge -max [dict get $budget cache] $outputs

# load training and store wait, north
set inputs [get_ports {ld_valid ld_pc[*] ld_vpn[*] st_wait_valid st_wait_id[*] st_wait_vpn[*] st_rel_ready}]
set outputs [get_ports {st_wait_ready st_rel_valid st_rel_id[*] st_rel_fault}]
set_input_delay {*}$clk_edge -min 0 $inputs
set_input_delay {*}$clk_edge -max [dict get $budget load] $inputs
set_output_delay {*}$clk_edge -min 0 $outputs
set_output_delay {*}$clk_edge -max [dict get $budget load] $outputs

# apb and bist status, south
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail}]
set_input_delay {*}$pclk_edge -min 0 $inputs
set_input_delay {*}$pclk_edge -max 4000 $inputs
set_output_delay {*}$pclk_edge -min 0 $outputs
set_output_delay {*}$pclk_edge -max 4000 $outputs

# test controls, south
set inputs [get_ports {test_mode scan_en bist_mode}]
set_input_delay {*}$clk_edge -min 0 $inputs
set_input_delay {*}$clk_edge -max 4000 $inputs

# scan, south; chain 15 shifts on pclk
for {set chain 0} {$chain < 16} {incr chain} {
  set edge [expr {$chain == 15 ? $pclk_edge : $clk_edge}]
  set_input_delay {*}$edge -min 0 [get_ports scan_in[$chain]]
  set_input_delay {*}$edge -max 4000 [get_ports scan_in[$chain]]
  set_output_delay {*}$edge -min 0 [get_ports scan_out[$chain]]
  set_output_delay {*}$edge -max 4000 [get_ports scan_out[$chain]]
}
if {$mode ne "shift"} {
  # the tester drives scan_in only while shifting
  set_false_path -from [get_ports {scan_in[*]}]
  # the tester strobes scan_out only while shifting
  set_false_path -to [get_ports {scan_out[*]}]
}

# resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
# both reset pins assert asynchronously, so the assertion is bounded rather than timed to a clock
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] [dict get $budget clk]
# the release is retimed by each reset synchronizer, and the scan bypass holds the pin steady through capture
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
foreach {from to} {clk pclk pclk clk} {
  # the clocks are asynchronous and every crossing goes through pmh_sync with its data held, so one clk period bounds it
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] [dict get $budget clk]
  # a synchronizer's first stage has no hold relation to the other clock
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
