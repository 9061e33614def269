# ----------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a database
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
write_verilog $::env(NETLIST_OUT)
