# ============================================================================
# carrier_router.sdc : clocks, port budgets and exceptions by mode
# ============================================================================
# sdc_mode selects func or shift as sign-off reads them (func.sdc, shift.sdc).
# Layout reads this file alone, as flow: func clocks with test_mode and scan_en
# left free, so that repair also sees the shift and capture paths.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set sdc_mode $::sdc_mode
if {$sdc_mode ni {func shift flow}} {
  error "carrier_router.sdc: unknown sdc_mode '$sdc_mode'"
}

# ============================================================================
# Clocks
# ============================================================================
# In shift both clock ports come from one tester source, so clk and pclk share
# one waveform and the paths between them are timed as synchronous.
#
# The clk period of the speed grade comes from CLK_PERIOD_NS, a Tcl or
# environment variable: each sign-off configuration sets it for its modes
# (7.2727 ns for 137.5 MHz, 6.25 ns for 160 MHz), and the build sets the
# layout's 6.25 ns.
if {[info exists ::CLK_PERIOD_NS]} {
  set grade_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set grade_period $::env(CLK_PERIOD_NS)
} else {
  error "carrier_router.sdc: CLK_PERIOD_NS is not set"
}
if {![string is double -strict $grade_period] || $grade_period <= 0} {
  error "carrier_router.sdc: CLK_PERIOD_NS '$grade_period' is not a period"
}

if {$sdc_mode eq "shift"} {
  set clk_period  40.0
  set pclk_period 40.0
} else {
  set clk_period  $grade_period
  set pclk_period 20.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Transition limit
# ============================================================================
# One limit on every net, set ahead of the mode branches so that the flow's
# own mode, func and shift all read it: the scan enable tree and the chain
# stitches switch only in shift, and repair works to it in every mode.
set_max_transition 1.0 [current_design]

# ============================================================================
# Mode
# ============================================================================
if {$sdc_mode eq "func"} {
  # Functional mode: scan and the reset bypass are off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode: reset bypass on, scan_en timed for shift and capture
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ============================================================================
# clk: input and output streams
# ============================================================================
set stream_inputs  [get_ports {in*_tdata[*] in*_tvalid out*_tready}]
set stream_outputs [get_ports {out*_tdata[*] out*_tvalid in*_tready}]

if {$sdc_mode eq "shift"} {
  set stream_in_ns  12.0
  set stream_out_ns 12.0
} else {
  set stream_in_ns  3.3
  set stream_out_ns 2.9
}

# in*_tvalid and out*_tready also enable the input pin and output register
# clock gates. Their budget is checked at the gate's enable against the gate's
# own clock arrival, which leads its registers' by the gated branch.
set_input_delay  {*}$clk_outside -max $stream_in_ns  $stream_inputs
set_input_delay  {*}$clk_outside -min 0.0            $stream_inputs
set_output_delay {*}$clk_outside -max $stream_out_ns $stream_outputs
set_output_delay {*}$clk_outside -min 0.0            $stream_outputs

# ============================================================================
# clk: test ports
# ============================================================================
# Outside shift the test ports keep the shift budget's share of the period
# (12 of 40 ns), because the tester drives them only in shift.
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  set test_ns 12.0
} else {
  set test_ns [expr {0.3 * $clk_period}]
}

set_input_delay  {*}$clk_outside -max $test_ns $test_inputs
set_input_delay  {*}$clk_outside -min 0.0      $test_inputs
set_output_delay {*}$clk_outside -max $test_ns $test_outputs
set_output_delay {*}$clk_outside -min 0.0      $test_outputs

# ============================================================================
# pclk: APB
# ============================================================================
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

if {$sdc_mode eq "shift"} {
  set apb_in_ns  12.0
  set apb_out_ns 12.0
} else {
  set apb_in_ns  9.0
  set apb_out_ns 8.0
}

set_input_delay  {*}$pclk_outside -max $apb_in_ns  $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0         $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_out_ns $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0         $apb_outputs

# ============================================================================
# Resets
# ============================================================================
if {$sdc_mode eq "func"} {
  set_input_delay {*}$clk_outside  0.0 [get_ports rst_n]
  set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]

  # rst_n and presetn are asynchronous in func and reach only their reset
  # synchronizers, so each is bounded by one period of its own clock and has
  # no hold check.
  set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
} else {
  # With the bypass on, the tester drives both resets to every register, so
  # they are timed like the test inputs, hold and removal included.
  set_input_delay {*}$clk_outside  -max $test_ns [get_ports rst_n]
  set_input_delay {*}$clk_outside  -min 0.0      [get_ports rst_n]
  set_input_delay {*}$pclk_outside -max $test_ns [get_ports presetn]
  set_input_delay {*}$pclk_outside -min 0.0      [get_ports presetn]
}

# ============================================================================
# clk and pclk crossings
# ============================================================================
if {$sdc_mode ne "shift"} {
  # clk and pclk are asynchronous outside shift. Every crossing goes through
  # the request and acknowledge handshake, so each path is bounded by one
  # period of its destination clock and has no hold check.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Acknowledge and read data back to the APB side, as above
  set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
