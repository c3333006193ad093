# ============================================================================
# check_place.tcl : placed design against constraints, rows and supplies
# ============================================================================
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set report [open $::env(CHECK_REPORT) w]
set faults 0

# Unconstrained endpoints, ports without budgets, unclocked registers
with_output_to_variable setup {
  check_setup -verbose
}
if {[string trim $setup] ne ""} {
  incr faults
  puts $report "constraints: FAIL\n$setup"
} else {
  puts $report "constraints: PASS (check_setup clean)"
}

# Legal placement, macros included
set placement_file [file rootname $::env(CHECK_REPORT)].placement
file delete $placement_file
check_placement -verbose -report_file_name $placement_file
if {[file exists $placement_file] && [file size $placement_file] > 0} {
  incr faults
  puts $report "placement: FAIL (see $placement_file)"
} else {
  puts $report "placement: PASS"
}

# Every supply shape and pin joined
foreach net {VDD VSS} {
  set supply_file [file rootname $::env(CHECK_REPORT)].$net
  if {[catch {check_power_grid -net $net -error_file $supply_file} message]} {
    incr faults
    puts $report "supply $net: FAIL ($message)"
  } else {
    puts $report "supply $net: PASS"
  }
}

puts $report [expr {$faults ? "PLACE CHECK FAIL" : "PLACE CHECK PASS"}]
close $report
if {$faults} {
  error "placed design: $faults checks failed, see $::env(CHECK_REPORT)"
}
