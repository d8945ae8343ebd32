# MACRO FLOORPLAN
# The four K/V buffers stand on the south edge in two facing pairs, pins toward a
# channel between them (K0 and V0 mirrored, pins east; K1 and V1 pins west). The
# query buffer takes the north-west corner and the two accumulators face each other
# at the north-east corner. Every macro sits flush with the core edge so that no
# thin rows are left behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set kv_channel  20.0
set acc_channel 10.0

# place_macro moves a macro up onto the pin tracks, so the north row starts lower.
set snap_margin 0.1

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# K/V BUFFERS
set key0   [find_macro {*buffers\[0\]*}]
set key1   [find_macro {*buffers\[1\]*}]
set value0 [find_macro {*buffers\[2\]*}]
set value1 [find_macro {*buffers\[3\]*}]
set buffer_width [macro_width $key0]

set key0_x   $core_x0
set key1_x   [expr {$key0_x + $buffer_width + $kv_channel}]
set value1_x [expr {$core_x1 - $buffer_width}]
set value0_x [expr {$value1_x - $kv_channel - $buffer_width}]

place_macro -macro_name [$key0 getName]   -location [list $key0_x $core_y0]   -orientation MY
place_macro -macro_name [$key1 getName]   -location [list $key1_x $core_y0]   -orientation R0
place_macro -macro_name [$value0 getName] -location [list $value0_x $core_y0] -orientation MY
place_macro -macro_name [$value1 getName] -location [list $value1_x $core_y0] -orientation R0

# QUERY BUFFER
set query [find_macro *u_query*]
set north_y [expr {$core_y1 - [macro_height $query] - $snap_margin}]
place_macro -macro_name [$query getName] -location [list $core_x0 $north_y] -orientation MY

# ACCUMULATORS
set acc0 [find_macro {*accumulators\[0\]*}]
set acc1 [find_macro {*accumulators\[1\]*}]
set acc_width [macro_width $acc0]
set acc_y [expr {$core_y1 - [macro_height $acc0] - $snap_margin}]
set acc1_x [expr {$core_x1 - $acc_width}]
set acc0_x [expr {$acc1_x - $acc_channel - $acc_width}]

place_macro -macro_name [$acc0 getName] -location [list $acc0_x $acc_y] -orientation MY
place_macro -macro_name [$acc1 getName] -location [list $acc1_x $acc_y] -orientation R0

# Every macro must stay inside the core after snapping.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 902 "macro [$inst getName] leaves the core"
  }
}
