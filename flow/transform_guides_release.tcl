# ============================================================================
# transform_guides_release.tcl : transform guides removed after global placement
# ============================================================================
set block [ord::get_db_block]

set released 0
foreach region [$block getRegions] {
  if {![string match transform_*_guide [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}

set expected 0
if {[info exists ::env(TRANSFORM_GUIDES)]} {
  set expected [dict get {0 0 slices 4 bank 1} $::env(TRANSFORM_GUIDES)]
  if {[info exists ::env(TRANSFORM_GUIDE_BANKS)] && $::env(TRANSFORM_GUIDE_BANKS) ne ""} {
    set expected [expr {$expected * [llength $::env(TRANSFORM_GUIDE_BANKS)]}]
  } else {
    set expected [expr {$expected * 2}]
  }
}
if {$released != $expected} {
  utl::error FLW 997 "transform guides: $released guides found after global placement, $expected expected"
}
if {$released} {
  utl::info FLW 998 "transform guides: $released guides released after global placement"
}
