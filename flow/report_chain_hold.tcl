# SCAN CHAIN LINKS: HOLD SLACK WITH IDEAL CLOCKS
# Run in the flow session on a placed database before the clock tree, for example
#   HOLD_ODB=.../3_place.odb HOLD_SDC=.../3_place.sdc NUM_CORES=1 flow/orfs.sh attn_slice run FLOW_VARIANT=analysis RUN_SCRIPT=$PWD/flow/report_chain_hold.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(HOLD_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set slacks {}
set sample ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin "[$inst getName]/SI"]
  if {$pin eq "" || $pin eq "NULL"} continue
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} continue
  lappend slacks $slack
  if {$sample eq "" && $slack < 25.0} { set sample [get_full_name $pin] }
}
set slacks [lsort -real $slacks]
set n [llength $slacks]
set under0 0; set under25 0
foreach s $slacks { if {$s < 0} { incr under0 }; if {$s < 25.0} { incr under25 } }
puts [format "direct chain links: %d; hold slack with ideal clocks (ps): min %.1f, 10%% %.1f, median %.1f, 90%% %.1f; under 0: %d, under 25: %d" \
  $n [lindex $slacks 0] [lindex $slacks [expr {$n/10}]] [lindex $slacks [expr {$n/2}]] [lindex $slacks [expr {9*$n/10}]] $under0 $under25]
report_checks -path_delay min -to [get_pins $sample] -format full -digits 1 -corner fast
