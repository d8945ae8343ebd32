# CLOCK GATES OF PORT REGISTERS
# The tree builder balances a clock gate's clock pin against the registers beside it, so
# the registers behind the gate arrive later by the gate's delay and its own branch.
# Port registers must stay within 5% of the period of the mean arrival. A gate whose port
# registers are late by more than half of that is moved up its trunk to the net that
# brings them closest to the mean, and buffers left without a load are removed.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

proc clock_pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend registers {*}[gated_registers $output] }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Late arrivals at the slow corner
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "INF" && $arrival ne "-INF" && $arrival ne ""} { lappend arrivals $arrival }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]

# Port registers
# Scan ports are left out, since sign-off holds scan_en and test_mode in the modes that
# time the ports at the core period.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![string match scan_* $name] && $name ni {core_clk test_mode}} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach register [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set port_registers [sta::sta_to_db_inst $register] 1
}
foreach register [get_fanin -to $data_outputs -startpoints_only -only_cells -flat] {
  dict set port_registers [sta::sta_to_db_inst $register] 1
}

set block [ord::get_db_block]
set moves {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set lateness {}
  foreach register [gated_registers $gated] {
    if {![dict exists $port_registers $register]} continue
    lappend lateness [expr {[clock_pin_arrival [$register getName]/CLK] - $mean_arrival}]
  }
  if {$lateness eq ""} continue
  set late [expr {[tcl::mathop::+ {*}$lateness] / [llength $lateness]}]
  utl::info FLW 960 "clock tree: [$gate getName] has [llength $lateness] port registers [format %.1f $late] ps after the mean"
  if {$late < $limit / 2} continue

  # Candidate nets up the buffer chain, with the arrival each one gains
  set gate_arrival [clock_pin_arrival [$gate getName]/CLK]
  set net [[$gate findITerm CLK] getNet]
  set best_net $net
  set best_gain 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set gain [expr {$gate_arrival - [clock_pin_arrival [[$driver getInst] getName]/A]}]
    if {abs($late - $gain) < abs($late - $best_gain)} {
      set best_net $net
      set best_gain $gain
    }
  }
  if {$best_gain == 0} continue
  lappend moves [list $gate $best_net $late $best_gain]
}

proc remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    utl::info FLW 962 "clock tree: [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

foreach move $moves {
  lassign $move gate net late gain
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 961 "clock tree: [$gate getName] moved to [$net getName], [format %.1f $gain] ps earlier"
  remove_unloaded $old_net
}

# REGISTERS APART FROM THEIR LEAF
# A port register more than half the skew limit from the mean joins the nearest clock net
# of its own root that brings it within a quarter of the limit of the mean. It joins a
# leaf net directly if that is within 25 um, or else gets a buffer of its own beside it.
# The arrival through such a buffer is taken as the net's arrival plus the delay of the
# register's present leaf buffer. A long wire to the buffer adds to this, so a buffer
# whose register is still late is fed once from one level further up, though never from
# the root net, since a clock gate cannot drive a long wire.
#
# A register whose clock pin slew is over 45 ps gets a buffer of its own beside it, fed
# from the input of its leaf buffer, so that it keeps its arrival. In run P7 a pin 77 um
# from its leaf read 68 ps here and 80.5 ps at TT in sign-off, so 45 ps keeps the 60 ps
# limit with a margin.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
  [[$driver getInst] findITerm A] getNet
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}
}

proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set arrivals {}
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
      if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
      lappend arrivals [clock_pin_arrival [[$iterm getInst] getName]/CLK]
    }
    set leaf_arrival [expr {$arrivals eq "" ? "" : [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend nets [list $net [[clock_root $net] getName] [clock_pin_arrival [[$driver getInst] getName]/Y] $leaf_arrival $points]
  }
  return $nets
}

set slew_limit 45.0
set near [ord::microns_to_dbu 25]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
set handled {}
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "-INF" && $arrival ne ""} { lappend arrivals $arrival }
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Registers to move, the worst of each leaf net
  set worst {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} continue
    set slew [get_property $pin slew_max_rise]
    set offset [expr {$arrival - $mean_arrival}]
    if {[dict exists $port_registers $inst] && abs($offset) > $limit / 2} {
      set target $mean_arrival
      set score [expr {abs($offset) - $limit / 2}]
      set reason "port register [format %+.1f $offset] ps from the mean"
    } elseif {$slew > $slew_limit} {
      set target $arrival
      set score [expr {$slew - $slew_limit}]
      set reason "clock pin slew [format %.1f $slew] ps"
    } else {
      continue
    }
    # A buffer of its own that is still late or early is fed once from one level up
    if {[dict exists $handled $inst]} {
      set feed [[[$clock_pin getNet] getFirstOutput] getInst]
      set upper_net [clock_parent [[$feed findITerm A] getNet]]
      if {[dict get $handled $inst] == 1 && $offset > 0 && [string match clkbuf_near_* [$feed getName]]
          && $upper_net ne "NULL" && [clock_parent $upper_net] ne "NULL"} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $upper_net
        dict set handled $inst 3
        utl::info FLW 967 "clock tree: [$inst getName] ($reason) on [$feed getName] now from [$upper_net getName]"
      } else {
        utl::warn FLW 965 "clock tree: [$inst getName] still off ($reason)"
      }
      continue
    }
    set net_name [[$clock_pin getNet] getName]
    if {[dict exists $worst $net_name] && [lindex [dict get $worst $net_name] 1] >= $score} continue
    dict set worst $net_name [list $inst $score $target $reason $arrival]
  }
  if {$worst eq ""} break

  set nets [clock_nets $block]
  dict for {net_name entry} $worst {
    lassign $entry inst score target reason arrival
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set root [[clock_root $old_net] getName]
    set leaf_buffer [[$old_net getFirstOutput] getInst]
    set leaf_delay [expr {[clock_pin_arrival [$leaf_buffer getName]/Y] - [clock_pin_arrival [$leaf_buffer getName]/A]}]
    lassign [$clock_pin getAvgXY] found x y
    dict set handled $inst [expr {$target == $arrival ? 2 : 1}]

    # Nearest net that fits, as a leaf or through a buffer of its own
    set best ""
    if {$target == $arrival} {
      set nets_to_try {}
      set best [clock_parent $old_net]
      set best_direct 0
      set best_estimate $arrival
      set best_distance [expr {abs([lindex [$leaf_buffer getLocation] 0] - $x) + abs([lindex [$leaf_buffer getLocation] 1] - $y)}]
    } else {
      set nets_to_try $nets
    }
    foreach candidate $nets_to_try {
      lassign $candidate net net_root driver_arrival leaf_arrival points
      if {$net eq $old_net || $net_root ne $root} continue
      set distance ""
      foreach point $points {
        lassign $point point_x point_y
        set length [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance eq "" || $length < $distance} { set distance $length }
      }
      foreach {direct estimate} [list 1 $leaf_arrival 0 [expr {$driver_arrival + $leaf_delay}]] {
        if {$estimate eq "" || abs($estimate - $target) > $limit / 4} continue
        if {$direct && $distance > $near} continue
        set cost [expr {$direct ? $distance : $distance + $near}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_direct $direct
          set best_estimate $estimate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 966 "clock tree: [$inst getName] ($reason) has no clock net within [format %.1f [expr {$limit / 4}]] ps of its target"
      continue
    }
    set away "[format %+.1f [expr {$best_estimate - $mean_arrival}]] ps from the mean, [format %.1f [ord::dbu_to_microns $best_distance]] um away"
    $clock_pin disconnect
    if {$best_direct} {
      $clock_pin connect $best
      utl::info FLW 963 "clock tree: [$inst getName] ($reason) moved to [$best getName], $away"
    } else {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_near_$index]
      set net [odb::dbNet_create $block clknet_near_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 964 "clock tree: [$inst getName] ($reason) on [$buffer getName] beside it from [$best getName], $away"
      incr index
    }
    remove_unloaded $old_net
  }
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/post_cts.tcl
