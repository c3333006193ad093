# ============================================================================
# select_drive.tcl : butterfly swap selects sized from their load
# ============================================================================
# turn[0] of each butterfly selects the swap of all 32 sum multiplexer
# inputs, through the buffers and inverters that synthesis and repair put
# behind it, and starts the butterfly's worst add paths. Every driver of
# that tree gets the smallest drive of its function whose output slew at
# the net's global-route load is within the target, at the slow corner.
# Repair's own choice is never made smaller.
set select_patterns {
  u_analysis_bank.g_stream*.u_transform.u_butterfly.turn[0]
  u_synthesis_bank.g_stream*.u_transform.u_butterfly.turn[0]
}
set select_slew_ns 0.20
set select_hold_ns $::env(HOLD_SLACK_MARGIN)

# Drives of a master's function that are allowed, smallest first
proc select_drives {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family]} {
    return [list $master_name]
  }
  set pins [lsort [lmap port [get_lib_pins -quiet */${master_name}/*] { get_name $port }]]
  set drives {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> drive] || [get_property $cell dont_use]} {
      continue
    }
    if {[lsort [lmap port [get_lib_pins -quiet */${name}/*] { get_name $port }]] ne $pins} {
      continue
    }
    lappend drives [list $drive $name]
  }
  lmap pair [lsort -integer -index 0 -unique $drives] { lindex $pair 1 }
}

proc select_output {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc select_hold {pin} {
  set worst 1e9
  foreach path [find_timing_paths -through $pin -path_delay min] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# ============================================================================
# Select trees
# ============================================================================
set select_nets {}
foreach pattern $select_patterns {
  set nets [get_nets -quiet $pattern]
  if {[llength $nets] != 4} {
    utl::error FLW 990 "select drive: [llength $nets] nets match $pattern, 4 expected"
  }
  foreach net $nets {
    set waiting [list [get_full_name $net]]
    while {[llength $waiting]} {
      set waiting [lassign $waiting name]
      if {$name in $select_nets} {
        continue
      }
      lappend select_nets $name
      foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set output [select_output [get_property $pin instance]]
          if {$output ne ""} {
            lappend waiting [get_full_name [get_nets -of_objects $output]]
          }
        }
      }
    }
  }
}

# ============================================================================
# Sizing
# ============================================================================
set select_rows {}
set resized 0
foreach name $select_nets {
  set net    [get_nets $name]
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    utl::error FLW 991 "select drive: $name has no driving cell"
  }
  set instance [get_property $driver instance]
  set before   [get_property $instance ref_name]
  set slew     [get_property $driver slew_max]
  set hold     [select_hold $driver]
  set load     [expr {[get_property $net capacitance] * 1000.0}]
  set drives   [select_drives $before]
  set master   $before
  set note     ""

  if {[[sta::sta_to_db_inst $instance] isDoNotTouch]} {
    set note "dont_touch"
  } else {
    foreach larger [lrange $drives [expr {[lsearch -exact $drives $before] + 1}] end] {
      if {[get_property $driver slew_max] <= $select_slew_ns} {
        break
      }
      replace_cell $instance $larger
      set master $larger
    }
    # A sizing that takes hold below repair's margin is undone
    if {$master ne $before && [select_hold $driver] < min($select_hold_ns, $hold)} {
      replace_cell $instance $before
      set master $before
      set note "hold"
    }
  }
  if {$master ne $before} {
    incr resized
  }
  lappend select_rows [list $name $before $master $load $slew [get_property $driver slew_max] $note]
}

set channel [open $::env(REPORTS_DIR)/5_1_grt_selects.rpt w]
puts $channel "butterfly swap selects, global-route parasitics, slew target $select_slew_ns ns"
puts $channel [format "%-64s %-18s %-18s %8s %9s %9s  %s" net before after "load fF" "slew ns" "after ns" note]
foreach row $select_rows {
  lassign $row name before master load slew after note
  puts $channel [format "%-64s %-18s %-18s %8.1f %9.3f %9.3f  %s" $name $before $master $load $slew $after $note]
}
close $channel
utl::info FLW 992 "select drive: $resized of [llength $select_nets] drivers of the butterfly swap selects resized"
