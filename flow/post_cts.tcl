# ============================================================================
# post_cts.tcl : SRAM clocks, constraints on the tree, repair
# ============================================================================
# The port budgets count from the built tree, so the constraints are read
# again before repair.
set hook_dir [file dirname [info script]]
source [file join $hook_dir sram_clocks.tcl]
source [file join $hook_dir clock_root_fanout.tcl]
source [file join $hook_dir modes.tcl]
source [file join $hook_dir clock_gate_check.tcl]

estimate_parasitics -placement
report_scenes $::env(REPORTS_DIR)/4_cts_before_repair.rpt "tree built, before repair, placement parasitics"

# ============================================================================
# Repair
# ============================================================================
# Setup and hold in both modes at both corners. Hold takes the delay cell and
# the buffers of the approved list, with the margin that the SRAM inputs need.
# Where the flow settings hold the spare flops, each keeps its cell, so that
# its cluster keeps its set, and repair buffers a long scan hop from it
# instead of resizing it. They are held only for the repair, because the
# tree builder and the metal-only changes must edit them.
set spare_flops {}
if {[info exists ::env(SPARE_FLOPS_HELD)] && $::env(SPARE_FLOPS_HELD)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend spare_flops $inst
    }
  }
}
if {[info exists ::env(RESET_BYPASS_HELD)] && $::env(RESET_BYPASS_HELD)} {
  set ::reset_bypass_hold 1
  source [file join $hook_dir reset_bypass.tcl]
}
repair_timing_helper
if {[info exists ::env(RESET_BYPASS_HELD)] && $::env(RESET_BYPASS_HELD)} {
  set ::reset_bypass_hold 0
  source [file join $hook_dir reset_bypass.tcl]
}
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement

report_scenes $::env(REPORTS_DIR)/4_cts_timing.rpt "tree built, after repair, placement parasitics"
