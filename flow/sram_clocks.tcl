# ============================================================================
# sram_clocks.tcl : SRAM clock pins hung above their register leaves
# ============================================================================
# Each SRAM clock pin gets a buffer of its own, fed from a level above the
# leaf of the wrapper register nearest the pin, or else from a tree net near
# by, so that the macro is clocked ahead of its wrapper's registers. The
# early clock gives the read data more time and the macro inputs more hold,
# and the inputs, which come straight from the wrapper's registers, have
# time to spare. A first pass hangs every pin at a common aim. The read
# slack that the pin would have at no offset then sets its own aim, enough
# to leave the read path its target, within 0.6 ns. The aim is 0.15 ns at
# least, because the macro inputs' hold needs it: the coefficient memory,
# clocked 0.017 ns ahead, missed hold at its write enable by 3 ps at the
# fast corner.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set early_aim     0.20
set aim_window    0.06
set early_limit   0.60
set early_guard   0.05
set early_floor   0.15
set read_target   0.45
set reach         200.0
set nearby_tries  8
set max_fanout    8
set sram_buffer   sg13g2_buf_4
set buffer_sizes  {sg13g2_buf_2 sg13g2_buf_8}
set clock_buffers $::env(CTS_BUF_LIST)

# Late rising clk arrival at a pin in the slow scene, or an empty string
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc pin_point {iterm dbu} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ============================================================================
# Free-running tree
# ============================================================================
# Only nets ahead of every clock gate serve, since a gated net would stop
# the macro's clock with the gate.
set tree_nets {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend front $output
    }
  }
}

# ============================================================================
# Wrapper registers
# ============================================================================
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set late [rise_arrival $pin]
  if {$late eq ""} {
    utl::error FLW 941 "sram clocks: no rising clk arrival at [get_full_name $pin]"
  }
  dict set register_arrivals [$inst getName] $late
}

