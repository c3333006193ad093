# ============================================================================
# extract_corner.tcl : nominal parasitics of the final layout
# ============================================================================
# The layout is read from the final DEF with its LEFs, as sign-off reads it,
# so that every cut takes the technology LEF's resistance.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
