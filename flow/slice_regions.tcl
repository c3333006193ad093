# ============================================================================
# slice_regions.tcl : stream units fenced into their slices
# ============================================================================
# The pins come first, as in the flow's own hook after macro placement.
source [file join [file dirname [info script]] pins.tcl]

# ============================================================================
# Units of each stream
# ============================================================================
# The placer fences every region, whatever its type, so a cell left out of
# the groups cannot stand in a slice. Each group therefore takes the logic
# of its units as well as their named cells.
set unit_patterns {
  {^u_mac_array\.g_slice\\?\[S\\?\]\.}
  {^u_analysis_bank\.g_stream\\?\[S\\?\]\.u_transform\.}
  {^u_synthesis_bank\.g_stream\\?\[S\\?\]\.u_transform\.}
  {^g_stream\\?\[S\\?\]\.u_stream_in\.}
  {^g_stream\\?\[S\\?\]\.u_stream_out\.}
  {^u_analysis_bank\.u_analysis_lineS\.}
  {^u_synthesis_bank\.u_synthesis_lineS\.}
}
set streams {0 1 2 3}

# Named cells by hierarchy, all other named cells as the centre's
array set unit_of {}
set matches {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0} {
    continue
  }
  set unit centre
  foreach stream $streams {
    foreach pattern $unit_patterns {
      if {[regexp [string map [list S $stream] $pattern] $name]} {
        set unit $stream
        dict incr matches "$stream $pattern"
        break
      }
    }
    if {$unit ne "centre"} {
      break
    }
  }
  set unit_of($inst) $unit
  lappend frontier $inst
}

# A pattern that finds no cell means the names have changed
foreach stream $streams {
  foreach pattern $unit_patterns {
    if {![dict exists $matches "$stream $pattern"]} {
      utl::error FLW 950 "slice regions: no cell of stream $stream matches $pattern"
    }
  }
}

# ============================================================================
# Logic by fan-out cone
# ============================================================================
# An unnamed cell takes the unit that most of the first named cells in its
# fan-out cone belong to, given more than half of them. Shared logic and
# cells that reach no named cell stay free. Clock and scan pins are not
# followed, since the scan chains are stitched by location later.
set skipped_pins {SCD SCE}
while {[llength $frontier] > 0} {
  array unset votes
  array set votes {}
  foreach inst $frontier {
    set unit $unit_of($inst)
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in $skipped_pins} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[info exists unit_of($driver_inst)]} {
        continue
      }
      lappend votes($driver_inst) $unit
    }
  }

  set frontier {}
  foreach inst [array names votes] {
    set count [llength $votes($inst)]
    set tally {}
    foreach unit $votes($inst) {
      dict incr tally $unit
    }
    set unit shared
    dict for {candidate number} $tally {
      if {2 * $number > $count} {
        set unit $candidate
      }
    }
    set unit_of($inst) $unit
    lappend frontier $inst
  }
}

# ============================================================================
# Regions
# ============================================================================
# Each box spans its slice column over the full core height. The regions
# steer global placement only and are removed after it, so the clock tree
# and every repair buffer may stand anywhere.
set region_type EXCLUSIVE
set core_ly_dbu [$core yMin]
set core_uy_dbu [$core yMax]

foreach stream $streams {
  lassign [dict get $columns slice$stream] slice_lx slice_ux
  set region [odb::dbRegion_create $block slice${stream}_region]
  $region setRegionType $region_type
  odb::dbBox_create $region \
    [expr {round($slice_lx * $dbu)}] $core_ly_dbu \
    [expr {round($slice_ux * $dbu)}] $core_uy_dbu
  dict set groups $stream [odb::dbGroup_create $region slice${stream}_group]
}

set named    [dict create 0 0 1 0 2 0 3 0]
set unnamed  [dict create 0 0 1 0 2 0 3 0]
set free     [dict create centre 0 shared 0 unreached 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists unit_of($inst)]} {
    dict incr free unreached
    continue
  }
  set unit $unit_of($inst)
  if {$unit in {centre shared}} {
    dict incr free $unit
    continue
  }
  [dict get $groups $unit] addInst $inst
  if {[string first . [$inst getName]] < 0} {
    dict incr unnamed $unit
  } else {
    dict incr named $unit
  }
}

foreach stream $streams {
  lassign [dict get $columns slice$stream] slice_lx slice_ux
  utl::info FLW 951 [format "slice %d region %s x %.2f to %.2f: %d named and %d unnamed cells" \
    $stream $region_type $slice_lx $slice_ux [dict get $named $stream] [dict get $unnamed $stream]]
}
utl::info FLW 952 [format "outside the slice regions: %d centre, %d shared, %d unreached cells" \
  [dict get $free centre] [dict get $free shared] [dict get $free unreached]]
