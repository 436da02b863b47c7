# ---------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a saved layout database
# ---------------------------------------------------------------------------

# Run in the router's session with NETLIST_DB and NETLIST_VERILOG set

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_VERILOG)
