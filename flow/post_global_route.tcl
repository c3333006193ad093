# ============================================================================
# post_global_route.tcl : timing of every scene on the global routes
# ============================================================================
report_scenes $::env(REPORTS_DIR)/5_1_grt_timing.rpt "global route, after repair, global-route parasitics"
