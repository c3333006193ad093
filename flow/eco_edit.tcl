# ============================================================================
# eco_edit.tcl : resize and buffer the last violations
# ============================================================================
source [file join [file dirname [info script]] eco_timing.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set scenes $eco_scenes

# Targets after an edit: slack in hand at every scene, and slew 10% under
# its limit, as the flow's own repair aims
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target  $::env(ECO_HOLD_MARGIN)
set limit_share  [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set step_limit   $::env(ECO_STEP_LIMIT)

# ============================================================================
# Cells
# ============================================================================
set dont_use $::env(ECO_DONT_USE)
set approved {}
set channel [open $::env(ECO_APPROVED)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line in $dont_use} {
    continue
  }
  lappend approved $line
}
close $channel

proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
}

# Larger drives of the same function: the same name before the drive
# suffix and the same signal pins
proc larger_drives {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    return {}
  }
  set master [$::db findMaster $master_name]
  set larger {}
  foreach name $::approved {
    if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] && $other > $drive} {
      set candidate [$::db findMaster $name]
      if {$candidate ne "NULL" && [signal_pins $candidate] eq [signal_pins $master]} {
        lappend larger [list $other $name]
      }
    }
  }
  lmap pair [lsort -integer -index 0 $larger] { lindex $pair 1 }
}

proc approved_cell {pattern} {
  foreach name $::approved {
    if {[string match $pattern $name]} {
      return $name
    }
  }
  error "eco_edit: no approved cell matches $pattern"
}

proc db_instance {instance} {
  sta::sta_to_db_inst [get_cells $instance]
}

proc master_of {instance} {
  [db_instance $instance] getMaster
}

# Nets under dont_touch, such as the SRAM read nets, take no new cell
proc net_kept {net} {
  [sta::sta_to_db_net $net] isDoNotTouch
}

set buffer_cell [approved_cell sg13g2_buf_16]
set fanout_cell [approved_cell sg13g2_buf_4]
set delay_cell  [approved_cell sg13g2_dlygate4sd*]

# ============================================================================
# Edits
# ============================================================================
# Every edit is kept by instance: its master before the ECO and now, and
# the new cells by name
set resized {}
set added   {}
set frozen  {}

proc resize {instance master} {
  set before [[master_of $instance] getName]
  if {![dict exists $::resized $instance] && $instance ni $::added} {
    dict set ::resized $instance $before
  }
  if {![replace_cell $instance $master]} {
    error "eco_edit: replace_cell $instance $master failed"
  }
}

proc next_drive {instance} {
  if {$instance in $::frozen} {
    return ""
  }
  set master [master_of $instance]
  if {[$master isBlock] || [[db_instance $instance] isDoNotTouch]} {
    return ""
  }
  lindex [larger_drives [$master getName]] 0
}

proc pin_location {pin_name} {
  set pin [find_pin $pin_name]
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  set units [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc add_buffer {cell prefix args} {
  set instance [insert_buffer -buffer_cell $cell -buffer_name $prefix -net_name $prefix {*}$args]
  set name [get_full_name $instance]
  lappend ::added $name
  return $name
}

# A sizing that speeds a path must not take hold below its target at any
# path through the cell. Such a sizing is undone and the cell left alone.
proc resize_keeping_hold {instance master} {
  set before [[master_of $instance] getName]
  set output [lindex [lmap pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] ne "output"} continue
    set pin
  }] 0]
  set hold_before [slack_through $output min]
  resize $instance $master
  set hold_after [slack_through $output min]
  if {$hold_after < $::hold_target && $hold_after < $hold_before} {
    replace_cell $instance $before
    if {[dict get $::resized $instance] eq $before} {
      dict unset ::resized $instance
    }
    lappend ::frozen $instance
    return 0
  }
  return 1
}

set mends {}
proc mend {kind item measure before action} {
  lappend ::mends [list $kind $item $measure $before $action]
}

# ============================================================================
# Sign-off's failing checks
# ============================================================================
# The run's verdict, then one line per item that sign-off did not pass:
# check, item and its text
set failing {}
set channel [open $::env(ECO_SIGNOFF_ITEMS)]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lappend failing [split $line \t]
}
close $channel
puts "eco_edit: sign-off fails [llength $failing] items"
foreach entry $failing {
  puts "  [join $entry {  }]"
}

