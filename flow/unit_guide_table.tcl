# ============================================================================
# unit_guide_table.tcl : reads an outline's control-unit table
# ============================================================================
set ::unit_guide_dir [file dirname [file normalize [info script]]]

proc unit_table_path {} {
  set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "strip"}]
  return [file join $::unit_guide_dir units_$outline.txt]
}

# Whole-name match with * as the only wildcard; the name's escapes are
# dropped, so brackets compare as written
proc unit_name_match {pattern name} {
  set glob [string map {\[ \\\[ \] \\\] ? \\? \\ \\\\} $pattern]
  return [string match $glob [string map {\\ ""} $name]]
}

proc unit_copies_skipped {} {
  set setting [expr {[info exists ::env(UNIT_COPIES)] ? $::env(UNIT_COPIES) : "check"}]
  if {$setting ni {check skip}} {
    utl::error FLW 1110 "unit guides: UNIT_COPIES is '$setting', not check or skip"
  }
  return [expr {$setting eq "skip"}]
}

proc unit_table_lines {} {
  set path [unit_table_path]
  if {![file exists $path]} {
    return {}
  }
  set lines {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

# Unit rules in table order, {s} and {c} expanded, as dicts of rule, unit,
# place, fill, limit, cone and pattern. Copy rules are left out under
# UNIT_COPIES=skip.
proc unit_guide_table {} {
  set path [unit_table_path]
  set rules {}
  foreach line [unit_table_lines] {
    set kind [lindex $line 0]
    if {$kind eq "zone"} {
      continue
    }
    if {$kind ni {unit copy} || [llength $line] != 7
        || ![string is double -strict [lindex $line 3]] || [lindex $line 3] <= 0 || [lindex $line 3] > 1
        || ![string is double -strict [lindex $line 4]] || [lindex $line 5] ni {yes no}
        || ![regexp {^(buffer|middle|west|slice\{s\})$} [lindex $line 2]]} {
      utl::error FLW 1111 "unit guides: unread line '$line' in $path"
    }
    if {$kind eq "copy" && [unit_copies_skipped]} {
      utl::warn FLW 1112 "unit guides: rule '[lindex $line 1]' skipped by UNIT_COPIES=skip"
      continue
    }
    set slices [expr {[string match "*\{s\}*" $line] ? {0 1 2 3} : {-}}]
    set lanes  [expr {[string match "*\{c\}*" $line] ? {0 1} : {-}}]
    foreach slice $slices {
      foreach lane $lanes {
        set expanded [string map [list \{s\} $slice \{c\} $lane] $line]
        lassign $expanded rule unit place fill limit cone pattern
        lappend rules [dict create rule $rule unit $unit place $place fill $fill limit $limit cone $cone \
                         pattern $pattern]
      }
    }
  }
  return $rules
}

# Spare zones as name and patterns, in table order
proc unit_zone_table {} {
  set zones {}
  foreach line [unit_table_lines] {
    if {[lindex $line 0] ne "zone"} {
      continue
    }
    if {[llength $line] < 3} {
      utl::error FLW 1113 "unit guides: unread line '$line' in [unit_table_path]"
    }
    lappend zones [lindex $line 1] [lrange $line 2 end]
  }
  return $zones
}
