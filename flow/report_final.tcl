# ============================================================================
# report_final.tcl : final timing in both sign-off modes at both corners
# ============================================================================
# Sign-off's own modes, func and shift, on the routed layout with the flow's
# one extraction at both corners. Sign-off extracts again with each corner's
# own RC, so its slack differs from these figures.
source [file join [file dirname [info script]] .. scripts checkout_path.tcl]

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
puts $report "layout          [checkout_path $::env(REPORT_DEF)]"
puts $report "parasitics      [checkout_path $::env(REPORT_SPEF)], both corners"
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

# ============================================================================
# Clock gate enables
# ============================================================================
# Every clock gate's enable must be timed in both modes at both corners. An
# enable from a port (in*_tvalid, out*_tready) is checked against the gate's
# own clock arrival, which lies ahead of its registers' by the gated branch.
# A metal change that uses a spare flop ties its cluster gate's enable to a
# tie-high cell, which has no timing.
set gate_pins {}
set tied_count 0
foreach pin [get_pins -hierarchical -filter "lib_pin_name == GATE"] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied_count
  } else {
    lappend gate_pins $pin
  }
}
set gate_count [llength $gate_pins]
puts $report ""
puts $report "clock gate enables: $gate_count gates timed, $tied_count tied to a constant"
puts $report [format "%-12s %6s %10s %10s %6s" scene gates "setup WNS" "hold WNS" untimed]
set untimed_total 0
foreach scene [get_scenes] {
  set name [get_name $scene]
  set worst {}
  foreach side {max min} {
    with_output_to_variable table [list report_checks -path_delay $side -scenes $name -to $gate_pins \
      -format end -group_path_count [expr {$gate_count + 10}] -endpoint_path_count 1]
    set slacks {}
    foreach line [split $table "\n"] {
      if {[regexp {/GATE\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
        lappend slacks $slack
      }
    }
    lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "nan"}] [llength $slacks]
  }
  lassign $worst setup_worst setup_count hold_worst hold_count
  set untimed [expr {$gate_count - min($setup_count, $hold_count)}]
  incr untimed_total $untimed
  puts $report [format "%-12s %6d %10s %10s %6d" $name $gate_count $setup_worst $hold_worst $untimed]
}
if {$gate_count == 0 || $untimed_total > 0} {
  puts $report "FAIL  clock gate enables untimed: $untimed_total of $gate_count gates over all scenes"
} else {
  puts $report "PASS  every clock gate enable is timed in every scene"
}
close $report
