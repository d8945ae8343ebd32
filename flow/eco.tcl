# TIMING ECO AT THE GLOBAL ROUTE
# Takes the top's global route database (the base variant's 5_1_grt.odb, placed, with
# the clock tree and the flow's repairs) and writes the eco variant's 5_1_grt.odb and
# route.guide, from which the stock detailed route, fill, final report and GDS steps
# make that variant's 6_final (flow/eco.sh). It runs in the flow's session with both
# corners loaded and the functional mode's constraints.
#
# Why at the global route and not on the routed database: in run T25's ECO on the routed
# database the detailed router took up every net of the top again from its first pass
# (413,858 vertical wires in track assignment, as many as a full route) with the kept
# wires in its way, and had 23,459 violations after four passes where the full route had
# 489 (record T25). The router of this OpenROAD has no incremental mode, so the ECO pays
# for one full detailed route and starts it from a global route, as the flow does.
#
# What it mends, each from sign-off of run T27 (record T27 and record E1):
# - High-fanout trees. The placement's gain trees were strung out again by the later
#   repairs: u_read_staging.read_sel[0] reached the staged K/V words' muxes through 12
#   buffers in a row (0.91 ns at SS of the 1.111 ns period; setup -156 ps on 359
#   endpoints), and 206 of the 278 slew misses at SS sit on nets of such trees whose
#   BUFx24 or BUFx16f drives 20 to 40 loads spread over 90 to 235 um. Each tree with at
#   least 64 loads and 4 buffers in a row below a register or gate is taken out and built
#   again from its loads' places (TREES below).
# - Clock leaves whose register clock pins see too much slew (CLOCK LEAVES below).
# - Slew, capacitance, setup and hold by the resizer on the global route's parasitics,
#   with a larger slew margin than the flow's (REPAIR below).
# - Hold at the partitions' inputs at FF with a margin for the partitions' own hold
#   (PARTITION INPUTS below).
# Environment: ECO_ODB (the base variant's 5_1_grt.odb), ECO_OUT (the eco variant's
# results folder), ECO_SDC (the functional constraints from flow/eco_sdc.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(ECO_OUT)
# The functional mode's constraints with the port budgets' reference pins chosen on the
# placement estimate (flow/eco_sdc.tcl).
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {what} {
  utl::info FLW 972 "eco: $what"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 969 [format "eco: %s: %d slew and %d capacitance misses" $what \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# TREES
# A tree is the nets below a driver through plain buffers (BUF*, not the clock tree's).
proc eco_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && ![string match clk* [$inst getName]]
                && ![$inst isDoNotTouch]}]
}
# Loads, buffer depth and buffer names of the tree below net.
proc eco_tree_walk {net depth} {
  set loads 0
  set deepest $depth
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_tree_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lassign [eco_tree_walk $out [expr {$depth + 1}]] l d b
      incr loads $l
      lappend buffers [$inst getName] {*}$b
      if {$d > $deepest} { set deepest $d }
    } else {
      incr loads
    }
  }
  return [list $loads $deepest $buffers]
}
# Splits items {pin x y} into groups of at most size by halving along the wider side,
# with the cut put so that both halves fill whole groups where they can.
proc eco_split {items size} {
  set count [llength $items]
  if {$count <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [eco_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [eco_split [lrange $sorted $cut end] $size]]
}
proc eco_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "no place for [get_full_name $pin]" }
  return [list $pin $x $y]
}
# One level of the tree: a buffer at the centre of each group of items drives the group;
# returns the new buffers' inputs as items.
proc eco_tree_level {items size cell} {
  set next {}
  foreach group [eco_split $items $size] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set pins [lmap item $group {lindex $item 0}]
    set name ecotree_$::eco_tree_count
    incr ::eco_tree_count
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # The resizer may add a number to the names given, so the new buffer is found as the
    # driver of the group's loads.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    if {[llength $driver] != 1} { error "no single driver of [get_full_name [lindex $pins 0]] after insert_buffer" }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    lappend next [list $input $x $y]
  }
  return $next
}
# The tree below root (an output pin) is taken out and built again: groups of up to 16
# loads by place, each driven by a BUFx12f at its centre, then groups of up to 6 of those
# under a BUFx16f, and so on until at most 6 are left, which one BUFx16f beside the root
# drives.
proc eco_tree_rebuild {root} {
  set iterm [sta::sta_to_db_pin $root]
  lassign [eco_tree_walk [$iterm getNet] 0] loads depth buffers
  if {[llength $buffers] > 0} { remove_buffers {*}$buffers }
  set net [get_nets -of_objects $root]
  set items [lmap pin [get_pins -of_objects $net -filter "direction==input"] {eco_place $pin}]
  set levels 0
  set items [eco_tree_level $items 16 BUFx12f_ASAP7_75t_L]
  incr levels
  while {[llength $items] > 6} {
    set items [eco_tree_level $items 6 BUFx16f_ASAP7_75t_L]
    incr levels
  }
  # The last buffer stands beside the root, so that the root drives one short wire
  # (second trial: an OAI21x1 root drove five BUFx12f across 39 fF at 637 ps of slew).
  lassign [[sta::sta_to_db_pin $root] getAvgXY] ok x y
  set items [lmap item $items {list [lindex $item 0] $x $y}]
  set items [eco_tree_level $items 6 BUFx16f_ASAP7_75t_L]
  incr levels
  utl::info FLW 961 [format "eco: tree of %s, %d loads, %d buffers %d deep before, %d levels after" \
    [get_full_name $root] $loads [llength $buffers] $depth $levels]
}

