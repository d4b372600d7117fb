# Fill, final database and the hand-off netlist and DEF
source $::env(FLOW_DIR)/load.tcl

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

write_db $::env(STAGE_OUTPUT)
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/final_pg.v
