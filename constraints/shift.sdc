# shiprock_are scan shift mode (ps, fF)

# Clock tree state
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
}

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Configuration clock
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# Margins and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# scan_en selects the scan input of every flop and opens every clock gate, and
# scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [get_ports {frame_ready weight_ready}]
set_load 4.0 [get_ports {token_ready score_valid score_data[*]}]
set_load 4.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 4.0 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival clk_cfg]

# Scan chains
# Chains 0 to 7 shift on the core clock and chain 8 on the configuration clock.
# The test controls are timed from the core clock wherever case analysis leaves
# them free.
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$config -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[8]}]

# Frame and weight ports
set_input_delay {*}$core -max 377 [get_ports {frame_valid frame_data[*] weight_valid weight_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {frame_valid frame_data[*] weight_valid weight_data[*]}]
set_output_delay {*}$core -max 377 [get_ports {frame_ready weight_ready}]
set_output_delay {*}$core -min 0 [get_ports {frame_ready weight_ready}]

# Token and score ports
set_input_delay {*}$core -max 472 [get_ports {token_valid token_data[*] score_ready}]
set_input_delay {*}$core -min 0 [get_ports {token_valid token_data[*] score_ready}]
set_output_delay {*}$core -max 472 [get_ports {token_ready score_valid score_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {token_ready score_valid score_data[*]}]

# Register port
set_input_delay {*}$config -max 2250 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$config -max 2250 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Reset pins
# With scan_mode high the synchronizers are bypassed and the tester drives both
# resets in step with the test clocks, so each is timed as a clocked input of
# its domain with the budget of the data ports, hold included. The bound of one
# core period that the functional mode gives them does not fit a reset tree
# that reaches every flop.
set_input_delay {*}$core -max 377 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max 377 [get_ports rst_cfg_n]
set_input_delay {*}$config -min 0 [get_ports rst_cfg_n]

# Configuration bridge crossings
# The two clocks stay asynchronous in shift. Chains never cross between them,
# but the functional paths of the bridge remain, so they keep the bound of the
# functional mode and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
