# SCAN CHAIN LINKS: CLOCK SKEW WITH AND WITHOUT HOLD BUFFERS
# Run in the flow session on a database with its clock tree, for example
#   HOLD_ODB=.../4_cts.odb HOLD_SDC=.../4_cts.sdc NUM_CORES=1 flow/orfs.sh attn_slice run FLOW_VARIANT=analysis RUN_SCRIPT=$PWD/flow/report_chain_skew.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
proc clk_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  return [get_property $pin arrival_max_rise]
}
set with {}
set without {}
set same_leaf_with 0
set same_leaf_without 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set buffers 0
  set launch ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set dinst [$driver getInst]
    if {[string match hold* [$dinst getName]]} {
      incr buffers
      set net [[$dinst findITerm A] getNet]
      continue
    }
    if {[string match SDFH* [[$dinst getMaster] getName]]} { set launch $dinst }
    break
  }
  if {$launch eq ""} continue
  set a [clk_arrival $launch]
  set b [clk_arrival $inst]
  if {$a eq "" || $b eq "" || $a eq "INF" || $b eq "INF"} continue
  set leaf_a [[[$launch findITerm CLK] getNet] getName]
  set leaf_b [[[$inst findITerm CLK] getNet] getName]
  set skew [expr {$b - $a}]
  if {$buffers > 0} {
    lappend with $skew
    if {$leaf_a eq $leaf_b} { incr same_leaf_with }
  } else {
    lappend without $skew
    if {$leaf_a eq $leaf_b} { incr same_leaf_without }
  }
}
proc histogram {name values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} { puts "$name: none"; return }
  puts [format "%s: %d links, capture minus launch clock arrival (ps): 1%% %.1f, 10%% %.1f, median %.1f, 90%% %.1f, 99%% %.1f" $name $n \
    [lindex $values [expr {$n / 100}]] [lindex $values [expr {$n / 10}]] [lindex $values [expr {$n / 2}]] \
    [lindex $values [expr {9 * $n / 10}]] [lindex $values [expr {99 * $n / 100}]]]
  set bins {}
  foreach v $values {
    set bin [expr {int(floor($v / 20.0)) * 20}]
    dict incr bins $bin
  }
  foreach bin [lsort -integer [dict keys $bins]] { puts [format "  %5d to %5d ps: %d" $bin [expr {$bin + 20}] [dict get $bins $bin]] }
}
histogram "chain links with hold buffers" $with
histogram "chain links without" $without
puts "same leaf net: $same_leaf_with of [llength $with] with hold buffers, $same_leaf_without of [llength $without] without"
