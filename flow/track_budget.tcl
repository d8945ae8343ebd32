# Usage: BUDGET_ODB=db.odb BUDGET_REPORT=out.rpt [BUDGET_SOURCE=auto|guides|wires|pins]
#        openroad -no_splash -exit flow/track_budget.tcl

# INPUTS
foreach name {BUDGET_ODB BUDGET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "track budget: $name is not set"
  }
}
set odb_file $::env(BUDGET_ODB)
if {![file readable $odb_file]} {
  error "track budget: cannot read $odb_file"
}
set source [expr {[info exists ::env(BUDGET_SOURCE)] ? $::env(BUDGET_SOURCE) : "auto"}]
if {$source ni {auto guides wires pins}} {
  error "track budget: BUDGET_SOURCE $source is not auto, guides, wires or pins"
}
set partition_master [expr {[info exists ::env(BUDGET_PARTITION)] ? $::env(BUDGET_PARTITION) : "attn_partition"}]
set mid_low 40.0   ;# channel buffers, um
set mid_high 170.0

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "track budget: $odb_file holds no block"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# LAYERS
# Horizontal routing layers of the top's range. A layer with no direction is an error,
# because its tracks could not be counted.
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
if {$min_layer <= 0 || $max_layer < $min_layer} {
  error "track budget: the database gives no routing layer range ($min_layer to $max_layer)"
}
set horizontal {}
set direction [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set dir [$layer getDirection]
  if {$dir ni {HORIZONTAL VERTICAL}} {
    error "track budget: routing layer [$layer getName] has direction $dir"
  }
  dict set direction [$layer getName] $dir
  set level [$layer getRoutingLevel]
  if {$dir eq "HORIZONTAL" && $level >= $min_layer && $level <= $max_layer} {
    lappend horizontal [$layer getName]
  }
}
if {[llength $horizontal] == 0} {
  error "track budget: no horizontal layer between levels $min_layer and $max_layer"
}

set track_y [dict create]
foreach name $horizontal {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "track budget: no track grid on $name"
  }
  dict set track_y $name [lsort -integer [$grid getGridY]]
  dict set wire_width $name [$layer getWidth]
  dict set wire_spacing $name [$layer getSpacing]
}

# FLOORPLAN
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[$master getName] eq $partition_master} {
    lappend partitions $entry
  } else {
    lappend macros $entry
  }
}
if {[llength $partitions] == 0} {
  error "track budget: no instance of $partition_master"
}
set partitions [lsort -integer -index 0 $partitions]
set core [$block getCoreArea]
set core_low [$core yMin]
set core_high [$core yMax]
set part_low [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
set part_high [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
set control_east [lindex $partitions 0 0]
if {$part_low <= [$core yMin] || $part_high >= [$core yMax]} {
  error "track budget: the partitions leave no band ([um $part_low] to [um $part_high] um)"
}

# The control end's macro column is where every macro standing west of the partitions
# overlaps in x. Its passage is the strip above the highest of them.
set column_low [$core xMin]
set column_high $control_east
set column_top [$core yMin]
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  if {$x1 > $control_east} continue
  set column_low [expr {max($column_low, $x0)}]
  set column_high [expr {min($column_high, $x1)}]
  set column_top [expr {max($column_top, $y1)}]
}
if {$column_top == [$core yMin] || $column_low >= $column_high} {
  error "track budget: no macro column in the control end"
}
set column_x [expr {($column_low + $column_high) / 2}]

# CUTS
# Each cut is a name, its x, and its regions (name, low y, high y).
set bands [list [list north $part_high [$core yMax]] [list south [$core yMin] $part_low]]
set cuts {}
lappend cuts [list "passage" $column_x \
  [list [list passage $column_top [$core yMax]] [list "over macros" [$core yMin] $column_top]]]
set index 0
foreach partition $partitions {
  lassign $partition x0 y0 x1 y1
  set west [expr {$index == 0 ? "ctrl end/p0 west" : "p$index west"}]
  lappend cuts [list $west $x0 $bands]
  lappend cuts [list "p$index centre" [expr {($x0 + $x1) / 2}] $bands]
  lappend cuts [list "p$index east" $x1 $bands]
  incr index
}

# POWER AND OBSTRUCTIONS
# Boxes on the horizontal layers that take tracks: special wires, macro and partition
# obstructions and the block's own routing obstructions.
set blockers [dict create]
foreach name $horizontal { dict set blockers $name {} }
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "track budget: special wire of [$net getName] without a layer"
      }
      set name [$layer getName]
      if {[dict exists $blockers $name]} {
        dict lappend blockers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] power]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getOrient] ne "R0"} {
    error "track budget: [$inst getName] has orientation [$inst getOrient], only R0 is read"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {![dict exists $blockers $name]} continue
    dict lappend blockers $name [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] obstruction]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[dict exists $blockers $name]} {
    dict lappend blockers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
  }
}

