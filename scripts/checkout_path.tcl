# ============================================================================
# checkout_path.tcl : file names as reports print them
# ============================================================================
# Make runs every session from the checkout. A file under it is named
# relative to it, one in a build folder that links elsewhere through the
# link, and a kit file under its root variable.
proc checkout_path {path} {
  set here [pwd]
  set absolute [file join $here $path]
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {[info exists ::env($variable)] && [string first $::env($variable)/ $absolute] == 0} {
      return "\$$variable[string range $absolute [string length $::env($variable)] end]"
    }
  }
  foreach name [list $absolute [file normalize $absolute]] {
    if {[string first $here/ $name] == 0} {
      return [string range $name [string length $here/] end]
    }
  }
  set build [file dirname [file normalize [file join $here build file]]]
  foreach name [list $absolute [file normalize $absolute]] {
    if {[string first $build/ $name] == 0} {
      return build/[string range $name [string length $build/] end]
    }
  }
  error "$path lies outside the checkout and its build folder"
}
