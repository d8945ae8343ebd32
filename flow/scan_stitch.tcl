# SCAN STITCHING
# The scan flops are ordered along a serpentine of horizontal bands over the placed design
# and cut into SCAN_CHAINS chains of equal length. Chain k runs from scan_in[k] through
# SI and QN to scan_out[k]. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 10.0]

# CLOCK DOMAINS
# A flop's domain is the set of clock ports that reach its clock pin through buffers,
# clock gates and the test clock muxes. Chains keep each domain together, and a lockup
# latch stands wherever a chain passes from one domain to the next.
set clock_port_names [expr {[info exists ::env(SCAN_CLOCK_PORTS)] ? $::env(SCAN_CLOCK_PORTS) : "core_clk"}]
set ::scan_clock_ports {}
set ::scan_clock_cache {}
foreach bterm [$block getBTerms] {
  if {[lsearch $clock_port_names [$bterm getName]] >= 0} {
    lappend ::scan_clock_ports [$bterm getName]
  }
}

proc clock_sources {net depth} {
  set key [$net getName]
  if {[dict exists $::scan_clock_cache $key]} { return [dict get $::scan_clock_cache $key] }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[lsearch $::scan_clock_ports [$bterm getName]] >= 0} { lappend found [$bterm getName] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} { return [lsort -unique $found] }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set inputs [list [$inst findITerm CLK]]
  } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [lsort -unique $found]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  foreach iterm $inputs {
    if {[$iterm getNet] ne "NULL"} {
      lappend found {*}[clock_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  set found [lsort -unique $found]
  dict set ::scan_clock_cache $key $found
  return $found
}

proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 925 "scan stitch: [$inst getName] has no clock"
  }
  return [join [clock_sources $net 8] +]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 920 "scan stitch: [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst [flop_domain $inst]]
}
# lsort is a merge sort, so each later sort keeps the order of the one before.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lsort -index 4 $flops]
set domains {}
foreach flop $flops { dict incr domains [lindex $flop 4] }

# CHAIN ENDS
# With SCAN_TERMINALS set, each chain ends on one of the core-clock flops nearest the
# west edge, where the scan outputs leave, so that the last hop to the port is short.
set terminals {}
if {[info exists ::env(SCAN_TERMINALS)] && $::env(SCAN_TERMINALS)} {
  set core_flops {}
  foreach flop $flops {
    if {[lindex $flop 4] ne "core_clk"} continue
    lassign [[lindex $flop 3] getLocation] x y
    lappend core_flops [list $x $y [lindex $flop 2]]
  }
  foreach flop [lrange [lsort -integer -index 0 $core_flops] 0 [expr {$chains - 1}]] {
    lappend terminals [lindex $flop 2]
  }
  set kept {}
  set ends {}
  foreach flop $flops {
    if {[lsearch -exact $terminals [lindex $flop 2]] >= 0} {
      lappend ends $flop
    } else {
      lappend kept $flop
    }
  }
  set flops $kept
  set terminals [lsort -integer -index 1 [lmap flop $ends {
    lassign [[lindex $flop 3] getLocation] x y
    list $flop $y
  }]]
  set terminals [lmap entry $terminals { lindex $entry 0 }]
}
dict for {domain count} $domains {
  utl::info FLW 926 "scan stitch: $count flops clocked from $domain"
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "scan stitch: $total scan flops for $chains chains"
}

# Lockup latch between a net launched by a flop or block on one clock and the next stage.
# It opens while the launching clock is low, so the next stage sees the data half a
# cycle late and tolerates that much skew between the trees.
proc insert_lockup {data_net clock_net near name} {
  # near: the pin that the latch is placed by
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$near getAvgXY] found x y
  if {!$found} {
    lassign [[$near getInst] getLocation] x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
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
  set previous_inst ""
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 3]
    if {$previous_inst ne "" && [lindex $flops $index 4] ne [lindex $flops [expr {$index - 1}] 4]} {
      set previous [insert_lockup $previous [[$previous_inst findITerm CLK] getNet] [$previous_inst findITerm QN] \
        scan_lockup_${chain}_[expr {$index - $first}]]
      utl::info FLW 927 "scan chain $chain: lockup latch into [lindex $flops $index 4]"
    }
    [$inst findITerm SI] connect $previous
    set previous_inst $inst
    set previous [output_net $inst QN]
    puts $chain_list "$chain [expr {$index - $first}] [$inst getName]"
  }

  if {[llength $terminals] > 0} {
    set end [lindex $terminals $chain]
    set inst [lindex $end 3]
    if {[lindex $end 4] ne [lindex $flops $last 4]} {
      set previous [insert_lockup $previous [[$previous_inst findITerm CLK] getNet] [$previous_inst findITerm QN] \
        scan_lockup_${chain}_end]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_list "$chain [expr {$last - $first + 1}] [$inst getName]"
  }

  # The scan output was tied low in the RTL; the tie and its buffers go.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_tie $tied
  }
  # With SCAN_GATE_OUTPUTS set, the port is the chain end AND scan_en, so that it stays
  # low outside shift as the RTL's tie does.
  if {[info exists ::env(SCAN_GATE_OUTPUTS)] && $::env(SCAN_GATE_OUTPUTS)} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_en]
    set previous [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $previous
    lassign [[lindex $flops $last 3] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  $scan_out connect $previous
  utl::info FLW 924 "scan chain $chain: [expr {$last - $first + 1 + ([llength $terminals] > 0)}] flops"
}
close $chain_list
