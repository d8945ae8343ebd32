source $::env(FLOW_DIR)/release_fences.tcl

# CHANNELS AT MID-HEIGHT
# No new cell stands in a channel between partitions more than 20 um from a band. Over a
# partition the top has only M7, which runs north to south, so the nets of a repair
# buffer there that lead to the control end crossed partition 0 against the layer's
# direction (run T8: rows of detailed-route violations across partitions 0 and 1). The
# cells that global placement put in a channel stay, since the bands beside the channel
# mouths have no room for them (run T11 stopped on 27 K/V lane registers, DPL-0036),
# and the blockages cover the free spans between them. They are placed after global
# placement, since the placer counts every blockage against each fence's area
# (GPL-0301).
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set mouth [ord::microns_to_dbu 20.0]
set spans {}
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set west [[lindex $partitions $index 1] getBBox]
  set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
  lappend spans [list [$west xMax] [$east xMin] [expr {[$west yMin] + $mouth}] [expr {[$west yMax] - $mouth}]]
}

# Cells in each channel, as rows taken.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    dict lappend taken $x0 [list [$box yMin] [$box yMax]]
  }
}

# The centre channel keeps a gap at mid-height for the clock trunk's riser.
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set riser_gap [ord::microns_to_dbu 5.0]

set blocked 0
foreach span $spans {
  lassign $span x0 x1 y0 y1
  set cells {}
  if {[dict exists $taken $x0]} { set cells [dict get $taken $x0] }
  if {$port_x > $x0 && $port_x < $x1} {
    set middle [expr {($y0 + $y1) / 2}]
    lappend cells [list [expr {$middle - $riser_gap}] [expr {$middle + $riser_gap}]]
  }
  set cells [lsort -integer -index 0 $cells]
  set from $y0
  foreach cell [concat $cells [list [list $y1 $y1]]] {
    lassign $cell low high
    set to [expr {$low - $row_height}]
    if {$to - $from >= 2 * $row_height} {
      odb::dbBlockage_create $block $x0 $from $x1 $to
      incr blocked [expr {$to - $from}]
    }
    set from [expr {max($from, $high + $row_height)}]
  }
  utl::info FLW 938 "channel [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um: [llength $cells] cells kept between [ord::dbu_to_microns $y0] and [ord::dbu_to_microns $y1] um"
}
utl::info FLW 939 "channels: [ord::dbu_to_microns $blocked] um of channel height blocked"
