# ============================================================================
# post_global_place.tcl : steps on the first global placement
# ============================================================================
set hook_dir [file dirname [info script]]

# Transform guides, where the flow sets them, hold for global placement only
source [file join $hook_dir transform_guides_release.tcl]

# Stream guides of the outline's table, likewise
source [file join $hook_dir stream_guides_release.tcl]

# Unit guides of the outline's unit table, likewise
source [file join $hook_dir unit_guides_release.tcl]

# Read-data registers to their macro pins
source [file join $hook_dir sram_read_place.tcl]

# Spare clusters, whose flops join the chains
source [file join $hook_dir spare_cells.tcl]

# Clock gates beside their registers
source [file join $hook_dir clock_gate_place.tcl]

# Scan chains by location
source [file join $hook_dir scan_stitch.tcl]
