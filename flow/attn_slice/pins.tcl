# PIN PLACEMENT
# Query and result pins sit on the north edge over the control end. The AXI bus, the
# core clock and reset enter at the centre of the south edge, between partitions 1 and 2.
# AHB, the TAP, the fabric clock and scan use the west edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set clearance 3.0
set axi_span 45.0

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc partitions_by_x {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "attn_partition"} {
      lappend found [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# NORTH EDGE
set partition_x0 $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_partition"} {
    set partition_x0 [expr {min($partition_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set_io_pin_constraint -region top:[expr {$core_x0 + $clearance}]-[expr {$partition_x0 - $clearance}] \
  -pin_names [ports_like {query_* result_*}]

# SOUTH EDGE
set partitions [partitions_by_x]
set centre [expr {([ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMax]] +
                   [ord::dbu_to_microns [[[lindex $partitions 2] getBBox] xMin]]) / 2}]
set_io_pin_constraint -region bottom:[expr {$centre - 1}]-[expr {$centre + 1}] \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:[expr {$centre - $axi_span}]-[expr {$centre + $axi_span}] \
  -pin_names [ports_like {axi_*}]

# WEST EDGE
set_io_pin_constraint -region left:* \
  -pin_names [ports_like {ahb_* fabric_clk tck tms tdi tdo trst_n scan_* test_mode}]
