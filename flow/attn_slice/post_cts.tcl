# NO GATE CLONING AFTER THE TREE
# The setup repair after the tree cloned the read staging's clock gate _107573_
# (RSZ-0049 "Cloned 3 instances" in 4_1_cts; clone_1__107573_ is in 4_1_cts.odb and not
# in 3_place.odb) and left the clone's CLK pin unconnected, so seven drain_beat
# registers had no clock: sign-off's equiv, structure, crossings, constrained and
# gatesim checks failed on it, and the final netlist computed wrong results (runs T24c
# and T25; T24c's record had put the cloning at the global route). Gate cloning is left
# out of every repair from the tree on.
set ::env(SKIP_GATE_CLONING) 1

# TAP BALANCE
# The bands are delayed at the band root to the mean arrival of the control end, then
# every tap to the latest tap, by chains of buffers at the tap buffer's input. A first
# buffer measures the delay of one.
set ::tap_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::tap_delay_count 0

proc tap_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clktap_* [$inst getName]]} { return [$inst getName] }
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc tap_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} { dict lappend arrivals $tap $arrival }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insert_delay {iterm count} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_$::tap_delay_count
    incr ::tap_delay_count
    set buffer [odb::dbInst_create $block $::tap_delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

proc group_means {arrivals} {
  set control {}
  set band {}
  dict for {tap values} $arrivals {
    if {[string match clktap_control_* $tap]} { lappend control {*}$values } else { lappend band {*}$values }
  }
  return [list [mean $control] [mean $band]]
}

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set band_input [[$block findInst clktrunk_band] findITerm A]
lassign [group_means [tap_arrivals]] control_mean band_mean
utl::info FLW 973 "clock trunk: control end at [format %.1f $control_mean] ps, bands at [format %.1f $band_mean] ps"
insert_delay $band_input 1
estimate_parasitics -placement
lassign [group_means [tap_arrivals]] control_mean band_after
set step [expr {max(5.0, $band_after - $band_mean)}]
set count [expr {int(round(($control_mean - $band_after) / $step))}]
if {$count > 0} {
  insert_delay $band_input $count
  estimate_parasitics -placement
}

set arrivals [tap_arrivals]
set target 0.0
dict for {tap values} $arrivals {
  set target [expr {max($target, [mean $values])}]
}
dict for {tap values} $arrivals {
  set count [expr {int(round(($target - [mean $values]) / $step))}]
  if {$count > 0} {
    insert_delay [[$block findInst $tap] findITerm A] $count
  }
}
estimate_parasitics -placement
set all {}
dict for {tap values} [tap_arrivals] {
  utl::info FLW 974 [format "clock trunk: %-28s %5d registers, mean %.1f ps, %.1f to %.1f ps" $tap [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  lappend all {*}$values
}
set all [lsort -real $all]
set total [llength $all]
utl::info FLW 975 [format "clock trunk: %d delay buffers of %.1f ps; top registers from %.1f to %.1f ps, 1%% %.1f, median %.1f, 99%% %.1f" \
  $::tap_delay_count $step [lindex $all 0] [lindex $all end] [lindex $all [expr {$total / 100}]] [lindex $all [expr {$total / 2}]] [lindex $all [expr {99 * $total / 100}]]]

# OTHER DOMAINS
# all_registers -clock core_clk also returns the fabric and TCK registers behind the test
# clock muxes, timed there on their own clocks. They are left out of every mean below; in
# run T14 the leaf balance delayed the AHB registers' leaves by 230 ps as early core
# registers, which put them 700 ps late in test_mode.
set ::other_domain {}
foreach clock {fabric_clk tck} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set ::other_domain [get_full_name $pin] 1
  }
}

proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {![dict exists $::other_domain [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}

# LEAF BALANCE
# Gated and free registers of one tap differ by the clock gate and the depth of its tree.
# Every leaf buffer whose registers' mean is early by more than half a step gets a chain
# at its input, so that each leaf's registers meet the mean of the top's registers.
set leaves {}
set all {}
foreach pin [core_register_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  lappend all $arrival
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  dict lappend leaves [$inst getName] $arrival
}
set top_mean [mean $all]
set padded 0
set before $::tap_delay_count
dict for {name values} $leaves {
  set count [expr {int(round(($top_mean - [mean $values]) / $step))}]
  if {$count > 0} {
    insert_delay [[$block findInst $name] findITerm A] $count
    incr padded
  }
}
estimate_parasitics -placement
set all {}
foreach pin [core_register_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} { lappend all $arrival }
}
set all [lsort -real $all]
set total [llength $all]
utl::info FLW 979 [format "clock trunk: %d of %d leaves delayed by %d buffers to the mean of %.1f ps; top registers from %.1f to %.1f ps, 1%% %.1f, median %.1f, 99%% %.1f" \
  $padded [dict size $leaves] [expr {$::tap_delay_count - $before}] $top_mean [lindex $all 0] [lindex $all end] [lindex $all [expr {$total / 100}]] [lindex $all [expr {$total / 2}]] [lindex $all [expr {99 * $total / 100}]]]

# TEST CLOCK BALANCE
# In test_mode the fabric and TCK registers take core_clk through the test clock muxes.
# Each mux's core input moves to the nearby trunk net from which the mux and its tree
# bring those registers closest below the core registers' mean, and buffers make up the
# rest, so that shift and capture see one clock.
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { return "" }
  return $arrival
}

proc pins_mean {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend values $arrival }
  }
  return [mean $values]
}

