# ============================================================================
# patch_paths.tcl : slack of the paths into the patch's registers
# ============================================================================
# Reads sign-off's parasitics and constraints as read of one corner, on the
# A1 layout netlist.
foreach liberty $::env(PATHS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

# Sign-off writes its constraints with loads in fF
set_cmd_units -capacitance fF
read_sdc $::env(PATHS_SDC)

# Endpoints: the register inputs that the patch drives
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set endpoints {}
foreach name $::env(PATHS_NETS) {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "patch net $name is not in the netlist"
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      lappend endpoints [list $name $pin]
    }
  }
}
if {[llength $endpoints] == 0} {
  error "no register input on the patch nets"
}

set channel [open $::env(PATHS_REPORT) w]
puts $channel "corner      $::env(PATHS_CORNER)"
puts $channel "constraints $::env(PATHS_SDC)"
puts $channel "parasitics  $::env(PATHS_SPEF)"
puts $channel ""
puts $channel [format "%-18s %-46s %10s %10s" "patch net" "endpoint" "setup ns" "hold ns"]
foreach endpoint $endpoints {
  lassign $endpoint name pin
  set slacks {}
  foreach kind {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $kind] 0]
    if {$path eq ""} {
      error "no $kind path to [get_full_name $pin]"
    }
    lappend slacks [format "%10.3f" [get_property $path slack]]
  }
  puts $channel [format "%-18s %-46s %s %s" $name [get_full_name $pin] {*}$slacks]
}
close $channel

# Worst path of each kind, for the record
foreach kind {max min} {
  report_checks -to [lmap endpoint $endpoints {lindex $endpoint 1}] -path_delay $kind \
    -fields {slew cap fanout} -digits 3 >> $::env(PATHS_REPORT)
}
puts "paths written"
