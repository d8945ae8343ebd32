# LOCKED BUDGETS (ps, fF)
set core_period_func    1111
set core_period_test    10000
set setup_uncertainty   30
set hold_uncertainty    8
set port_share          0.5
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
  error "attn_partition.sdc: unknown mode $sdc_mode"
}

# CORE CLOCK
if {$sdc_mode in {shift capture}} {
  set core_period $core_period_test
} else {
  set core_period $core_period_func
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Each mode holds test_mode and scan_en at its values so that only the paths of that mode are timed.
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
# The BIST select (u_bist.mem_active) gets no case analysis in func or bist. Besides the macro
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
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PARTITION PORTS
# Every partition port is registered at both ends, in the partition and in the top, so each
# side takes half of the core period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {$port_share * $core_period}]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN ENABLE IN THE FLOW
# Shift runs at 10 ns, so in flow mode scan_en gets nine extra cycles for setup while
# its hold check stays at the launch edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# SLEW IN THE FLOW
# Sign-off holds every pin to 320 ps, below some Liberty tables' own limits, so the
# flow's repair aims at 300 ps.
if {$sdc_mode eq "flow"} {
  set_max_transition 300 [current_design]
}
