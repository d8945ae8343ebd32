# PARTITION CLOCK TRUNK
# A buffer at the core_clk port drives one buffer between each pair of partitions, and
# each of those a buffer beside the clock pins of its two partitions. The trunk runs in
# the south band, where the pins are, and the two pairs stand about equally far from the
# port at the centre.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
if {!$found} {
  utl::error FLW 962 "clock tree: core_clk has no pin"
}

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set pins {}
foreach iterm $::partition_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4} {
  utl::error FLW 963 "clock tree: [llength $pins] partition clock pins, expected 4"
}

set band_y [expr {[lindex $pins 0 1] - [ord::microns_to_dbu 4.0]}]
set root [clock_buffer $trunk_master clkbuf_partition_root $port_x [expr {$port_y + [ord::microns_to_dbu 2.0]}] $port_net]
foreach pair {0 1} {
  set west [lindex $pins [expr {2 * $pair}]]
  set east [lindex $pins [expr {2 * $pair + 1}]]
  set mid_x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set branch [clock_buffer $trunk_master clkbuf_partition_pair_$pair $mid_x $band_y $root]
  foreach pin [list $west $east] {
    lassign $pin x y iterm
    set leaf [clock_buffer $trunk_master clkbuf_partition_[string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]] $x $band_y $branch]
    $iterm connect $leaf
  }
}

# PARTITION INSERTION DELAY
# The partitions' registers see their clock this long after their clock pin, half-way
# between the shortest and the longest path of the slow view.
set view [open $::env(PARTITION_SLOW_LIB)]
set text [read $view]
close $view
set insertion {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 964 "clock tree: no $type in $::env(PARTITION_SLOW_LIB)"
  }
  lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# ROOT DELAY
# Whichever side is clocked early, the top's register tree or the partitions, is delayed
# at its root by a chain of buffers beside the port, so that the top's registers and the
# partitions' registers see the same edge. The register tree alone came out at about
# 870 ps at SS, so the chain usually goes into the partition trunk.
proc clock_arrivals {} {
  set top 0.0
  set top_count 0
  set partition 0.0
  set partition_count 0
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "attn_partition"} {
      set partition [expr {$partition + $arrival}]
      incr partition_count
    } else {
      set top [expr {$top + $arrival}]
      incr top_count
    }
  }
  if {$top_count == 0 || $partition_count != 4} {
    utl::error FLW 965 "clock tree: $top_count top registers and $partition_count partitions timed"
  }
  return [list [expr {$top / $top_count}] [expr {$partition / $partition_count}]]
}

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
lassign [clock_arrivals] top_arrival pin_arrival
set offset [expr {$pin_arrival + $insertion - $top_arrival}]
utl::info FLW 966 "clock tree: top registers at [format %.1f $top_arrival] ps, partition pins at [format %.1f $pin_arrival] ps and their registers [format %.1f $insertion] ps later"

# A positive offset delays the register tree, a negative one the partition trunk. One
# buffer adds about 24 ps at SS, and the first pass measures it.
set trunk_head [[$root getFirstOutput] getInst]
set chain {}
set step 0.0
for {set pass 0} {$pass < 3 && abs($offset) > 12.0} {incr pass} {
  set count [expr {$pass == 0 ? 1 : max(1, int(round(abs($offset) / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_root_delay_[llength $chain]
    set buffer_net [clock_buffer $delay_master $name $port_x [expr {$port_y + [ord::microns_to_dbu 6.0]}] $port_net]
    set buffer [$block findInst $name]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
      if {($offset > 0) == ([$iterm getInst] ne $trunk_head)} {
        $iterm disconnect
        $iterm connect $buffer_net
      }
    }
    if {$offset < 0} { set trunk_head $buffer }
    lappend chain $name
  }
  estimate_parasitics -placement
  lassign [clock_arrivals] top_after pin_after
  set offset_after [expr {$pin_after + $insertion - $top_after}]
  if {$pass == 0} { set step [expr {max(5.0, abs($offset - $offset_after))}] }
  set offset $offset_after
  utl::info FLW 967 "clock tree: [llength $chain] root delay buffers, top registers at [format %.1f $top_after] ps, partition registers at [format %.1f [expr {$pin_after + $insertion}]] ps"
}

source $::env(FLOW_DIR)/post_cts.tcl
source $::env(FLOW_DIR)/attn_slice/buffer_chains.tcl

# SETUP REPAIR AFTER THE CHAINS
# The estimate is made again first: after global_connect, remove_buffers stopped on an
# inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
