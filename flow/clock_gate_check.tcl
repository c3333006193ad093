# ============================================================================
# clock_gate_check.tcl : no ungated buffer serves one clock gate alone
# ============================================================================
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_root [[ord::get_db_block] findNet clk]
if {$clock_root eq "NULL"} {
  utl::error FLW 986 "clock gates: no net clk"
}
set walk [clock_tree_walk $clock_root]
set lone [clock_lone_gate_buffers $walk]

set channel [open $::env(REPORTS_DIR)/4_cts_clock_gates.rpt w]
puts $channel [format "clock gates on clk        %d" [dict size [dict get $walk gates]]]
puts $channel [format "ungated tree cells        %d" [llength [dict get $walk sides ungated]]]
puts $channel [format "serving one gate alone    %d" [llength $lone]]
foreach pair $lone {
  puts $channel "  [lindex $pair 0] -> [lindex $pair 1]"
}
close $channel

if {[llength $lone]} {
  utl::error FLW 987 "clock gates: [llength $lone] ungated tree cells serve one clock gate alone,\
    see $::env(REPORTS_DIR)/4_cts_clock_gates.rpt"
} else {
  utl::info FLW 988 "clock gates: no ungated tree cell serves one clock gate alone"
}
