# ============================================================================
# report_place.tcl : placed timing at the slow corner by unit
# ============================================================================
source [file join [file dirname [info script]] .. scripts checkout_path.tcl]

foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "placed design   [checkout_path $::env(TIMING_ODB)]"
puts $report "constraints     [checkout_path $::env(TIMING_SDC)], slow corner, ideal clocks, placement parasitics"
puts $report [format "setup WNS       %.3f ns" [worst_slack -max]]
puts $report [format "setup TNS       %.3f ns" [total_negative_slack -max]]
puts $report [format "hold WNS        %.3f ns (before the clock tree and hold repair)" [worst_slack -min]]

# ============================================================================
# Endpoints by unit
# ============================================================================
# The 500 worst endpoints, since the tree and routing still take slack from
# those that pass here. Flat register names keep the path of the RTL instance
# that holds them, and that path is the unit.
set worst_count 500
set ends [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$worst_count - 1}]]
set units {}
foreach path_end $ends {
  set pin   [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  set unit  [regsub {\.?[^.]*$} [regsub {/[^/]+$} $pin ""] ""]
  if {$unit eq ""} {
    set unit "(top)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack $pin]
  }
  lassign [dict get $units $unit] count total worst worst_pin
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list $count $total $worst $worst_pin]
}

puts $report ""
puts $report "the $worst_count endpoints of least setup slack"
puts $report [format "%-40s %8s %10s  %s" unit endpoints "WNS ns" "worst endpoint"]
set rows {}
dict for {unit figures} $units {
  lappend rows [list $unit {*}$figures]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit count total worst pin
  puts $report [format "%-40s %8d %10.3f  %s" $unit $count $worst $pin]
}

# ============================================================================
# Worst paths
# ============================================================================
puts $report ""
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
}
puts $report $paths
close $report
