# BUFFER CHAINS
# Setup repair strings rebuffer cells one behind another, each driving only the next:
# eight BUFx6f in a row behind one flop took 120 ps of a merge path in run T6. Every
# rebuffer cell whose only load is another buffer is removed, with its wire.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    if {![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend names [$inst getName]
  }
  # remove_buffers with no names strips every buffer, the clock tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 970 "buffer chains: [llength $names] rebuffer cells removed"
  return [llength $names]
}
