# ============================================================================
# eco_route.tcl : detailed route and antenna repair of the ECO
# ============================================================================
foreach liberty $::env(ECO_LIBERTY_SLOW) {
  read_liberty $liberty
}
read_db $::env(ECO_EDIT_ODB)
read_sdc $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Violations in a report of the router
proc router_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco_route: $report holds text but no violation could be read from it"
  }
  return $count
}

# ============================================================================
# Detailed route
# ============================================================================
set drc_report $::env(ECO_REPORTS)/6_eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [router_violations $drc_report]

# Rerouted nets can break the antenna rules again. Each round repairs them
# and routes once more, three rounds at most.
set rounds 0
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log]
while {$antennas > 0 && $rounds < 3} {
  incr rounds
  repair_antennas $::env(ECO_DIODE_CELL)
  detailed_route -output_drc $drc_report -verbose 1
  set violations [router_violations $drc_report]
  set antennas [check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log]
}

# ============================================================================
# Touched nets
# ============================================================================
set unrouted {}
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend unrouted "$name (no such net)"
  } elseif {[llength [concat [$net getITerms] [$net getBTerms]]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

set channel [open $::env(ECO_ROUTE_REPORT) w]
puts $channel [format "%-28s %8d" "nets routed again" [llength $names]]
puts $channel [format "%-28s %8d" "touched nets unrouted" [llength $unrouted]]
puts $channel [format "%-28s %8d" "router violations" $violations]
puts $channel [format "%-28s %8d" "antenna rounds" $rounds]
puts $channel [format "%-28s %8d" "antenna violations left" $antennas]
puts $channel [format "%-28s %8d" "design routed" [design_is_routed]]
foreach name $unrouted {
  puts $channel "unrouted  $name"
}
close $channel

if {[llength $unrouted] || $violations || $antennas || ![design_is_routed]} {
  write_db [file rootname $::env(ECO_ROUTE_ODB)]_failed.odb
  error "eco_route: [llength $unrouted] touched nets unrouted, $violations router violations,\
         $antennas antenna violations (see $::env(ECO_ROUTE_REPORT))"
}
write_db $::env(ECO_ROUTE_ODB)
