# FLAT TIMING
# Times the slice across the hierarchy: the top's final netlist with the partition's own
# final netlist under each of the four instances, each with the parasitics that the
# sign-off run extracted. One corner a session, so that each copy keeps the clock
# latencies of that corner. Environment: FLAT_CORNER (slow or fast), FLAT_MODE (func,
# shift, capture or bist), FLAT_PARTITION and FLAT_SLICE (the levels' sign-off output
# folders), FLAT_SDC, FLAT_REPORT and PLATFORM_DIR. It runs in sta, since OpenROAD's
# link_design needs the LEFs (ORD-2010).
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set partition_out $::env(FLAT_PARTITION)
set slice_out $::env(FLAT_SLICE)

# LIBRARIES
set corner_tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/asap7sc7p5t_*_{L,R,SL}VT_${corner_tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $partition_out/layout/final.v
read_verilog $slice_out/layout/final.v
link_design attn_slice
read_spef $slice_out/parasitics/$corner_tag.spef
set partitions [get_cells -hierarchical -filter "ref_name == attn_partition"]
if {[llength $partitions] != 4} {
  error "flat_sta: [llength $partitions] partition instances, expected 4"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $partition_out/parasitics/$corner_tag.spef
}

# CONSTRAINTS
# Each set_case_analysis of the SDC is recorded, so that the endpoint count below can
# time the design once more without it.
set case_settings {}
proc record_case {command operation} {
  lappend ::case_settings [lrange $command 1 end]
}
trace add execution set_case_analysis enter record_case
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution set_case_analysis enter record_case
if {[llength $case_settings] == 0} {
  error "flat_sta: the SDC set no case analysis in mode $::env(FLAT_MODE)"
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
set paths [sta::redirect_string_end]

# ENDPOINTS
proc finite_slack {pin} {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      return 1
    }
  }
  return 0
}

# An output pin whose net has no load ends no path, although sta lists it as an endpoint
# (the clock trees' dummy load cells, whose outputs have no net), so it is counted apart
# and not judged. Loads are counted across the hierarchy.
proc unloaded_output {pin} {
  if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
    return 0
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  expr {$loads == 0}
}
set endpoints [sta::endpoints]
set unloaded {}
set timed 0
set open_endpoints {}
foreach pin $endpoints {
  if {[unloaded_output $pin]} {
    lappend unloaded $pin
  } elseif {[finite_slack $pin]} {
    incr timed
  } else {
    lappend open_endpoints $pin
  }
}

# An endpoint without a finite slack is disabled by case analysis when its pin is held
# constant, or when it has a finite slack once every set_case_analysis of the mode is
# removed. The rest are unconstrained. A check whose clock pin lacks a rising or a falling
# arrival under case analysis is counted as clock cut. With SE held at 1, sta passes only
# the falling arc of the kit's ICG, so every register behind one loses its clock in shift.
proc clock_cut {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {setup hold recovery removal}} continue
      set clock_vertex [lindex [[$edge from_pin] vertices] 0]
      foreach transition {rise fall} {
        set arrivals [$clock_vertex path_iterator $transition max]
        set clocked [$arrivals has_next]
        $arrivals finish
        if {!$clocked} {
          $edges finish
          return 1
        }
      }
    }
    $edges finish
  }
  return 0
}
set constant {}
set variable {}
foreach pin $open_endpoints {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant $pin
  } else {
    lappend variable $pin
  }
}
set cut 0
foreach pin $variable {
  incr cut [clock_cut $pin]
}

# A clock pin whose only arcs are timing checks has no path of its own, so sta lists it as
# an endpoint (the write clock of the PV accumulator macros, whose outputs follow the read
# clock). Its checks end at the data pins, which are judged, so it is counted apart once
# a clock reaches it.
proc check_clock {pin} {
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  set checks 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] ni {setup hold recovery removal}} {
        $edges finish
        return 0
      }
      incr checks
    }
    $edges finish
  }
  expr {$checks > 0}
}
proc clocked {pin} {
  expr {[llength [get_property $pin clocks]] > 0}
}
set check_clocks {}
set rest {}
foreach pin $variable {
  if {[check_clock $pin] && [clocked $pin]} {
    lappend check_clocks $pin
  } else {
    lappend rest $pin
  }
}

foreach setting $case_settings {
  unset_case_analysis [lindex $setting end]
}
set case_disabled $constant
set unconstrained {}
foreach pin $rest {
  if {[finite_slack $pin] || ([check_clock $pin] && [clocked $pin])} {
    lappend case_disabled $pin
  } else {
    lappend unconstrained $pin
  }
}

# REPORTS
set base [file rootname $::env(FLAT_REPORT)]
foreach {suffix pins} [list unloaded $unloaded check_clocks $check_clocks case_disabled $case_disabled \
                          unconstrained $unconstrained] {
  set list [open $base.$suffix.txt w]
  foreach pin $pins {
    puts $list [get_full_name $pin]
  }
  close $list
}
set verdict PASS
set reasons {}
if {$setup < 0} { lappend reasons setup }
if {$hold < 0} { lappend reasons hold }
if {[llength $unconstrained] > 0} { lappend reasons unconstrained }
if {$timed == 0} { lappend reasons no_timed_endpoint }
if {[llength $reasons] > 0} { set verdict "FAIL [join $reasons ,]" }
set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner mode $::env(FLAT_MODE)"
puts $report [format "setup_wns_ns %.4f" [expr {$setup * 1e9}]]
puts $report [format "setup_tns_ns %.4f" [expr {$setup_tns * 1e9}]]
puts $report [format "hold_wns_ns %.4f" [expr {$hold * 1e9}]]
puts $report [format "hold_tns_ns %.4f" [expr {$hold_tns * 1e9}]]
puts $report "endpoints [llength $endpoints]"
puts $report "unloaded_outputs [llength $unloaded]"
puts $report "timed_endpoints $timed"
puts $report "no_slack_endpoints [llength $open_endpoints]"
puts $report "case_disabled_endpoints [llength $case_disabled]"
puts $report "constant_endpoints [llength $constant]"
puts $report "clock_cut_endpoints $cut"
puts $report "check_clock_pins [llength $check_clocks]"
puts $report "unconstrained_endpoints [llength $unconstrained]"
puts $report "verdict $verdict"
puts $report ""
puts $report "endpoints are those sta lists. unloaded_outputs are output pins among them whose net has"
puts $report "no load, and they are left out of every count below. no_slack_endpoints have neither a"
puts $report "finite setup nor a finite hold slack under the mode's case analysis. check_clock_pins are"
puts $report "clock pins among them whose only arcs are timing checks and that a clock reaches, so their"
puts $report "checks are judged at the data pins. case_disabled_endpoints are those whose pin is constant"
puts $report "(constant_endpoints) or that have a finite slack, or are reached by a clock as check clock"
puts $report "pins, once the mode's [llength $case_settings] set_case_analysis settings are removed. clock_cut_endpoints are"
puts $report "the non-constant no_slack endpoints with a setup or hold check whose clock pin misses a"
puts $report "rising or a falling arrival under case analysis. unconstrained_endpoints are the rest, and"
puts $report "only they are judged."
puts $report "Lists: [join [lmap suffix {unloaded check_clocks case_disabled unconstrained} {string cat [file tail $base].$suffix.txt}] {, }]"
puts $report ""
puts -nonewline $report $paths
close $report
