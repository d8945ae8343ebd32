# Usage: flow/orfs.sh LEVEL run RUN_SCRIPT=$PWD/flow/report_units.tcl [REPORT_STAGE=3_place]
# Setup slack at the slow corner, worst path and failing endpoints by unit.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "3_place.sdc"}]
load_design $stage.odb $sdc
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Unit of a pin: the first level of the instance name.
proc unit_of {pin} {
  if {$pin eq ""} { return "port" }
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port" }
  return [lindex [split [string map {\\ {}} $name] ./] 0]
}

# WORST PATHS BY UNIT
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [unit_of [get_property $path startpoint]]
  set end [unit_of [get_property $path endpoint]]
  set key "$start -> $end"
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0 [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
}
puts "\nFAILING ENDPOINTS BY UNIT (start -> end: worst slack ps, endpoints, worst path)"
foreach key [lsort -command {apply {{a b} {
    upvar units units
    expr {[lindex [dict get $units $a] 0] < [lindex [dict get $units $b] 0] ? -1 : 1}}}} [dict keys $units]] {
  lassign [dict get $units $key] slack count from to
  puts [format "%-34s %8.1f %6d  %s -> %s" $key $slack $count $from $to]
}

puts "\nWORST PATHS"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
