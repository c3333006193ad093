# ============================================================================
# pins.tcl : pin order on the north, south and west edges
# ============================================================================
# Each stream's pins sit in the free edge of its slice, beside its analysis
# line (north) or synthesis line (south). clk and rst_n sit beside the
# coefficient memory, where the clock trunk starts. APB and test pins take
# the west edge between the slice 0 macros.
source [file join [file dirname [info script]] strip.tcl]

# ============================================================================
# Pin order
# ============================================================================
# edge   anchor macro  side of it  placing   pins, west to east or north to south
set pin_order {
  north  analysis0     east        spread    {in0_tvalid in0_tready in0_tdata[0:31]}
  north  analysis1     east        spread    {in1_tvalid in1_tready in1_tdata[0:31]}
  north  coefficients  west        against   {clk rst_n}
  north  analysis2     west        spread    {in2_tdata[31:0] in2_tready in2_tvalid}
  north  analysis3     west        spread    {in3_tdata[31:0] in3_tready in3_tvalid}
  south  synthesis0    east        spread    {out0_tvalid out0_tready out0_tdata[0:31]}
  south  synthesis1    east        spread    {out1_tvalid out1_tready out1_tdata[0:31]}
  south  synthesis2    west        spread    {out2_tdata[31:0] out2_tready out2_tvalid}
  south  synthesis3    west        spread    {out3_tdata[31:0] out3_tready out3_tvalid}
  west   analysis0     south       spread    {pclk presetn psel penable pwrite pready pslverr
                                              paddr[11:0] pwdata[31:0] prdata[31:0]
                                              test_mode scan_en scan_in[7:0] scan_out[7:0]}
}

# Stepping C0: each stream's pins sit in the channel beside its own half of
# its pair, stream 0 west and stream 1 east of pair 0, stream 2 west and
# stream 3 east of pair 1. The order along each edge is B0's.
set pin_columns {}
if {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1}} {
  set pin_order {
    north  analysis_pair0   west     spread    {in0_tvalid in0_tready in0_tdata[0:31]}
    north  analysis_pair0   east     spread    {in1_tvalid in1_tready in1_tdata[0:31]}
    north  coefficients     west     against   {clk rst_n}
    north  analysis_pair1   west     spread    {in2_tdata[31:0] in2_tready in2_tvalid}
    north  analysis_pair1   east     spread    {in3_tdata[31:0] in3_tready in3_tvalid}
    south  synthesis_pair0  west     spread    {out0_tvalid out0_tready out0_tdata[0:31]}
    south  synthesis_pair0  east     spread    {out1_tvalid out1_tready out1_tdata[0:31]}
    south  synthesis_pair1  west     spread    {out2_tdata[31:0] out2_tready out2_tvalid}
    south  synthesis_pair1  east     spread    {out3_tdata[31:0] out3_tready out3_tvalid}
    west   analysis_pair0   south    spread    {pclk presetn psel penable pwrite pready pslverr
                                                paddr[11:0] pwdata[31:0] prdata[31:0]
                                                test_mode scan_en scan_in[7:0] scan_out[7:0]}
  }
  set pin_columns {in0_tvalid slice0 in1_tvalid slice1 in2_tdata[31:0] slice2 in3_tdata[31:0] slice3
                   out0_tvalid slice0 out1_tvalid slice1 out2_tdata[31:0] slice2 out3_tdata[31:0] slice3}
}

# ============================================================================
# Pin geometry
# ============================================================================
set die    [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set vertical_layer   Metal2
set horizontal_layer Metal3
set track_x          0.48
set track_y          0.42
set pin_width        0.20
set pin_length       0.80
set clearance        10.0
set against_pitch    4.80

# ============================================================================
# Placement
# ============================================================================
set placed 0
foreach {edge anchor side placing group} $pin_order {
  # bus[a:b] lists its bits from a to b
  set names {}
  foreach item $group {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }

  set inst [dict get $macro_insts $anchor]
  set box  [$inst getBBox]
  set macro_lx [expr {[$box xMin] / double($dbu)}]
  set macro_ly [expr {[$box yMin] / double($dbu)}]
  set macro_ux [expr {[$box xMax] / double($dbu)}]
  set macro_uy [expr {[$box yMax] / double($dbu)}]

  # The free span along the edge beside the anchor
  if {$edge eq "west"} {
    set south_macro [dict get $macro_insts [expr {[dict exists $macro_insts synthesis0] ? "synthesis0" : "synthesis_pair0"}]]
    set span_low  [expr {[[$south_macro getBBox] yMax] / double($dbu) + $clearance}]
    set span_high [expr {$macro_ly - $clearance}]
  } else {
    foreach {role path master row slice slice_side} $macro_roles {
      if {$role eq $anchor} {
        lassign [dict get $columns $slice] column_lx column_ux
      }
    }
    if {[dict exists $pin_columns [lindex $group 0]]} {
      lassign [dict get $columns [dict get $pin_columns [lindex $group 0]]] column_lx column_ux
    }
    if {$side eq "east"} {
      set span_low  [expr {$macro_ux + $clearance}]
      set span_high [expr {$column_ux - $clearance}]
    } else {
      set span_low  [expr {$column_lx + $clearance}]
      set span_high [expr {$macro_lx - $clearance}]
    }
  }

  set count [llength $names]
  if {$placing eq "spread"} {
    set pitch [expr {($span_high - $span_low) / double($count)}]
    set start [expr {$span_low + $pitch / 2.0}]
  } else {
    set pitch $against_pitch
    set start [expr {$side eq "west" ? $span_high - ($count - 0.5) * $pitch : $span_low + $pitch / 2.0}]
  }
  if {$pitch < 2 * $track_x} {
    utl::error FLW 920 "pins: $count pins beside $anchor need more than [expr {$span_high - $span_low}] um"
  }

  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      north {
        set x [expr {round($offset / $track_x) * $track_x}]
        place_pin -pin_name $name -layer $vertical_layer -location [list $x [expr {$die_uy - $pin_length / 2.0}]] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      south {
        set x [expr {round($offset / $track_x) * $track_x}]
        place_pin -pin_name $name -layer $vertical_layer -location [list $x [expr {$die_ly + $pin_length / 2.0}]] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      west {
        # listed north to south
        set y [expr {round(($span_high - ($offset - $span_low)) / $track_y) * $track_y}]
        place_pin -pin_name $name -layer $horizontal_layer -location [list [expr {$die_lx + $pin_length / 2.0}] $y] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
    }
    incr index
    incr placed
  }
}

# Every port is in the table
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 921 "pins: the table places $placed of $ports ports"
}
utl::info FLW 922 "pins: $placed ports placed by the pin order"

source [file join [file dirname [info script]] sram_reads.tcl]
