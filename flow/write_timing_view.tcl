# ============================================================================
# write_timing_view.tcl : timing model of the block at one corner
# ============================================================================
# Only this corner's libraries are loaded, because a fast model written in a
# session with the slow corner too took the slow minimum period. The
# constraints carry no driving cells, so that no port's driver enters the
# model's arcs. scripts/view_derates.py finishes the model from the files
# written here.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set folder  $::env(VIEW_WORK)
set library $::env(VIEW_LIBRARY)
set cell    $::env(VIEW_CELL)
file mkdir $folder

# Models with propagated and with ideal clocks
# The second serves the paths under set_max_delay -ignore_clock_latency,
# which a check arc against the propagated clock would credit with the
# capture latency.
write_timing_model -library_name $library -cell_name $cell $folder/propagated.lib
unset_propagated_clock [all_clocks]
write_timing_model -library_name $library -cell_name $cell $folder/ideal.lib
set_propagated_clock [all_clocks]

# Clock slews of the model's tables
# The middle of each interval shows how far the tables' interpolation can
# miss the clock tree's answer to the pin slew.
set model [open $folder/propagated.lib]
set text [read $model]
close $model
set slews {}
foreach {match variable values} [regexp -all -inline \
    {variable_1 : (\w+);\s*(?:variable_2 : \w+;\s*)?index_1\("([^"]*)"\)} $text] {
  if {$variable ni {related_pin_transition input_net_transition}} {
    continue
  }
  set axis [split $values ,]
  foreach slew $axis {
    lappend slews $slew
  }
  foreach low [lrange $axis 0 end-1] high [lrange $axis 1 end] {
    lappend slews [expr {($low + $high) / 2}]
  }
}
set slews [lsort -real -unique $slews]
if {![llength $slews]} {
  error "write_timing_view.tcl: no clock slew axis in $folder/propagated.lib"
}

# Mean clock arrival at each slew
# Sign-off counts the port budgets from the mean arrival at the registers,
# so the derate of that arrival goes into every arc.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set arrivals [open $folder/arrivals.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  foreach slew $slews {
    set_input_transition $slew [get_ports $port]
    puts $arrivals "pin\t$name\t$port\t$slew\t[mean_clock_arrival $name]"
  }
}

# Mean clock arrival behind each clock port's driver
# The driving cells come from the grade's func constraints, where they state
# the specification's driver.
set drivers [open $::env(VIEW_DRIVER_SDC)]
set driven 0
while {[gets $drivers line] >= 0} {
  if {![regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise (\S+) -input_transition_fall (\S+) \[get_ports \{?([^\]\}]+)\}?\]$} \
          $line -> lib_cell pin rise fall port]} {
    continue
  }
  foreach clock [all_clocks] {
    if {[get_full_name [lindex [get_property $clock sources] 0]] ne $port} {
      continue
    }
    eval $line
    set name [get_name $clock]
    puts $arrivals "driver\t$name\t$port\t$lib_cell/$pin\t$rise\t[mean_clock_arrival $name]"
    incr driven
  }
}
close $drivers

# Longest path from each input to a pin without a clock
# A set_max_delay path can end at a pin that case analysis blocks, which no
# check arc of the model holds.
foreach port [all_inputs] {
  set longest ""
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path endpoint_clock] ne ""} {
      continue
    }
    set start [lindex [get_property $path points] 0]
    set delay [expr {[get_property $path arrival] - [get_property $start arrival]}]
    if {$longest eq "" || $delay > $longest} {
      set longest $delay
    }
  }
  if {$longest ne ""} {
    puts $arrivals "unclocked\t[get_full_name $port]\t$longest"
  }
}
close $arrivals
if {$driven != [llength [all_clocks]]} {
  error "write_timing_view.tcl: $driven of [llength [all_clocks]] clock ports have a driving cell in $::env(VIEW_DRIVER_SDC)"
}
