# Detailed route
source $::env(FLOW_DIR)/load.tcl

set_thread_count $::env(THREADS)
# Signal layers come from set_routing_layers in the session setup.
detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed 7 -verbose 1 \
  -output_drc $::env(BUILD_DIR)/reports/12_route_drc.rpt

check_supplies
write_db $::env(STAGE_OUTPUT)
