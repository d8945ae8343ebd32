# Usage: flow/orfs.sh LEVEL run RUN_SCRIPT=$PWD/flow/check_floorplan.tcl [CHECK_ODB=FILE] [CHECK_BREAK=1]
set design $::env(DESIGN_NAME)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# TARGETS
# Each macro: name pattern, orientation, edge it stands on. Each channel: the two macros
# whose facing sides bound it, and its width range in um.
set targets {
  attn_partition {
    max_layer M6 chains 8 utilization {0.50 0.66} slvt 0.28 keepout 2.0
    macros {
      {*buffers?0?* MY bottom} {*buffers?1?* R0 bottom}
      {*buffers?2?* MY bottom} {*buffers?3?* R0 bottom}
      {*u_query.macro MY top}
      {*accumulators?0?* MY top} {*accumulators?1?* R0 top}
    }
    channels {
      {*buffers?0?* *buffers?1?* 18 22}
      {*buffers?2?* *buffers?3?* 18 22}
      {*accumulators?0?* *accumulators?1?* 8 12}
    }
    pins {
      {kv_* bottom} {core_clk bottom} {core_rst_n bottom}
      {qry_* top} {split_* top} {part_* top} {bist_* top}
      {scan_* left} {test_mode left}
    }
  }
}
if {![dict exists $targets $design]} {
  puts "FAIL no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  return ""
}

# A deliberately broken floorplan, to see the check fail.
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  set victim [find_macro [lindex [dict get $target macros] 1 0]]
  $victim setPlacementStatus PLACED
  $victim setOrient MY
  $victim setPlacementStatus LOCKED
  puts "note CHECK_BREAK: [plain [$victim getName]] turned to MY"
}

# FLOW SETTINGS
set max_layer [dict get $target max_layer]
if {$::env(MAX_ROUTING_LAYER) eq $max_layer} {
  pass "MAX_ROUTING_LAYER is $max_layer"
} else {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $max_layer"
}
if {$::env(SCAN_CHAINS) == [dict get $target chains]} {
  pass "SCAN_CHAINS is $::env(SCAN_CHAINS)"
} else {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not [dict get $target chains]"
}
if {[lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] >= 0} {
  pass "DFFHQx4 is not used"
} else {
  fail "DONT_USE_CELLS lacks DFFHQx4, which has no scan twin"
}

