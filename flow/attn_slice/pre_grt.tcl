# CLOCK NET RULES
# With overflow left after four rounds, the global router drops the tree's
# double-spacing rule from one or two clock nets and starts again: run T7 took 32
# such restarts in 25 minutes. The rule is taken off every net before routing, and
# the clock nets keep the router's normal spacing.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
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
