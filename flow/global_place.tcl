# Timing-driven global placement
source $::env(FLOW_DIR)/load.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

check_supplies 0
write_db $::env(STAGE_OUTPUT)
