source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# MODE
# The level's SDC is read as sign-off reads it, after the tree and in one mode, so the
# port delays count from a register at the mean clock arrival.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
