# ============================================================================
# post_cts.tcl : SRAM clocks, constraints on the tree, repair
# ============================================================================
# The port budgets count from the built tree, so the constraints are read
# again before repair.
set hook_dir [file dirname [info script]]
source [file join $hook_dir sram_clocks.tcl]
source [file join $hook_dir modes.tcl]
source [file join $hook_dir clock_gate_check.tcl]

estimate_parasitics -placement
report_scenes $::env(REPORTS_DIR)/4_cts_before_repair.rpt "tree built, before repair, placement parasitics"

# ============================================================================
# Repair
# ============================================================================
# Setup and hold in both modes at both corners. Hold takes the delay cell and
# the buffers of the approved list, with the margin that the SRAM inputs need.
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_scenes $::env(REPORTS_DIR)/4_cts_timing.rpt "tree built, after repair, placement parasitics"
