# =============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout stage
# =============================================================================

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
