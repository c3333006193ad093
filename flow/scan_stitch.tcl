# ============================================================================
# scan_stitch.tcl : eight placement-ordered scan chains with lockup latch
# ============================================================================
# One path runs through every scan flop as a serpentine of upright columns
# from the west end of the strip to the east end, the pclk flops first, and is
# cut into eight chains of equal length. A lockup latch, open while pclk is
# low, follows the last pclk flop, so that in shift the clk flop behind it
# sees a new value only half a period after the pclk edge, whatever the skew
# between the two trees.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set chain_count  8
set column_width 20.0
set lockup_cell  sg13g2_dllrq_1
set tie_cell     sg13g2_tiehi
set port_buffer  sg13g2_buf_4

# A chain must not end on the first stage of a synchronizer, because its Q
# would then reach scan_out across a clock boundary. These are the first
# stages of sync_cell and of both forms of reset_sync.
set first_stage_patterns {*.first_stage\$* *.release_stage\$* *.input_stage_n\$*}

# ============================================================================
# Scan flops by clock
# ============================================================================
set scan_masters [dict values $scan_twins]
set pclk_flops {}
foreach register [all_registers -clock pclk -edge_triggered] {
  dict set pclk_flops [[sta::sta_to_db_inst $register] getName] 1
}

set pclk_points {}
set clk_points  {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {int(floor($x / $column_width))}]
  # Columns run north in even and south in odd numbers
  set key [expr {$column % 2 ? -$y : $y}]
  if {[dict exists $pclk_flops [$inst getName]]} {
    lappend pclk_points [list $column $key $inst $x $y]
  } else {
    lappend clk_points [list $column $key $inst $x $y]
  }
}
if {[llength $pclk_points] != [dict size $pclk_flops]} {
  utl::error FLW 930 "scan stitch: [dict size $pclk_flops] pclk registers, [llength $pclk_points] of them scan flops"
}

# ============================================================================
# Path and cuts
# ============================================================================
proc serpentine {points} {
  return [lsort -integer -index 0 [lsort -real -index 1 $points]]
}

# Clock gate that drives a flop's clock pin through buffers, or "" for an
# ungated flop
proc scan_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set kind [clock_cell_kind [$cell getMaster]]
    if {$kind eq "gate"} {
      return [$cell getName]
    }
    if {$kind ne "buffer"} {
      return ""
    }
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# With SCAN_GATE_GROUPS set, the flops behind one clock gate are stitched
# one after another. The serpentine then runs over the ungated flops and the
# centroids of the gate groups, and each group is walked from the end nearer
# to the last flop before it. Location alone links flops of different words
# of a transform register, and where the tree hangs those word gates on
# different top branches, hold repair buffers the links.
proc gate_grouped {points column_width} {
  set groups {}
  set items {}
  foreach point $points {
    set gate [scan_clock_gate [lindex $point 2]]
    if {$gate eq ""} {
      lappend items [list {*}[lrange $point 0 1] [list $point]]
    } else {
      dict lappend groups $gate $point
    }
  }
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 3]}]
      set sum_y [expr {$sum_y + [lindex $point 4]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {int(floor($x / $column_width))}]
    lappend items [list $column [expr {$column % 2 ? -$y : $y}] [serpentine $members]]
  }

  set ordered {}
  foreach item [serpentine $items] {
    set members [lindex $item 2]
    if {[llength $ordered] && [llength $members] > 1} {
      lassign [lrange [lindex $ordered end] 3 4] last_x last_y
      set head [lindex $members 0]
      set tail [lindex $members end]
      set to_head [expr {abs([lindex $head 3] - $last_x) + abs([lindex $head 4] - $last_y)}]
      set to_tail [expr {abs([lindex $tail 3] - $last_x) + abs([lindex $tail 4] - $last_y)}]
      if {$to_tail < $to_head} {
        set members [lreverse $members]
      }
    }
    lappend ordered {*}$members
  }
  return $ordered
}

set gate_groups [expr {[info exists ::env(SCAN_GATE_GROUPS)] && $::env(SCAN_GATE_GROUPS)}]
set path {}
foreach points [list $pclk_points $clk_points] {
  if {$gate_groups} {
    lappend path {*}[gate_grouped $points $column_width]
  } else {
    lappend path {*}[serpentine $points]
  }
}
set pclk_count [llength $pclk_points]
set flop_count [llength $path]

set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chain_first {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_first $start
  incr start [expr {$base + ($chain < $extra ? 1 : 0)}]
}
lappend chain_first $flop_count

