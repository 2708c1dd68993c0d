# Netlist of a saved stage, for the equivalence check
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)
