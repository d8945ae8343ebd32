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
