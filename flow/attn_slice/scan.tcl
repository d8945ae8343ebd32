# SCAN CHAINS
# The top's flops are stitched into 16 segments first. Chain k then enters chain k mod 8
# of two partitions, 0 and 1 for k below 8 and 2 and 3 above, and ends with the top's
# segment k on scan_out[k]. The segment comes last because the partitions' outputs would
# otherwise cross the strip to the west edge within half a functional period.
source $::env(FLOW_DIR)/scan_stitch.tcl

set block [ord::get_db_block]

proc partition_of {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "g_partition\[$index\].u_partition"} {
      return $inst
    }
  }
  utl::error FLW 940 "scan: no partition $index"
}

proc iterm_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] \
      "[$inst getName]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"]
    $iterm connect $net
  }
  return $net
}

# Each partition has a clock tree of its own, so every hop out of a partition passes a
# lockup latch on that partition's clock net.
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain % 8}]
  set head [partition_of [expr {$chain < 8 ? 0 : 2}]]
  set tail [partition_of [expr {$chain < 8 ? 1 : 3}]]

  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set segment_in {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend segment_in $iterm }
  }
  if {[llength $segment_in] != 1} {
    utl::error FLW 942 "scan: scan_in\[$chain\] feeds [llength $segment_in] segment heads"
  }
  if {[[$head findITerm scan_in\[$lane\]] getNet] ne $port_net} {
    utl::error FLW 943 "scan: scan_in\[$chain\] does not reach [$head getName]"
  }

  # The hop into the tail partition passes a lockup latch that opens on the falling
  # edge, and the partition's timing model keeps the arc to its first scan flop whatever
  # scan_en is, so the hop had half a functional period (-109 ps after the tree in run
  # T7). The latch output passes an AND with scan_en, so that case analysis removes
  # the hop from func and bist as at the chain heads.
  set tail_in [$tail findITerm scan_in\[$lane\]]
  set link [$tail_in getNet]
  $tail_in disconnect
  set latched [insert_lockup $link [[$head findITerm core_clk] getNet] \
    [$head findITerm scan_out\[$lane\]] scan_lockup_head_$chain]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_link_gate_$chain]
  [$gate findITerm A] connect $latched
  [$gate findITerm B] connect [port_net scan_en]
  set gated [odb::dbNet_create $block scan_link_gated_$chain]
  [$gate findITerm Y] connect $gated
  $tail_in connect $gated
  lassign [$tail_in getAvgXY] found x y
  if {!$found} {
    lassign [$tail getLocation] x y
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The head partition takes its chain input through an AND with scan_en. Outside shift
  # the input is then held at 0, so case analysis removes the path from the west-edge
  # port to the partition's first scan flop, which took half a functional period at the
  # port and crossed up to 480 um (-208 ps after placement in run T5).
  set head_in [$head findITerm scan_in\[$lane\]]
  $head_in disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_in_gate_$chain]
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect [port_net scan_en]
  set gated [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm Y] connect $gated
  $head_in connect $gated
  lassign [$head_in getAvgXY] found x y
  if {!$found} {
    lassign [$head getLocation] x y
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set segment_in [lindex $segment_in 0]
  $segment_in disconnect
  $segment_in connect [insert_lockup [iterm_net [$tail findITerm scan_out\[$lane\]]] \
    [[$tail findITerm core_clk] getNet] [$tail findITerm scan_out\[$lane\]] scan_lockup_tail_$chain]
}
utl::info FLW 941 "scan: 16 chains run through the partitions and then the top's segments"

# HOPS ROUND THE PARTITIONS
# The partitions' scan pins are on their west edges, and only M7, which runs north to
# south, crosses a partition. A hop from one partition to the next, or from the west
# edge to partition 2, therefore cannot run straight, and global routing left such hops
# across partitions 0 to 2 as overflow (run T8b). The cells of each hop stand fixed in
# the north band, above the channel west of the partition that they serve, so that every
# wire of a hop runs along a channel or along the band. Each chain takes a row of its own.
proc partition_west_channel {partition} {
  set west_x [[$partition getBBox] xMin]
  set channel_x [expr {$west_x - [ord::microns_to_dbu 5.0]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "attn_partition"} continue
    set east_x [[$inst getBBox] xMax]
    if {$east_x <= $west_x && $east_x > $channel_x - [ord::microns_to_dbu 5.0]} {
      set channel_x [expr {($east_x + $west_x) / 2}]
    }
  }
  return $channel_x
}

proc fix_in_row {inst x y} {
  set block [ord::get_db_block]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    utl::error FLW 944 "scan: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  if {$x + $width > [$box xMax]} {
    set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $site) * $site}]
  }
  for {set tries 0} {$tries < 200} {incr tries} {
    set clear 1
    foreach other $::fixed_boxes {
      lassign $other x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
        set clear 0
        break
      }
    }
    if {$clear} break
    set x [expr {$x + $site}]
    if {$x + $width > [$box xMax]} {
      utl::error FLW 946 "scan: no free site in the row for [$inst getName]"
    }
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  set placed [$inst getBBox]
  lappend ::fixed_boxes [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
}

set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set band_y [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_partition"} {
    set band_y [expr {max($band_y, [[$inst getBBox] yMax] + [ord::microns_to_dbu 3.0])}]
  }
}
set row_pitch [ord::microns_to_dbu 1.08]
set role_step [ord::microns_to_dbu 2.0]
set control_channel [partition_west_channel [partition_of 0]]
for {set chain 0} {$chain < 16} {incr chain} {
  set head [partition_of [expr {$chain < 8 ? 0 : 2}]]
  set tail [partition_of [expr {$chain < 8 ? 1 : 3}]]
  set y [expr {$band_y + $chain * $row_pitch}]
  fix_in_row [$block findInst scan_lockup_head_$chain] [partition_west_channel $head] $y
  fix_in_row [$block findInst scan_link_gate_$chain] [partition_west_channel $tail] $y
  fix_in_row [$block findInst scan_lockup_tail_$chain] [expr {[partition_west_channel $tail] + $role_step}] $y
  if {$chain < 8} continue

  # The chain input for partition 2 passes a buffer above the control end's channel.
  set gate [$block findInst scan_in_gate_$chain]
  fix_in_row $gate [expr {[partition_west_channel $head] + $role_step}] $y
  set port_net [[$gate findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_route_$chain]
  set routed [odb::dbNet_create $block scan_in_routed_$chain]
  [$gate findITerm A] disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $routed
  [$gate findITerm A] connect $routed
  fix_in_row $buffer $control_channel $y
}
utl::info FLW 945 "scan: hop cells of 16 chains fixed in the north band from [ord::dbu_to_microns $band_y] um"

# RESET REGISTER CLONES
source $::env(FLOW_DIR)/clone_resets.tcl
