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
