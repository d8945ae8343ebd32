# CLOCK NET RULES
# With overflow left after four rounds, the global router drops the tree's
# double-spacing rule from one or two clock nets and starts again: run T7 took 32
# such restarts in 25 minutes. The rule is taken off every net but the clock trunk's
# before routing, and the tree builder's nets keep the router's normal spacing.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 980 "global route: non-default rule taken off $cleared nets"

# INCREMENTAL ROUTES
# The stock script ends global routing with an incremental pass around power
# recovery. Here neither that nor the repair before it changes the netlist
# (SKIP_INCREMENTAL_REPAIR, RECOVER_POWER 0), but the pass stopped on the overflow
# that the first pass was allowed to keep (GRT-0116), and with -allow_congestion it
# left no routes for the parasitics estimate (EST-0005). The empty pass is skipped.
if {$::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0 && [info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {[lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0} {
      utl::info FLW 981 "global route: incremental pass skipped, the netlist is unchanged"
      return
    }
    global_route_stock {*}$args
  }
}

# ROUNDS AGAINST OVERFLOW
# The router's extra rounds (GLOBAL_ROUTE_ARGS, 15 in the configuration) are raised to
# 40 here. On a placement of the commit after run T22's fixes, 15 rounds left 276 tracks
# of overflow, all on long repair nets that cross partition 0 upright on M3, where only
# M7 is open: three such nets after round 5, two after round 10 and one after round 15,
# with nothing else left (run T23, probe w2c). The rounds stop once no overflow remains.
if {![regsub -- {-congestion_iterations [0-9]+} $::env(GLOBAL_ROUTE_ARGS) {-congestion_iterations 40} ::env(GLOBAL_ROUTE_ARGS)]} {
  utl::error FLW 995 "global route: GLOBAL_ROUTE_ARGS names no -congestion_iterations"
}
utl::info FLW 996 "global route: $::env(GLOBAL_ROUTE_ARGS)"

# NO GATE CLONING IN THE REPAIR AT GLOBAL ROUTE
# A repair's gate cloning once cloned the read staging's clock gate _107573_ and left the
# clone's CLK pin unconnected (flow/attn_slice/post_cts.tcl says where). Gate cloning is
# left out of this step's repairs too.
set ::env(SKIP_GATE_CLONING) 1

# SLEW MARGIN AT GLOBAL ROUTE
# Sign-off of run T26b found slew over 320 ps at SS on 468 pins, up to 519 ps, where the
# flow aims at 300 ps. On 376 nets sampled from that database the extraction gave 1.3
# times the placement estimate's wire capacitance (972 against 747 fF; median 1.13, 90th
# percentile 1.54), and 2.7 times on the worst nets, hold buffers of the clock tree step
# in the merge intake (record T27). The repair at global route aims 20% lower, at 240 ps.
set ::env(SLEW_MARGIN) 20

# LAYER ADJUSTMENT
# With the platform's 25% of every layer held back, run T15's global route left 44
# overflowing edges in eight gcells, at a channel mouth and beside the partial store,
# and the router itself proposed 18% (GRT-0704). At 18% run T16 routed with none. Run
# T23's global route kept 43 tracks over after 40 rounds at 18%, all in the north band's
# corner over partition 0; routed again from the same clock tree database at 15% (probe
# w5), it had none left after round 30 (1,164, 588, 24, 20, 5 and 1 tracks after rounds
# 5 to 30).
set_global_routing_layer_adjustment M2-M7 0.15

# CLOCK BALANCE ON THE GLOBAL ROUTE
# The leaf balance after the tree (flow/attn_slice/post_cts.tcl) works from the placement
# estimate, which knows no detour round the macros and partitions. In run T16's sign-off
# a gated branch of the control end came 265 ps after the partition pipes at FF (hold
# -171 ps at the merge intake), and the read staging's port registers 63 ps before the
# mean at SS (port skew, limit 55.6 ps). Once the global route exists, each leaf's top
# registers are brought to the mean again on its parasitics, ahead of the repairs at
# global route: an early leaf gets delay buffers at its input. A late leaf is left to
# hold repair.
proc ::clock_balance_registers {} {
  set other {}
  foreach clock {fabric_clk tck} {
    foreach pin [all_registers -clock $clock -clock_pins] { dict set other [get_full_name $pin] 1 }
  }
  set leaves {}
  set all {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[dict exists $other [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "attn_partition"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend all $arrival
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_partition* [$inst getName]]} continue
    dict lappend leaves [$inst getName] $arrival
  }
  return [list $leaves $all]
}

proc ::clock_balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::clock_balance_spread {all} {
  set all [lsort -real $all]
  set total [llength $all]
  return [format "%.1f to %.1f ps, 1%% %.1f, median %.1f, 99%% %.1f" [lindex $all 0] [lindex $all end] \
    [lindex $all [expr {$total / 100}]] [lindex $all [expr {$total / 2}]] [lindex $all [expr {99 * $total / 100}]]]
}

proc ::clock_balance_pass {step target} {
  set block [ord::get_db_block]
  lassign [::clock_balance_registers] leaves all
  set added 0
  dict for {name values} $leaves {
    set count [expr {int(round(($target - [::clock_balance_mean $values]) / $step))}]
    if {$count <= 0} continue
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
      set buffer_name clkbalance_$::clock_balance_count
      incr ::clock_balance_count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins [$leaf getName]/A] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      # The resizer may add a number to the names given, so the new buffer is found as
      # the driver of the leaf's input (run T24 looked it up by name and stopped).
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq $leaf} {
        error "no buffer drives [$leaf getName] after insert_buffer"
      }
      [[$leaf findITerm A] getNet] setSigType CLOCK
    }
    incr added $count
  }
  return $added
}

