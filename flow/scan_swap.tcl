# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================
# SCE joins scan_en now. SCD takes the flop's own Q until the chains are
# stitched, which leaves no constant net of thousands of loads for repair to
# buffer and loads each Q as a chain link will.
set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] scan_cells.tcl]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================
# The twin has two more pins, so each flop is rebuilt under its own name with
# its connections moved over.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped {}
foreach inst $flops {
  set name   [$inst getName]
  set flop   [[$inst getMaster] getName]
  set twin   [dict get $scan_twins $flop]
  set pins   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }

  set q_net [[$scan findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $q_net
  }
  [$scan findITerm SCD] connect $q_net
  [$scan findITerm SCE] connect $enable_net
  dict incr swapped "$flop -> $twin"
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
set total 0
dict for {change count} $swapped {
  puts $report [format "%-40s %7d" $change $count]
  incr total $count
}
puts $report [format "%-40s %7d" "scan flops" $total]
close $report
utl::info FLW 903 "scan swap: $total flops to scan twins"

# Reset bypass multiplexers found for the repairs to hold
if {[info exists ::env(RESET_BYPASS_HELD)] && $::env(RESET_BYPASS_HELD)} {
  set ::reset_bypass_hold find
  source [file join [file dirname [info script]] reset_bypass.tcl]
}
