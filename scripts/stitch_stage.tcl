# ============================================================================
# stitch_stage.tcl : hold paths of listed scan stitches at the tree stage
# ============================================================================
# Times the built tree as the repair after it saw it (placement parasitics)
# and as the repair at global routing saw it (global-route parasitics), at
# the fast corner, on the flow's own database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set pins {}
set channel [open $::env(STITCH_PINS)]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $line]]
  if {[llength $pin] != 1} {
    error "stitch stage: no pin $line"
  }
  lappend pins $pin
}
close $channel
if {[llength $pins] == 0} {
  error "stitch stage: no pins listed in $::env(STITCH_PINS)"
}

proc write_stitch_paths {pins file} {
  report_checks -path_delay min -scenes fast -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format json > $file
}

estimate_parasitics -placement
write_stitch_paths $pins $::env(STITCH_OUT)_place.json

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_stitch_paths $pins $::env(STITCH_OUT)_grt.json
puts "stitch paths written for [llength $pins] pins"
