source $::env(FLOW_DIR)/pre_cts.tcl

# PARTITION CLOCK PINS
# The tree builder put the four partition clock pins on a tree of their own and delayed
# them and the register tree alike to about 1.2 ns at SS (run T5). The pins leave the
# clock net here. After the register tree is built they get a short trunk of their own
# from the core_clk port, and the register tree is delayed at its root by the
# partitions' insertion delay.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "attn_partition"} continue
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 960 "clock tree: [$inst getName] has no clock"
  }
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 961 "clock tree: [llength $::partition_clock_pins] partition clock pins held out of the tree"
source $::env(FLOW_DIR)/attn_slice/clock_trunk.tcl
