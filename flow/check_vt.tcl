# Usage: openroad -exit flow/check_vt.tcl with VT_ODB=FILE VT_REPORT=FILE [VT_LIMIT=0.28] [VT_BREAK=1]
# The Liberty is not needed: the threshold flavour is in the master's name.
read_db $::env(VT_ODB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 0.28}]
set report [open $::env(VT_REPORT) w]

proc say {channel line} {
  puts $channel $line
  puts $line
}

# BROKEN INPUT
# Every logic cell is swapped to its SLVT twin in memory, to see the check fail.
if {[info exists ::env(VT_BREAK)] && $::env(VT_BREAK)} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} { incr swapped }
  }
  say $report "note VT_BREAK: $swapped cells swapped to SLVT"
}

# COUNT
# Macros, fillers, decaps, taps and end caps are not logic cells and are left out.
array set count {R 0 L 0 SL 0 other 0}
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
      || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
    incr excluded
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set cells [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
if {$cells == 0} {
  say $report "vt FAIL: no logic cell in $::env(VT_ODB)"
  close $report
  exit 1
}
set share [expr {double($count(SL)) / $cells}]
say $report "database $::env(VT_ODB)"
say $report [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d (%d left out)" \
  $cells $count(R) $count(L) $count(SL) $count(other) $excluded]
set verdict [expr {$share <= $limit && $count(other) == 0 ? "PASS" : "FAIL"}]
say $report [format "vt %s: SLVT %.1f%% of cells, limit %.0f%%" $verdict [expr {100 * $share}] \
  [expr {100 * $limit}]]
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
