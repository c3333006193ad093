# ============================================================================
# floorplan.tcl : frozen strip outline and its starting utilization
# ============================================================================
# The starting utilization counts the cells as they will be after the scan
# swap, so every flop counts at the area of its scan twin.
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
# The strip's die is the one frozen at release 1.0, 3457.92 x 884.52 um,
# which the chip's floorplan holds for both speed grades. Its core was sized from the
# 1.0 netlist at 52% starting utilization, and the utilization of this
# netlist in it is reported, not used to size it.
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set die_width   3457.92
set die_height  884.52

# Another outline's die comes from its table
set outline_name [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "strip"}]
if {$outline_name ne "strip"} {
  source [file join [file dirname [info script]] outline_table.tcl]
  lassign [dict get [outline_table $outline_name] die] die_width die_height
}
set margin      $::env(CORE_MARGIN)
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

foreach {size step name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    utl::error FLW 901 "floorplan: $name $size um is not a whole number of sites or rows"
  }
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set outline [open $::env(REPORTS_DIR)/outline.rpt w]
puts $outline [format "flops           %10d" $flops]
puts $outline [format "cell area       %10.1f um2 (scan-mapped)" $cell_area]
puts $outline [format "macro area      %10.1f um2" $macro_area]
puts $outline [format "core            %10.3f x %.3f um" $core_width $core_height]
puts $outline [format "die             %10.3f x %.3f um" $die_width $die_height]
puts $outline [format "utilization     %10.2f %% (target %s %%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]

# The core that the cells and macros would need at the target, as a 2:1
# rectangle (4:1 for stepping C0), rows and sites rounded up
set aspect [expr {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1} ? 4 : 2}]
set needed_area  [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set needed_rows  [expr {int(ceil(sqrt($needed_area / double($aspect)) / $row_height))}]
set needed_sites [expr {int(ceil(sqrt($aspect * $needed_area) / $site_width))}]
puts $outline [format "%d:1 core sized  %10d sites x %d rows (%.2f x %.2f um, %.2f %%)" $aspect $needed_sites $needed_rows \
  [expr {$needed_sites * $site_width}] [expr {$needed_rows * $row_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($needed_sites * $site_width * $needed_rows * $row_height)}]]
close $outline
puts "outline: core $core_width x $core_height um, die $::env(DIE_AREA)"
unset ::env(CORE_UTILIZATION)

# ============================================================================
# Kept write data
# ============================================================================
# Write data bits 31:16 of the clk-side capture register have no reader yet.
# They are kept from the dead-logic removal that follows this step, so that a
# metal-only change can use them; the scan swap takes the mark off again.
set kept_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.data\\?\[(1[6-9]|2[0-9]|3[01])\\?\]} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_registers
  }
}
if {$kept_registers != 16} {
  utl::error FLW 904 "floorplan: $kept_registers of 16 kept write data registers found"
}
utl::info FLW 905 "floorplan: $kept_registers unread write data registers kept"
