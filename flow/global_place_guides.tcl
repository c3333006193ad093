# ============================================================================
# global_place_guides.tcl : stream and unit guides for global placement
# ============================================================================
set hook_dir [file dirname [info script]]

# Stream interfaces to their pins
source [file join $hook_dir stream_guides.tcl]

# Control units along the data flow
source [file join $hook_dir unit_guides.tcl]
