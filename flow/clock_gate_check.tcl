# ============================================================================
# clock_gate_check.tcl : no ungated buffer serves one clock gate alone
# ============================================================================
# A gate placed beside its registers is normally one sink of a shared leaf.
# Where the tree builder still gives a gate a buffer of its own on the
# ungated side (a gate far from other sinks, or with a large gated subtree
# that it clocks early), that buffer is removed and the gate takes its
# clock from the buffer's driver. Repair then sees the earlier arrival.
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_root [[ord::get_db_block] findNet clk]
if {$clock_root eq "NULL"} {
  utl::error FLW 986 "clock gates: no net clk"
}
set walk [clock_tree_walk $clock_root]
set lone [clock_lone_gate_buffers $walk]

set removed {}
foreach pair $lone {
  lassign $pair name gate
  set cell [get_cells $name]
  if {![get_property [get_property $cell liberty_cell] is_buffer]} {
    continue
  }
  remove_buffers $cell
  lappend removed $pair
}

set walk [clock_tree_walk $clock_root]
set left [clock_lone_gate_buffers $walk]

set channel [open $::env(REPORTS_DIR)/4_cts_clock_gates.rpt w]
puts $channel [format "clock gates on clk        %d" [dict size [dict get $walk gates]]]
puts $channel [format "ungated tree cells        %d" [llength [dict get $walk sides ungated]]]
puts $channel [format "removed, one gate alone   %d" [llength $removed]]
foreach pair $removed {
  puts $channel "  [lindex $pair 0] -> [lindex $pair 1]"
}
puts $channel [format "left, one gate alone      %d" [llength $left]]
foreach pair $left {
  puts $channel "  [lindex $pair 0] -> [lindex $pair 1]"
}
close $channel

if {[llength $left]} {
  utl::error FLW 987 "clock gates: [llength $left] ungated tree cells still serve one clock gate alone,\
    see $::env(REPORTS_DIR)/4_cts_clock_gates.rpt"
}
utl::info FLW 988 "clock gates: [llength $removed] ungated buffers that served one gate alone removed, none left"
