source $::env(FLOW_DIR)/gpl_threads.tcl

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