estimate_parasitics -placement
eco_report "before, placement estimate"

# Every register output whose tree has at least 64 loads behind at least 4 buffers in a
# row is a root. The choice is by structure, not by slack: the placement estimate of run
# T27's global route database gave setup -41 ps where sign-off had -156 ps, and among
# the trees that missed by the flow's margin in that view was only one of the four
# read_sel trees (first trial of this stage, record E1). Gate outputs are not roots: in
# the second trial, which took them too, one functional path ran through four rebuilt
# trees in a row, each two buffers deeper than before (-570 ps at the global route before
# repair). Hold buffers (HB*) are not roots (one drives the scan enable's 16,000 loads),
# nor are nets on ports, and a tree of more than 4,096 loads is left as it is.
set roots {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![[$inst getMaster] isSequential]} continue
  lassign [eco_tree_walk $net 0] loads depth buffers
  if {$loads < 64 || $loads > 4096 || $depth < 4} continue
  set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [$inst getName]" }
  lappend roots $pin
}
utl::info FLW 960 "eco: [llength $roots] trees to build again"
# insert_buffer asks the legalizer for a legal place, and the legalizer holds no rows until
# it has run once (run T24: a floating-point exception in dpl::Opendp::pointOffMacro).
detailed_placement
set ::eco_tree_count 0
foreach root $roots { eco_tree_rebuild $root }
utl::info FLW 962 "eco: $::eco_tree_count tree buffers"

# CLOCK LEAVES
# Sign-off holds each register clock pin to 60 ps of slew at TT. Run T27 missed it on one
# pin at 67.1 ps (u_read_staging.kv_data[484]): its leaf BUFx8 drives six registers
# beside it and, 89 um away, the BUFx4 that the global route's step for far clock pins
# had put in; extracted, its pins see 80.7 ps at SS, where the flow's estimate had kept
# them under the 70 ps at which the flow sizes a leaf up. Here a clock buffer whose
# register clock pins see more than 55 ps at SS in the placement estimate is sized up one
# step (BUFx4 to BUFx8, BUFx8 to BUFx12, BUFx12 to BUFx16f). The step comes after the
# trees: a cell replaced right after the estimate stopped the trees' first remove_buffers
# with EST-0104 (inconsistent parasitics state, fifth trial).
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew eq "INF" || $slew <= 55.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $sized [$inst getName]]} continue
  set index [lsearch -exact $larger [[$inst getMaster] getName]]
  if {$index < 0 || $index % 2 != 0} continue
  replace_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]] \
    [lindex [get_lib_cells */[lindex $larger [expr {$index + 1}]]] 0]
  dict set sized [$inst getName] 1
}
utl::info FLW 963 "eco: [dict size $sized] clock leaf buffers sized up"


