# CLOCK TRUNK RULE
# The trunk keeps its rule of double width and spacing through global routing, so
# that its guides leave room for it. At double width its joints with cell pins and
# vias are not rectangles on M4 and M5, which the kit forbids (Rect Only), and run
# T16's detailed route stalled at 81 violations, 75 of them such joints on the trunk.
# The trunk is routed in detail at the normal width with double spacing.
create_ndr -name clock_trunk_spacing -spacing {*2}
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spacing -net [$net getName]
    incr moved
  }
}
utl::info FLW 982 "detailed route: $moved clock trunk nets at double spacing and normal width"

# CLOCK GATE CLONES WITHOUT A CLOCK
# The placement repair's gate cloning (3_5: "Cloned 11 instances") copied the read
# staging clock gate _107573_ and left the copy's CLK pin unconnected, so in runs T24c,
# T25 and T26 clone_1__107573_ gave seven drain_beat registers no clock. Each clock
# gate whose CLK has no net is connected to the clock net of its original (the
# resizer's name clone_N_<original>), and a global route increment gives that net its
# guides before the detailed route. A connection on the routed database instead stopped
# the detailed router with DRT-1231 at pins that had no access point (record T26).
set clones {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] ne "NULL"} continue
  set name [$inst getName]
  if {![regexp {^clone_[0-9]+_(.+)$} $name -> original_name]} {
    utl::error FLW 940 "detailed route: clock gate $name has no clock and is not a clone"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 941 "detailed route: no clocked original $original_name for $name"
  }
  lappend clones [list $clk [[$original findITerm CLK] getNet]]
}
if {[llength $clones] > 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  foreach pair $clones {
    lassign $pair clk net
    $clk connect $net
    utl::info FLW 945 "detailed route: clock gate clone [[$clk getInst] getName] on [$net getName]"
  }
  global_route -end_incremental
}
utl::info FLW 943 "detailed route: [llength $clones] clock gate clones given their clock"
