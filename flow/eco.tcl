# TIMING ECO ON THE ROUTED DATABASE
# Repairs the last slew, capacitance, setup and hold misses on the routed and filled
# database and routes the changed nets again; the detailed router, though, takes up the
# whole top from its first pass (run T25's ECO). It runs in the flow's session (flow/eco.sh)
# and writes 6_1_fill.odb of the ECO variant, from which the stock final
# report and GDS steps make that variant's 6_final.
# The flow mode's constraints (6_1_fill.sdc) are copied from the routed database's.
# Environment: ECO_PHASE (test or func, below), ECO_ODB (the routed database, or the
# test phase's), ECO_SPEF (the routed database's extraction; empty to extract here),
# ECO_OUT (the ECO variant's results folder), LEVEL_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
# The same extraction serves every corner, as in sign-off: the rules give one set of
# wire values.
set spef $::env(ECO_SPEF)
if {$spef eq ""} {
  set spef $::env(ECO_OUT)/eco_input.spef
  file mkdir $::env(ECO_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
# Nets that repair changes lose their extracted values, and the resizer then falls back
# on wire load models for them (EST-0027), which the kit's Liberty leaves without wire.
# A placement estimate made before the extraction is read stops insert_buffer with
# EST-0104 (inconsistent parasitics state, ECO trial on run T24c's database), so the
# repair below aims lower on slew to leave room for the new nets' wires.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Each session reads one mode's constraints.
proc eco_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(LEVEL_SDC)
  utl::info FLW 971 "eco: constraints of the $mode mode"
}
proc eco_report {what} {
  utl::info FLW 972 "eco: $what"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
}

# TWO SESSIONS
# The AHB and TAP port delays count from the mean clock arrival of the registers that
# capture them, which in shift and capture is core_clk's and otherwise fabric_clk's and
# tck's. OpenSTA can neither replace nor unset a delay with a reference pin, so the test
# modes and the functional mode each get a session: ECO_PHASE=test repairs hold under
# the shift constraints and writes its database, and ECO_PHASE=func repairs
# the functional mode on it, places, routes and writes the result.
set phase $::env(ECO_PHASE)
set before_file $::env(ECO_OUT)/eco_before.txt
set test_file $::env(ECO_OUT)/eco_test_buffers.txt
file mkdir $::env(ECO_OUT)

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$phase eq "test"} {
  # CELLS BEFORE THE ECO
  set out [open $before_file w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y]
  }
  close $out

  # HOLD IN SHIFT
  # The test clock muxes put the fabric and TAP registers on core_clk in shift and
  # capture, so the crossings' synchronizer inputs are timed for hold there (run T24c:
  # -85 ps at u_core_regs.tap_req_sync.meta in both). Capture is not repaired here: after
  # the shift repair its worst hold was the partial store's write data (-6 ps, run T24c's
  # database), where a capture repair, blind to the functional clock, would put buffers
  # on the functional setup's worst paths. The functional hold repair takes those.
  set names {}
  foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
  eco_mode shift
  eco_report "before, shift"
  repair_timing -hold -hold_margin 10 -setup_margin 0 -skip_gate_cloning
  eco_report "after, shift"
  set out [open $test_file w]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      puts $out [list [$inst getName]]
      incr added
    }
  }
  close $out
  utl::info FLW 973 "eco: $added hold buffers in the test modes"
  write_db $::env(ECO_OUT)/eco_test.odb
  exit
}

set before {}
set in [open $before_file]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign $line name master x y
  dict set before $name [list $master $x $y]
}
close $in
set in [open $test_file]
set test_buffers [lmap line [split [string trim [read $in]] "\n"] {lindex $line 0}]
close $in

# FUNCTIONAL MODE
# The test modes' hold buffers stay as they are. Sign-off holds every pin to 320 ps, and
# the flow's repair aims at 300 ps; here, with the new nets' wires unseen (PARASITICS
# above), at 270 ps. repair_design also takes each driver to its Liberty capacitance
# limit (run T24c: one pin at 23.84 fF against 23.04). Gate cloning stays off: at run
# T24c's global route it cloned a clock gate and left the clone's clock pin unconnected.
foreach name $test_buffers { set_dont_touch [get_cells $name] }
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
eco_mode func
eco_report "before, func"

