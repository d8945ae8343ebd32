# SCAN CHAINS
# The top's flops are stitched into 16 segments first. Chain k then runs on from
# segment k through chain k mod 8 of two partitions, 0 and 1 for k below 8, 2 and 3
# above, and ends on scan_out[k].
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

for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain % 8}]
  set first [partition_of [expr {$chain < 8 ? 0 : 2}]]
  set second [partition_of [expr {$chain < 8 ? 1 : 3}]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set segment_end [$scan_out getNet]

  # The RTL feeds the first partition straight from the port; it now follows the segment.
  set first_in [$first findITerm scan_in\[$lane\]]
  $first_in disconnect
  $first_in connect $segment_end

  $scan_out disconnect
  $scan_out connect [iterm_net [$second findITerm scan_out\[$lane\]]]
}
utl::info FLW 941 "scan: 16 chains run through the top's segments and the partitions"
