# MACRO FLOORPLAN
# The four partitions stand in a row between the south and north bands, one pitch of
# partition width plus channel apart. The control end on the west holds the partial
# store, level with the partitions' north edge, and the two block-table banks against
# the south edge, each next to partition 0 with its pins facing west into the control
# logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set control_width     181.98
set south_band        27.0
set partition_channel 8.1
set macro_channel     10.0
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

# No cell stands at mid-height in a channel between partitions during global placement.
# Cells of the read staging unit spilled into the centre channel, above the AXI pins, up
# to 80 um above the south band, and their nets then climbed the channel (run T8b). With
# only that channel held, global placement put about 1,000 cells (query broadcast, K/V
# lanes 0 and 1, the base and lookup pipes and their gates) in the channel between
# partitions 0 and 1 and about 840 (K/V lanes 2 and 3, query broadcast) in the channel
# between partitions 2 and 3, whose horizontal nets then had to cross a partition (run
# T22). Soft blockages bind global placement only. The placer counts every blockage in
# full against each fence's area (GPL-0301): with all three channels held over their
# full height it found the fetch fence 117% full (run T23), so each blockage leaves the
# channel's last 18 um at either band open (CHANNEL_MOUTH).
set channel_mouth $::env(CHANNEL_MOUTH)
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr {$index + 1}]] getBBox]
  set mouth [ord::microns_to_dbu $channel_mouth]
  set channel [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] + $mouth}] \
    [$east xMin] [expr {[$west yMax] - $mouth}]]
  $channel setSoft
}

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

# PARTIAL STORE
set store [find_macros fakeram7_256x256 *]
if {[llength $store] != 1} {
  utl::error FLW 931 "[llength $store] partial stores, expected 1"
}
# The north band runs on over the store into the control end. Against the north edge,
# the store left the band's 700 nets to the control end only M6 over itself and the
# 4 um channel beside it, and global routing overflowed there and over partition 0
# (run T5). Level with the partitions' north edge, the passage above it still
# overflowed where the merge unit meets the band (run T8b), so the store now stands
# on the block-table banks, 11 um lower.
set store_x [expr {$partition_x0 - $macro_channel - [macro_width $store]}]
set store_y $bank_y
if {$store_y + [macro_height $store] > $partition_y0 + [macro_height [lindex $partitions 0]]} {
  utl::error FLW 937 "partial store at $store_y rises above the partitions"
}
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0

# The band's way into the control end, above the store, is kept free of cells, so that
# its 500 wires find every horizontal layer there (run T6 overflowed on M2 and M4).
set door [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$store_x - 2.0}]] [ord::microns_to_dbu [expr {$store_y + [macro_height $store]}]] \
  [ord::microns_to_dbu $partition_x0] [ord::microns_to_dbu $core_y1]]
$door setSoft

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

# FENCES
# Each fence holds the cells of some units during global placement, and the unnamed
# gates of the flattened netlist join it where their whole fan-out ends on its
# registers. flow/release_fences.tcl removes the fences after global placement. The
# placer takes a fence as its bounding box, so each fence is one rectangle. Register
# chains that carry a bus along the bands, one stage per partition pitch, stay out of
# the fences (FENCE_EXCLUDE).
proc fence_units {name x0 y0 x1 y1 units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set fenced {}
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    set in_unit 0
    set excluded 0
    foreach part $::env(FENCE_EXCLUDE) {
      if {[string match $part.* $inst_name]} { set excluded 1 }
    }
    if {$excluded} {
      lappend free $inst
      continue
    }
    foreach unit $units {
      if {[string match $unit.* $inst_name]} {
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

  # Flags per gate: 1 reaches a fenced register, 2 anything else.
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
  utl::info FLW 935 "fence $name: $named named cells and [expr {[dict size $fenced] - $named}] of their gates in ($x0 $y0) ($x1 $y1)"
}

# CONTROL END
# The control units stay west of the control end's macros. Left free, the placer spread
# the merge unit's pair path along the whole north band, and its nets then crossed the
# partitions on M7, the only layer open over them. With the gaps between the macros in
# a fence, the placer put gates over the partial store, where the legalizer could not
# reach them. The merge unit and the query intake, which meet the partial store, the
# north band and the query and result pins, hold the part north of the block-table
# banks. Over the whole control end, the pair and element paths spread over 110 um and
# missed by 190 ps after placement (run T5).
set halo 2.0
set fence_x1 [expr {$partition_x0 - $macro_channel}]
set split_y $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_x0 [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo}]
  if {$macro_x0 < $fence_x1} { set fence_x1 $macro_x0 }
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set split_y [expr {max($split_y, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $halo)}]
  }
}

# NORTH BAND PIPES
# The register pipes that return the partitions' partials, done flags and BIST results
# to the control end run along the north band. Left free, the placer put their stages
# on the straight line, which crosses the partitions, and the legalizer moved them into
# the channel west of partition 1 at mid-height, from where their nets crossed
# partition 0 (run T10: 64 stages of partition 3's partial pipe there). Fences must not
# overlap, so this one starts east of the control end's fences.
set north_y0 [expr {$partition_y0 + [macro_height [lindex $partitions 0]]}]
fence_units north_pipes $fence_x1 $north_y0 $core_x1 $core_y1 $::env(NORTH_BAND_PIPES)

fence_units merge $core_x0 $split_y $fence_x1 $core_y1 $::env(MERGE_UNITS)
fence_units control_end $core_x0 $core_y0 $fence_x1 $split_y $::env(CONTROL_END_UNITS)

# FETCH UNIT
# The fetch unit meets the AXI pins and the read staging at the centre of the south band.
# Its traffic to the control end passes registered pipes, so it is held at the centre.
# In the control end, axi_arready crossed 300 um to its address registers (run T5).
set centre [expr {($partition_x0 + 2 * $partition_pitch) - $partition_channel / 2}]
set fetch_half_width [expr {$::env(FETCH_FENCE_WIDTH) / 2.0}]
fence_units fetch [expr {$centre - $fetch_half_width}] $core_y0 [expr {$centre + $fetch_half_width}] \
  $partition_y0 $::env(FETCH_UNITS)