# A track is taken when a wire of minimum width on it would come closer than the
# minimum spacing to a box that covers the cut. Wide straps need more spacing than
# that, so the free count is an upper bound.
proc supply {layer x low high} {
  set half [expr {[dict get $::wire_width $layer] / 2 + [dict get $::wire_spacing $layer]}]
  set tracks 0
  set power 0
  set obstructed 0
  set boxes {}
  foreach box [dict get $::blockers $layer] {
    lassign $box x0 y0 x1 y1 kind
    if {$x0 <= $x && $x1 >= $x && $y1 > $low - $half && $y0 < $high + $half} {
      lappend boxes $box
    }
  }
  foreach y [dict get $::track_y $layer] {
    if {$y < $low || $y > $high} continue
    incr tracks
    set taken ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 kind
      if {$y + $half > $y0 && $y - $half < $y1} {
        set taken $kind
        if {$kind eq "obstruction"} break
      }
    }
    if {$taken eq "power"} { incr power }
    if {$taken eq "obstruction"} { incr obstructed }
  }
  return [list $tracks $power $obstructed]
}

# DEMAND SOURCE
set has_wires 0
set has_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {!$has_wires && [$net getWire] ne "NULL"} { set has_wires 1 }
  if {!$has_guides && [llength [$net getGuides]] > 0} { set has_guides 1 }
  if {$has_wires && $has_guides} break
}
if {$source eq "auto"} {
  set source [expr {$has_wires ? "wires" : ($has_guides ? "guides" : "pins")}]
}
if {$source eq "wires" && !$has_wires} { error "track budget: $odb_file has no routed wires" }
if {$source eq "guides" && !$has_guides} { error "track budget: $odb_file has no route guides" }

# Guides are whole gcells, so each cut is moved to the nearest gcell edge and a guide
# crosses it when it covers the gcells on both sides.
set cut_x {}
if {$source eq "guides"} {
  set gcell_grid [$block getGCellGrid]
  if {$gcell_grid eq "NULL"} {
    error "track budget: $odb_file has guides but no gcell grid"
  }
  set edges [$gcell_grid getGridX]
  # Cuts on a partition edge go to the first gcell edge inside the partition, so that a
  # guide which only enters the gcell straddling the edge is not taken as a crossing.
  foreach cut $cuts {
    lassign $cut name x
    set best [lindex $edges 0]
    foreach edge $edges {
      if {[string match "* east" $name] && $edge > $x} continue
      if {[string match "* west" $name] && $edge < $x} continue
      if {abs($edge - $x) < abs($best - $x)} { set best $edge }
    }
    lappend cut_x $best
  }
} else {
  foreach cut $cuts { lappend cut_x [lindex $cut 1] }
}

# Crossings are kept as counts(cut,region,layer) -> nets, with "over partition" for
# horizontal route across a partition and "wrong way" for vertical layers.
set crossings [dict create]
proc cross {net cut_index region layer} {
  dict set ::crossings $cut_index $region $layer $net 1
}
# A guide takes the region that it overlaps most, so that a gcell straddling a band's
# edge counts in the band. Only route wholly between the bands is over a partition.
proc region_of {cut_index y0 y1} {
  set best "over partition"
  set most 0
  foreach region [lindex $::cuts $cut_index 2] {
    lassign $region name low high
    if {$y1 <= $::core_low && $low == $::core_low} { return $name }
    if {$y0 >= $::core_high && $high == $::core_high} { return $name }
    set overlap [expr {min($y1, $high) - max($y0, $low)}]
    if {$overlap > $most} { set best $name; set most $overlap }
  }
  return $best
}
proc record_segment {net layer x0 y0 x1 y1} {
  set index 0
  foreach x $::cut_x {
    if {$x0 < $x && $x1 > $x} {
      if {[dict get $::direction $layer] eq "HORIZONTAL"} {
        cross $net $index [region_of $index $y0 $y1] $layer
      } else {
        cross $net $index [region_of $index $y0 $y1] "wrong way"
      }
    }
    incr index
  }
}

