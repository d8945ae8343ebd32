read_db $::env(HANDOFF_ODB)

# The kit's rules hold a single extraction model, so the one extraction is written once
# for each timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# write_spef only reports when there is nothing to write (RCX-0134), so the file is checked.
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef"
  }
}
