# ============================================================================
# sram_read_place.tcl : read-data registers moved to their macro pins
# ============================================================================
# The read path has no room for wire, so each read-data register goes to
# the edge of its macro's halo, in line with the data pin that feeds it.
# The global placer otherwise lets a register's own loads pull it away
# (154 um in one trial). Legalization later moves it by a row or two.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The macros' 40 um halo, which this stage no longer has in its settings
set halo_um 40.0
set halo    [expr {round(($halo_um + 1.0) * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set middle_y  [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin_box  [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {([$pin_box yMin] + [$pin_box yMax]) / 2 < $middle_y} {
      set y [expr {[$macro_box yMin] - $halo - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    $register setLocation $x $y
    incr moved
  }
}
utl::info FLW 951 "sram reads: $moved read-data registers moved to their macro pins"
