# ============================================================================
# hold_paths.tcl : worst hold paths of one mode and corner
# ============================================================================
# Reads sign-off's parasitics and constraints as read (effective.sdc) on the
# final netlist. Writes the worst min-delay path to each of the worst
# endpoints of every path group, with both clock paths, as JSON: once over
# all endpoints and once over register data pins alone, since the SRAM
# input pins hold the worst of the first list.

foreach liberty $::env(HOLD_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)

# Sign-off writes its constraints with loads in fF
set_cmd_units -capacitance fF
read_sdc $::env(HOLD_SDC)

set count $::env(HOLD_COUNT)
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format json > $::env(HOLD_JSON)

# Register data pins, SRAM pins left out
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![string match RM_IHPSG13* [get_property $cell ref_name]]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "no register input pins found"
}
report_checks -path_delay min -to $register_pins -group_path_count $count -endpoint_path_count 1 -format json \
  > $::env(HOLD_REGISTER_JSON)

puts "hold paths written to $::env(HOLD_JSON) and $::env(HOLD_REGISTER_JSON)"
