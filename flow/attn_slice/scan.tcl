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

# The RTL gates every partition's chain input with scan_en. The gate is the AND that
# drives the partition's scan_in pin, with one input on scan_en, through the buffers
# that synthesis put on its fanout, and the other on the chain data.
set ::scan_enable [port_net scan_en]
proc unbuffered {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

proc chain_gate {partition lane} {
  set pin [$partition findITerm scan_in\[$lane\]]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match AND2x*_ASAP7_75t_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 947 "scan: [$partition getName] scan_in\[$lane\] is not driven by an AND gate"
  }
  set gate [$driver getInst]
  set data {}
  set enabled 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] ne "NULL" && [unbuffered [$iterm getNet]] eq $::scan_enable} {
      incr enabled
    } else {
      lappend data $iterm
    }
  }
  if {$enabled != 1 || [llength $data] != 1} {
    utl::error FLW 948 "scan: gate [$gate getName] of [$partition getName] scan_in\[$lane\] has no single scan_en input"
  }
  return [list $gate [lindex $data 0]]
}

# Each partition has a clock tree of its own, so every hop out of a partition passes a
# lockup latch on that partition's clock net.
set head_gates {}
set head_inputs {}
set link_gates {}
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
  lassign [chain_gate $head $lane] head_gate head_data
  if {[$head_data getNet] ne $port_net} {
    utl::error FLW 943 "scan: scan_in\[$chain\] does not reach [$head getName]"
  }
  dict set head_gates $chain $head_gate
  dict set head_inputs $chain $head_data

  # The hop into the tail partition passes a lockup latch that opens on the falling
  # edge, and the partition's timing model keeps the arc to its first scan flop whatever
  # scan_en is, so the hop had half a functional period (-109 ps after the tree in run
  # T7). The latch stands in front of the RTL's gate, so that case analysis still
  # removes the hop from func and bist as at the chain heads.
  lassign [chain_gate $tail $lane] link_gate link_data
  set link [$link_data getNet]
  if {[[$head findITerm scan_out\[$lane\]] getNet] ne $link} {
    utl::error FLW 949 "scan: [$tail getName] scan_in\[$lane\] is not gated from [$head getName] scan_out\[$lane\]"
  }
  $link_data disconnect
  $link_data connect [insert_lockup $link [[$head findITerm core_clk] getNet] \
    [$head findITerm scan_out\[$lane\]] scan_lockup_head_$chain]
  dict set link_gates $chain $link_gate

  # The head partition's gate holds its chain input at 0 outside shift, so case analysis
  # removes the path from the west-edge port to the partition's first scan flop, which
  # took half a functional period at the port and crossed up to 480 um (-208 ps after
  # placement in run T5). The gate starts at the partition's pin.
  set head_in [$head findITerm scan_in\[$lane\]]
  lassign [$head_in getAvgXY] found x y
  if {!$found} {
    lassign [$head getLocation] x y
  }
  $head_gate setLocation $x $y
  $head_gate setPlacementStatus PLACED

  # The hop out of the tail partition into the top's segment passes a lockup latch that
  # opens on the falling edge, so the latch's output has half a period to reach the
  # segment's first flop, and its input a whole one. The latch stands beside that flop,
  # so that the long wire from the partition lies before it: fixed in the north band, the
  # latch reached the merge unit's flops over 500 um within the half period (-362 ps at
  # SS in run T16's sign-off).
  set segment_in [lindex $segment_in 0]
  $segment_in disconnect
  $segment_in connect [insert_lockup [iterm_net [$tail findITerm scan_out\[$lane\]]] \
    [[$tail findITerm core_clk] getNet] $segment_in scan_lockup_tail_$chain]
}
utl::info FLW 941 "scan: 16 chains run through the partitions and then the top's segments"

# HOPS ROUND THE PARTITIONS
# The partitions' scan pins are on their west edges, and only M7, which runs north to
# south, crosses a partition. A hop from one partition to the next, or from the west
# edge to partition 2, therefore cannot run straight, and global routing left such hops
# across partitions 0 to 2 as overflow (run T8b). The cells of each hop stand fixed in
# the north band, above the channel west of the partition that they serve, so that every
# wire of a hop runs along a channel or along the band. Each chain takes a row of its own.
# The tail latches are the exception: they stand beside the top's segment heads.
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
  fix_in_row [dict get $link_gates $chain] [partition_west_channel $tail] $y
  if {$chain < 8} continue

  # The chain input for partition 2 passes a buffer above the control end's channel.
  set gate [dict get $head_gates $chain]
  fix_in_row $gate [expr {[partition_west_channel $head] + $role_step}] $y
  set data [dict get $head_inputs $chain]
  set port_net [$data getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_route_$chain]
  set routed [odb::dbNet_create $block scan_in_routed_$chain]
  $data disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $routed
  $data connect $routed
  fix_in_row $buffer $control_channel $y
}
utl::info FLW 945 "scan: hop cells of 16 chains fixed in the north band from [ord::dbu_to_microns $band_y] um"

# RESET REGISTER CLONES
source $::env(FLOW_DIR)/clone_resets.tcl

# NORTH BAND PIPES
source $::env(FLOW_DIR)/attn_slice/band_pipes.tcl
