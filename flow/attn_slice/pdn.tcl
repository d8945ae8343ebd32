# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the bands and the control end. M7 straps run over the
# partitions down onto their M6 pins, and M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0

# A second set of M8 and M9 straps halved the mesh pitch, since the drop at the SRAMs sits
# mostly in the mesh (run I1), and took VDD from 1.88% to 1.50% at the block table, still
# over the top's 1.4% (run T16). Two more sets halve it again. The set at 11.25 um puts a
# second pair of M9 straps under each 16 um bump pad, so every bump feeds twice the
# straps. The first set keeps its offset, which the bump grid follows (flow/bumps.py).
# M8 and M9 carry no signal. The sets stand 6.25 um apart: at 10.5 and 23.0 um, 1.5 um
# from the VDD strap of the set before, pdngen left out the VSS strap of both sets on M8
# and M9 without a message (run T26b's DEF: 67 VSS straps on M9 against 133 VDD), and the
# IR check found a VSS feed point of the bump list on no wire. At 11.25 and 23.75 um
# every set has both straps (pdngen alone on the floorplan database, record T27).
foreach offset {11.25 17.5 23.75} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset $offset
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock vias between M6 and M7 stand 34 nm apart and between M8 and M9 break the
# stream-out rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The partitions' supply pins are their M6 straps, reached from the M7 straps above.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells attn_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRIDS
# The SRAMs carry their supply on M4 straps under an M1 to M4 blockage. M5 straps are
# drawn over each SRAM and dropped onto those straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
