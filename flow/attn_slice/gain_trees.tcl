# HIGH-FANOUT TREES
# The placement's repair_design buffers a high-fanout net for slew and wire length along
# its loads, which strings the buffers one behind another: the merge intake's write
# request reached the partial store through eleven BUFx16f in a row (run T25). The trees
# of nets with many loads and a deep buffer chain are taken out and built again by gain
# (repair_design -buffer_gain), with every other net held by dont_touch.
proc gain_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && ![string match clk* [$inst getName]]
                && ![$inst isDoNotTouch]}]
}
# Loads, buffer depth and buffers of the tree below net.
proc gain_tree_walk {net depth} {
  set loads 0
  set deepest $depth
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[gain_tree_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lassign [gain_tree_walk $out [expr {$depth + 1}]] l d b
      incr loads $l
      lappend buffers [$inst getName] {*}$b
      if {$d > $deepest} { set deepest $d }
    } else {
      incr loads
    }
  }
  return [list $loads $deepest $buffers]
}
proc gain_trees {min_loads min_depth gain} {
  set block [ord::get_db_block]
  set roots {}
  set buffers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[gain_tree_buffer $inst] || [[$inst getMaster] isBlock]} continue
    if {[string match *clk* [$net getName]]} continue
    lassign [gain_tree_walk $net 0] loads depth tree
    if {$loads < $min_loads || $depth < $min_depth} continue
    lappend roots [list [$inst getName] [[$driver getMTerm] getName] $loads $depth [llength $tree]]
    lappend buffers {*}$tree
  }
  utl::info FLW 960 "gain trees: [llength $roots] nets with at least $min_loads loads and $min_depth buffers in a row, [llength $buffers] buffers"
  if {[llength $roots] == 0} { return 0 }
  remove_buffers {*}$buffers
  # The roots' nets after the removal; every other signal net is held.
  set keep {}
  foreach root $roots {
    lassign $root inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    dict set keep [$net getId] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $keep [$net getId]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  # No estimate here: one made after remove_buffers stops repair_design (EST-0104).
  repair_design -buffer_gain $gain
  foreach net $held { $net setDoNotTouch 0 }
  foreach root $roots {
    lassign $root inst_name pin loads depth count
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    lassign [gain_tree_walk $net 0] l d b
    utl::info FLW 961 "gain trees: $inst_name/$pin $loads loads, $count buffers $depth deep before, [llength $b] buffers $d deep after"
  }
  return [llength $roots]
}
