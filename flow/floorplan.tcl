# ============================================================================
# floorplan.tcl : strip outline from the scan-mapped cell area
# ============================================================================
# The core is sized from the cells as they will be after the scan swap, so
# every flop counts at the area of its scan twin.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_cells.tcl]

# ============================================================================
# Cell and macro area
# ============================================================================
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Outline
# ============================================================================
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# Whole sites across and whole rows up, rounded up so the utilization stays
# at or below the target
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

set outline [open $::env(REPORTS_DIR)/outline.rpt w]
puts $outline [format "flops           %10d" $flops]
puts $outline [format "cell area       %10.1f um2 (scan-mapped)" $cell_area]
puts $outline [format "macro area      %10.1f um2" $macro_area]
puts $outline [format "core            %10.3f x %.3f um" $core_width $core_height]
puts $outline [format "die             %10.3f x %.3f um" $die_width $die_height]
puts $outline [format "utilization     %10.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline
puts "outline: core $core_width x $core_height um, die $::env(DIE_AREA)"
