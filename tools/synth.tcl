# ============================================================================
# synth.tcl : gatesyn synthesis on the approved cell list
# ============================================================================
# Run by tools/flow.mk with the inputs in the environment.

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)

# ============================================================================
# Libraries
# ============================================================================
# The standard-cell Liberty comes first because it sets the time unit, and the
# macros follow it.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef -tech $::env(TECH_LEF)

set excluded {}
foreach line [split [string trim [read [set channel [open $::env(SYNTH_DONT_USE)]]]] "\n"] {
  if {![string match "#*" $line] && $line ne ""} {
    lappend excluded $line
  }
}
close $channel
set_dont_use $excluded

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their source names and polarity, so that sign-off's register
# check and the equivalence proof pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Sources
# ============================================================================
read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_FILES)
link_design $top

# Write data bits 31:16 stay in the clk-side capture register, and so in the
# pclk-side one, although no register reads them yet: a metal-only revision
# can then add a written field from spare cells.
set kept_nets {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend kept_nets "u_register_file.data\[$bit\]"
}
set_dont_touch [get_nets $kept_nets]
puts "write data bits kept: [llength [get_nets $kept_nets]]"

# Clock gates are instantiated by hand and stay even where always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ============================================================================
# Constraints
# ============================================================================
set ::sdc_mode flow
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $::env(SYNTH_STAGES)

# ============================================================================
# Results
# ============================================================================
file mkdir [file dirname $netlist]
write_netlist -flat $netlist

report_cell_usage -flat
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
