# ============================================================================
# global_route.tcl : layer adjustments and modes for global routing
# ============================================================================
# Metal2 is kept the least crowded, since the detailed router spends most of
# its time there. These adjustments are set here and not in the floorplan,
# because the placer reads them too and would spread the cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file join [file dirname [info script]] modes.tcl]

# Reset bypass multiplexers held for the repair after global routing
if {[info exists ::env(RESET_BYPASS_HELD)] && $::env(RESET_BYPASS_HELD)} {
  set ::reset_bypass_hold 1
  source [file join [file dirname [info script]] reset_bypass.tcl]
}
