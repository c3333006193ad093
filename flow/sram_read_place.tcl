# ============================================================================
# sram_read_place.tcl : read-data registers moved to their macro pins
# ============================================================================
# The read path has no room for wire, so each read-data register goes to
# the first two rows beyond its macro's halo, in line with the data pin that
# feeds it. The pins are 11.24 um apart and a register is wider, so
# neighbours take alternate rows. The registers are left FIRM, because
# legalization otherwise pushed one two rows out and past the 75 um reach
# while others took its sites. The global placer would let a register's own
# loads pull it away (154 um in one trial).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The macros' 40 um halo, which this stage no longer has in its settings
set halo_um 40.0
set halo    [expr {round(($halo_um + 1.0) * $dbu)}]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

# Read-data registers of each macro side, by pin position
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set middle_y  [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set sides [dict create below {} above {}]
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
    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set side    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 < $middle_y ? "below" : "above"}]
    dict lappend sides $side [list $pin_x [[lindex $loads 0] getInst]]
  }

  # The two rows nearest the macro outside its halo on each side
  set row_pairs [dict create below {} above {}]
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    if {[$box yMin] >= [$macro_box yMax] + $halo && [llength [dict get $row_pairs above]] < 2} {
      dict lappend row_pairs above $row
    }
  }
  foreach entry [lreverse $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    if {[$box yMax] <= [$macro_box yMin] - $halo && [llength [dict get $row_pairs below]] < 2} {
      dict lappend row_pairs below $row
    }
  }

  foreach side {below above} {
    set index 0
    foreach pair [lsort -integer -index 0 [dict get $sides $side]] {
      lassign $pair pin_x register
      set row [lindex [dict get $row_pairs $side] [expr {$index % 2}]]
      if {$row eq ""} {
        utl::error FLW 952 "sram reads: no row beyond the halo $side [$inst getName]"
      }
      set site   [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set width  [[$register getMaster] getWidth]
      set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      incr index
      incr moved
    }
  }
}
utl::info FLW 951 "sram reads: $moved read-data registers placed at their macro pins"
