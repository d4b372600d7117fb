# Flow-only hold margins on the frame and weight ports and the memory inputs
# In run closure-1 extraction took up to 14 ps of hold at FF from the frame
# port inputs and 4 ps from the frame banks' address pins, over their
# global-route figures, while register paths moved by a few ps. In run
# closure-2 (parent gates) it took up to 43 ps (26 ps on average) from the
# frame port inputs at FF and at most 12 ps from the weight port: the clock
# arrivals fell by 43 ps on average from global route to extraction at FF, and
# those of the frame store's entry registers by only 15 to 29 ps, so the entry
# registers came out later against the mean register arrival, which times the
# ports. Repair here works against earlier frame and weight inputs and a
# larger hold uncertainty at the memories' clock pins. The committed SDC is
# not changed, and sign-off times the committed figures.
set frame_inputs [get_ports {frame_valid frame_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -$::env(PORT_HOLD_MARGIN) $frame_inputs
set weight_inputs [get_ports {weight_valid weight_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -$::env(WEIGHT_HOLD_MARGIN) $weight_inputs

# Reset ports
# The functional SDC leaves the reset ports out of hold, since they are
# asynchronous there; the shift SDC times them against the mean arrival (a
# tester drives them on the clock), and in run closure-2 rst_cfg_n into
# u_rst_cfg.stage1 missed hold in the shift mode by 1.6 and 5.5 ps at SS and
# TT. The flow times only the functional mode, so here the reset ports get the
# shift mode's hold requirement, input delay 0 from the mean arrival.
set reset_ports [get_ports {rst_n rst_cfg_n}]
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 [get_ports rst_cfg_n]

# A pin's uncertainty replaces the clock's, so both of the SDC's figures are
# given again, with the hold figure raised.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -setup 30 $memory_clocks
set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN)}] $memory_clocks
