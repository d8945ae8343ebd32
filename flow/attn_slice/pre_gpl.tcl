source $::env(FLOW_DIR)/gpl_threads.tcl

# PORT BUFFERS IN THE FENCE AT THEIR PIN
# The flow buffers every port just before global placement, and the new buffers join no
# fence. The placer keeps a cell that is not in a fence's group out of the fence, so the
# buffers of pins that lie at a fence, such as the AXI pins at the fetch fence, were put
# at its ends: in run T22, 186 input buffers of axi_rdata stood 120 to 160 um east of
# their pins at the fence's east end (x 660 to 680 um), and their port nets ran along
# the full band there and back, where global routing overflowed most. Each port buffer
# therefore joins the fence whose box holds its pin, moved into the core, right before
# global placement starts (a trace on the command, since the flow's port buffering comes
# after this hook).
proc ::fence_port_buffers {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set free 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} continue
    set pin [[lindex $bpins 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set home NULL
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set home $group }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
      if {[$inst getGroup] ne "NULL"} continue
      if {$home eq "NULL"} {
        incr free
      } else {
        $home addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 990 "port buffers: $joined joined the fence at their pin, $free have no fence at their pin"
}
trace add execution global_placement enter ::fence_port_buffers
