# Port buffers, repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Port buffers
# buffer_ports skips inputs under case analysis, so the test controls get theirs
# one at a time.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Setup with ideal clocks
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
report_design_area
write_db $::env(STAGE_OUTPUT)
