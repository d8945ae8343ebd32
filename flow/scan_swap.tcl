# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with SE on scan_en.
# SI stays open until the chains are stitched after global placement. OpenROAD's own
# scan_replace crashes on this kit, so the swap is done in the database.
set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "scan swap: no master $name"
  }
  return $master
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low on the gates it infers; shift needs them open, so SE moves to scan_en.
set tie_masters {}
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$net ne "NULL" && ($driver eq "" || ![string match TIELO* [[$driver getMaster] getName]])} {
    utl::error FLW 911 "clock gate [$inst getName] has SE on [$net getName], not on a tie or scan_en"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

utl::info FLW 912 "scan swap: $swapped flops replaced, $kept kept"
