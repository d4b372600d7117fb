# ECO 2 on the final database of ECO 1
START_DIR := $(ROOT)/build/eco1/flow
ECO_LINE  := eco1 eco2

# ECO 1's spare groups stay where they are
ECO_SPARES := 0
ROUTE_RELEASE := $(ROOT)/eco/eco2/route_release.txt
