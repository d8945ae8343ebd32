source $::env(FLOW_DIR)/release_fences.tcl

# CHANNELS AT MID-HEIGHT
# No cell stands in a channel between partitions more than 20 um from a band. Over a
# partition the top has only M7, which runs north to south, so the nets of a cell there
# that lead to the control end crossed partition 0 against the layer's direction (run
# T8: rows of detailed-route violations across partitions 0 and 1). The blockage is
# placed after global placement, since the placer counts every blockage against each
# fence's area (GPL-0301). The centre channel keeps a gap at mid-height for the clock
# trunk's riser.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set mouth [ord::microns_to_dbu 20.0]
set riser_gap [ord::microns_to_dbu 5.0]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set west [[lindex $partitions $index 1] getBBox]
  set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  set y0 [expr {[$west yMin] + $mouth}]
  set y1 [expr {[$west yMax] - $mouth}]
  if {$port_x > $x0 && $port_x < $x1} {
    set middle [expr {([$west yMin] + [$west yMax]) / 2}]
    odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$middle - $riser_gap}]
    odb::dbBlockage_create $block $x0 [expr {$middle + $riser_gap}] $x1 $y1
  } else {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
  utl::info FLW 938 "channel [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um blocked from [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um"
}
