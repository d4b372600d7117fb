# Hand-off views of one corner: SPEF, Liberty timing model, and at the slow corner the LEF and netlist
# Each corner is written in a session of its own. With both loaded, the fast
# model took the slow clock-to-output and hid hold misses at the chip level.
# The session reads the functional constraints without set_driving_cell (see
# the views rule in flow/Makefile), because write_timing_model adds the clock
# port's driver into every arc.
source $::env(FLOW_DIR)/load.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(BUILD_DIR)/views
file mkdir $views

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN_TOP)_$corner.spef
read_spef $views/$::env(DESIGN_TOP)_$corner.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Clock insertion from the pins
foreach clock {clk clk_cfg} {
  puts [format "insertion %s %s mean %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# Timing model
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $views/$::env(DESIGN_TOP)_$corner.lib

# Abstract and netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
  write_verilog $views/$::env(DESIGN_TOP).v
}
