# ============================================================================
# unit_guides.tcl : control units guided along the data flow
# ============================================================================
# The cells of each line of the outline's unit table get a region at the
# line's place, sized from their area over the line's fill share. Lines of
# one place share a region. The placer holds a region as a fence, so
# unit_guides_release.tcl removes every guide after global placement, before
# legalization, as the stream guides are removed.
source [file join [file dirname [info script]] unit_guide_table.tcl]
source [file join [file dirname [info script]] outline_table.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set rules [unit_guide_table]
if {[llength $rules] == 0} {
  utl::error FLW 1114 "unit guides: no unit rule in [unit_table_path]"
}

# ============================================================================
# Cells of each rule
# ============================================================================
set members {}
set areas   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach rule $rules {
    if {[unit_name_match [dict get $rule pattern] $name]} {
      set unit [dict get $rule unit]
      dict lappend members $unit $inst
      dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0)
                                  + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      break
    }
  }
}
foreach rule $rules {
  if {![dict exists $members [dict get $rule unit]]} {
    utl::error FLW 1115 "unit guides: no cell matches [dict get $rule pattern] ([dict get $rule unit])"
  }
}

# Unnamed logic driven by the registers of a cone rule, up to the next
# register, macro or named cell, clock and scan pins not followed
foreach rule $rules {
  if {[dict get $rule cone] ne "yes"} {
    continue
  }
  set unit [dict get $rule unit]
  array unset taken
  foreach other [dict values $members] {
    foreach inst $other {
      set taken($inst) 1
    }
  }
  set frontier [dict get $members $unit]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          set master [$cell getMaster]
          if {[info exists taken($cell)] || ![$sink isInputSignal] || [$master isBlock] || [$master isSequential]
              || [string first . [$cell getName]] >= 0 || [[$sink getMTerm] getName] in {SCD SCE}} {
            continue
          }
          set taken($cell) 1
          dict lappend members $unit $cell
          dict set areas $unit [expr {[dict get $areas $unit] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
          lappend following $cell
        }
      }
    }
    set frontier $following
  }
}

# ============================================================================
# Places
# ============================================================================
# The logic band lies between the keep-outs on the core's south and north
# edges
set band_ly $core_ly
set band_uy $core_uy
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] <= [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
  } elseif {[$box yMax] >= [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
  }
}
set band_middle [expr {($band_ly + $band_uy) / 2}]

set buffer [$block findInst u_routing_stage.u_routing_buffer.u_sram]
if {$buffer eq "NULL"} {
  utl::error FLW 1116 "unit guides: no routing buffer macro"
}
set buffer_box [$buffer getBBox]
set buffer_lx [expr {[$buffer_box xMin] / double($dbu)}]
set buffer_ux [expr {[$buffer_box xMax] / double($dbu)}]

set apb_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^p(sel|enable|write|addr|wdata|rdata|ready|slverr)} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend apb_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {[llength $apb_ys] == 0} {
  utl::error FLW 1117 "unit guides: no APB pin placed"
}
set apb_y [expr {[tcl::mathop::+ {*}$apb_ys] / [llength $apb_ys]}]

set columns [dict get [outline_table $::env(OUTLINE)] columns]

# Box of one place for a cell area, in um
proc unit_guide_box {place area fill} {
  upvar core_lx core_lx core_ly core_ly core_ux core_ux core_uy core_uy band_ly band_ly band_uy band_uy \
        band_middle band_middle buffer_lx buffer_lx buffer_ux buffer_ux apb_y apb_y columns columns
  set needed [expr {$area / $fill}]
  set side   [expr {min(sqrt($needed), ($band_uy - $band_ly) / 2)}]
  switch -regexp -matchvar found -- $place {
    {^buffer$} {
      lassign [dict get $columns centre] column_lx column_ux
      if {$buffer_lx < $column_lx || $buffer_ux > $column_ux} {
        utl::error FLW 1118 "unit guides: the routing buffer lies outside the centre column"
      }
      set height [expr {min($needed / ($column_ux - $column_lx), ($band_uy - $band_ly) / 2)}]
      set half   [expr {max($column_ux - $column_lx, $needed / $height) / 2}]
      set middle [expr {($buffer_lx + $buffer_ux) / 2}]
      return [list [expr {$middle - $half}] $band_ly [expr {$middle + $half}] [expr {$band_ly + $height}]]
    }
    {^middle$} {
      set middle [expr {($core_lx + $core_ux) / 2}]
      return [list [expr {$middle - $side / 2}] [expr {$band_uy - $side}] [expr {$middle + $side / 2}] $band_uy]
    }
    {^west$} {
      set ly [expr {max($core_ly, min($apb_y - $side / 2, $core_uy - $side))}]
      return [list $core_lx $ly [expr {$core_lx + $side}] [expr {$ly + $side}]]
    }
    {^slice([0-3])$} {
      lassign [dict get $columns slice[lindex $found 1]] column_lx column_ux
      set height [expr {min($needed / ($column_ux - $column_lx), ($band_uy - $band_ly) / 2)}]
      return [list $column_lx [expr {$band_middle - $height / 2}] $column_ux [expr {$band_middle + $height / 2}]]
    }
  }
  utl::error FLW 1123 "unit guides: unknown place $place"
}

# ============================================================================
# Guides
# ============================================================================
set places {}
foreach rule $rules {
  dict lappend places [dict get $rule place] $rule
}
dict for {place place_rules} $places {
  set area 0.0
  set cells {}
  foreach rule $place_rules {
    set unit [dict get $rule unit]
    set area [expr {$area + [dict get $areas $unit]}]
    set cells [concat $cells [dict get $members $unit]]
  }
  lassign [unit_guide_box $place $area [dict get [lindex $place_rules 0] fill]] guide_lx guide_ly guide_ux guide_uy

  set region [odb::dbRegion_create $block unit_${place}_guide]
  odb::dbBox_create $region \
    [expr {round($guide_lx * $dbu)}] [expr {round($guide_ly * $dbu)}] \
    [expr {round($guide_ux * $dbu)}] [expr {round($guide_uy * $dbu)}]
  set group [odb::dbGroup_create $region unit_${place}_group]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 1119 [format "unit guides: %s (%s), %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f" \
    $place [join [lmap rule $place_rules {dict get $rule unit}] ", "] [llength $cells] $area \
    $guide_lx $guide_ux $guide_ly $guide_uy]
}
