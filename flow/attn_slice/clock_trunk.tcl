# REGISTER CLOCK TRUNK
# Over a 4:1 strip the tree builder's H-tree turns north and south at every level and
# balances gated against free branches with delay chains at its root. The core_clk
# register tree is therefore a trunk of fixed buffers: a spine along the south band
# from the port to the control end and to the east end, a riser in the centre channel
# and a spine along the north band, with a grid of taps in the control end. Each trunk
# node drives a tap buffer, the sinks go to their nearest tap, and the tree builder
# builds only below the taps (CTS_ARGS -clk_nets). The taps are balanced after the tree
# is built (flow/attn_slice/post_cts.tcl).
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
if {!$found} {
  utl::error FLW 970 "clock trunk: core_clk has no pin"
}

# GEOMETRY
set core [$block getCoreArea]
set partition_x0 [$core xMax]
set partition_y0 [$core yMax]
set partition_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_partition"} continue
  set box [$inst getBBox]
  set partition_x0 [expr {min($partition_x0, [$box xMin])}]
  set partition_y0 [expr {min($partition_y0, [$box yMin])}]
  set partition_y1 [expr {max($partition_y1, [$box yMax])}]
}
set south_y [expr {([$core yMin] + $partition_y0) / 2}]
set north_y [expr {($partition_y1 + [$core yMax]) / 2}]
set middle_y [expr {($partition_y0 + $partition_y1) / 2}]
set control_x [expr {([$core xMin] + $partition_x0) / 2}]
set pitch [ord::microns_to_dbu 100.0]

# TRUNK NODES
# Each entry: name, x, y, parent and whether the node has a tap. The port buffer feeds the
# control end over a feeder of its own and the bands through the band root, where the
# bands are delayed to the control end's arrival.
set nodes [list [list root $port_x $south_y port 0] [list band $port_x $south_y root 1]]
set feeder_y [expr {$south_y + [ord::microns_to_dbu 6.0]}]
set parent band
set feeder root
for {set step 1} {$port_x - $step * $pitch > $partition_x0} {incr step} {
  set x [expr {$port_x - $step * $pitch}]
  lappend nodes [list south_west_$step $x $south_y $parent 1]
  lappend nodes [list feeder_$step $x $feeder_y $feeder 0]
  set parent south_west_$step
  set feeder feeder_$step
}
set parent band
for {set step 1} {$port_x + $step * $pitch < [$core xMax]} {incr step} {
  lappend nodes [list south_east_$step [expr {$port_x + $step * $pitch}] $south_y $parent 1]
  set parent south_east_$step
}
lappend nodes [list riser $port_x $middle_y band 0]
lappend nodes [list north $port_x $north_y riser 1]
foreach side {west east} sign {-1 1} {
  set parent north
  for {set step 1} {1} {incr step} {
    set x [expr {$port_x + $sign * $step * $pitch}]
    if {$x < $partition_x0 || $x > [$core xMax]} break
    lappend nodes [list north_${side}_$step $x $north_y $parent 1]
    set parent north_${side}_$step
  }
}

# CONTROL END TAPS
# Two columns and three rows over the control end, fed from its centre.
lappend nodes [list control $control_x $middle_y $feeder 0]
set control_width [expr {$partition_x0 - [$core xMin]}]
set control_height [expr {$partition_y1 - $partition_y0}]
foreach column {1 3} {
  foreach row {1 3 5} {
    set x [expr {[$core xMin] + $column * $control_width / 4}]
    set y [expr {$partition_y0 + $row * $control_height / 6}]
    lappend nodes [list control_${column}_$row $x $y control 1]
  }
}

# BUFFERS
proc trunk_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The sinks leave the port net before the trunk takes it. Those that are neither a
# register nor a clock gate are the core inputs of the test clock muxes.
set sinks {}
set ::test_clock_inputs {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend ::test_clock_inputs $iterm
  }
  $iterm disconnect
}

set ::clock_trunk_nets {}
set ::clock_tap_nets {}
set taps {}
foreach node $nodes {
  lassign $node name x y parent has_tap
  set net [trunk_buffer $trunk_master clktrunk_$name $x $y]
  dict set trunk_net $name $net
  lappend ::clock_trunk_nets $net
  set input [expr {$parent eq "port" ? $port_net : [dict get $trunk_net $parent]}]
  [[$block findInst clktrunk_$name] findITerm A] connect $input
  if {$has_tap} {
    set tap [trunk_buffer $trunk_master clktap_$name $x $y]
    [[$block findInst clktap_$name] findITerm A] connect $net
    lappend ::clock_tap_nets $tap
    lappend taps [list $name $x $y $tap [string match control_* $name]]
  }
}

# SINKS TO TAPS
# A sink in the control end goes to a control end tap, any other to the nearest band tap.
set counts {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set in_control [expr {$x < $partition_x0}]
  set best ""
  foreach tap $taps {
    lassign $tap name tap_x tap_y net is_control
    if {$is_control != $in_control} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_name $name
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict incr counts $best_name
}
dict for {name count} $counts {
  utl::info FLW 971 "clock trunk: tap $name takes $count sinks"
}

# A tap that took no sink is removed, since the tree builder stops on a listed net without
# loads (CTS-0056), and so is its trunk buffer if that drives nothing else.
foreach tap $taps {
  lassign $tap name tap_x tap_y net is_control
  if {[dict exists $counts $name]} continue
  set index [lsearch -exact $::clock_tap_nets $net]
  set ::clock_tap_nets [lreplace $::clock_tap_nets $index $index]
  odb::dbInst_destroy [$block findInst clktap_$name]
  odb::dbNet_destroy $net
  set trunk [dict get $trunk_net $name]
  if {[llength [$trunk getITerms]] == 1} {
    set index [lsearch -exact $::clock_trunk_nets $trunk]
    set ::clock_trunk_nets [lreplace $::clock_trunk_nets $index $index]
    odb::dbInst_destroy [$block findInst clktrunk_$name]
    odb::dbNet_destroy $trunk
  }
  utl::info FLW 997 "clock trunk: tap $name takes no sink and is removed"
}

# TRUNK WIRES
# Double width and spacing on the trunk.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# Every clock net below a tap, clock gate outputs and test clock muxes included, is listed
# for the tree builder, which otherwise builds no tree behind a gate. An inverter's own output
# is not listed: the flow clones each clock inverter next to its loads before the tree and
# drops the net that it drove, and a listed net that is gone stops the tree builder (CTS-0056;
# the TAP's tap_clock, once the tdo register took an asynchronous reset).
proc clock_nets_below {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {[$master isBlock] || ([$iterm isClocked] && !$gate)} continue
      set inverter [string match INV* [$master getName]]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || [lsearch -exact $seen $next] >= 0} continue
        lappend seen $next
        lappend queue $next
        if {!$inverter} {
          lappend found $next
        }
      }
    }
  }
  return $found
}
set cts_nets {}
foreach net $::clock_tap_nets {
  lappend cts_nets [$net getName]
  foreach below [clock_nets_below $net] {
    lappend cts_nets [$below getName]
  }
}
foreach clock_port {fabric_clk tck} {
  set net [[$block findBTerm $clock_port] getNet]
  lappend cts_nets [$net getName]
  foreach below [clock_nets_below $net] {
    lappend cts_nets [$below getName]
  }
}
set cts_nets [lsort -unique $cts_nets]
utl::info FLW 972 "clock trunk: [llength $::clock_trunk_nets] trunk buffers, [llength $::clock_tap_nets] taps, [llength $cts_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $cts_nets " "]]
