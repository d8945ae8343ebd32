# CELLS OUT OF THE PARTITION ROWS
# Over the partitions the top has M7 alone, which runs north to south, so a movable cell
# standing at mid-height, over a partition or in a channel, ties its nets across a
# partition. The repairs put their buffers on the nets' straight Steiner lines, and the
# legalizer then moved those over a partition into the nearest channel: in run T22 the
# placed database held 103 repair buffers and about 950 other cells in the channel
# between partitions 0 and 1, 72 repair buffers in the centre channel, and 44 repair
# buffers and about 800 other cells in the channel between partitions 2 and 3, and
# global routing left 2,040 gcells over the partitions with one net too many. Every
# movable cell east of the control end that stands between the bands, more than the
# channel mouth (CHANNEL_MOUTH, as in flow/attn_slice/macros.tcl) from both, goes to the
# nearer band at its own x, where the legalizer then places it. This is done after the
# placement repair (3_4) and before the last legalization of the placement and clock
# tree hooks. The clock trunk's buffers stay.
proc ::cells_to_bands {} {
  set block [ord::get_db_block]
  set y0 {}
  set y1 {}
  set x0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "attn_partition"} continue
    set box [$inst getBBox]
    if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
  }
  if {$y0 eq ""} {
    utl::error FLW 991 "bands: no partition found"
  }
  set mouth [ord::microns_to_dbu $::env(CHANNEL_MOUTH)]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[string match clktrunk_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box yMin] <= $y0 + $mouth || [$box yMax] >= $y1 - $mouth} continue
    if {[$box yMin] - $y0 < $y1 - [$box yMax]} {
      set y [expr {$y0 - [$master getHeight]}]
    } else {
      set y $y1
    }
    $inst setLocation [$box xMin] $y
    incr moved
  }
  utl::info FLW 992 "bands: $moved cells moved out of the partition rows"
  return $moved
}
