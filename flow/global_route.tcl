# Global route, antenna check and repair with routed parasitics
source $::env(FLOW_DIR)/load.tcl

# Layer capacity
# M2 and M3 lose tracks to the cells' pins and the rails, and M4 to the
# memories' pins, so each gets a larger adjustment than the upper layers.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/11_congestion.rpt

# Timing with routed parasitics
estimate_parasitics -global_routing
reread_constraints
source $::env(FLOW_DIR)/hold_margins.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# The cells that repair adds or resizes are legalized and their nets routed
# again. Setup is repaired to a margin here, since extraction moved the worst
# endpoints by up to 16 ps from their global-route figures in the last run.
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/11_congestion_repaired.rpt
estimate_parasitics -global_routing
reread_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# The kit's technology LEF states no antenna rules, so the check and the
# repair have nothing to find. They stay as a stage so that a LEF with rules
# is handled.
check_antennas
repair_antennas -iterations 3 -ratio_margin 20
check_supplies
write_guides $::env(BUILD_DIR)/11_route.guide
write_db $::env(STAGE_OUTPUT)
