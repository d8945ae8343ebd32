# SETUP REPAIR BY THRESHOLD FLAVOUR
# A register path that misses setup on the routed database by a few picoseconds is mended by
# swapping cells on it to the faster flavour of the same cell (RVT to LVT, LVT to SLVT). The
# flavours share footprint and pins, so no wire changes, and the extraction that sign-off
# wrote for the unchanged wires stays valid. A swap is undone if hold at the fast corner
# falls under its margin through the cell. Times are in ps.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_ODB)

set setup_margin 10
set hold_margin 20
set rounds 60
set db [ord::get_db]

# CONSTRAINTS AND PARASITICS
# The functional mode as sign-off times it: after the tree, scan_en and test_mode at 0.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VT_SDC)
read_spef -corner slow $::env(VT_SPEF_SLOW)
read_spef -corner fast $::env(VT_SPEF_FAST)
set_propagated_clock [all_clocks]

proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_SL]
  }
  return NULL
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach path [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# SWAPS
# Each round takes the worst path under the margin and swaps its slowest cell that has a
# faster flavour.
set swapped 0
set kept {}
for {set round 0} {$round < $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  set path [lindex $paths 0]
  set before [get_property $path slack]

  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set delay [expr {$arrival - $previous}]
      if {![[$inst getMaster] isSequential] && [faster [$inst getMaster]] ne "NULL"
          && [lsearch -exact $kept [$inst getName]] < 0 && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts "vt_eco: no cell left to swap on the path to [get_full_name [get_property $path endpoint]] ([format %.1f $before] ps)"
    break
  }

  set old_master [$best getMaster]
  $best swapMaster [faster $old_master]
  set hold [hold_slack $best]
  if {$hold < $hold_margin} {
    $best swapMaster $old_master
    lappend kept [$best getName]
    puts "vt_eco: [$best getName] stays [$old_master getName], hold would be [format %.1f $hold] ps"
    continue
  }
  incr swapped
  set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0] slack]
  puts "vt_eco: [$best getName] [$old_master getName] to [[$best getMaster] getName], worst setup [format %.1f $before] to [format %.1f $after] ps"
}

set worst_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0] slack]
puts [format "vt_eco: %d cells swapped, worst setup %.1f ps at slow, worst hold %.1f ps at fast" \
  $swapped $worst_setup $worst_hold]
write_db $::env(VT_OUT)
