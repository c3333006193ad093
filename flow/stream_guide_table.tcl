# ============================================================================
# stream_guide_table.tcl : reads an outline's stream guide table
# ============================================================================
set ::stream_guide_dir [file dirname [file normalize [info script]]]

# Side of the streams (in or out), width and depth of every guide; none for
# an outline without a table (the strip)
proc stream_guide_table {} {
  set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "strip"}]
  set path [file join $::stream_guide_dir guides_$outline.txt]
  if {![file exists $path]} {
    return {}
  }
  set guides {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] ne "guide" || [llength $line] != 4 || [lindex $line 1] ni {in out}
        || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      close $channel
      utl::error FLW 970 "stream guides: unread line '$line' in $path"
    }
    lappend guides {*}[lrange $line 1 3]
  }
  close $channel
  return $guides
}
