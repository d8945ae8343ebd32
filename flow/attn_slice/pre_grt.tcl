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

# LAYER ADJUSTMENT
# With the platform's 25% of every layer held back, run T15's global route left 44
# overflowing edges in eight gcells, at a channel mouth and beside the partial store,
# and the router itself proposed 18% (GRT-0704). At 18% run T16 routed with none.
set_global_routing_layer_adjustment M2-M7 0.18