# Clock buffers whose registers see more than 70 ps of slew at SS are sized up one step
# first: run T16's sign-off found 125 ps at TT (limit 60) on read staging registers at
# the end of a 100 um leaf wire.
proc ::clock_leaf_upsize {} {
  set block [ord::get_db_block]
  set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set done {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF" || $slew <= 70.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $done [$inst getName]]} continue
    set index [lsearch -exact $larger [[$inst getMaster] getName]]
    if {$index < 0 || $index % 2 != 0} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex $larger [expr {$index + 1}]]] 0]
    dict set done [$inst getName] 1
  }
  return [dict size $done]
}

# FAR CLOCK PINS
# Sign-off holds each register clock pin to 60 ps of slew at TT. Runs T24c, T25 and T26b
# missed it at 110 to 119 ps on 12 to 16 pins, worst u_read_staging.kv_data[390], 113 um
# from its leaf BUFx8 along M4 while the leaf's other registers sat beside it. A leaf
# buffer with a clock pin more than reach um away gets a BUFx4 at the centre of its far
# pins (those over half that distance away), which then drives them, as the routed
# database's ECO (flow/eco.tcl, CLOCK LEAVES) did. It runs before the balance, so the
# balance and the hold repair after it see the far registers' later clock.
proc ::clock_leaf_reach {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set clock_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} { dict set clock_pins $iterm [get_full_name $pin] }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  set added 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} continue
    set far {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![dict exists $clock_pins $iterm]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach / 2} { lappend far [list $iterm $x $y] }
    }
    if {$farthest <= $reach || [llength $far] == 0} continue
    set xs [lmap one $far {lindex $one 1}]
    set ys [lmap one $far {lindex $one 2}]
    set location [list [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]] \
      [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
    set pins [get_pins [lmap one $far {dict get $clock_pins [lindex $one 0]}]]
    set name clkleaf_grt_$added
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location $location -buffer_name $name -net_name ${name}_net
    set first [lindex $far 0 0]
    [$first getNet] setSigType CLOCK
    utl::info FLW 988 [format "clock leaves: %s reaches a clock pin %.1f um away; %d far pins moved to a new buffer" \
      [$net getName] [ord::dbu_to_microns $farthest] [llength $far]]
    incr added
  }
  return $added
}

proc ::clock_balance_on_route {} {
  set ::clock_balance_count 0
  # One BUFx4 with a short load takes about 30 ps at SS (run T16's sign-off).
  set step 30.0
  set upsized [::clock_leaf_upsize]
  estimate_parasitics -global_routing
  lassign [::clock_balance_registers] leaves all
  # The target is the mean before the balance, so that the partitions, whose registers
  # the tree put at that mean, stay with the top's registers.
  set target [::clock_balance_mean $all]
  utl::info FLW 983 [format "clock balance: %d clock buffers sized up for slew; top registers at the global route from %s, %d leaves, target %.1f ps" \
    $upsized [::clock_balance_spread $all] [dict size $leaves] $target]
  # Buffers go in by the resizer (insert_buffer), which keeps the parasitics and the
  # global route's record of changed nets; the repair after it routes them. Nets changed
  # by odb calls inside an incremental route stopped the repair (EST-0104, run T21).
  # insert_buffer asks the legalizer for a legal place, and the legalizer holds no rows
  # in this step until it has run once: the first buffer stopped the tool with a
  # floating-point exception in dpl::Opendp::pointOffMacro (signal 8, run T24). The
  # placement is legal after the clock tree step, so this run moves nothing and only
  # builds the legalizer's rows.
  detailed_placement
  set far [::clock_leaf_reach 60.0]
  utl::info FLW 987 "clock leaves: $far buffers for clock pins far from their leaf buffer"
  for {set pass 1} {$pass <= 2} {incr pass} {
    set added [::clock_balance_pass $step $target]
    lassign [::clock_balance_registers] leaves all
    utl::info FLW 984 [format "clock balance: pass %d, %d delay buffers; top registers from %s, mean %.1f ps" \
      $pass $added [::clock_balance_spread $all] [::clock_balance_mean $all]]
    if {$added == 0} break
  }
}

