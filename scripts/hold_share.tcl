# ============================================================================
# hold_share.tcl : hold buffers' share of the standard-cell area
# ============================================================================
# Hold repair names every cell that it adds hold*. The share counts them
# against all standard cells, fill and macros left out.
source [file join [file dirname [info script]] checkout_path.tcl]

set share_limit 8.0

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  error "hold share: no standard cells in $::env(HOLD_DEF)"
}
set share [expr {100.0 * $hold_area / $cell_area}]

set report [open $::env(HOLD_REPORT) w]
puts $report "layout          [checkout_path $::env(HOLD_DEF)]"
puts $report [format "cell area       %12.1f um2 (standard cells, fill left out)" $cell_area]
puts $report [format "hold cells      %12.1f um2" $hold_area]
dict for {name count} $hold_masters {
  puts $report [format "  %-28s %7d" $name $count]
}
set verdict [expr {$share < $share_limit ? "PASS" : "FAIL"}]
puts $report [format "share           %12.2f %%, limit under %.0f %%: %s" $share $share_limit $verdict]
close $report
if {$verdict eq "FAIL"} {
  error "hold share: [format %.2f $share] % of cell area, see $::env(HOLD_REPORT)"
}
