source $::env(FLOW_DIR)/gpl_threads.tcl

# NORTH BAND FENCE RELEASED
# The north band fence places the band pipes in the placement without pins (3_1), after
# which the scan hook fixes every pipe stage (flow/attn_slice/band_pipes.tcl). Here it
# holds only the pipes' gates, 24 um2 of cells in a fence of 17,000 um2, and the placer's
# per-fence divergence check stopped on it: its overflow rose from 0.12 to 0.33 while
# the other fences converged, and global placement either stopped (GPL-0307) or went
# back to a snapshot at an overflow of 0.25 (run T23). The fence is released before
# global placement, and its gates are placed with the free cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] ne "north_pipes"} continue
  set region [$group getRegion]
  utl::info FLW 994 "fence north_pipes released before global placement with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# PORT BUFFERS AT THEIR PINS
# The flow buffers every port just before global placement, and the new buffers join no
# fence. The placer keeps a cell that is not in a fence's group out of the fence, so the
# buffers of pins that lie at a fence, such as the AXI pins at the fetch fence, were put
# at its ends: in run T22, 186 input buffers of axi_rdata stood 120 to 160 um east of
# their pins at the fence's east end (x 660 to 680 um), and their port nets ran along
# the full band there and back, where global routing overflowed most. With the buffers
# in the fence's group instead, global placement diverged in the fences (run T23). Each
# port buffer is therefore put at its pin, just inside the core, and held there (FIRM)
# through global placement, right before it starts (a trace on the command, since the
# flow's port buffering comes after this hook). flow/attn_slice/post_gpl.tcl frees them
# for legalization.
proc ::pin_port_buffers {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} continue
    set pin [[lindex $bpins 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  utl::info FLW 990 "port buffers: $held held at their pins through global placement"
}
trace add execution global_placement enter ::pin_port_buffers
