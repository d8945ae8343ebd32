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

  set tail_in [$tail findITerm scan_in\[$lane\]]
  set link [$tail_in getNet]
  $tail_in disconnect
  $tail_in connect [insert_lockup $link [[$head findITerm core_clk] getNet] \
    [$head findITerm scan_out\[$lane\]] scan_lockup_head_$chain]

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

# RESET REGISTER CLONES
source $::env(FLOW_DIR)/clone_resets.tcl