# ============================================================================
# Buffers
# ============================================================================
# A second buffer ahead of the first (the lead) takes a pin half a level
# later where the level above lands it too early; unused leads are removed.
set buffer_master [$db findMaster $sram_buffer]
set hung  {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin_name
  set iterm  [[$block findInst $macro_name] findITerm $pin_name]
  set prefix "[join [lrange [split $macro_name .] 0 end-1] .]."
  lassign [pin_point $iterm $dbu] pin_x pin_y

  # Mean arrival of the wrapper's registers, and the one nearest the pin
  set times {}
  set nearest {}
  set nearest_distance 1e9
  dict for {name time} $register_arrivals {
    if {[string first $prefix $name] != 0} {
      continue
    }
    lappend times $time
    set clock_pin [[$block findInst $name] findITerm CLK]
    lassign [pin_point $clock_pin $dbu] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $clock_pin
      set nearest_distance $distance
    }
  }
  if {![llength $times]} {
    utl::error FLW 942 "sram clocks: no registers under $prefix for $macro_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

  # The nearest register's branch, leaf first, through buffers and gates
  set branch {}
  set net [$nearest getNet]
  while {$net ne "NULL"} {
    if {[dict exists $tree_nets [$net getName]]} {
      lappend branch $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input  [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {![llength $branch]} {
    utl::error FLW 943 "sram clocks: no free-running tree net above [[$nearest getInst] getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set lead   [odb::dbInst_create $block $buffer_master "sram_clock_lead_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  set middle [odb::dbNet_create $block "sram_clock_${index}_lead"]
  $output setSigType CLOCK
  $middle setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect [lindex $branch 0]
  $iterm connect $output
  foreach cell [list $buffer $lead] {
    $cell setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $cell setPlacementStatus PLACED
  }

  lappend hung [list $macro_name $pin_name $buffer $lead $middle $mean $branch]
  incr index
}

# The buffers are legalized before any trial, since the wire to the pin counts
detailed_placement
estimate_parasitics -placement

# One feed: the net, the size of the pin's buffer and one or two buffers
proc feed_pin {buffer lead middle net size stages} {
  $buffer swapMaster [[ord::get_db] findMaster $size]
  foreach iterm [list [$buffer findITerm A] [$lead findITerm A] [$lead findITerm X]] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$stages == 1} {
    [$buffer findITerm A] connect $net
  } else {
    [$lead findITerm A]   connect $net
    [$lead findITerm X]   connect $middle
    [$buffer findITerm A] connect $middle
  }
  estimate_parasitics -placement
}

# ============================================================================
# Feed
# ============================================================================
# Each pin tries the levels of its own branch from the leaf up and then the
# tree nets near by whose arrival promises the aim. Where none lands within
# the aim's window, the three best feeds are tried with other buffer sizes,
# and the feeds that land too early with a lead buffer. The pin keeps the
# feed nearest the aim among those that keep the guard to both limits.
set tree_drivers {}
dict for {name flag} $tree_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set late [rise_arrival [sta::db_to_sta_pin $driver]]
  if {$late ne ""} {
    dict set tree_drivers $name [list {*}[pin_point $driver $dbu] $late]
  }
}

# Worst setup slack of the paths from or to a set of macro pins
proc macro_slack {direction pins} {
  set paths [find_timing_paths -path_delay max $direction $pins -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
puts $report "SRAM clock pins against the mean late arrival of their wrapper's registers, slow corner, placement parasitics"
puts $report "aim: the offset that leaves the pin's read path $read_target ns at this stage, within $early_floor to [expr {$early_limit - $early_guard}] ns"
puts $report [format "%-44s %-6s %9s %9s %6s %6s %7s %7s  %-24s %-13s %-7s %s" macro pin registers arrival early aim \
  "read 0" "inputs" "feed net" buffer buffers feed]
set outside 0
set aims {}
set achieved {}
foreach pass {common derived} {
if {$pass eq "derived"} {
  # Each pin's read slack at no offset sets its aim
  estimate_parasitics -placement
  foreach item $hung {
    lassign $item macro_name pin_name
    set port  [string index $pin_name 0]
    set reads [get_pins -quiet $macro_name/${port}_DOUT*]
    set slack [macro_slack -from $reads]
    if {$slack eq ""} {
      # A port that only writes keeps the common aim
      dict set aims $macro_name/$pin_name [list $early_aim -]
      continue
    }
    set read_zero [expr {$slack - [dict get $achieved $macro_name/$pin_name]}]
    set aim [expr {min(max($read_target - $read_zero, $early_floor), $early_limit - $early_guard)}]
    dict set aims $macro_name/$pin_name [list $aim [format %.3f $read_zero]]
  }
}
foreach item $hung {
  lassign $item macro_name pin_name buffer lead middle mean branch
  set pin   [sta::db_to_sta_pin [[$block findInst $macro_name] findITerm $pin_name]]
  set aim   [expr {$pass eq "common" ? $early_aim : [lindex [dict get $aims $macro_name/$pin_name] 0]}]
  set aimed [expr {$mean - $aim}]
  lassign [pin_point [$buffer findITerm A] $dbu] buffer_x buffer_y

  set leaf_delay [expr {[rise_arrival $pin] - [lindex [dict get $tree_drivers [[lindex $branch 0] getName]] 2]}]
  set options {}
  set level 0
  foreach net $branch {
    lappend options [list $net "level $level of its branch"]
    incr level
  }
  set nearby {}
  dict for {name place} $tree_drivers {
    lassign $place x y late
    set net [$block findNet $name]
    if {[lsearch -exact $branch $net] >= 0 || abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
      continue
    }
    lappend nearby [list [expr {abs($late + $leaf_delay - $aimed)}] $net]
  }
  foreach entry [lrange [lsort -real -index 0 $nearby] 0 $nearby_tries-1] {
    lappend options [list [lindex $entry 1] "nearby"]
  }

  # Trials as {band error arrival net how size stages}; band 0 keeps the guard
  set trials {}
  foreach option $options {
    lassign $option net how
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $buffer && [$iterm getInst] ne $lead} {
        incr loads
      }
    }
    if {$loads >= $max_fanout} {
      continue
    }
    feed_pin $buffer $lead $middle $net $sram_buffer 1
    set arrival [rise_arrival $pin]
    set early   [expr {$mean - $arrival}]
    set band    [expr {$early >= $early_guard && $early <= $early_limit - $early_guard ? 0 : 1}]
    lappend trials [list $band [expr {abs($arrival - $aimed)}] $arrival $net $how $sram_buffer 1]
    if {abs($arrival - $aimed) <= $aim_window} {
      break
    }
  }

  if {![llength $trials]} {
    utl::error FLW 946 "sram clocks: every feed near $macro_name/$pin_name drives $max_fanout loads already"
  }
  set trials [lsort -real -index 1 $trials]
  if {[lindex $trials 0 1] > $aim_window} {
    set more {}
    foreach trial [lrange $trials 0 2] {
      foreach size $buffer_sizes {
        lappend more [list [lindex $trial 3] [lindex $trial 4] $size 1]
      }
    }
    set early_trials {}
    foreach trial $trials {
      if {[lindex $trial 2] < $aimed} {
        lappend early_trials $trial
      }
    }
    foreach trial [lrange $early_trials 0 2] {
      lappend more [list [lindex $trial 3] [lindex $trial 4] $sram_buffer 2]
    }
    foreach try $more {
      lassign $try net how size stages
      feed_pin $buffer $lead $middle $net $size $stages
      set arrival [rise_arrival $pin]
      set early   [expr {$mean - $arrival}]
      set band    [expr {$early >= $early_guard && $early <= $early_limit - $early_guard ? 0 : 1}]
      lappend trials [list $band [expr {abs($arrival - $aimed)}] $arrival $net $how $size $stages]
    }
  }

  lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $trials]] 0] band error arrival feed how size stages
  feed_pin $buffer $lead $middle $feed $size $stages
  set early [expr {$mean - $arrival}]
  dict set achieved $macro_name/$pin_name $early
  if {$pass eq "common"} {
    continue
  }
  if {$stages == 1} {
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $middle
  }

  set note ""
  if {$early < 0 || $early > $early_limit} {
    set note "  outside 0 to $early_limit ns"
    incr outside
  }
  set port   [string index $pin_name 0]
  set inputs {}
  foreach input [get_pins -quiet $macro_name/${port}_* -filter "direction == input"] {
    if {![regexp {_(CLK|DLY|BIST_[A-Z]+)(\[[0-9]+\])?$} [get_full_name $input]]} {
      lappend inputs $input
    }
  }
  set input_slack [macro_slack -to $inputs]
  set input_slack [expr {$input_slack eq "" ? "-" : [format %.3f $input_slack]}]
  puts $report [format "%-44s %-6s %9.3f %9.3f %6.3f %6.3f %7s %7s  %-24s %-13s %-7d %s%s" $macro_name $pin_name $mean \
    $arrival $early $aim [lindex [dict get $aims $macro_name/$pin_name] 1] $input_slack [$feed getName] $size $stages $how $note]
}
}
close $report
detailed_placement
estimate_parasitics -placement

if {$outside} {
  utl::warn FLW 945 "sram clocks: $outside SRAM clock pins outside 0 to $early_limit ns ahead of their registers"
}
utl::info FLW 944 "sram clocks: $index SRAM clock pins hung from the free-running tree"