set electrical_before [electrical_violators]
set setup_before      [timing_violators max]
set hold_before       [timing_violators min]
puts "eco_edit: [dict size $electrical_before] nets over a limit, [dict size $setup_before] setup and\
      [dict size $hold_before] hold endpoints below 0"

# Each failing sign-off item must show here too, or this session does not
# time what sign-off timed
foreach entry $failing {
  lassign $entry check name text
  set parts [split $name /]
  set kind [lindex $parts 0]
  set found -1
  if {$check eq "electrical" && $kind in {slew capacitance fanout}} {
    set found [llength [dict filter $electrical_before script {net data} { expr {[lindex $data 0] eq $kind} }]]
  } elseif {$check eq "slack" && $kind in {setup output_setup recovery gating_setup}} {
    set found [dict size $setup_before]
  } elseif {$check eq "slack" && $kind in {hold output_hold removal gating_hold}} {
    set found [dict size $hold_before]
  }
  if {$found == 0} {
    error "eco_edit: sign-off fails $name ($text), which this session does not find"
  } elseif {$found < 0} {
    error "eco_edit: sign-off fails $name ($text), which no edit of this stage mends"
  }
}

global_route -start_incremental
remove_fillers

# ============================================================================
# Slew, load and fanout
# ============================================================================
dict for {net_name violation} $electrical_before {
  lassign $violation kind scene pin_name value limit
  set before [format "%s %.4f/%.4f %s" $kind $value $limit $scene]
  set driver [driver_of [get_nets $net_name]]
  if {$driver eq ""} {
    mend electrical $net_name $kind $before "miss: driven by a port"
    continue
  }
  if {[net_kept [get_nets $net_name]] && ($kind eq "fanout" || [next_drive [get_full_name [get_property $driver instance]]] eq "")} {
    mend electrical $net_name $kind $before "miss: dont_touch net and no larger drive"
    continue
  }
  set instance [get_full_name [get_property $driver instance]]
  set master [[master_of $instance] getName]

  if {$kind eq "fanout"} {
    # Half of the loads, the farthest, move behind a buffer
    set origin [pin_location [get_full_name $driver]]
    set loads [lmap load [loads_of [get_nets $net_name]] {
      set at [pin_location [get_full_name $load]]
      list [get_full_name $load] [expr {abs([lindex $at 0] - [lindex $origin 0]) + abs([lindex $at 1] - [lindex $origin 1])}]
    }]
    set moved [lmap pair [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {
      get_pins [lindex $pair 0]
    }]
    set buffer [add_buffer $::fanout_cell eco_fanout -load_pins $moved]
    mend electrical $net_name $kind $before "$instance $master, $buffer $::fanout_cell on [llength $moved] loads"
    continue
  }

  set steps 0
  while {[lindex [net_electrical $net_name] 0] > $limit_share && $steps < $step_limit} {
    set larger [next_drive $instance]
    if {$larger eq ""} {
      break
    }
    resize $instance $larger
    incr steps
  }
  set action [expr {$steps ? "$instance $master -> [[master_of $instance] getName]" : "$instance $master, no larger drive"}]

  # Where the largest drive is not enough, a strong buffer beside the driver
  # takes the wire
  if {[lindex [net_electrical $net_name] 0] > $limit_share && [net_kept [get_nets $net_name]]} {
    append action ", miss: dont_touch net"
  } elseif {[lindex [net_electrical $net_name] 0] > $limit_share} {
    set buffer [add_buffer $::buffer_cell eco_buffer -net [get_nets $net_name] \
                  -location [pin_location [get_full_name $driver]]]
    append action ", $buffer $::buffer_cell"
  }
  mend electrical $net_name $kind $before $action
}

# ============================================================================
# Setup
# ============================================================================
# The stage of the worst path with the longest delay that has a larger
# drive is sized one step up, until the endpoint has its margin
dict for {endpoint violation} $setup_before {
  lassign $violation slack scene
  set before [format "%.4f %s" $slack $scene]
  set actions {}
  for {set steps 0} {$steps < $step_limit} {incr steps} {
    set end [worst_path max -to [find_pin $endpoint]]
    if {[get_property $end slack] >= $setup_target} {
      break
    }
    set sized 0
    foreach stage [path_stages $end] {
      set instance [lindex $stage 0]
      set larger [next_drive $instance]
      if {$larger eq ""} {
        continue
      }
      set master [[master_of $instance] getName]
      if {[resize_keeping_hold $instance $larger]} {
        lappend actions "$instance $master -> $larger"
        set sized 1
        break
      }
    }
    if {!$sized} {
      lappend actions "no stage left to size"
      break
    }
  }
  mend setup $endpoint slack $before [join $actions ", "]
}

# ============================================================================
# Hold
# ============================================================================
# The shortest delay cell goes in front of the endpoint, one at a time,
# while setup there keeps its margin
dict for {endpoint violation} $hold_before {
  lassign $violation slack scene
  set before [format "%.4f %s" $slack $scene]
  set cells {}
  set note ""
  for {set steps 0} {$steps < $step_limit} {incr steps} {
    if {[endpoint_slack $endpoint min] >= $hold_target} {
      break
    }
    set setup [endpoint_slack $endpoint max]
    if {$setup ne "" && $setup < $setup_target} {
      set note ", no setup slack left"
      break
    }
    set pin [find_pin $endpoint]
    if {[net_kept [get_nets -of_objects $pin]]} {
      set note ", miss: dont_touch net"
      break
    }
    lappend cells [add_buffer $::delay_cell eco_hold -load_pins [list $pin] -location [pin_location $endpoint]]
  }
  mend hold $endpoint slack $before "[llength $cells] $::delay_cell: [join $cells {, }]$note"
}

# ============================================================================
# Placement
# ============================================================================
# Only the resized and new cells may move: all others are locked while the
# placement is legalized. The edited cells are marked unplaced, because the
# legalizer takes a resized cell at its old place for legal even where it
# now overlaps a locked neighbour.
set edited [concat [dict keys $resized] $added]
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && [$instance getName] ni $edited} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
set origins {}
foreach name $edited {
  set instance [db_instance $name]
  dict set origins $name [$instance getLocation]
  $instance setPlacementStatus UNPLACED
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement
set moved 0
foreach name $edited {
  if {[[db_instance $name] getLocation] ne [dict get $origins $name]} {
    incr moved
  }
}

# ============================================================================
# Nets to route again
# ============================================================================
set touched {}
foreach name $edited {
  foreach iterm [[db_instance $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ============================================================================
# Prediction on the same parasitics
# ============================================================================
# The sized cells keep their nets' extracted wires, so the stage's timing
# still holds for them. New nets carry no parasitics until the layout is
# extracted again.
set electrical_after [electrical_violators]
set setup_after      [timing_violators max]
set hold_after       [timing_violators min]

set channel [open $::env(ECO_MENDS) w]
puts $channel [join {kind item measure before action} \t]
foreach entry $mends {
  puts $channel [join $entry \t]
}
close $channel

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

set channel [open $::env(ECO_EDIT_REPORT) w]
puts $channel "layout          $::env(ECO_ODB)"
puts $channel "sign-off run    $::env(ECO_SIGNOFF_RUN)"
puts $channel ""
puts $channel [format "%-28s %8s %8s" "" before predicted]
puts $channel [format "%-28s %8d %8d" "nets over a limit" [dict size $electrical_before] [dict size $electrical_after]]
puts $channel [format "%-28s %8d %8d" "setup endpoints below 0" [dict size $setup_before] [dict size $setup_after]]
puts $channel [format "%-28s %8d %8d" "hold endpoints below 0" [dict size $hold_before] [dict size $hold_after]]
foreach side {max min} {
  set worst 1e9
  foreach scene $scenes {
    set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
  }
  puts $channel [format "%-28s %17.4f" "worst [expr {$side eq {max} ? {setup} : {hold}}] slack, predicted" $worst]
}
puts $channel ""
puts $channel [format "%-28s %8d" "cells resized" [dict size $resized]]
puts $channel [format "%-28s %8d" "cells added" [llength $added]]
puts $channel [format "%-28s %8d" "edited cells moved" $moved]
puts $channel [format "%-28s %8d" "nets to route again" [dict size $touched]]
puts $channel ""
foreach entry $mends {
  puts $channel [join $entry "  "]
}
close $channel

write_db $::env(ECO_OUT_ODB)
