# Flow-only hold margins on the frame port and the memory inputs
# In run closure-1 extraction took up to 14 ps of hold at FF from the frame
# port inputs and 4 ps from the frame banks' address pins, over their
# global-route figures, while register paths moved by a few ps. Repair here
# works against an earlier frame input and a larger hold uncertainty at the
# memories' clock pins. The committed SDC is not changed, and sign-off times
# the committed figures.
set frame_inputs [get_ports {frame_valid frame_data[*] weight_valid weight_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -$::env(PORT_HOLD_MARGIN) $frame_inputs

# A pin's uncertainty replaces the clock's, so both of the SDC's figures are
# given again, with the hold figure raised.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -setup 30 $memory_clocks
set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN)}] $memory_clocks
