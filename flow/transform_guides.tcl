# ============================================================================
# transform_guides.tcl : transform guides towards their own lines
# ============================================================================
# Analysis transforms are guided to the north edge of the logic band, under
# the analysis lines, and synthesis transforms to the south edge, over the
# synthesis lines. The placer holds every region as a fence, so a guide is
# a region for global placement alone: transform_guides_release.tcl removes
# it before legalization, and repair and the clock tree treat every cell
# alike.

# The macro halo is read back from the keep-out around the routing buffer,
# since this stage no longer has it in its settings
if {![info exists ::env(MACRO_PLACE_HALO)]} {
  set halo_found ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_routing_buffer* [$inst getName]]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] < [$macro_box xMin] && [$box xMax] > [$macro_box xMax]} {
        set halo_found [expr {([$macro_box xMin] - [$box xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      }
    }
  }
  if {$halo_found eq ""} {
    utl::error FLW 999 "transform guides: no keep-out around the routing buffer"
  }
  set ::env(MACRO_PLACE_HALO) "$halo_found $halo_found"
}
source [file join [file dirname [info script]] strip.tcl]

# Share of a guide's area that the transform's cells take
set guide_fill [expr {[info exists ::env(TRANSFORM_GUIDE_FILL)] ? $::env(TRANSFORM_GUIDE_FILL) : 0.50}]

set transform_patterns {
  analysis  {^u_analysis_bank\.g_stream\\?\[S\\?\]\.}
  synthesis {^u_synthesis_bank\.g_stream\\?\[S\\?\]\.}
}
set streams {0 1 2 3}

# ============================================================================
# Cells of each transform
# ============================================================================
# Named cells by hierarchy. An unnamed cell takes the transform that more
# than half of the first named cells in its fan-out cone belong to, as in
# slice_regions.tcl, with clock and scan pins not followed.
array set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0} {
    continue
  }
  set unit other
  foreach stream $streams {
    dict for {bank pattern} $transform_patterns {
      if {[regexp [string map [list S $stream] $pattern] $name]} {
        set unit "$bank $stream"
      }
    }
  }
  set unit_of($inst) $unit
  lappend frontier $inst
}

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
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      if {![info exists unit_of($driver_inst)]} {
        lappend votes($driver_inst) $unit
      }
    }
  }
  set frontier {}
  foreach inst [array names votes] {
    set tally {}
    foreach unit $votes($inst) {
      dict incr tally $unit
    }
    set unit other
    dict for {candidate number} $tally {
      if {2 * $number > [llength $votes($inst)]} {
        set unit $candidate
      }
    }
    set unit_of($inst) $unit
    lappend frontier $inst
  }
}

# ============================================================================
# Guides
# ============================================================================
# The band between the macro rows and their halos
set band_ly $core_ly
set band_uy $core_uy
foreach {role path master row column side} $macro_roles {
  set box [[dict get $macro_insts $role] getBBox]
  if {$row eq "north"} {
    set band_uy [expr {min($band_uy, [$box yMin] / double($dbu) - $halo)}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu) + $halo)}]
  }
}

set members {}
set areas {}
foreach inst [$block getInsts] {
  if {![info exists unit_of($inst)] || $unit_of($inst) eq "other" || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit $unit_of($inst)
  dict lappend members $unit $inst
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}

# slices: one guide per transform, across its own slice. bank: one guide per
# bank, across slices 1 to 2, where the transforms sit without guides.
set shape $::env(TRANSFORM_GUIDES)
set banks {analysis synthesis}
if {[info exists ::env(TRANSFORM_GUIDE_BANKS)] && $::env(TRANSFORM_GUIDE_BANKS) ne ""} {
  set banks $::env(TRANSFORM_GUIDE_BANKS)
}
if {$shape eq "bank"} {
  set guide_units {}
  foreach bank $banks {
    set cells {}
    set area 0.0
    foreach stream $streams {
      set unit "$bank $stream"
      if {![dict exists $members $unit]} {
        utl::error FLW 995 "transform guides: no cell of the $bank transform of stream $stream"
      }
      set cells [concat $cells [dict get $members $unit]]
      set area [expr {$area + [dict get $areas $unit]}]
    }
    dict set members $bank $cells
    dict set areas $bank $area
    lappend guide_units [list $bank $bank [lindex [dict get $columns slice1] 0] [lindex [dict get $columns slice2] 1]]
  }
} elseif {$shape eq "slices"} {
  set guide_units {}
  foreach stream $streams {
    foreach bank $banks {
      if {![dict exists $members "$bank $stream"]} {
        utl::error FLW 995 "transform guides: no cell of the $bank transform of stream $stream"
      }
      lappend guide_units [list "$bank $stream" $bank {*}[dict get $columns slice$stream]]
    }
  }
} else {
  utl::error FLW 994 "transform guides: TRANSFORM_GUIDES is $shape, not slices or bank"
}

foreach entry $guide_units {
  lassign $entry unit bank guide_lx guide_ux
  set name   [string map {" " ""} $unit]
  set height [expr {min([dict get $areas $unit] / $guide_fill / ($guide_ux - $guide_lx), ($band_uy - $band_ly) / 2.0)}]
  if {$bank eq "analysis"} {
    set guide_ly [expr {$band_uy - $height}]
    set guide_uy $band_uy
  } else {
    set guide_ly $band_ly
    set guide_uy [expr {$band_ly + $height}]
  }
  set region [odb::dbRegion_create $block transform_${name}_guide]
  odb::dbBox_create $region \
    [expr {round($guide_lx * $dbu)}] [expr {round($guide_ly * $dbu)}] \
    [expr {round($guide_ux * $dbu)}] [expr {round($guide_uy * $dbu)}]
  set group [odb::dbGroup_create $region transform_${name}_group]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  utl::info FLW 996 [format "transform guides: %s, %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f" \
    $unit [llength [dict get $members $unit]] [dict get $areas $unit] $guide_lx $guide_ux $guide_ly $guide_uy]
}
