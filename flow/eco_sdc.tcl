# CONSTRAINTS FOR THE TIMING ECO (flow/eco.sh, first session)
# The port budgets count from the register clock pin at the mean clock arrival, which
# the constraints find when they are read (at_mean_arrival). Read without wires, they
# picked u_read_staging.read_sel[3]'s clock pin, 364 ps at FF where the registers' mean is
# about 585 ps, and the ECO's hold repair went after 744 port inputs that sign-off passes
# (record E1). Reading them in the ECO's session after its estimate stopped the repair
# there with EST-0104 (inconsistent parasitics state). So this session reads the
# functional constraints on the placement estimate of the clock tree and writes them out
# with the chosen pins; the ECO's session reads that file first.
# Environment: ECO_ODB (the base variant's 5_1_grt.odb), ECO_SDC (the file to write),
# LEVEL_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
if {![array exists ::clock_arrival::chosen]} { error "no reference pin was chosen" }
foreach {name pin} [array get ::clock_arrival::chosen] {
  utl::info FLW 967 "eco constraints: budgets of $name count from [sta::get_full_name $pin]"
}
write_sdc -no_timestamp $::env(ECO_SDC)
