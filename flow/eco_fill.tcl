# ============================================================================
# eco_fill.tcl : fill cells and supplies after the ECO route
# ============================================================================
read_db $::env(ECO_ROUTE_ODB)

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_FILL_ODB)
