# ============================================================================
# report_final.tcl : final timing in both sign-off modes at both corners
# ============================================================================
# Sign-off's own modes, func and shift, on the routed layout with the flow's
# one extraction at both corners. Sign-off extracts again with each corner's
# own RC, so its slack differs from these figures.
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(REPORT_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(REPORT_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_def $::env(REPORT_DEF)

# Scenes first, so that the parasitics reach all four
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(REPORT_SLOW_LIBERTY)
define_scene shift_fast -mode shift -liberty $::env(REPORT_FAST_LIBERTY)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(REPORT_FUNC_SDC) shift $::env(REPORT_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# ============================================================================
# Slack by scene
# ============================================================================
set report [open $::env(REPORT_FILE) w]
puts $report "layout          $::env(REPORT_DEF)"
puts $report "parasitics      $::env(REPORT_SPEF), both corners"
puts $report ""
puts $report [format "%-12s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}

# ============================================================================
# Worst paths
# ============================================================================
foreach {side scene} {max slow min slow min fast min shift_fast} {
  with_output_to_variable paths [list report_checks -path_delay $side -scenes $scene -group_path_count 1 \
    -fields {fanout cap slew} -digits 3]
  puts $report ""
  puts $report $paths
}
close $report
