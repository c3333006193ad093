# ============================================================================
# utilization.tcl : standard cells and macros over the core
# ============================================================================
# Fill is left out. The core is the extent of the rows.
source [file join [file dirname [info script]] checkout_path.tcl]

foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set cells      0
set fill       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
if {$core_area == 0.0} {
  error "utilization: $::env(UTIL_DEF) has no rows"
}

set report [open $::env(UTIL_REPORT) w]
puts $report "layout          [checkout_path $::env(UTIL_DEF)]"
puts $report [format "core            %10.2f x %.2f um, %.4f mm2" $core_width $core_height [expr {$core_area / 1e6}]]
puts $report [format "standard cells  %10.4f mm2 in %d cells, %d fill cells left out" [expr {$cell_area / 1e6}] $cells $fill]
puts $report [format "macros          %10.4f mm2" [expr {$macro_area / 1e6}]]
puts $report [format "utilization     %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
