# ============================================================================
# unit_guides_release.tcl : unit guides removed after global placement
# ============================================================================
source [file join [file dirname [info script]] unit_guide_table.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each guide's own cells and the other cells that ended inside its box
set released {}
foreach region [$block getRegions] {
  if {![regexp {^unit_(.*)_guide$} [$region getName] -> place]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set inside_members 0
  set member_count 0
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set others 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set inside [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
    if {[dict exists $members $inst]} {
      incr member_count
      incr inside_members $inside
    } elseif {$inside && ![[$inst getMaster] isBlock]} {
      incr others
    }
  }
  utl::info FLW 1120 [format "unit guides: %s held %d of its %d cells and %d other cells" \
    $place $inside_members $member_count $others]

  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  lappend released $place
}

# One guide per place of the table
set expected {}
foreach rule [unit_guide_table] {
  if {[dict get $rule place] ni $expected} {
    lappend expected [dict get $rule place]
  }
}
if {[lsort $released] ne [lsort $expected]} {
  utl::error FLW 1121 "unit guides: guides of [lsort $released] found after global placement,\
    [lsort $expected] expected"
}
if {[llength $released]} {
  utl::info FLW 1122 "unit guides: [llength $released] guides released after global placement"
}
