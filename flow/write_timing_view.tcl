# ============================================================================
# write_timing_view.tcl : Liberty timing model of the block at one corner
# ============================================================================
# Only this corner's libraries are loaded, because a fast model written in a
# session with the slow corner too took the slow minimum period. The
# constraints carry no driving cells, so that no port's driver enters the
# model's arcs.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIBERTY_OUT)
