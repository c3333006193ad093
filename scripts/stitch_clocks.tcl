# ============================================================================
# stitch_clocks.tcl : hold paths of listed scan stitches
# ============================================================================
# Sign-off's parasitics and constraints as read, on the final netlist. The
# worst min-delay path into each listed scan data pin is written as JSON,
# with both clock paths.
foreach liberty $::env(STITCH_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(STITCH_NETLIST)
link_design $::env(STITCH_TOP)
read_spef $::env(STITCH_SPEF)

# Sign-off writes its constraints with loads in fF
set_cmd_units -capacitance fF
read_sdc $::env(STITCH_SDC)

set pins {}
set channel [open $::env(STITCH_PINS)]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $line]]
  if {[llength $pin] != 1} {
    error "stitch clocks: no pin $line"
  }
  lappend pins $pin
}
close $channel
if {[llength $pins] == 0} {
  error "stitch clocks: no pins listed in $::env(STITCH_PINS)"
}

report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format json > $::env(STITCH_JSON)
puts "stitch paths written to $::env(STITCH_JSON) for [llength $pins] pins"