set signal_nets 0
set unrouted {}
if {$source eq "guides"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set guides [$net getGuides]
    if {[llength $guides] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    foreach guide $guides {
      set layer [$guide getLayer]
      if {$layer eq "NULL" || ![dict exists $direction [$layer getName]]} {
        error "track budget: guide of [$net getName] on a layer that is not for routing"
      }
      set box [$guide getBox]
      record_segment $net [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
} elseif {$source eq "wires"} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $direction [$layer getName]]} {
          error "track budget: wire of [$net getName] on a layer that is not for routing"
        }
        record_segment $net [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
} else {
  # A net must cross a cut when it has pins on both sides of it. With no way over the
  # partitions it takes the open region nearest the mean height of its pins.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} {
        error "track budget: [[$iterm getInst] getName] is not placed"
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set index 0
    foreach cut $cuts {
      set x [lindex $cut 1]
      if {$west < $x && $east > $x} {
        set nearest ""
        set distance Inf
        foreach region [lindex $cut 2] {
          lassign $region name low high
          set gap [expr {$mean_y < $low ? $low - $mean_y : ($mean_y > $high ? $mean_y - $high : 0)}]
          if {$gap < $distance} { set nearest $name; set distance $gap }
        }
        cross $net $index $nearest pins
      }
      incr index
    }
  }
}
if {$signal_nets == 0} {
  error "track budget: no signal net in $odb_file"
}
if {[llength $unrouted] > 0} {
  error "track budget: [llength $unrouted] nets have no $source, for example [lrange $unrouted 0 4]"
}

proc net_count {cut_index region {layer ""}} {
  if {![dict exists $::crossings $cut_index $region]} { return 0 }
  set nets [dict create]
  dict for {key members} [dict get $::crossings $cut_index $region] {
    if {$layer ne "" && $key ne $layer} continue
    foreach net [dict keys $members] { dict set nets $net 1 }
  }
  return [dict size $nets]
}
proc nets_of {cut_index region} {
  set nets [dict create]
  if {[dict exists $::crossings $cut_index $region]} {
    dict for {key members} [dict get $::crossings $cut_index $region] {
      foreach net [dict keys $members] { dict set nets $net 1 }
    }
  }
  return [dict keys $nets]
}

# GROUPS
# A net's ends are found through buffers and inverters. The group of an end is its
# unit: the first level of its name, or two levels under a generate block.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc clean_name {name} { return [string map {\\ ""} $name] }
proc unit_of {name} {
  set name [clean_name $name]
  set parts [split [regsub -all {\[[^\]]*\]} $name {}] .]
  if {[llength $parts] == 1} {
    return [regsub {(_\d+)?(\$.*)?$} [lindex $parts 0] {}]
  }
  if {[string match g_* [lindex $parts 0]]} {
    set first [lindex [split $name .] 0]
    return "$first.[lindex $parts 1]"
  }
  return [lindex $parts 0]
}
proc end_label {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $::partition_master} {
    regexp {\[(\d+)\]} [clean_name $name] -> number
    return "partition$number:[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]"
  }
  if {[regexp {^_\d+_$} $name]} { return "" }
  return [unit_of $name]
}
# Unnamed gates are looked through for up to two levels to find a named end.
proc net_ends {net {depth 0} {from ""} {unnamed 0}} {
  set drivers {}
  set loads {}
  foreach bterm [$net getBTerms] {
    set label "port:[regsub {\[\d+\]$} [$bterm getName] {}]"
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $label } else { lappend loads $label }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $from} continue
    set label [end_label $iterm]
    set through [expr {$depth < 40 && ([is_buffer $inst] || ($label eq "" && $unnamed < 2))}]
    if {!$through} {
      if {$label eq ""} { set label logic }
      if {[$iterm isOutputSignal]} { lappend drivers $label } else { lappend loads $label }
      continue
    }
    set more_unnamed [expr {$unnamed + ([is_buffer $inst] ? 0 : 1)}]
    set found {}
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [net_ends [$other getNet] [expr {$depth + 1}] $inst $more_unnamed] more_drivers more_loads
      lappend found {*}[expr {[$iterm isOutputSignal] ? $more_drivers : $more_loads}]
    }
    set named [lsearch -all -inline -not -exact $found logic]
    if {[llength $named] == 0} { set named {logic} }
    if {[$iterm isOutputSignal]} { lappend drivers {*}$named } else { lappend loads {*}$named }
  }
  return [list [lsort -unique $drivers] [lsort -unique $loads]]
}
proc net_group {net} {
  lassign [net_ends $net] drivers loads
  set loads [lsearch -all -inline -not -exact $loads logic]
  if {[llength $loads] == 0} { set loads {logic} }
  if {[llength $drivers] == 0} { set drivers {none} }
  if {[llength $loads] > 3} { set loads [concat [lrange $loads 0 2] "+[expr {[llength $loads] - 3}]"] }
  return "[join $drivers ,] -> [join $loads ,]"
}

