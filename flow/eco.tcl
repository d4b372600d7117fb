# Timing ECO on the routed database with extracted parasitics
source $::env(FLOW_DIR)/load.tcl

# Extracted parasitics at both corners
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/15_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/15_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Pin positions of every net before the edits
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName] {*}[[$iterm getInst] getLocation]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}
set before [pin_places]

# Edits
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [pin_places]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLOW 60 "$touched nets routed again"
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed 7 -verbose 1 \
  -output_drc $::env(BUILD_DIR)/reports/15_eco_drc.rpt

check_supplies
write_db $::env(STAGE_OUTPUT)
