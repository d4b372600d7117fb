# Clock tree, setup repair with propagated clocks and legal placement
source $::env(FLOW_DIR)/load.tcl

# Clock wire model
# Clock nets route on M4 and above, so the tree is sized for M5 instead of the
# platform's averaged clock wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Tree
# Clock gates and memories stay on the register tree. The builder's separate
# tree for cells with insertion delay put every clock gate on it, a level
# ahead of the ungated flops.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_FLAGS) -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(SCAN_EN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

check_supplies
report_design_area
write_db $::env(STAGE_OUTPUT)
