# BIST SELECT PATHS (analysis, not part of the build)
# Setup and hold of every timed path that starts at the BIST select register
# (u_bist_ctrl.bist_active) in one mode at one corner, on the flat slice: the top's final
# netlist with the partition's under its four instances and the parasitics that each
# level's sign-off run extracted, as flow/flat_sta.tcl reads them. It prints the number of
# endpoints that those paths reach, the worst setup and hold slack among them with the
# endpoint, and the count under zero. Environment: FLAT_CORNER (slow or fast), FLAT_MODE,
# FLAT_PARTITION, FLAT_SLICE, FLAT_SDC and PLATFORM_DIR as for flow/flat_sta.tcl. Run:
#   FLAT_CORNER=fast FLAT_MODE=shift FLAT_PARTITION=$PWD/build/so/attn_partition \
#   FLAT_SLICE=$PWD/build/so/attn_slice FLAT_SDC=$PWD/constraints/attn_slice.sdc \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 sta -no_splash -exit flow/report_bist_select.tcl
# A session that finds no such register, or no timed path from it, stops with an error.
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/asap7sc7p5t_*_{L,R,SL}VT_${corner_tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}
read_verilog $::env(FLAT_PARTITION)/layout/final.v
read_verilog $::env(FLAT_SLICE)/layout/final.v
link_design attn_slice
read_spef $::env(FLAT_SLICE)/parasitics/$corner_tag.spef
set partitions [get_cells -hierarchical -filter "ref_name == attn_partition"]
if {[llength $partitions] != 4} {
  error "report_bist_select: [llength $partitions] partition instances, expected 4"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION)/parasitics/$corner_tag.spef
}
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set select [get_cells {u_bist_ctrl.bist_active*}]
if {[llength $select] == 0} {
  error "report_bist_select: no register u_bist_ctrl.bist_active"
}
foreach side {max min} {
  set paths [find_timing_paths -from $select -path_delay $side -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "report_bist_select: no timed $side path from [get_full_name $select] in $::env(FLAT_MODE)"
  }
  set worst 1e30
  set worst_end ""
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr under }
    if {$slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  # Slacks are in the Liberty's time unit (ps for the kit's views).
  puts [format "bist_select %s %s %s: %d endpoints, worst %s at %s, %d under 0" \
          $corner $::env(FLAT_MODE) [dict get {max setup min hold} $side] [llength $paths] \
          $worst $worst_end $under]
}
