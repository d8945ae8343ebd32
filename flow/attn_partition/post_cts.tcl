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

foreach move $moves {
  lassign $move gate net late gain
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 961 "clock tree: [$gate getName] moved to [$net getName], [format %.1f $gain] ps earlier"

  # Buffers left without a load
  while {[llength [$old_net getITerms]] == 1} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    utl::info FLW 962 "clock tree: [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

source $::env(FLOW_DIR)/post_cts.tcl
