# Flow settings for shiprock_are from the clock tree on, by stage

# Clock gates
export GATE_FANOUT         = 16
export GATE_DIAMETER       = 24
export GATE_MASTER         = ICGx4_ASAP7_75t_L
# Parents of the clones, which the register tree drives
export PARENT_FANOUT       = 6
export PARENT_DIAMETER     = 50
export PARENT_MASTER       = ICGx5_ASAP7_75t_L
# Gates whose enable cannot afford a parent's earlier clock: the frame store's
# gate takes frame_valid through two gates, and the weight buffer's head gate
# ends a 20-gate path. With parents their enables missed setup at SS by 36 and
# 12 ps after the tree (placement parasitics); their clones stay on the tree.
export DIRECT_GATES        = u_frame_store.u_cg_high.u_icg u_weight_buffer.u_cg_head.u_icg

# Clock tree
export CTS_WIRE_LAYER      = M5
export CTS_ROOT_BUFFER     = BUFx12_ASAP7_75t_L
export CTS_BUFFERS         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE    = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_FLAGS           = -balance_levels -no_insertion_delay -dont_use_dummy_load
export CTS_MATCH_BUFFER    = BUFx4_ASAP7_75t_L
export CTS_DELAY_BUFFER    = BUFx2_ASAP7_75t_L
# Delay cells with their delay at SS (20 ps input slew, 1.5 fF), longest first
export CTS_DELAY_CELLS     = HB4xp67_ASAP7_75t_L 83 HB3xp67_ASAP7_75t_L 64 HB2xp67_ASAP7_75t_L 47 HB1xp67_ASAP7_75t_L 31
export CTS_PAD_ROUNDS      = 6
export CTS_CLONE_TOLERANCE = 10
export CTS_PAD_TOLERANCE   = 6
export CTS_PAD_PERCENTILE  = 100
export CTS_MEMORY_LEAD     = 40
export CTS_PAD_BUFFER      = BUFx4_ASAP7_75t_L
export CTS_BALANCE_ROUNDS  = 4
export CTS_BALANCE_TOLERANCE = 10
export CTS_TRIM_WINDOW     = 64
export CLOCK_SKEW_BUDGET   = 80
# A leaf buffer of the memories' clocks lands between macros, further from a
# free site than the default search reaches.
export CTS_MAX_DISPLACEMENT = 1000 400
export SETUP_MARGIN        = 0
export HOLD_MARGIN         = 10
# Run closure-2 stopped the hold stage at its buffer limit (4,055 buffers,
# RSZ-0060) with hold at -2.3 ps, and its trial with a 45 ps port margin at
# -15.0 ps, which left the rest to the global-route stage.
export HOLD_BUFFER_PERCENT = 10
export HOLD_DELAY_CELLS    = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# From the hold stage's estimate to sign-off at FF, run release-1.0 lost at
# most 38 ps of hold on the frame ports and 16 ps on the weight ports. With
# HOLD_MARGIN that leaves about 6 ps on each.
export PORT_HOLD_MARGIN    = 35
export WEIGHT_HOLD_MARGIN  = 13
export MEMORY_HOLD_MARGIN  = 10

# Global route
export GRT_SETUP_MARGIN = 10
export GRT_SLEW_MARGIN  = 20
export GRT_ADJUST_M2    = 0.5
export GRT_ADJUST_M3    = 0.35
export GRT_ADJUST_UPPER = 0.2

# Detailed route
export DRT_END_ITER = 64

# Threshold swap ECO on the routed database
# Paths under the margin (ps) move one flavour faster, round by round. The
# margins hold setup to +15 ps at SS and hold to +5 ps with a few ps for the
# spread between runs. On run release-1.0's routed database, 18 and 6 ps gave
# +18.9 and +6.0 ps for 408 cells one flavour faster and 14 slower.
export ECO_SWAP_ROUNDS = 8
export ECO_SWAP_MARGIN = 18
# Paths under the hold margin (ps) move one cell one flavour slower.
export ECO_HOLD_SWAP_MARGIN = 7
export ECO_HOLD_SETUP_SLACK = 40
# Register skew of clk that the clock swaps keep to (ps, SS, extracted
# parasitics). The tree left 81 ps on run closure-6's routed database; trimmed
# to 72 ps by 20 clock cells, it leaves 8 ps of the plan's 80 ps to the
# difference between the stage's extraction and the final one.
export ECO_SKEW_TARGET = 72
export ECO_SKEW_TRIES  = 200

# Fill and GDS
# Fill goes in after detailed routing, so it holds no decap cells, whose M1
# shapes could break spacing to the routed wires. Each threshold flavour has
# its own implant, so each gets fillers of its own kind.
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
export SC_GDS     = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Buffer ECO on the routed database
# Margins in percent of the limit for slew and capacitance, in ps for slack.
export ECO_SLEW_MARGIN    = 5
export ECO_CAP_MARGIN     = 5
export ECO_SETUP_MARGIN   = 5
export ECO_HOLD_MARGIN    = 10
export ECO_ROUTE_ATTEMPTS = 3