# CLOCK LEAVES
# Sign-off holds each register clock pin to 60 ps of slew. Run T24c missed it at 116 ps
# on a leaf whose BUFx8 drove eight registers beside it and one, u_read_staging
# .kv_data[390], 113 um away along M4, which repair after the tree had moved there. A
# leaf with a clock pin more than ECO_LEAF_REACH um from its driver gets a BUFx4 at the
# centre of its far pins (those over half that distance away), which then drives them.
# The far registers' clocks come later by about one buffer's delay; the timing repair
# below sees it.
set reach [expr {$::env(ECO_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} continue
  set far {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![dict exists $clock_pins $iterm]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach / 2} { lappend far [list $iterm $x $y] }
  }
  if {$farthest <= $reach || [llength $far] == 0} continue
  set xs [lmap one $far {lindex $one 1}]
  set ys [lmap one $far {lindex $one 2}]
  set location [list [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
  set pins [lmap one $far {dict get $clock_pins [lindex $one 0]}]
  set name clkleaf_eco_$leaf_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location $location -buffer_name $name -net_name ${name}_net
  utl::info FLW 977 "eco: [$net getName] drives a clock pin [format %.1f [ord::dbu_to_microns $farthest]] um away; [llength $far] far pins moved to a new buffer"
  incr leaf_buffers
}
foreach inst [$block getInsts] {
  if {![string match clkleaf_eco_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  $output setSigType CLOCK
}
utl::info FLW 978 "eco: $leaf_buffers clock leaf buffers"
set_max_transition 270 [current_design]
repair_design -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10 -setup_margin 0 -skip_gate_cloning
eco_report "after, func"
foreach name $test_buffers { unset_dont_touch [get_cells $name] }

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so legalization moves only what repair touched. The
# legalizer moves no cell placed FIRM or FIXED (the top's band pipe stages and the
# chain input gates beside the partitions), so one that repair sized up would overlap
# its neighbour (DPL-0033, run T16 ECO): such a cell becomes PLACED.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] isBlock]} continue
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF WHAT CHANGED
# The nets of new, resized or moved cells lose their wires, and so do the nets of the
# cells that touch them. In the ECO trial on run T24c's database, with only the changed
# cells' nets rerouted, the router stopped at once with DRT-1231 at the scan enable pin
# of a flop beside a changed cell (u_merge_unit.u_element.collect_data[44]). Run T16's
# ECO also took every cell within 1 um, which sent 32,453 nets back to the router, and
# its incremental global route had not ended after 45 minutes. If the router still
# names a pin without an access point, that cell's nets and its neighbours' lose their
# wires too, and it runs again.
proc eco_unroute {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}
proc eco_touching {block cells} {
  # Cells are filed in bins of 5 um, so each changed cell is compared with its bins'
  # cells alone.
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::eco_bins]} {
    set ::eco_bins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          dict lappend ::eco_bins $i,$j $inst
        }
      }
    }
  }
  set found $cells
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
        if {![dict exists $::eco_bins $i,$j]} continue
        foreach other [dict get $::eco_bins $i,$j] {
          set b [$other getBBox]
          if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
            lappend found $other
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
proc eco_unroute_cells {cells} {
  set count 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      incr count [eco_unroute [$iterm getNet]]
    }
  }
  return $count
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  lappend changed $inst
}
set reroute [eco_touching $block $changed]
set touched [eco_unroute_cells $reroute]
utl::info FLW 970 "eco: [llength $changed] cells changed, [llength $reroute] with their neighbours, $touched nets to route again"
global_route -end_incremental

# The stock route step's settings (ORFS detail_route.tcl).
set route_args {}
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend route_args $flag $::env($name) }
}
set tries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1 {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  incr tries
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  set cells {}
  foreach {all pin} $pins {
    set inst [$block findInst [regsub {/[^/]*$} $pin {}]]
    if {$inst ne "NULL"} { lappend cells $inst }
  }
  utl::warn FLW 974 "eco: detailed route stopped ($message) at [llength $cells] pins without access point"
  if {[llength $cells] == 0 || $tries > 4} {
    utl::error FLW 975 "eco: detailed route stopped after $tries tries: $message"
  }
  global_route -start_incremental
  set again [eco_unroute_cells [eco_touching $block $cells]]
  global_route -end_incremental
  utl::info FLW 976 "eco: $again more nets to route again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
