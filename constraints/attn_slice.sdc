# LOCKED BUDGETS (ps, fF)
set core_period_func    1111
set core_period_test    10000
set fabric_period       2222
set tck_period          40000
set setup_uncertainty   30
set hold_uncertainty    8
set north_delay         445
set south_delay         500
set ahb_delay           1110
set test_port_share     0.5
set crossing_delay      1111
set port_driver         BUFx4_ASAP7_75t_R
set port_load           5

# MODE
# func, shift, capture and bist are signed off. The flow runs in flow mode, which is
# func with scan_en left free so that scan shift paths get hold repair.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift capture bist flow}} {
  error "attn_slice.sdc: unknown mode $sdc_mode"
}
set test_clocks [expr {$sdc_mode in {shift capture}}]

# CLOCKS
set core_period [expr {$test_clocks ? $core_period_test : $core_period_func}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Each mode holds test_mode and scan_en at its values. With test_mode at 1 the test clock
# muxes hand the fabric and TAP domains to core_clk, so capture times every domain on it.
switch $sdc_mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  flow    { set test_mode_value 0; set scan_en_value {} }
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  bist    { set test_mode_value 0; set scan_en_value 0 }
}
set_case_analysis $test_mode_value [get_ports test_mode]
if {$scan_en_value ne ""} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# MEMORY BIST SELECT
# The BIST select (u_bist_ctrl.bist_active) gets no case analysis in func or bist. Besides the macro
# muxes it drives control registers that switch at speed at a BIST start and at DONE,
# so all its paths are timed in both at-speed modes.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% each way.
set typical_only {}
foreach lib_cell [get_lib_cells */*] {
  if {[string match fake* [get_name $lib_cell]]} {
    lappend typical_only $lib_cell
  }
}
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. In shift and capture the
# AHB and TAP registers run on core_clk through the test clock muxes, which the clock
# trunk feeds at the core registers' mean, so their ports count from core_clk's mean
# as well.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
if {$test_clocks} {
  set ahb_side $core_side
  set tap_side $core_side
  set tap_period $core_period
} else {
  set ahb_side [at_mean_arrival fabric_clk]
  set tap_side [at_mean_arrival tck]
  set tap_period $tck_period
}

# NORTH EDGE
set north_inputs [get_ports {query_valid query_data[*] result_ready}]
set north_outputs [get_ports {query_ready result_valid result_data[*]}]
set_input_delay {*}$core_side -max $north_delay $north_inputs
set_input_delay {*}$core_side -min 0 $north_inputs
set_output_delay {*}$core_side -max $north_delay $north_outputs
set_output_delay {*}$core_side -min 0 $north_outputs

# SOUTH EDGE
set south_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set south_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*]
  axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$core_side -max $south_delay $south_inputs
set_input_delay {*}$core_side -min 0 $south_inputs
set_output_delay {*}$core_side -max $south_delay $south_outputs
set_output_delay {*}$core_side -min 0 $south_outputs

# AHB-LITE
# ahb_hresetn is released synchronously to fabric_clk, so it is timed as a bus input.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hwrite
  ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_side -max $ahb_delay $ahb_inputs
set_input_delay {*}$ahb_side -min 0 $ahb_inputs
set_output_delay {*}$ahb_side -max $ahb_delay $ahb_outputs
set_output_delay {*}$ahb_side -min 0 $ahb_outputs

# TAP
# tdo is launched on the falling edge, so its delay is written against that edge and the
# launch path keeps half a period.
set tap_delay [expr {$test_port_share * $tap_period}]
set_input_delay {*}$tap_side -max $tap_delay [get_ports {tms tdi}]
set_input_delay {*}$tap_side -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_side -clock_fall -max $tap_delay [get_ports tdo]
set_output_delay {*}$tap_side -clock_fall -min 0 [get_ports tdo]

# SCAN
set scan_delay [expr {$test_port_share * $core_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_side -max $scan_delay $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE IN THE FLOW
# Shift runs at 10 ns, so in flow mode scan_en and scan_in get nine extra cycles for
# setup while their hold checks stay at the launch edge. scan_in reaches only the
# partitions' chain inputs, through an AND with scan_en that holds them at 0 in every
# other mode. Into the fabric and TAP registers the crossing bound below would
# otherwise take precedence, though in shift those registers run on core_clk.
# scan_out is each chain's end AND scan_en (flow/scan_stitch.tcl), so it is constant
# in func, capture and bist and moves only in shift, where the shift constraints time
# it at 10 ns; in flow mode it gets the same nine extra cycles. Without them run T21's
# placement repair drove a 3 pF port wire at the full clock (-570 ps, the worst path).
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en scan_in[*]}]
  set_multicycle_path -setup 9 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 8 -to [get_ports {scan_out[*]}]
}

# SLEW IN THE FLOW
# Sign-off holds every pin to 320 ps, below some Liberty tables' own limits, so the
# flow's repair aims at 300 ps.
if {$sdc_mode eq "flow"} {
  set_max_transition 300 [current_design]
}

# ASYNCHRONOUS RESETS
# core_rst_n asserts asynchronously and is released through the reset synchronizer, and
# trst_n clears the TAP directly. Each is bounded to one core period of datapath delay
# and has no hold check, because no clock edge launches it.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {core_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n trst_n}]

# CLOCK CROSSINGS
# core_clk, fabric_clk and tck are asynchronous. Every crossing is a request and acknowledge
# whose request passes a two-flop synchronizer and whose data holds still while the request
# is up, so each path is bounded to one core period of datapath delay with no hold check.
if {!$test_clocks} {
  foreach {from to} {fabric_clk core_clk core_clk fabric_clk tck core_clk core_clk tck} {
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
# In flow mode scan_en into the fabric and TAP registers keeps the nine cycles given
# above; the crossing bound would otherwise take precedence over the multicycle path.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {9 * $core_period_func}] -from [get_ports scan_en] -to [get_clocks {fabric_clk tck}]
}
