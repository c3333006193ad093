# ============================================================================
# strip.tcl : slice columns and macro roles of the strip
# ============================================================================
# West to east the strip holds slice 0, slice 1, the centre, slice 2 and
# slice 3. The centre is as wide as the routing buffer and its halos, and the
# four slices share the rest.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo    [lindex $::env(MACRO_PLACE_HALO) 0]

# Macro roles: instance path, master, row, column and side of the column
set macro_roles {
  analysis0    u_analysis_line0  RM_IHPSG13_1P_256x32_c2_bm_bist north slice0 west
  analysis1    u_analysis_line1  RM_IHPSG13_1P_256x32_c2_bm_bist north slice1 west
  coefficients u_coefficients    RM_IHPSG13_1P_256x16_c2_bm_bist north centre middle
  analysis2    u_analysis_line2  RM_IHPSG13_1P_256x32_c2_bm_bist north slice2 east
  analysis3    u_analysis_line3  RM_IHPSG13_1P_256x32_c2_bm_bist north slice3 east
  synthesis0   u_synthesis_line0 RM_IHPSG13_1P_256x32_c2_bm_bist south slice0 west
  synthesis1   u_synthesis_line1 RM_IHPSG13_1P_256x32_c2_bm_bist south slice1 west
  routing      u_routing_buffer  RM_IHPSG13_2P_256x32_c2_bm_bist south centre middle
  synthesis2   u_synthesis_line2 RM_IHPSG13_1P_256x32_c2_bm_bist south slice2 east
  synthesis3   u_synthesis_line3 RM_IHPSG13_1P_256x32_c2_bm_bist south slice3 east
}

# Stepping C0 packs two streams' lines into one 256x64 pair and puts the
# routing buffer on one single-port 256x32. Its places come from its table,
# so the rows, columns and sides here only name the pair's first slice.
if {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1}} {
  set macro_roles {
    analysis_pair0  u_analysis_pair0  RM_IHPSG13_1P_256x64_c2_bm_bist north slice0 west
    coefficients    u_coefficients    RM_IHPSG13_1P_256x16_c2_bm_bist north centre middle
    analysis_pair1  u_analysis_pair1  RM_IHPSG13_1P_256x64_c2_bm_bist north slice2 west
    synthesis_pair0 u_synthesis_pair0 RM_IHPSG13_1P_256x64_c2_bm_bist south slice0 west
    routing         u_routing_buffer  RM_IHPSG13_1P_256x32_c2_bm_bist south centre middle
    synthesis_pair1 u_synthesis_pair1 RM_IHPSG13_1P_256x64_c2_bm_bist south slice2 west
  }
}

# Each role's instance, found by master and by the wrapper in its path
set macro_insts {}
foreach {role path master row column side} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\])${path}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "strip: [llength $found] instances of $master under $path"
  }
  dict set macro_insts $role [lindex $found 0]
}

# Column edges
# The strip's centre is as wide as the routing buffer and its halos. Another
# outline takes its columns and macro places from a table of its own.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "strip"}]
if {$outline eq "strip"} {
  set routing_master [[dict get $macro_insts routing] getMaster]
  set centre_width [expr {[$routing_master getWidth] / double($dbu) + 2 * $halo}]
  set slice_width  [expr {($core_ux - $core_lx - $centre_width) / 4.0}]
  set columns [dict create \
    slice0 [list $core_lx [expr {$core_lx + $slice_width}]] \
    slice1 [list [expr {$core_lx + $slice_width}] [expr {$core_lx + 2 * $slice_width}]] \
    centre [list [expr {$core_lx + 2 * $slice_width}] [expr {$core_ux - 2 * $slice_width}]] \
    slice2 [list [expr {$core_ux - 2 * $slice_width}] [expr {$core_ux - $slice_width}]] \
    slice3 [list [expr {$core_ux - $slice_width}] $core_ux]]
} else {
  source [file join [file dirname [info script]] outline_table.tcl]
  set table [outline_table $outline]
  set columns [dict get $table columns]
  set macro_places [dict get $table macros]
}