# REPORT
set report [open $::env(BUDGET_REPORT) w]
proc out {line} { puts $::report $line }

set source_text [dict get {
  guides "global-route guides, cuts on the nearest gcell edge"
  wires "detailed-route wires"
  pins "pin boxes of each net, no route"
} $source]
out "TRACK BUDGET [$block getName]"
out "database  [file normalize $odb_file]"
out "source    $source_text"
out "layers    [join [lmap name $horizontal {format "%s %d tracks (width %s, spacing %s um)" $name [llength [dict get $track_y $name]] [um [dict get $wire_width $name]] [um [dict get $wire_spacing $name]]}] {, }]"
out "nets      $signal_nets signal nets"
out "regions   north band [um $part_high] to [um [$core yMax]] um, south band [um [$core yMin]] to [um $part_low] um, passage [um $column_top] to [um [$core yMax]] um at the macro column x [um $column_low] to [um $column_high] um"
out ""
out "Free tracks are the tracks of the region at the cut less those that the power grid"
out "(power) and macro or partition obstructions (obstr) take. Ratio is crossing nets over"
out "free tracks, per layer and for all horizontal layers together."
out ""

set rows {}
foreach group {north south passage} {
  if {$group eq "passage"} {
    set heading "PASSAGE INTO THE CONTROL END"
  } else {
    set heading "[string toupper $group] BAND"
  }
  out $heading
  set header [format "%-18s %8s %6s" cut "x um" nets]
  foreach name $horizontal { append header [format " %5s" $name] }
  foreach name $horizontal { append header [format " %6s" "$name trk"] }
  foreach name $horizontal { append header [format " %5s" "power"] }
  foreach name $horizontal { append header [format " %5s" "obstr"] }
  foreach name $horizontal { append header [format " %5s" "free"] }
  foreach name $horizontal { append header [format " %6s" "$name r"] }
  append header [format " %6s %6s" "all r" "over p"]
  out $header
  set index 0
  foreach cut $cuts {
    lassign $cut cut_name x regions
    set demand_x [lindex $cut_x $index]
    foreach region $regions {
      lassign $region region_name low high
      if {$group eq "passage" && $cut_name ne "passage"} continue
      if {$group ne "passage" && $region_name ne $group} continue
      set label [expr {$group eq "passage" ? $region_name : $cut_name}]
      set line [format "%-18s %8s %6d" $label [um $demand_x] [net_count $index $region_name]]
      set free_all 0
      set free {}
      set counts {}
      set tracks_list {}
      set power_list {}
      set obstructed_list {}
      foreach name $horizontal {
        lassign [supply $name $x $low $high] tracks power obstructed
        lappend tracks_list $tracks
        lappend power_list $power
        lappend obstructed_list $obstructed
        lappend free [expr {$tracks - $power - $obstructed}]
        incr free_all [expr {$tracks - $power - $obstructed}]
        lappend counts [expr {$source eq "pins" ? 0 : [net_count $index $region_name $name]}]
      }
      foreach count $counts { append line [format " %5s" [expr {$source eq "pins" ? "-" : $count}]] }
      foreach value $tracks_list { append line [format " %6d" $value] }
      foreach value $power_list { append line [format " %5d" $value] }
      foreach value $obstructed_list { append line [format " %5d" $value] }
      foreach value $free { append line [format " %5d" $value] }
      foreach count $counts value $free {
        if {$source eq "pins"} {
          append line [format " %6s" -]
        } elseif {$value > 0} {
          append line [format " %6.2f" [expr {double($count) / $value}]]
        } else {
          append line [format " %6s" [expr {$count > 0 ? "inf" : "-"}]]
        }
      }
      set total [net_count $index $region_name]
      set ratio [expr {$free_all > 0 ? double($total) / $free_all : ($total > 0 ? Inf : 0)}]
      append line [format " %6.2f" $ratio]
      append line [format " %6s" [expr {$group eq "passage" ? "-" : [net_count $index "over partition"]}]]
      out $line
      lappend rows [list $ratio $index $region_name $label $total $free_all]
    }
    incr index
  }
  out ""
}

