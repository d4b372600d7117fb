# Netlist of a flow database for the shift simulation (SCAN_DB, SCAN_NETLIST)
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
