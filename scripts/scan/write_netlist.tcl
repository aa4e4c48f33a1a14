# Netlist of one level for the shift simulation
read_db $::env(CSC_DATABASE)
write_verilog $::env(CSC_NETLIST)
