# ============================================================================
# macros.tcl : SRAM rows along the north and south core edges
# ============================================================================
# The analysis lines and the coefficient memory sit flush with the north
# edge in R0, pins facing south to the logic. The synthesis lines and the
# routing buffer sit flush with the south edge in MX, pins facing north.
# Another outline's places come from its table.
source [file join [file dirname [info script]] strip.tcl]

set site_width 0.48

foreach {role path master row column side} $macro_roles {
  set inst   [dict get $macro_insts $role]
  set width  [expr {[[$inst getMaster] getWidth]  / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  lassign [dict get $columns $column] column_lx column_ux

  # Macro pins lie on the 0.48 um grid, so the origin does too
  switch $side {
    west   { set x $column_lx }
    east   { set x [expr {$column_ux - $width}] }
    middle { set x [expr {($column_lx + $column_ux - $width) / 2.0}] }
  }
  set x [expr {round($x / $site_width) * $site_width}]

  if {$row eq "north"} {
    set y [expr {$core_uy - $height}]
    set orientation R0
  } else {
    set y $core_ly
    set orientation MX
  }

  # Another outline's table gives every place
  if {$outline ne "strip"} {
    lassign [dict get $macro_places $role] x y orientation
    if {[info exists ::env(ROUTING_ORIENTATION)] && $role eq "routing"} {
      set orientation $::env(ROUTING_ORIENTATION)
    }
    if {$orientation ni {R0 MX MY R180}} {
      utl::error FLW 915 "macros: $role in $orientation, outside the kit's orientation family"
    }
    if {abs($x / $site_width - round($x / $site_width)) > 1e-6} {
      utl::error FLW 916 "macros: $role at x $x um, off the 0.48 um grid"
    }
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Keep-out of one halo around the macro, within the core
  set keep_lx [expr {max($core_lx, $x - $halo)}]
  set keep_ly [expr {max($core_ly, $y - $halo)}]
  set keep_ux [expr {min($core_ux, $x + $width + $halo)}]
  set keep_uy [expr {min($core_uy, $y + $height + $halo)}]
  odb::dbBlockage_create $block \
    [expr {round($keep_lx * $dbu)}] [expr {round($keep_ly * $dbu)}] \
    [expr {round($keep_ux * $dbu)}] [expr {round($keep_uy * $dbu)}]

  utl::info FLW 911 [format "macro %-13s %-24s %s at %.2f %.2f" $role [$inst getName] $orientation $x $y]
}
