# ============================================================================
# slice_regions_release.tcl : slice regions removed after global placement
# ============================================================================
# The router has no soft region, so the fences of slice_regions.tcl go once
# the cells stand in their slices. Detailed placement, the clock tree and
# repair then treat every cell alike.
set block [ord::get_db_block]

set released 0
foreach region [$block getRegions] {
  if {![string match slice*_region [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
if {$released != 4} {
  utl::error FLW 953 "slice regions: $released of 4 regions found after global placement"
}
utl::info FLW 954 "slice regions: 4 regions released after global placement"

# ============================================================================
# Port buffers
# ============================================================================
# The port buffers are made after the fences and join no group, so global
# placement held those of the slices in the centre. Each goes back beside
# its pin, and detailed placement legalizes it.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 955 "slice regions: $moved port buffers put beside their pins"

# Chains are stitched on the global placement as in the signed-off flow
source [file join [file dirname [info script]] scan_stitch.tcl]
