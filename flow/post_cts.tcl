# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, driven from the net
# that feeds the nearest leaf buffer of its clock's register tree. The SRAM is then
# clocked one buffer below that branch, as the flops of the leaf are, and its large
# pin capacitance stays off the leaf nets.
proc clock_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set drives_flops 0
  foreach sink [[$output getNet] getITerms] {
    set sink_master [[[$sink getInst] getMaster] getName]
    if {[string match SDFH* $sink_master] || [string match DFF* $sink_master]} { set drives_flops 1 }
  }
  if {!$drives_flops} continue
  lassign [$output getAvgXY] found x y
  lappend leaves [list [[clock_root_net [$output getNet]] getName] [[$inst findITerm A] getNet] $x $y]
}

set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name entries} $sram_pins {
  set inst [[lindex $entries 0 0] getInst]
  set root_name [lindex $entries 0 1]
  lassign [[lindex $entries 0 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_root parent leaf_x leaf_y
    if {$leaf_root ne $root_name} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "clock tree: no register tree of $root_name for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "clock tree: $name on [$buffer getName] from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf"
  incr index
}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the level's constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew

# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67 among them. They
# give a hold fix four times the delay of a BUFx2 in the same area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
