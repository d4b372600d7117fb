# ECO 1 on the final database of release 1.1
START_DIR := $(ROOT)/build/flow
ECO_LINE  := eco1

# The new clock gate takes the clock from an ungated match-buffer net 23 um from
# its flops, whose load sees 395.1 ps at SS and 216.1 ps at FF on run
# release-1.1's extraction. The gate and its 25 flops add about 89 ps at SS (run
# eco1-trial-2), which puts them near the registers' mean (478.2 ps) inside their
# spread (434.7 to 506.3 ps). The four registers below that net have at least
# 39 ps of setup slack. The gate has the drive of the tree's own leaf gates.
export ECO_CLOCK_NET  = clkmatch_net_1211265
export ECO_CLOCK_GATE = ICGx4_ASAP7_75t_L

# Spare cell groups for later metal changes
ECO_SPARES := 1

# The held nets that the trials' closing route released in its first attempts
# are released before the first attempt.
ROUTE_RELEASE := $(ROOT)/eco/eco1/route_release.txt
