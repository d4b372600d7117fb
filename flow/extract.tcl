# Parasitics of the routed database, written as SPEF only
# The kit has one set of extraction rules, which serves both corners.
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