# The new buffers are legalized and the whole top is routed globally with the flow's
# settings (flow/attn_slice/pre_grt.tcl): a global route read from the database gives
# the parasitics estimate no wires (record T27).
detailed_placement
check_placement -verbose
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2-M7 0.15
set pin_access_args {}
foreach {name flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend pin_access_args $flag $::env($name) }
}
pin_access {*}$pin_access_args
global_route -congestion_iterations 40 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt
estimate_parasitics -global_routing
eco_report "after the trees, global route"

# REPAIR
# The flow's repair at the global route aimed at 80% of the slew limit, and sign-off of
# run T27 still found 278 pins over it at SS; the long nets' extracted wires came out at
# up to 2.7 times the estimate's capacitance (record T27). Here the repair aims at 65%.
repair_design -slew_margin 35 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/eco_congestion_design.rpt
estimate_parasitics -global_routing
eco_report "after repair_design"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -skip_gate_cloning
eco_report "after repair_timing"

# PARTITION INPUTS
# Sign-off of run T27 found hold -4.8 ps at FF from the scheduler's chain stage into
# partition 2's split_blocks port, where the flow's estimate had given at least its 25 ps
# margin, and flat timing of the same layout put the partition's own registers behind
# that port at -16.2 ps. Each partition input whose hold slack is under 45 ps here (the
# flow's margin and the 20 ps that the two views missed by) gets BUFx2 at the pin, one at
# a time, while its setup slack stays over the flow's setup margin.
set partition_inputs [get_pins -of_objects [get_cells * -filter "ref_name==attn_partition"] \
  -filter "direction==input"]
if {[llength $partition_inputs] == 0} { error "no partition inputs" }
set hold_buffers 0
set hold_pins 0
foreach pin $partition_inputs {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
  # Clock pins are left alone: the sixth trial, which did not yet skip them, put a BUFx2
  # before partitions 0 and 2's core_clk (record E1).
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  set name [get_full_name $pin]
  set start [get_property $pin slack_min]
  if {$start eq "" || $start eq "INF" || $start >= 45.0} continue
  set count 0
  while {$count < 6 && [get_property $pin slack_min] < 45.0} {
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup < $::env(SETUP_SLACK_MARGIN) + 20.0} break
    set buffer_name ecohold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr count
    incr hold_buffers
  }
  incr hold_pins
  utl::info FLW 964 [format "eco: partition input %s hold %.1f ps to %.1f ps with %d buffers" \
    $name $start [get_property $pin slack_min] $count]
}
utl::info FLW 965 "eco: $hold_buffers hold buffers at $hold_pins partition inputs"
# Every net is routed globally once more, so that each has guides for the detailed route.
detailed_placement
check_placement -verbose
global_route -congestion_iterations 40 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(ECO_OUT)/eco_congestion_final.rpt
estimate_parasitics -global_routing
eco_report "after the last global route"
# That route moves the parasitics: in the sixth trial, which stopped here, setup went
# from 0.0 ps after the repair to -78.6 ps and hold from +19.7 ps to -12.1 ps (record E1). So timing is repaired
# once more on it, and the nets that this changes are routed again incrementally.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/eco_congestion_last.rpt
check_placement -verbose
estimate_parasitics -global_routing
eco_report "after the ECO"

# RESULT
write_guides $::env(ECO_OUT)/route.guide
write_db $::env(ECO_OUT)/5_1_grt.odb