# CORE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign [dict get $target utilization] low high
set figures [format "%.1f%% (%.0f um2 of cells, %.0f of macros, core %.2f x %.2f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
if {$utilization >= $low && $utilization <= $high} {
  pass "utilization $figures"
} else {
  fail "utilization $figures, outside $low to $high"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect >= 0.95 && $aspect <= 1.05} {
  pass [format "core aspect %.3f" $aspect]
} else {
  fail [format "core aspect %.3f is not near square" $aspect]
}
set share [expr {double($slvt) / $cells}]
if {$share <= [dict get $target slvt]} {
  pass [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
} else {
  fail [format "SLVT %d of %d cells (%.1f%%), over %.0f%%" $slvt $cells [expr {100 * $share}] \
    [expr {100 * [dict get $target slvt]}]]
}

# MACROS
set edge_tolerance [ord::microns_to_dbu 0.5]
foreach entry [dict get $target macros] {
  lassign $entry pattern orientation edge
  set inst [find_macro $pattern]
  if {$inst eq ""} {
    fail "no macro matches $pattern"
    continue
  }
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  set on_edge [switch $edge {
    bottom { expr {abs([$box yMin] - [$core yMin]) <= $edge_tolerance} }
    top    { expr {abs([$box yMax] - [$core yMax]) <= $edge_tolerance} }
    left   { expr {abs([$box xMin] - [$core xMin]) <= $edge_tolerance} }
    right  { expr {abs([$box xMax] - [$core xMax]) <= $edge_tolerance} }
  }]
  if {!$on_edge} {
    lappend problems "not on the $edge edge of the core"
  }
  if {[llength $problems]} {
    fail "macro $name: [join $problems {, }]"
  } else {
    pass "macro $name $orientation on the $edge edge"
  }
}

# CHANNELS
foreach entry [dict get $target channels] {
  lassign $entry west_pattern east_pattern low high
  set west [find_macro $west_pattern]
  set east [find_macro $east_pattern]
  if {$west eq "" || $east eq ""} {
    fail "channel $west_pattern to $east_pattern: macro missing"
    continue
  }
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set label "channel [plain [$west getName]] to [plain [$east getName]]"
  if {$width >= $low && $width <= $high} {
    pass [format "%s %.2f um" $label $width]
  } else {
    fail [format "%s %.2f um, outside %s to %s" $label $width $low $high]
  }
}

# KEEP-OUTS
# No standard cell may come within the keep-out of a macro, so its pins stay reachable.
set keepout [ord::microns_to_dbu [dict get $target keepout]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [plain [$inst getName]] \
      [expr {[$box xMin] - $keepout + 1}] [expr {[$box yMin] - $keepout + 1}] \
      [expr {[$box xMax] + $keepout - 1}] [expr {[$box yMax] + $keepout - 1}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        puts "  [plain [$inst getName]] is within the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [dict get $target keepout] um of a macro"
} else {
  fail "$intruders cells within [dict get $target keepout] um of a macro"
}

# PINS
set die [$block getDieArea]
set max_routing [[$tech findLayer $max_layer] getRoutingLevel]
set misplaced 0
set unmatched {}
foreach entry [dict get $target pins] {
  dict set counts [lindex $entry 0] 0
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne [list $max_layer]} {
      fail "supply pin $name on [lsort -unique $layers], not $max_layer"
    }
    continue
  }
  set edge ""
  foreach entry [dict get $target pins] {
    if {[string match [lindex $entry 0] $name]} {
      set edge [lindex $entry 1]
      dict incr counts [lindex $entry 0]
      break
    }
  }
  if {$edge eq ""} {
    lappend unmatched $name
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr misplaced
    puts "  $name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set distances [dict create \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$nearest ne $edge || $layer > $max_routing} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name is on the $nearest edge, level $layer, wanted $edge"
    }
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge, at or below $max_layer"
} else {
  fail "$misplaced pins off their edge or above $max_layer"
}
if {[llength $unmatched]} {
  fail "pins with no edge rule: [lrange $unmatched 0 9]"
}
dict for {pattern count} $counts {
  if {$count == 0} { fail "pin rule $pattern matches no pin" }
}

# ROUTING LAYERS
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_routing} {
      incr high_wires
      break
    }
  }
}
if {$high_wires == 0} {
  pass "no signal wire above $max_layer"
} else {
  fail "$high_wires signal nets routed above $max_layer"
}

# SUPPLIES
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$unpowered < 5} {
        puts "  [plain [$inst getName]]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr unpowered
    }
  }
}
if {$unpowered == 0} {
  pass "every supply pin on its supply net"
} else {
  fail "$unpowered supply pins unconnected"
}

# SCAN CHAINS
# Each chain is followed from scan_in[k] through SI and QN of the scan flops to scan_out[k].
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} { incr scan_flops }
  if {[string match DFFHQN* $master_name] || [string match DFFHQx* $master_name]} { incr plain_flops }
}
# Buffers and inverters that repair puts into a chain are walked through.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![$master isSequential]}]
}

# The next stage of a chain from a net: {flop INST}, {end PORT} or {}.
proc next_stage {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list end [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return {}
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set stage [next_stage $net]
    if {[lindex $stage 0] eq "end"} {
      set ended [lindex $stage 1]
      break
    }
    if {[lindex $stage 0] ne "flop"} break
    incr length
    set net [[[lindex $stage 1] findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "scan chain $chain ends at '$ended' after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched == $scan_flops && $scan_flops > 0} {
  pass "$::env(SCAN_CHAINS) chains hold all $scan_flops scan flops"
} else {
  fail "chains hold $stitched of $scan_flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {
  pass "chain lengths [lsort -unique $lengths]"
} else {
  fail "chain lengths unbalanced: $lengths"
}
if {$plain_flops == 0} {
  pass "no flop left without scan"
} else {
  fail "$plain_flops flops without scan"
}

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
