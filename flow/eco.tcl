# TIMING ECO ON THE ROUTED DATABASE
# Repairs the last slew, setup and hold misses that the sign-off run reports, with its
# own parasitics, on the routed and filled database, and routes only what changed.
# Environment: ECO_SPEF_SLOW, ECO_SPEF_FAST (sign-off parasitics), ECO_OUT (the results
# folder of the ECO variant).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS OF THE SIGN-OFF RUN
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# REPAIR
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The sign-off slew limit is 320 ps, tighter than the Liberty tables' own, so repair
# aims a little below it.
set_max_transition 300 [current_design]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
report_worst_slack -max
report_worst_slack -min

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so legalization moves only what repair touched. The
# legalizer moves no cell placed FIRM or FIXED (the top's band pipe stages and the
# chain input gates beside the partitions), so one that repair sized up would overlap
# its neighbour (DPL-0033, run T16 ECO): such a cell becomes PLACED.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] isBlock]} continue
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF WHAT CHANGED
# Nets on new, resized or moved cells lose their wires and are routed again, and so do
# the nets of their neighbours in the row: a pin beside a new cell can lose its access
# point (DRT-1231) though its own net did not change.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  lappend changed $inst
}
set reach [ord::microns_to_dbu 1.0]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set reroute $changed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend reroute $inst
      break
    }
  }
}
set touched 0
foreach inst [lsort -unique $reroute] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
utl::info FLW 970 "eco: [llength $changed] cells changed, $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
