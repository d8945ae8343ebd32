# NORTH BAND PIPE STAGES
# Partition p returns its partials, done flags and BIST results over p + 1 register
# stages. Stage k stands in the north band at the west edge of partition p - k, so that
# every stage spans one partition pitch and the last one feeds the control end. Left to
# the placer inside their fence, the stages of partitions 2 and 3 gathered near their
# sources and the last stage reached across 600 um to the merge unit (run T12: setup
# -817 ps after placement). Each stage is two columns of one register a row, from the
# first row above the partitions' row halo, and the four partitions' columns stand side
# by side.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set stages {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_partition\[(\d)\]\.u_(part_valid|part_data|bist_result)_pipe\.stage\[(\d)\]\[(\d+)\]} $name -> partition pipe stage bit]} {
    dict lappend stages "$partition $stage" [list $pipe $bit $inst]
  }
}
if {[dict size $stages] != 10} {
  utl::error FLW 947 "band pipes: [dict size $stages] stage columns, expected 10"
}

set partition_top [[[lindex $partitions 0 1] getBBox] yMax]

# The first row above the partitions at x, past the rows that the macro halo removed.
proc first_row_above {x y} {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y || $x < [$box xMin] || $x >= [$box xMax]} continue
    if {$found eq "" || [$box yMin] < $found} { set found [$box yMin] }
  }
  if {$found eq ""} {
    utl::error FLW 949 "band pipes: no row above [ord::dbu_to_microns $y] um at [ord::dbu_to_microns $x] um"
  }
  return $found
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_offset [ord::microns_to_dbu 6.0]
set column_pitch [ord::microns_to_dbu 2.5]
set column_rows 42
set placed 0
dict for {key registers} $stages {
  lassign $key partition stage
  set x [expr {[lindex $partitions [expr {$partition - $stage}] 0] + $column_offset + 2 * $partition * $column_pitch}]
  set north_y0 [first_row_above $x $partition_top]
  set index 0
  foreach register [lsort -index 0 [lsort -integer -index 1 $registers]] {
    set column [expr {$index / $column_rows}]
    set row [expr {$index % $column_rows + 1}]
    fix_in_row [lindex $register 2] [expr {$x + $column * $column_pitch}] [expr {$north_y0 + ($row - 1) * $row_height + $row_height / 2}]
    incr index
    incr placed
  }
}
utl::info FLW 948 "band pipes: $placed registers of 10 stages fixed in the north band"
