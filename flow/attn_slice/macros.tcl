# MACRO FLOORPLAN
# The four partitions stand in a row between the south and north bands, one pitch of
# partition width plus channel apart. The control end on the west holds the partial
# store against the north edge and the two block-table banks against the south edge,
# each next to partition 0 with its pins facing west into the control logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set control_width     146.34
set south_band        18.09
set partition_channel 8.1
set macro_channel     4.0
set bank_gap          2.0

proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# PARTITIONS
set partitions [find_macros attn_partition *]
if {[llength $partitions] != 4} {
  utl::error FLW 930 "[llength $partitions] attn_partition instances, expected 4"
}
set partition_x0 [expr {$core_x0 + $control_width}]
set partition_y0 [expr {$core_y0 + $south_band}]
set partition_pitch [expr {[macro_width [lindex $partitions 0]] + $partition_channel}]
set index 0
foreach partition $partitions {
  set x [expr {$partition_x0 + $index * $partition_pitch}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y0] -orientation R0
  incr index
}

# PARTIAL STORE
set store [find_macros fakeram7_256x256 *]
if {[llength $store] != 1} {
  utl::error FLW 931 "[llength $store] partial stores, expected 1"
}
set store_x [expr {$partition_x0 - $macro_channel - [macro_width $store]}]
set store_y [expr {$core_y1 - [macro_height $store] - 0.1}]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0

# BLOCK TABLE
set banks [find_macros fakeram7_256x32 *]
if {[llength $banks] != 2} {
  utl::error FLW 932 "[llength $banks] block-table banks, expected 2"
}
set bank_y $core_y0
foreach bank $banks {
  set bank_x [expr {$partition_x0 - $macro_channel - [macro_width $bank]}]
  place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0
  set bank_y [expr {$bank_y + [macro_height $bank] + $bank_gap}]
}

# Every macro must stay inside the core after snapping.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 933 "macro [$inst getName] leaves the core"
  }
  utl::info FLW 934 "[$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# CONTROL END FENCE
# The control units stay west of partition 0. Left free, the placer spread the merge
# unit's pair path along the whole north band, and its nets then crossed the partitions
# on M7, the only layer open over them. The placer keeps every other cell out of a
# fence, so the unnamed gates of the flattened netlist join it too where their whole
# fan-out ends on fenced registers. flow/release_fences.tcl removes the fence after
# global placement.
# The fence is one rectangle west of the control end's macros and their halos. The
# placer takes a fence as its bounding box, so with the gaps between the macros in
# the fence it placed gates over the partial store, where the legalizer could not
# reach them.
set halo 2.0
set fence_x1 [expr {$partition_x0 - $macro_channel}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_x0 [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo}]
  if {$macro_x0 < $fence_x1} { set fence_x1 $macro_x0 }
}
set region [odb::dbRegion_create $block control_end]
odb::dbBox_create $region [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $core_y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region control_end]

set fenced {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set in_unit 0
  foreach unit $::env(CONTROL_END_UNITS) {
    if {[string match $unit.* $name]} {
      set in_unit 1
      break
    }
  }
  if {$in_unit} {
    dict set fenced [$inst getId] 1
  } else {
    lappend free $inst
  }
}
set named [dict size $fenced]

# A gate joins when everything that its output reaches, through other gates, is a
# fenced register. Flags per gate: 1 reaches a fenced register, 2 anything else.
set sinks {}
foreach inst $free {
  if {[[$inst getMaster] isSequential]} continue
  set list {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { lappend list -2 }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set other_inst [$other getInst]
      set other_id [$other_inst getId]
      if {[dict exists $fenced $other_id]} {
        lappend list -1
      } elseif {[[$other_inst getMaster] isSequential] || [[$other_inst getMaster] isBlock]} {
        lappend list -2
      } else {
        lappend list $other_id
      }
    }
  }
  dict set sinks [$inst getId] $list
}

set flags {}
set changed 1
while {$changed} {
  set changed 0
  dict for {id list} $sinks {
    set value 0
    foreach sink $list {
      if {$sink < 0} {
        set value [expr {$value | -$sink}]
      } elseif {[dict exists $flags $sink]} {
        set value [expr {$value | [dict get $flags $sink]}]
      }
    }
    if {![dict exists $flags $id] || [dict get $flags $id] != $value} {
      dict set flags $id $value
      set changed 1
    }
  }
}
dict for {id value} $flags {
  if {$value == 1} { dict set fenced $id 1 }
}

foreach inst [$block getInsts] {
  if {[dict exists $fenced [$inst getId]]} { $group addInst $inst }
}
utl::info FLW 935 "control end: $named named cells and [expr {[dict size $fenced] - $named}] of their gates fenced west of x = $fence_x1"
