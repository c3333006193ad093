# ============================================================================
# eco_timing.tcl : sign-off timing and queries of the ECO
# ============================================================================
# Sign-off times one mode at one corner a session, and its constraints
# choose each corner's own reference registers for the port budgets. Here
# each of those pairs is a mode of its own with one scene, which reads the
# run's parasitics of the corner and its constraints as read there
# (timing/MODE/CORNER/effective.sdc), so that one edit is timed everywhere
# at once.
set eco_run     $::env(ECO_SIGNOFF_RUN)
set eco_corners {slow typ fast}

proc eco_corner_name {run corner} {
  set files [glob -nocomplain -directory $run/parasitics ${corner}_*.spef]
  if {[llength $files] != 1} {
    error "eco_timing: expected one ${corner}_*.spef in $run/parasitics, found [llength $files]"
  }
  file rootname [file tail [lindex $files 0]]
}

foreach corner $eco_corners {
  set eco_liberty($corner) $::env(ECO_LIBERTY_[string toupper $corner])
  foreach liberty $eco_liberty($corner) {
    read_liberty $liberty
  }
}

read_db $::env(ECO_ODB)

proc eco_read_parasitics {run} {
  foreach corner $::eco_corners {
    read_spef -name $corner $run/parasitics/[eco_corner_name $run $corner].spef
  }
}

eco_read_parasitics $eco_run

# Sign-off times recovery, removal and clock gating checks too
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled      1

set eco_scenes {}
foreach mode $::env(ECO_MODES) {
  foreach corner $eco_corners {
    set scene ${mode}_$corner
    set constraints $eco_run/timing/$mode/[eco_corner_name $eco_run $corner]/effective.sdc
    if {![file exists $constraints]} {
      error "eco_timing: $constraints is missing"
    }
    set_mode $scene
    define_scene $scene -mode $scene -liberty $eco_liberty($corner) -spef $corner
    # The file is written in ns and fF, without a units line
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $constraints
    set_operating_conditions -analysis_type on_chip_variation
    lappend eco_scenes $scene
  }
}
set_mode [lindex $eco_scenes 0]

# A net's reduced model is kept once the constraints ask for an arrival.
# Reading the parasitics again drops those models.
eco_read_parasitics $eco_run

# ============================================================================
# Queries
# ============================================================================
proc find_pin {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

proc driver_of {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc loads_of {net} {
  lmap pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set pin
  }
}

# Worst path to an endpoint over every scene
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -scenes $::eco_scenes -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  lindex $ends 0
}

proc endpoint_slack {name side} {
  set end [worst_path $side -to [find_pin $name]]
  if {$end eq ""} {
    return ""
  }
  get_property $end slack
}

proc slack_through {pin side} {
  set end [worst_path $side -through $pin]
  if {$end eq ""} {
    return 1e9
  }
  get_property $end slack
}

# Stages of a path: each driving instance pin with the delay from the
# point before it to the load after it, cell and wire together
proc path_stages {end} {
  set points [get_property $end points]
  set stages {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    set start [expr {$index > 0 ? [get_property [lindex $points $index-1] arrival] \
                                : [get_property [lindex $points $index] arrival]}]
    set stop  [expr {$index + 1 < [llength $points] ? [get_property [lindex $points $index+1] arrival] \
                                                     : [get_property [lindex $points $index] arrival]}]
    lappend stages [list [get_full_name [get_property $pin instance]] [expr {$stop - $start}]]
  }
  lsort -real -decreasing -index 1 $stages
}

# Worst ratio of a net's slew and load to their limits, over every scene
proc net_electrical {net_name} {
  set worst 0.0
  set text ""
  foreach scene $::eco_scenes {
    foreach kind {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$kind -net [get_nets $net_name] -scenes $scene -digits 4 -no_line_splits
      set report [sta::redirect_string_end]
      foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} {
          if {$limit > 0 && $value / $limit > $worst} {
            set worst [expr {$value / $limit}]
            set text [format "%s %.4f/%.4f %s" [string map {max_ {}} $kind] $value $limit $scene]
          }
        }
      }
    }
  }
  list $worst $text
}

# ============================================================================
# Violations
# ============================================================================
# Every net over a slew, load or fanout limit, and every endpoint below 0
# in any scene
proc electrical_violators {} {
  set nets {}
  foreach scene $::eco_scenes {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -digits 4 -no_line_splits
    set report [sta::redirect_string_end]
    set kind ""
    foreach line [split $report \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> heading]} {
        set kind $heading
      } elseif {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin_name limit value]} {
        set pin [find_pin $pin_name]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $net]} {
          dict set nets $net [list $kind $scene $pin_name $value $limit]
        }
      }
    }
  }
  return $nets
}

proc timing_violators {side} {
  set worst {}
  foreach scene $::eco_scenes {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0.0] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $scene]
      }
    }
  }
  return $worst
}