proc registers_below {iterm} {
  set found {}
  set queue [list [$iterm getInst]]
  set seen {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal] && ![$sink isClocked]} continue
        set next [$sink getInst]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        if {[[$next getMaster] isSequential] && ![string match ICG* [[$next getMaster] getName]]} {
          lappend found [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set core_mean [pins_mean [core_register_pins]]
foreach clock {fabric_clk tck} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set domain_of [get_full_name [get_cells -of_objects $pin]] $clock
  }
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
foreach input $::test_clock_inputs {
  set input_name [[$input getInst] getName]/[[$input getMTerm] getName]
  set below [registers_below $input]
  set domain ""
  foreach name $below {
    if {[dict exists $domain_of $name]} { set domain [dict get $domain_of $name]; break }
  }
  if {$domain eq ""} {
    utl::warn FLW 976 "test clock: $input_name reaches no fabric or TCK register, left in place"
    continue
  }
  set pins [all_registers -clock core_clk -clock_pins -edge_triggered]
  set domain_pins {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $domain_of $cell] && [dict get $domain_of $cell] eq $domain} { lappend domain_pins $pin }
  }
  set test_mean [pins_mean $domain_pins]
  set below_delay [expr {$test_mean - [pin_arrival $input_name]}]
  set want [expr {$core_mean - $below_delay}]
  lassign [$input getAvgXY] found input_x input_y
  set best ""
  foreach net [concat $::clock_trunk_nets $::clock_tap_nets] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    if {abs($x - $input_x) + abs($y - $input_y) > [ord::microns_to_dbu 120.0]} continue
    set arrival [pin_arrival [$driver getName]/Y]
    if {$arrival eq "" || $arrival > $want} continue
    if {$best eq "" || $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::warn FLW 977 "test clock: no trunk net near $input_name arrives before [format %.1f $want] ps"
    continue
  }
  $input disconnect
  $input connect $best
  set count [expr {int(round(($want - $best_arrival - 15.0) / $step))}]
  if {$count > 0} {
    insert_delay $input $count
  }
  estimate_parasitics -placement
  utl::info FLW 978 [format "test clock: %s (%s) on %s with %d buffers; its registers at %.1f ps in test_mode, core registers at %.1f ps" \
    $input_name $domain [$best getName] [expr {max($count, 0)}] [pins_mean $domain_pins] $core_mean]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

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
  foreach pin [core_register_pins] {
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

source $::env(FLOW_DIR)/attn_slice/band_cells.tcl
source $::env(FLOW_DIR)/post_cts.tcl
source $::env(FLOW_DIR)/attn_slice/buffer_chains.tcl

# SETUP REPAIR AFTER THE CHAINS
# The estimate is made again first: after global_connect, remove_buffers stopped on an
# inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup
::cells_to_bands
detailed_placement
check_placement -verbose
global_connect
