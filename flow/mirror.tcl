# Mirroring of a legal placement, in a session of its own
# Run in the session that legalized the placement, optimize_mirroring flipped a
# slightly different set of cells from run to run. A database read afresh
# flips the same cells every time, so every later stage repeats.
read_db $::env(STAGE_INPUT)
optimize_mirroring
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