set wrong_way 0
dict for {index regions} $crossings {
  dict for {region layers} $regions {
    if {[dict exists $layers "wrong way"]} { incr wrong_way [dict size [dict get $layers "wrong way"]] }
  }
}
if {$source ne "pins"} {
  out "Over p counts nets with horizontal route across a partition at that cut, where no"
  out "horizontal layer is open. Crossings on vertical layers (wrong way): $wrong_way net-cuts."
  out ""
}

# ROUTE ACROSS PARTITIONS
if {$source ne "pins"} {
  out "ROUTE ACROSS PARTITIONS (nets by layer, and their largest groups)"
  set index 0
  foreach cut $cuts {
    if {[dict exists $crossings $index "over partition"]} {
      set layers [dict get $crossings $index "over partition"]
      set by_layer [lmap layer [lsort [dict keys $layers]] {format "%s %d" $layer [dict size [dict get $layers $layer]]}]
      set groups [dict create]
      foreach net [nets_of $index "over partition"] { dict incr groups [net_group $net] }
      out [format "  %-18s %s" [lindex $cut 0] [join $by_layer {, }]]
      foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 5] {
        out [format "    %5d  %s" $count $name]
      }
    }
    incr index
  }
  out ""
}

# WORST CUTS
set rows [lsort -real -decreasing -index 0 $rows]
out "WORST CUTS"
foreach row [lrange $rows 0 5] {
  lassign $row ratio index region label total free_all
  out [format "  %-12s %-18s %5d nets on %5d free tracks, ratio %.2f" $region $label $total $free_all $ratio]
}
out ""

# The corner of the north band above partition 0 is always listed, with the worst cut.
set listed {}
foreach row $rows {
  lassign $row ratio index region label
  if {$region eq "north" && $index == 1} { lappend listed [list $index $region $label] }
  if {$region eq "passage"} { lappend listed [list $index $region $label] }
}
lassign [lindex $rows 0] ratio index region label
if {[list $index $region $label] ni $listed} { lappend listed [list $index $region $label] }
foreach item $listed {
  lassign $item index region label
  set nets [nets_of $index $region]
  set groups [dict create]
  set drivers [dict create]
  set examples [dict create]
  foreach net $nets {
    set group [net_group $net]
    dict incr groups $group
    dict incr drivers [lindex [split $group " "] 0]
    if {![dict exists $examples $group]} { dict set examples $group $net }
  }
  out "GROUPS AT $region $label ([llength $nets] nets)"
  out "  by driving unit"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0 29] {
    out [format "    %5d  %s" $count $name]
  }
  out "  by driver and loads"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 39] {
    out [format "    %5d  %s" $count $name]
  }
  out "  one net of each of the largest groups, with up to four pins (x y um)"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 9] {
    set net [dict get $examples $name]
    set pins {}
    foreach iterm [lrange [$net getITerms] 0 3] {
      set box [$iterm getBBox]
      lappend pins "[clean_name [[$iterm getInst] getName]]([um [$box xMin]] [um [$box yMin]])"
    }
    out "    [clean_name [$net getName]]: [join $pins { }]"
  }
  out ""
}

