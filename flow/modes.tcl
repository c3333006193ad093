# ============================================================================
# modes.tcl : flow and shift constraints on the built tree
# ============================================================================
# The flow mode times the functional clocks with scan_en and test_mode free,
# and cuts the paths between clk and pclk as asynchronous. In shift both
# clock ports come from one tester source, so hold between the two trees is
# real there. Shift therefore joins as a second mode, at both corners, and
# every repair from the tree on sees it.
set ::clock_tree_built 1

set_mode flow
set ::sdc_mode flow
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set ::sdc_mode shift
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

set ::sdc_mode flow
set_mode flow

# Worst setup and hold slack of every scene
proc report_scenes {file title} {
  set channel [open $file w]
  puts $channel $title
  puts $channel [format "%-12s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $channel [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $channel
}
