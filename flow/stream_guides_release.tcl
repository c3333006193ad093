# ============================================================================
# stream_guides_release.tcl : stream guides removed after global placement
# ============================================================================
source [file join [file dirname [info script]] stream_guide_table.tcl]

set block [ord::get_db_block]

set released 0
foreach region [$block getRegions] {
  if {![string match stream_*_guide [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}

# One guide per stream and table line
set expected 0
foreach {ports width depth} [stream_guide_table] {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${ports}(\\d+)_tvalid$" [$bterm getName]]} {
      incr expected
    }
  }
}
if {$released != $expected} {
  utl::error FLW 975 "stream guides: $released guides found after global placement, $expected expected"
}
if {$released} {
  utl::info FLW 976 "stream guides: $released guides released after global placement"
}
