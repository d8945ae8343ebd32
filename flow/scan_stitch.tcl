# SCAN STITCHING
# The scan flops are ordered along a serpentine of horizontal bands over the placed design
# and cut into SCAN_CHAINS chains of equal length. Chain k runs from scan_in[k] through
# SI and QN to scan_out[k]. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 10.0]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 920 "scan stitch: [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
# lsort is a merge sort, so the second sort keeps the x order within a band.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "scan stitch: $total scan flops for $chains chains"
}

# Net of a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the tie cell and buffers behind it.
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 923 "scan stitch: scan output net [$net getName] is driven by $master"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_tie $input
  }
}

# CHAIN LIST
# The scan shift simulation reads the planned order back from this file.
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set previous [port_net scan_in\[$chain\]]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_list "$chain [expr {$index - $first}] [$inst getName]"
  }

  # The scan output was tied low in the RTL; the tie and its buffers go.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_tie $tied
  }
  $scan_out connect $previous
  utl::info FLW 924 "scan chain $chain: [expr {$last - $first + 1}] flops"
}
close $chain_list
