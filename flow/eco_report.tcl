# ============================================================================
# eco_report.tcl : mended items before and after the ECO
# ============================================================================
# The final layout is timed on the parasitics of the sign-off run after the
# ECO. Endpoint slack is also read from each sign-off run's own endpoint
# list (timing/MODE/CORNER/sta.tsv), which is the figure that signs off.
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] .. scripts checkout_path.tcl]

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Worst slack of every endpoint over the modes and corners of a run
proc signoff_slacks {run} {
  set slacks {}
  foreach list [glob -nocomplain $run/timing/*/*/sta.tsv] {
    foreach line [read_lines $list] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} {
        continue
      }
      lassign $fields - side - - slack endpoint
      set key [list $side $endpoint]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  if {![dict size $slacks]} {
    error "eco_report: no endpoint slack in $run/timing"
  }
  return $slacks
}

proc signoff_verdict {run} {
  set items [read_lines $run/items.tsv]
  lindex [split [lindex $items 0] \t] 1
}

proc signoff_failures {run} {
  lmap line [lrange [read_lines $run/items.tsv] 1 end] { split $line \t }
}

set base_slacks  [signoff_slacks $::env(ECO_BASE_RUN)]
set final_slacks [signoff_slacks $::env(ECO_SIGNOFF_RUN)]

proc signoff_slack {slacks side endpoint} {
  set key [list $side $endpoint]
  if {[dict exists $slacks $key]} {
    return [format %.4f [dict get $slacks $key]]
  }
  return "-"
}

# ============================================================================
# Items
# ============================================================================
set misses {}
set rows {}
foreach line [lrange [read_lines $::env(ECO_MENDS)] 1 end] {
  lassign [split $line \t] kind item measure before action
  switch $kind {
    setup - hold {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      set after [endpoint_slack $item $side]
      set after [expr {$after eq "" ? "unconstrained" : [format %.4f $after]}]
      set signoff_before [signoff_slack $base_slacks $side $item]
      set signoff_after  [signoff_slack $final_slacks $side $item]
      if {$signoff_after eq "-" || $signoff_after < 0} {
        lappend misses "$kind $item: sign-off slack after $signoff_after ns"
      }
    }
    electrical {
      lassign [net_electrical $item] ratio after
      set signoff_before "-"
      set signoff_after  "-"
      if {$ratio > 1.0} {
        lappend misses "$kind $item: $after"
      }
    }
  }
  lappend rows [list $kind $item $action $before $after $signoff_before $signoff_after]
}

# ============================================================================
# Report
# ============================================================================
set verdict_base  [signoff_verdict $::env(ECO_BASE_RUN)]
set verdict_final [signoff_verdict $::env(ECO_SIGNOFF_RUN)]
foreach failure [signoff_failures $::env(ECO_SIGNOFF_RUN)] {
  lappend misses "sign-off after the ECO: [join $failure {  }]"
}

set route [read_lines $::env(ECO_ROUTE_REPORT)]
foreach line $route {
  if {[regexp {^(touched nets unrouted|router violations|antenna violations left)\s+([0-9]+)$} $line -> label count] && $count} {
    lappend misses "route: $label $count"
  }
}

set channel [open $::env(ECO_REPORT) w]
puts $channel "layout after    [checkout_path $::env(ECO_ODB)]"
puts $channel "sign-off before [checkout_path $::env(ECO_BASE_RUN)]  $verdict_base"
foreach failure [signoff_failures $::env(ECO_BASE_RUN)] {
  puts $channel "  [join $failure {  }]"
}
puts $channel "sign-off after  [checkout_path $::env(ECO_SIGNOFF_RUN)]  $verdict_final"
foreach failure [signoff_failures $::env(ECO_SIGNOFF_RUN)] {
  puts $channel "  [join $failure {  }]"
}
puts $channel ""
foreach line [read_lines $::env(ECO_EDIT_REPORT)] {
  if {[regexp {^(cells resized|cells added|edited cells moved|nets to route again)} $line]} {
    puts $channel $line
  }
}
foreach line $route {
  puts $channel $line
}
puts $channel ""
puts $channel "Columns: kind, item, edit, stage before, stage after, sign-off before, sign-off after."
puts $channel "Stage figures are this session's timing on each run's parasitics, slack in ns."
foreach row $rows {
  puts $channel [join $row \t]
}
puts $channel ""
foreach miss $misses {
  puts $channel "miss  $miss"
}
puts $channel "verdict  [expr {[llength $misses] ? "FAIL" : "PASS"}]"
close $channel

if {[llength $misses]} {
  error "eco_report: [llength $misses] misses, see $::env(ECO_REPORT)"
}
