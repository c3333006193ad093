# ============================================================================
# outline_table.tcl : reads an outline's die, columns and macro places
# ============================================================================
set ::outline_table_dir [file dirname [file normalize [info script]]]

proc outline_table {outline} {
  set path [file join $::outline_table_dir outline_$outline.txt]
  set channel [open $path r]
  set table [dict create columns {} macros {}]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch [lindex $line 0] {
      die {
        dict set table die [lrange $line 1 2]
      }
      column {
        dict set table columns [lindex $line 1] [lrange $line 2 3]
      }
      macro {
        dict set table macros [lindex $line 1] [lrange $line 2 4]
      }
      default {
        close $channel
        utl::error FLW 912 "outline $outline: unknown line '$line' in $path"
      }
    }
  }
  close $channel
  foreach key {die} {
    if {![dict exists $table $key]} {
      utl::error FLW 913 "outline $outline: no $key in $path"
    }
  }
  set macro_count [expr {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1} ? 6 : 10}]
  if {[dict size [dict get $table columns]] != 5 || [dict size [dict get $table macros]] != $macro_count} {
    utl::error FLW 914 "outline $outline: [dict size [dict get $table columns]] columns and\
      [dict size [dict get $table macros]] macros in $path"
  }
  return $table
}
