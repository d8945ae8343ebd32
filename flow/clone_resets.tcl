# RESET REGISTER CLONES
# The registered core reset of the top fans out to every unit across the control end and
# the bands, and one register with a buffer tree cannot reach them all within a cycle.
# Synthesis merges equal registers, so the copies are made here, on the first placement:
# the loads of each listed reset register, seen through the buffers and inverters that
# synthesis put behind it, are split into tiles of the die, and each tile gets its own
# copy of the register (and of the inversion, where its loads need it) at their centre.
# The register itself stays in its scan chain, and the copies shift alongside it.
set block [ord::get_db_block]
set tile [ord::microns_to_dbu $::env(RESET_CLONE_TILE)]
set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]

proc reset_leaves {net parity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master all kind]} {
      set output [$inst findITerm Y]
      set inverted [expr {$kind eq "INV" ? !$parity : $parity}]
      lappend leaves {*}[reset_leaves [$output getNet] $inverted]
      lappend ::reset_tree_cells $inst
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

foreach pattern $::env(RESET_CLONE_REGISTERS) {
  set sources {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend sources $inst }
  }
  if {[llength $sources] != 1} {
    utl::error FLW 960 "reset clones: $pattern matches [llength $sources] registers"
  }
  set source [lindex $sources 0]
  set output [$source findITerm QN]
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 961 "reset clones: [$source getName] drives a port"
  }

  # LOADS BY TILE AND POLARITY
  set ::reset_tree_cells {}
  set tiles {}
  foreach leaf [reset_leaves $net 0] {
    lassign $leaf iterm parity
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $leaf
  }

  # ONE COPY A TILE
  set index 0
  dict for {key leaves} $tiles {
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [[[lindex $leaf 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $leaves]}]
    set y [expr {$sum_y / [llength $leaves]}]

    set name "[$source getName]_clone$index"
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    foreach pin {CLK D SI SE} {
      [$copy findITerm $pin] connect [[$source findITerm $pin] getNet]
    }
    set true_net [odb::dbNet_create $block ${name}_qn]
    [$copy findITerm QN] connect $true_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    set inverted_net ""
    foreach leaf $leaves {
      lassign $leaf iterm parity
      if {$parity && $inverted_net eq ""} {
        set inverter [odb::dbInst_create $block $inverter_master ${name}_inv]
        set inverted_net [odb::dbNet_create $block ${name}_q]
        [$inverter findITerm A] connect $true_net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      $iterm disconnect
      $iterm connect [expr {$parity ? $inverted_net : $true_net}]
    }
    incr index
  }

  # The original buffers and inverters now drive nothing.
  foreach inst [lsort -unique $::reset_tree_cells] {
    set tree_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$tree_net ne "NULL"} { odb::dbNet_destroy $tree_net }
  }
  utl::info FLW 962 "reset clones: [$source getName] copied $index times, [llength $::reset_tree_cells] tree cells removed"
}
