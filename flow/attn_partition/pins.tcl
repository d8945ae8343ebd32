# PIN PLACEMENT
# Pins go where their traffic runs at the top: K/V data, clock and reset to the south band,
# query, split, partial and BIST buses to the north band, and scan to the west. Each group
# keeps clear of the macros on its edge. The spans are derived from the placed macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set clearance 3.0

# Free spans along an edge, from the macros that touch it.
proc free_span {edge} {
  upvar core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1 clearance clearance
  set low  [expr {$edge in {bottom top} ? $x0 : $y0}]
  set high [expr {$edge in {bottom top} ? $x1 : $y1}]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    switch $edge {
      bottom { if {$by0 <= $y0 + 1} { lappend taken [list $bx0 $bx1] } }
      top    { if {$by1 >= $y1 - 1} { lappend taken [list $bx0 $bx1] } }
      left   { if {$bx0 <= $x0 + 1} { lappend taken [list $by0 $by1] } }
      right  { if {$bx1 >= $x1 - 1} { lappend taken [list $by0 $by1] } }
    }
  }
  set spans {}
  set start $low
  foreach range [lsort -real -index 0 $taken] {
    lassign $range from to
    if {$from - $clearance > $start + $clearance} {
      lappend spans [list [expr {$start + $clearance}] [expr {$from - $clearance}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $clearance > $start + $clearance} {
    lappend spans [list [expr {$start + $clearance}] [expr {$high - $clearance}]]
  }
  return $spans
}

proc widest {spans} {
  set best {}
  set best_width -1
  foreach span $spans {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$width > $best_width} {
      set best $span
      set best_width $width
    }
  }
  return $best
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# SOUTH EDGE
# K/V words enter between the K and V pairs, with the clock and reset at the middle.
lassign [widest [free_span bottom]] south_from south_to
set south_mid [expr {($south_from + $south_to) / 2}]
set_io_pin_constraint -region bottom:[expr {$south_mid - 1}]-[expr {$south_mid + 1}] \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names [ports_like {kv_*}]

# NORTH EDGE
# From west to east: query beats next to the query buffer, split descriptors, BIST, then
# the partial bus next to the accumulators.
lassign [widest [free_span top]] north_from north_to
set north_step [expr {($north_to - $north_from) / 8.0}]
set qry_to   [expr {$north_from + 3 * $north_step}]
set split_to [expr {$north_from + 4 * $north_step}]
set bist_to  [expr {$north_from + 5 * $north_step}]
set_io_pin_constraint -region top:$north_from-$qry_to -pin_names [ports_like {qry_*}]
set_io_pin_constraint -region top:$qry_to-$split_to -pin_names [ports_like {split_*}]
set_io_pin_constraint -region top:$split_to-$bist_to -pin_names [ports_like {bist_*}]
set_io_pin_constraint -region top:$bist_to-$north_to -pin_names [ports_like {part_*}]

# WEST EDGE
lassign [widest [free_span left]] west_from west_to
set_io_pin_constraint -region left:$west_from-$west_to \
  -pin_names [ports_like {scan_in* scan_out* scan_en test_mode}]