proc is_first_stage {point patterns} {
  set name [[lindex $point 2] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The last pclk flop feeds the lockup latch, so it must not be a first stage
# either. The nearest pclk flop before it that is no first stage takes its
# place.
set last_pclk_index [expr {$pclk_count - 1}]
if {[is_first_stage [lindex $path $last_pclk_index] $first_stage_patterns]} {
  for {set index [expr {$last_pclk_index - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $path $index] $first_stage_patterns]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 935 "scan stitch: every pclk flop is a synchronizer first stage"
  }
  set moved [lindex $path $index]
  set path  [lreplace $path $index $index]
  set path  [linsert $path $last_pclk_index $moved]
  utl::info FLW 936 "scan stitch: the lockup latch follows [[lindex $moved 2] getName] in place of a synchronizer first stage"
}

# A first stage at a chain's end trades places with the nearest flop before
# it that is no first stage, within the same chain and clock.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {[lindex $chain_first [expr {$chain + 1}]] - 1}]
  if {![is_first_stage [lindex $path $last] $first_stage_patterns]} {
    continue
  }
  set floor [expr {$chain == 0 ? $pclk_count : [lindex $chain_first $chain]}]
  for {set index [expr {$last - 1}]} {$index >= $floor} {incr index -1} {
    if {![is_first_stage [lindex $path $index] $first_stage_patterns]} {
      break
    }
  }
  if {$index < $floor} {
    utl::error FLW 931 "scan stitch: chain $chain has only synchronizer first stages to end on"
  }
  set moved [lindex $path $index]
  set path  [lreplace $path $index $index]
  set path  [linsert $path $last $moved]
  utl::info FLW 932 "scan stitch: chain $chain ends on [[lindex $moved 2] getName] in place of a synchronizer first stage"
}

# ============================================================================
# Ports and port buffers
# ============================================================================
proc place_at {inst x y dbu} {
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $port_buffer]
set port_buffers {}
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 933 "scan stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # scan_out is tied low in the RTL until the chains exist
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set in_buffer  [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set head_net   [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm A]  connect $in_net
  [$in_buffer findITerm X]  connect $head_net
  [$out_buffer findITerm X] connect $out_net

  foreach {port buffer} [list $in_port $in_buffer $out_port $out_buffer] {
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    place_at $buffer [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu + 2.0}] \
      [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}] $dbu
    lappend port_buffers $buffer
  }
  lappend chain_heads $head_net
  lappend chain_tails [$out_buffer findITerm A]
}

# ============================================================================
# Lockup latch
# ============================================================================
set last_pclk  [lindex $path [expr {$pclk_count - 1}]]
set first_clk  [lindex $path $pclk_count]
set pclk_leaf  [[[lindex $last_pclk 2] findITerm CLK] getNet]

set lockup     [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup]
set lockup_tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_lockup_tie]
set lockup_q   [odb::dbNet_create $block scan_lockup_q]
set lockup_hi  [odb::dbNet_create $block scan_lockup_reset_n]
[$lockup findITerm GATE_N]    connect $pclk_leaf
[$lockup findITerm Q]         connect $lockup_q
[$lockup findITerm RESET_B]   connect $lockup_hi
[$lockup_tie findITerm L_HI]  connect $lockup_hi
[$lockup findITerm D]         connect [[[lindex $last_pclk 2] findITerm Q] getNet]

set lockup_x [expr {([lindex $last_pclk 3] + [lindex $first_clk 3]) / 2.0}]
set lockup_y [expr {([lindex $last_pclk 4] + [lindex $first_clk 4]) / 2.0}]
place_at $lockup     $lockup_x $lockup_y $dbu
place_at $lockup_tie [expr {$lockup_x + 4.0}] $lockup_y $dbu

# ============================================================================
# Stitch
# ============================================================================
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl from the global placement"
puts $chain_file "# chain position clock kind instance; shift enters at scan_in\[chain\] and leaves at scan_out\[chain\]"

set report [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
puts $report [format "%-6s %6s %10s  %-60s %s" chain flops "link um" "first flop" "last flop"]

set total_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first    [lindex $chain_first $chain]
  set last     [expr {[lindex $chain_first [expr {$chain + 1}]] - 1}]
  set net      [lindex $chain_heads $chain]
  set position 0
  set length   0.0
  set previous {}
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $path $index] column key inst x y
    set clock [expr {$index < $pclk_count ? "pclk" : "clk"}]

    if {$index == $pclk_count && $chain == 0} {
      puts $chain_file "$chain $position pclk latch [$lockup getName]"
      incr position
      set net $lockup_q
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    puts $chain_file "$chain $position $clock flop [string map {\\ {}} [$inst getName]]"
    incr position

    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set net [[$inst findITerm Q] getNet]
  }
  [lindex $chain_tails $chain] connect $net
  set total_length [expr {$total_length + $length}]

  puts $report [format "%-6d %6d %10.0f  %-60s %s" $chain [expr {$last - $first + 1}] $length \
    [string map {\\ {}} [[lindex [lindex $path $first] 2] getName]] \
    [string map {\\ {}} [[lindex [lindex $path $last] 2] getName]]]
}
close $chain_file

# Repair would take out a port buffer whose chain end lies near by, and
# sign-off wants a buffer at every port that switches.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

puts $report ""
puts $report [format "scan flops      %8d (%d on pclk, at the head of chain 0)" $flop_count $pclk_count]
puts $report [format "chain lengths   %8d to %d" $base [expr {$base + ($extra ? 1 : 0)}]]
puts $report [format "link length     %8.1f mm (%.1f um a link)" [expr {$total_length / 1000.0}] \
  [expr {$total_length / ($flop_count - $chain_count)}]]
puts $report "lockup latch    [$lockup getName] ($lockup_cell on [$pclk_leaf getName]) after [string map {\\ {}} [[lindex $last_pclk 2] getName]]"
close $report
utl::info FLW 934 "scan stitch: $flop_count flops in $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}]"
