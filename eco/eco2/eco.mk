# ECO 2 on the final database of ECO 1
START_DIR := $(ROOT)/build/eco1/flow
ECO_LINE  := eco1 eco2

# ECO 1's spare groups stay where they are
ECO_SPARES := 0
ROUTE_RELEASE := $(ROOT)/eco/eco2/route_release.txt

# Launching registers of the last setup misses one flavour faster
# (flow/eco_timing.tcl): the worst path of ECO 1's database, frames[0] to
# head_data[111], has only SLVT data cells, and ECO 2's new wiring beside
# clock net clknet_leaf_39_clk adds 0.25 fF to it, so that frames[0]'s clock
# arrives 0.81 ps later at SS and that path ends 0.23 ps under the +15 ps bar.
export ECO_SWAP_LAUNCH := 1
