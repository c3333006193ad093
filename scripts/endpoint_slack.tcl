# ============================================================================
# endpoint_slack.tcl : every setup endpoint below a margin, and slow nets
# ============================================================================
# Times a netlist on given parasitics under the committed constraints of one
# mode, at the clk period in CLK_PERIOD_NS, and writes one line per setup
# endpoint whose slack is below ENDPOINT_MARGIN (endpoint, startpoint, slack,
# path group) and one line per net whose worst transition is above the
# SDC's limit. scripts/endpoint_classes.py sorts the lines into classes.

foreach liberty $::env(ENDPOINT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design $::env(ENDPOINT_TOP)
read_spef $::env(ENDPOINT_SPEF)

set ::sdc_mode $::env(ENDPOINT_MODE)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ENDPOINT_MARGIN)
set out [open $::env(ENDPOINT_REPORT) w]
puts $out "# mode $::env(ENDPOINT_MODE), clk period [get_property [get_clocks clk] period] ns, margin $margin ns"

set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $margin -sort_by_slack] {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set check [expr {[get_property $path endpoint_clock] eq "" ? "-" : [get_full_name [get_property $path endpoint_clock]]}]
  puts $out [format "setup\t%.4f\t%s\t%s\t%s" $slack $end $start $check]
  incr count
}

# Nets above the transition limit, worst pin of each
set slow_nets 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 1.0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set cell [get_cells -of_objects $pin]
  puts $out [format "slew\t%.4f\t%s\t%s\t%d" $slew [get_full_name $net] [get_property $cell ref_name] \
    [llength [get_pins -of_objects $net -filter "direction == input"]]]
  incr slow_nets
}
close $out
puts "endpoints written: $count below $margin ns, $slow_nets nets above 1.0 ns"
