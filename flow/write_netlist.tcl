# ============================================================================
# write_netlist.tcl : database of one stage to Verilog
# ============================================================================
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
