# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocked the SRAMs
# apart from the flops that face them and called for thousands of hold buffers. The
# SRAM clock pins leave their nets here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
