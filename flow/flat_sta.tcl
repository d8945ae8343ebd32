# FLAT TIMING
# Times the slice across the hierarchy: the top's final netlist with the partition's own
# final netlist under each of the four instances, each with the parasitics that the
# sign-off run extracted. One corner a session, so that each copy keeps the clock
# latencies of that corner. Environment: FLAT_CORNER (slow or fast), FLAT_MODE (func,
# shift, capture or bist), FLAT_PARTITION and FLAT_SLICE (the levels' sign-off output
# folders), FLAT_SDC, FLAT_REPORT and PLATFORM_DIR. It runs in sta, since OpenROAD's
# link_design needs the LEFs (ORD-2010).
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set partition_out $::env(FLAT_PARTITION)
set slice_out $::env(FLAT_SLICE)

# LIBRARIES
set corner_tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/asap7sc7p5t_*_{L,R,SL}VT_${corner_tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $partition_out/layout/final.v
read_verilog $slice_out/layout/final.v
link_design attn_slice
read_spef $slice_out/parasitics/$corner_tag.spef
set partitions [get_cells -hierarchical -filter "ref_name == attn_partition"]
if {[llength $partitions] != 4} {
  error "flat_sta: [llength $partitions] partition instances, expected 4"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_out/parasitics/$corner_tag.spef
}

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# REPORTS
set report [open $::env(FLAT_REPORT) w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report "corner $corner mode $::env(FLAT_MODE)"
puts $report [format "setup_wns_ns %.4f" [expr {$setup * 1e9}]]
puts $report [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "hold_wns_ns %.4f" [expr {$hold * 1e9}]]
puts $report [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
# An endpoint with no finite setup or hold slack is counted as unconstrained. The count
# also takes endpoints that case analysis cuts off, so it overstates.
set unconstrained 0
foreach pin [sta::endpoints] {
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    if {![string is double -strict $early] || abs($early) > 1e20} {
      incr unconstrained
    }
  }
}
puts $report [format "unconstrained_endpoints %d" $unconstrained]
puts $report "verdict [expr {$setup < 0 || $hold < 0 || $unconstrained > 0 ? {FAIL} : {PASS}}]"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 >> $::env(FLAT_REPORT)
