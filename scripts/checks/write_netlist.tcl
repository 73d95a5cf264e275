# Netlist of a stage database for the netlist simulations and the equivalence check.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
