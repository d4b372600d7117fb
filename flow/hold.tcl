# Hold repair at both corners after the chains follow the clock leaves
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
reread_constraints
source $::env(FLOW_DIR)/hold_margins.tcl
report_worst_slack -min
report_tns -min

# Repair
# The buffer budget stops repair with an error once it is spent, and the
# endpoints left over are reported below instead. Hold repair may use the delay
# cells, which the platform bars: one gives two to three times the delay of a
# BUFx2, so half as many cells fix the same paths.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLOW 50 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
reread_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 10 -format summary

check_supplies
report_design_area
write_db $::env(STAGE_OUTPUT)
