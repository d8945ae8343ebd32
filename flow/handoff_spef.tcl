read_db $::env(HANDOFF_ODB)

# The kit's rules hold a single extraction model, so the one extraction is written once
# for each timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
