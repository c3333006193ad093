# ============================================================================
# clock_group_fault.tcl : planted buffer ahead of one clock gate
# ============================================================================
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CLOCK_ODB)

# The first gate in name order gets a buffer of its own on its clock input
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[clock_cell_kind [$inst getMaster]] eq "gate"} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  error "clock_group_fault: no clock gate in $::env(CLOCK_ODB)"
}
set gate [lindex [lsort $gates] 0]
insert_buffer -buffer_cell sg13g2_buf_2 -buffer_name planted_gate_buffer -net_name planted_gate_clock \
  -load_pins [get_pins -of_objects [get_cells $gate] -filter "name == CLK"]
puts "clock_group_fault: planted_gate_buffer ahead of $gate"
write_db $::env(CLOCK_FAULT_ODB)
