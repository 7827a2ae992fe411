# ============================================================================
# write_netlist.tcl
# Netlist of a database for the power simulation
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
