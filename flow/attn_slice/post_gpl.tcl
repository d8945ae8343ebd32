source $::env(FLOW_DIR)/release_fences.tcl

# PORT BUFFERS
# Held at their pins through global placement (flow/attn_slice/pre_gpl.tcl), they are
# freed here for the legalizer.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 993 "port buffers: $freed freed for legalization"

# TAIL LOCKUP LATCHES
# Each tail lockup latch has half a period from its output to the first flop of the top's
# segment (flow/attn_slice/scan.tcl). Global placement puts the latch anywhere on the
# line from the partition's scan_out pin to that flop, so it is moved onto the flop here,
# and legalization puts it beside it.
# With the resizer's buffers kept during global placement, the latch's output may reach
# its flop through repair buffers; these go onto the flop with it.
set block [ord::get_db_block]

proc ::tail_latch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_tail_* [$inst getName]]} continue
  set buffers {}
  set sinks [::tail_latch_sinks [[$inst findITerm Q] getNet]]
  while {[llength $sinks] == 1 && [[lindex $sinks 0] getMTerm] ne "NULL"
         && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]
         && [llength $buffers] < 16} {
    set buffer [[lindex $sinks 0] getInst]
    lappend buffers $buffer
    set sinks [::tail_latch_sinks [[$buffer findITerm Y] getNet]]
  }
  if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL" || [[[lindex $sinks 0] getMTerm] getName] ne "SI"} {
    utl::error FLW 953 "scan: [$inst getName] does not drive one scan input"
  }
  set flop [[lindex $sinks 0] getInst]
  lassign [$flop getLocation] x y
  lassign [$inst getLocation] old_x old_y
  foreach cell [concat [list $inst] $buffers] {
    $cell setPlacementStatus PLACED
    $cell setLocation $x $y
  }
  utl::info FLW 954 [format "scan: %s moved %.1f um onto %s, with %d buffers" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] [$flop getName] [llength $buffers]]
  incr moved
}
if {$moved != 16} {
  utl::error FLW 955 "scan: $moved tail lockup latches, expected 16"
}
