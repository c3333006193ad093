# ============================================================================
# clock_group.tcl : clock tree buffers, load and wire by gate
# ============================================================================
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
source [file join [file dirname [info script]] checkout_path.tcl]

foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
  set layout $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_ODB)
  set layout $::env(CLOCK_ODB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Wire per layer
# ============================================================================
# Centre-line length of each routed segment, and vias by cut layer
proc net_wire {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths "via [[$shape getTechVia] getName]"
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $::dbu}]
    dict set lengths $layer [expr {[value_or_zero $lengths $layer] + $length}]
  }
  return $lengths
}

proc value_or_zero {lengths key} {
  expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0}
}

proc add_wire {total lengths} {
  dict for {key value} $lengths {
    dict set total $key [expr {[value_or_zero $total $key] + $value}]
  }
  return $total
}

# ============================================================================
# Walk of every clock root
# ============================================================================
set report [open $::env(CLOCK_REPORT) w]
puts $report "layout  [checkout_path $layout]"
puts $report "loads   input pin capacitance from [checkout_path [lindex $::env(CLOCK_LIBERTY) 0]] and the macros' Liberty"
puts $report ""

set failed 0
set routed_nets 0
foreach root $::env(CLOCK_ROOTS) {
  set root_net [$block findNet $root]
  if {$root_net eq "NULL"} {
    puts $report "FAIL  clock root $root: no such net"
    set failed 1
    continue
  }
  set walk [clock_tree_walk $root_net]
  set cells [dict get $walk cells]
  set gates [dict keys [dict get $walk gates]]

  # Sides: ungated, and every gate's gated side
  set side_rows {}
  set gated_buffers 0
  set gated_load 0.0
  set gate_load 0.0
  foreach side [concat ungated [lsort $gates]] {
    set count 0
    set load 0.0
    foreach name [dict get $walk sides $side] {
      incr count
      set load [expr {$load + [lindex [dict get $cells $name] 2]}]
    }
    set own [expr {$side eq "ungated" ? [dict get $walk root_load] : [lindex [dict get $cells $side] 2]}]
    lappend side_rows [list $side $count $load $own [dict get $walk leaves $side]]
    if {$side ne "ungated"} {
      incr gated_buffers $count
      set gated_load [expr {$gated_load + $load}]
      set gate_load  [expr {$gate_load + $own}]
    }
  }
  lassign [lindex $side_rows 0] - ungated_buffers ungated_load root_load ungated_leaves

  set wire_ungated {}
  set wire_gated {}
  foreach net [dict get $walk nets] {
    set lengths [net_wire $net]
    if {[dict size $lengths]} {
      incr routed_nets
    }
    set driver [$net getFirstOutput]
    set side ungated
    if {$driver ne "NULL"} {
      set name [[$driver getInst] getName]
      if {[dict exists $cells $name]} {
        set side [lindex [dict get $cells $name] 0]
      }
    }
    if {$side eq "ungated"} {
      set wire_ungated [add_wire $wire_ungated $lengths]
    } else {
      set wire_gated [add_wire $wire_gated $lengths]
    }
  }

  puts $report "============================================================================"
  puts $report "Clock $root: [llength [dict get $walk nets]] nets, [llength $gates] clock gates"
  puts $report "============================================================================"
  puts $report [format "%-28s %8s %14s" side "buffers" "load fF"]
  puts $report [format "%-28s %8d %14.1f" "ungated, tree buffers" $ungated_buffers $ungated_load]
  puts $report [format "%-28s %8s %14.1f" "ungated, root net" - $root_load]
  puts $report [format "%-28s %8d %14.1f" "gated, tree buffers" $gated_buffers $gated_load]
  puts $report [format "%-28s %8d %14.1f" "gated, clock gates" [llength $gates] $gate_load]
  puts $report [format "%-28s %8d %14.1f" "all" [expr {$ungated_buffers + $gated_buffers + [llength $gates]}] \
    [expr {$ungated_load + $root_load + $gated_load + $gate_load}]]
  puts $report ""
  puts $report [format "leaf pins: %d ungated, %d behind gates" $ungated_leaves \
    [expr {[tcl::mathop::+ 0 {*}[lmap row [lrange $side_rows 1 end] {lindex $row 4}]]}]]
  puts $report ""

  # Wire per layer, ungated and gated
  set layers [lsort -unique [concat [dict keys $wire_ungated] [dict keys $wire_gated]]]
  puts $report [format "%-24s %14s %14s %14s" "layer" "ungated um" "gated um" "all um"]
  foreach layer $layers {
    set ungated [value_or_zero $wire_ungated $layer]
    set gated   [value_or_zero $wire_gated $layer]
    if {[string match "via *" $layer]} {
      puts $report [format "%-24s %14d %14d %14d" $layer $ungated $gated [expr {$ungated + $gated}]]
    } else {
      puts $report [format "%-24s %14.1f %14.1f %14.1f" $layer $ungated $gated [expr {$ungated + $gated}]]
    }
  }
  if {![llength $layers]} {
    puts $report "no routed wire on this clock"
  }
  puts $report ""

  # Buffers that serve one gate alone from its input side
  set lone [clock_lone_gate_buffers $walk]
  if {[llength $lone]} {
    set failed 1
    puts $report "FAIL  [llength $lone] ungated tree cells serve one clock gate alone"
    foreach pair $lone {
      puts $report "  [lindex $pair 0] -> [lindex $pair 1]"
    }
  } else {
    puts $report "PASS  no ungated tree cell serves one clock gate alone"
  }
  puts $report ""

  # Every gate's side
  if {[llength $gates]} {
    puts $report [format "%-80s %8s %8s %10s %10s" "gate" "leaves" "buffers" "buffer fF" "gate fF"]
    foreach row [lrange $side_rows 1 end] {
      lassign $row side count load own leaves
      puts $report [format "%-80s %8d %8d %10.1f %10.1f" $side $leaves $count $load $own]
    }
    puts $report ""
  }
}

if {$routed_nets == 0} {
  puts $report "note  no clock net carries routing in this layout, so the wire table is empty"
}
close $report
if {$failed} {
  utl::error FLW 985 "clock group: a check failed, see $::env(CLOCK_REPORT)"
}
