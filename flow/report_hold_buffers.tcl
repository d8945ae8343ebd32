# HOLD BUFFERS BY THE PIN THEY FEED AND THE PIN THAT DRIVES THEM
# HOLD_ODB=.../4_cts.odb openroad -no_splash -threads 1 -exit flow/report_hold_buffers.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set count 0
array set sink_kind {}
array set source_kind {}
array set chain_len {}
proc first_non_hold_sinks {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "hold*" [$inst getName]] && $depth < 50} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        foreach s [first_non_hold_sinks [$out getNet] [expr {$depth + 1}]] { lappend result $s }
      }
    } else {
      lappend result [list $master [[$iterm getMTerm] getName] $depth]
    }
  }
  return $result
}
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} continue
  incr count
  set in [$inst findITerm A]
  set net [$in getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { set src "port" } else {
    set dinst [$driver getInst]
    if {[string match "hold*" [$dinst getName]]} continue
    set src "[[$dinst getMaster] getName]/[[$driver getMTerm] getName]"
  }
  # head of a hold chain
  set out [$inst findITerm Y]
  foreach s [first_non_hold_sinks [$out getNet] 1] {
    lassign $s master pin depth
    regsub {_ASAP7.*} $master {} m
    set key "$m/$pin"
    if {![info exists sink_kind($key)]} { set sink_kind($key) 0 }
    incr sink_kind($key)
    if {![info exists chain_len($depth)]} { set chain_len($depth) 0 }
    incr chain_len($depth)
  }
  regsub {_ASAP7[^/]*} $src {} src
  if {![info exists source_kind($src)]} { set source_kind($src) 0 }
  incr source_kind($src)
}
puts "hold buffers: $count"
puts "SINKS (master/pin: count)"
foreach k [lsort [array names sink_kind]] { if {$sink_kind($k) >= 20} { puts "  $k $sink_kind($k)" } }
puts "SOURCES of chain heads"
foreach k [lsort [array names source_kind]] { if {$source_kind($k) >= 20} { puts "  $k $source_kind($k)" } }
puts "DEPTH (hold buffers in a row before the sink)"
foreach k [lsort -integer [array names chain_len]] { puts "  $k $chain_len($k)" }
