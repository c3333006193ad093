# ============================================================================
# report_selects.tcl : butterfly swap selects and add paths
# ============================================================================
source [file join [file dirname [info script]] .. scripts checkout_path.tcl]

foreach liberty $::env(SELECT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(SELECT_ODB)
read_sdc $::env(SELECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SELECT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SELECT_SPEF)] && $::env(SELECT_SPEF) ne ""} {
  read_spef $::env(SELECT_SPEF)
  set parasitics "extracted, [checkout_path $::env(SELECT_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc worst_slack_of {paths} {
  if {![llength $paths]} {
    error "report_selects: no timed path"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set report [open $::env(SELECT_REPORT) w]
puts $report "layout       [checkout_path $::env(SELECT_ODB)]"
puts $report "parasitics   $parasitics"
puts $report "constraints  [checkout_path $::env(SELECT_SDC)], slow corner, $::env(SELECT_CLOCKS) clocks"
puts $report ""

# ============================================================================
# Each butterfly
# ============================================================================
# The select tree is turn[0] and every buffer or inverter net behind it. The
# add paths end at the sum rotation's last place and the output register,
# both loaded from next_re and next_im.
set summary {}
foreach bank {analysis synthesis} {
  foreach stream {0 1 2 3} {
    set butterfly "u_${bank}_bank.g_stream\[$stream\].u_transform.u_butterfly"
    set root [get_nets -quiet "$butterfly.turn\[0\]"]
    if {[llength $root] != 1} {
      error "report_selects: no net $butterfly.turn\[0\]"
    }
    set ends [get_pins -quiet [list "$butterfly.g_sum\\\[3\\\].stored_*/D" "$butterfly.final_*/D"]]
    if {[llength $ends] != 72} {
      error "report_selects: [llength $ends] add path ends in $butterfly, 72 expected"
    }

    puts $report "$bank $stream"
    puts $report [format "  %-64s %-18s %4s %8s %8s %8s" net driver fo "load fF" "slew ns" "slack ns"]
    set waiting [list $root]
    set worst_slew 0.0
    set drivers {}
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      set driver ""
      set loads {}
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        } else {
          lappend loads $pin
        }
      }
      set slew [get_property $driver slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      set slack [worst_slack_of [find_timing_paths -through $driver -path_delay max]]
      set cell [get_property [get_property $driver instance] ref_name]
      lappend drivers $cell
      puts $report [format "  %-64s %-18s %4d %8.1f %8.3f %8.3f" [get_full_name $net] $cell [llength $loads] \
        [expr {[get_property $net capacitance] * 1000.0}] $slew $slack]
      foreach pin $loads {
        set liberty [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $liberty is_buffer] || [get_property $liberty is_inverter]} {
          foreach output [get_pins -of_objects [get_property $pin instance]] {
            if {[get_property $output direction] eq "output"} {
              lappend waiting [get_nets -of_objects $output]
            }
          }
        }
      }
    }
    set through [worst_slack_of [find_timing_paths -through [get_pins -of_objects $root -filter "direction == output"] -path_delay max]]
    set adds [worst_slack_of [find_timing_paths -to $ends -path_delay max]]
    puts $report [format "  worst slack through turn\[0\] %.3f ns, of the add paths %.3f ns" $through $adds]
    puts $report ""
    lappend summary [list "$bank $stream" [lindex $drivers 0] [llength $drivers] $worst_slew $through $adds]
  }
}

puts $report [format "%-12s %-18s %6s %14s %14s %14s" butterfly "turn\[0\] cell" nets "worst slew ns" "through ns" "add paths ns"]
foreach row $summary {
  puts $report [format "%-12s %-18s %6d %14.3f %14.3f %14.3f" {*}$row]
}
close $report