# BAND CELLS
# Units whose cells stand in the north band above partition 0 and in the passage.
foreach {area_name x0 x1 y0 y1} [list "north band above p0" [lindex $partitions 0 0] [lindex $partitions 0 2] $part_high [$core yMax] \
                                     "passage" $column_low $column_high $column_top [$core yMax]] {
  set units [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    incr cells
    set name [$inst getName]
    if {[regexp {^(place|rebuffer|hold|wire|split|max_length|clkbuf|clkload|input|output|clone)} $name -> kind]} {
      dict incr units "$kind buffers"
    } elseif {[regexp {^_\d+_$} $name]} {
      dict incr units logic
    } else {
      dict incr units [unit_of $name]
    }
  }
  out "CELLS IN THE $area_name ($cells cells, x [um $x0] to [um $x1], y [um $y0] to [um $y1] um)"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 11] {
    out [format "    %5d  %s" $count $name]
  }
  out ""
}

# CHANNEL BUFFERS
# Repair and placement buffers between partitions (or between the macro column and
# partition 0) at mid-height, with the reach of their nets.
set gaps [list [list "control end" $column_high [lindex $partitions 0 0]]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lappend gaps [list "channel [expr {$index - 1}]-$index" [lindex $partitions [expr {$index - 1}] 2] \
    [lindex $partitions $index 0]]
}
set centres [lmap partition $partitions {expr {([lindex $partition 0] + [lindex $partition 2]) / 2}}]
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(place|rebuffer|hold|wire|split|max_length)\d+$} $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $mid_low * $dbu || $y > $mid_high * $dbu} continue
  set gap ""
  foreach entry $gaps {
    lassign $entry gap_name low high
    if {$x >= $low && $x <= $high} { set gap $gap_name }
  }
  if {$gap eq ""} continue
  set west $x
  set east $x
  set over 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set pin [$other getBBox]
      set west [expr {min($west, [$pin xMin])}]
      set east [expr {max($east, [$pin xMax])}]
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set west [expr {min($west, [$pin xMin])}]
      set east [expr {max($east, [$pin xMax])}]
    }
    dict for {cut_index regions} $crossings {
      if {[dict exists $regions "over partition"]} {
        dict for {layer members} [dict get $regions "over partition"] {
          if {[dict exists $members $net]} { set over 1 }
        }
      }
    }
  }
  set spans 0
  foreach centre $centres {
    if {$west < $centre && $east > $centre} { incr spans }
  }
  lappend found [list $gap $name [$inst getMaster] $x $y $west $east $spans $over [$inst getITerms]]
}
out "CHANNEL BUFFERS (y [format %.0f $mid_low] to [format %.0f $mid_high] um)"
out "  A net is horizontal when its pins lie on both sides of a partition's centre."
foreach entry $gaps {
  set gap_name [lindex $entry 0]
  set members [lsearch -all -inline -index 0 -exact $found $gap_name]
  set horizontal_members [lsearch -all -inline -index 7 -regexp $members {^[1-9]}]
  set over_members [lsearch -all -inline -index 8 -exact $members 1]
  out [format "  %-13s %4d buffers, %4d with horizontal nets, %4d with route across a partition" \
    $gap_name [llength $members] [llength $horizontal_members] [llength $over_members]]
}
out ""
set found [lsort -integer -decreasing -index 7 $found]
set found [lsearch -all -inline -index 7 -regexp $found {^[1-9]}]
out "  buffers with horizontal nets (name, gap, x y um, reach of its nets, partitions spanned, group)"
foreach entry $found {
  lassign $entry gap name master x y west east spans over iterms
  set group ""
  foreach iterm $iterms {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set group [net_group [$iterm getNet]] }
  }
  out [format "    %-12s %-13s %7s %7s  %7s to %7s  %d%s  %s" $name $gap [um $x] [um $y] [um $west] [um $east] \
    $spans [expr {$over ? "*" : " "}] $group]
}
out "  * the buffer's net has horizontal route across a partition"
close $report
puts "track budget: $source, [llength $cuts] cuts, report in $::env(BUDGET_REPORT)"
