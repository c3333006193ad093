# ============================================================================
# clock_gate_place.tcl : clock gates to the centroid of their registers
# ============================================================================
# Global placement left the gates a median 144 um (at most 255 um) from
# their registers in run W2, and the tree builder then gave 34 of them a
# buffer of their own on the ungated side. Each gate therefore goes to the
# centroid of the cells that its output drives, and legalization finds it a
# site there.
source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set gates   0
set skipped 0
set moves   {}
foreach inst [$block getInsts] {
  if {[clock_cell_kind [$inst getMaster]] ne "gate"} {
    continue
  }
  incr gates
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    incr skipped
    continue
  }
  set output [clock_output_net $inst]
  if {$output eq "NULL"} {
    utl::error FLW 980 "clock gates: [$inst getName] drives no net"
  }

  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    utl::error FLW 981 "clock gates: [$inst getName] drives no cell"
  }

  set master [$inst getMaster]
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moves [expr {hypot($x - $old_x, $y - $old_y) / $dbu}]
}

if {[llength $moves]} {
  set sorted [lsort -real $moves]
  utl::info FLW 982 [format "clock gates: %d of %d moved to their registers' centroid, median %.1f um, largest %.1f um, %d fixed" \
    [llength $moves] $gates [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $skipped]
} else {
  utl::warn FLW 983 "clock gates: none of $gates moved, $skipped fixed"
}
