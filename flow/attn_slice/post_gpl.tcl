source $::env(FLOW_DIR)/release_fences.tcl

# TAIL LOCKUP LATCHES
# Each tail lockup latch has half a period from its output to the first flop of the top's
# segment (flow/attn_slice/scan.tcl). Global placement puts the latch anywhere on the
# line from the partition's scan_out pin to that flop, so it is moved onto the flop here,
# and legalization puts it beside it.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_tail_* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL" || [[[lindex $sinks 0] getMTerm] getName] ne "SI"} {
    utl::error FLW 953 "scan: [$inst getName] does not drive one scan input"
  }
  set flop [[lindex $sinks 0] getInst]
  lassign [$flop getLocation] x y
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  utl::info FLW 954 [format "scan: %s moved %.1f um onto %s" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] [$flop getName]]
  incr moved
}
if {$moved != 16} {
  utl::error FLW 955 "scan: $moved tail lockup latches, expected 16"
}
