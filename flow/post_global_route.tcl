# ============================================================================
# post_global_route.tcl : swap selects, timing on the global routes
# ============================================================================
# Butterfly swap selects from their global-route load. Repair at this stage
# resizes and rebuffers those trees again, so they are sized after it, as
# the last edit before detailed routing.
if {[info exists ::env(RESET_BYPASS_HELD)] && $::env(RESET_BYPASS_HELD)} {
  set ::reset_bypass_hold 0
  source [file join [file dirname [info script]] reset_bypass.tcl]
}

global_route -start_incremental
source [file join [file dirname [info script]] select_drive.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_scenes $::env(REPORTS_DIR)/5_1_grt_timing.rpt "global route, after repair, global-route parasitics"
