# ============================================================================
# path_excerpts.tcl : worst paths of the final layout for the run record
# ============================================================================
# Reads sign-off's parasitics and its constraints as read (effective.sdc) of
# one mode and corner, on the final netlist, and writes the paths that the
# run record quotes.

source [file join [file dirname [info script]] checkout_path.tcl]

foreach liberty $::env(PATHS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

# Sign-off writes its constraints with loads in fF
set_cmd_units -capacitance fF
read_sdc $::env(PATHS_SDC)

set report $::env(PATHS_REPORT)
set fields {-fields {slew cap fanout} -digits 3}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]

proc section {title args} {
  upvar report report
  set channel [open $report a]
  puts $channel "\n==== $title"
  close $channel
  if {[catch {report_checks {*}$args > $report.part} message]} {
    error "$title: $message"
  }
  set part [open $report.part]
  set text [read $part]
  close $part
  if {[string first "Startpoint" $text] < 0 && [string first "Endpoint" $text] < 0} {
    error "$title: no path reported"
  }
  set channel [open $report a]
  puts -nonewline $channel $text
  close $channel
  file delete $report.part
}

# Run and period ahead of the excerpts, since each grade has its own run
set channel [open $report w]
puts $channel "constraints [checkout_path $::env(PATHS_SDC)]"
puts $channel "parasitics  [checkout_path $::env(PATHS_SPEF)]"
puts $channel "clk period  [get_property [get_clocks clk] period] ns"
close $channel

switch $::env(PATHS_KIND) {
  setup {
    section "five worst setup endpoints, clock clk" -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 -format end
    section "worst setup path, clock clk" -path_delay max -path_group clk {*}$fields
    section "worst setup path from out*_tready" -path_delay max -from [get_ports out*_tready] {*}$fields
    section "worst setup path from in*_tdata" -path_delay max -from [get_ports in*_tdata*] {*}$fields
    section "worst setup path to out*_tdata" -path_delay max -to [get_ports out*_tdata*] {*}$fields
  }
  hold {
    section "worst hold path" -path_delay min {*}$fields
    section "worst hold path into an SRAM input" -path_delay min -to $sram_inputs {*}$fields
    section "worst hold path from in*_tdata" -path_delay min -from [get_ports in*_tdata*] {*}$fields
    section "worst hold path to out*_tdata" -path_delay min -to [get_ports out*_tdata*] {*}$fields
  }
  default {
    error "PATHS_KIND is setup or hold"
  }
}
# Worst transition of the mode and corner against its limit
set channel [open $report a]
puts $channel "\n==== worst transition"
close $channel
report_check_types -max_slew -digits 3 >> $report

puts "paths written to $report"
