# Netlist and placement-estimated parasitics of a placed database, for run_power.py
# The estimate leaves out the nets of the ideal clocks, so clock wiring adds no load.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