if {[info commands ::repair_design_helper_stock] eq ""} {
  rename ::repair_design_helper ::repair_design_helper_stock
  proc ::repair_design_helper {} {
    # The balance has not yet run through a whole top build: an error in it is logged
    # as FLW-0985 and the stock repair goes on without it.
    if {[catch {::clock_balance_on_route} message]} {
      utl::warn FLW 985 "clock balance stopped: $message"
    }
    ::repair_design_helper_stock
  }
}

# HOLD AT THE CROSSINGS IN THE TEST MODES
# The flow's constraints hold test_mode at 0, where the TAP's and the AHB slave's
# registers run on tck and fabric_clk and every crossing into core_clk has no hold check.
# In shift and capture the test clock muxes put them on core_clk, at about 0.61 ns against
# the core registers' 0.79 ns after the balance, so sign-off of runs T25 and T26b found
# hold -86 ps at SS (-66 ps at FF) from u_tap_ctrl.cross_req into the core's request
# synchronizer, and -74 ps from u_ahb_slave.cross_req into the other. After the stock
# repair, test_mode is set to 1 for a while: every endpoint whose hold slack is then
# under the margin, and was not in the flow's own view, gets hold buffers at its input,
# one at a time until it meets the margin. The margin is 30 ps, 5 ps over the flow's:
# on run T26b's global route database, the placement estimate gave the TAP's synchronizer
# -68 ps where sign-off's extraction gave -86 ps. In the functional mode these endpoints
# are crossings bounded to one core period, which the few buffers stay far below. On that
# database 76 endpoints were under 30 ps in the test modes alone (3 under 0: the two
# synchronizers and u_core_regs.bist_start, which the TAP's registers feed); the cap of
# 200 stops the step on anything far larger than that.
proc ::test_mode_hold {margin most} {
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    dict set endpoints [get_full_name $pin] [get_property $pin slack_min]
  }
  set_case_analysis 1 [get_ports test_mode]
  set short {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    set before [dict get $endpoints [get_full_name $pin]]
    if {$before ne "" && $before ne "INF" && $slack >= $before - 1.0} continue
    lappend short [get_full_name $pin]
  }
  if {[llength $short] > 200} {
    set_case_analysis 0 [get_ports test_mode]
    error "[llength $short] endpoints short of hold only in the test modes, more than the 200 allowed; none repaired"
  }
  set added 0
  foreach name $short {
    set pin [get_pins $name]
    set start [get_property $pin slack_min]
    for {set count 0} {$count < $most} {incr count} {
      if {[get_property $pin slack_min] >= $margin} break
      set buffer_name testhold_$::test_hold_count
      incr ::test_hold_count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
    incr added $count
    utl::info FLW 989 [format "test mode hold: %s from %.1f ps to %.1f ps with %d buffers" \
      $name $start [get_property $pin slack_min] $count]
  }
  set_case_analysis 0 [get_ports test_mode]
  return [list [llength $short] $added]
}

# tdo's output hold in shift and capture: there the port's delay counts from core_clk's
# mean arrival at the core registers, about 0.79 ns, and the TAP's tdo register, on the
# TAP's branch, launches at about 0.61 ns; sign-off of run T26b found -2.9 ps at SS. The
# flow's constraints time tdo against tck, so no repair sees it. Two BUFx2 go between the
# register and the port, about 28 ps at SS; tdo's setup has half a tck period, or half a
# test clock period, in every mode.
proc ::tdo_buffers {count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm tdo] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name tdohold_$index -net_name tdohold_${index}_net
  }
  set driver [[[$block findBTerm tdo] getNet] getFirstOutput]
  utl::info FLW 968 "tdo: $count buffers, the port driven by [[$driver getInst] getName]"
}

if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args
    if {[llength $args] > 0} return
    # An error here is logged as FLW-0985 and the flow goes on, with test_mode at 0 again.
    set ::test_hold_count 0
    if {[catch {::test_mode_hold 30.0 12} result]} {
      set_case_analysis 0 [get_ports test_mode]
      utl::warn FLW 985 "test mode hold stopped: $result"
    } else {
      lassign $result endpoints added
      utl::info FLW 986 "test mode hold: $added buffers at $endpoints endpoints"
    }
    if {[catch {::tdo_buffers 2} result]} {
      utl::warn FLW 985 "tdo buffers stopped: $result"
    }
  }
}
