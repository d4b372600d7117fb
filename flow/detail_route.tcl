# Detailed route on M1 to M7
source $::env(FLOW_DIR)/load.tcl

set_thread_count $::env(THREADS)
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -or_seed 7 -verbose 1 \
  -output_drc $::env(BUILD_DIR)/reports/12_route_drc.rpt

check_supplies
write_db $::env(STAGE_OUTPUT)
