# Logic ECO on a routed database
# Run from the repository root: make -f flow/eco.mk ECO=NAME TARGET. The ECO's
# settings are in eco/NAME/eco.mk, which names the database it starts from, and
# build/NAME/flow holds its synthesis, stages and views.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/settings.mk
include $(FLOW_DIR)/backend.mk

ifeq ($(ECO),)
$(error name the ECO, make -f flow/eco.mk ECO=eco1 TARGET)
endif
export ECO_NAME := $(ECO)
ECO_SETTINGS    := $(ROOT)/eco/$(ECO)/eco.mk
include $(ECO_SETTINGS)

# Eight threads for every ECO stage: the router of the ECO takes about 2.5 GB a
# thread on this block, and its result depends on the thread count.
export THREADS = 8

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

export FLOW_DIR ROOT
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)
export FUNC_SDC  := $(ROOT)/constraints/func.sdc
export SHIFT_SDC := $(ROOT)/constraints/shift.sdc

START      := $(START_DIR)/final.odb
START_SCAN := $(START_DIR)/scan_chains_ordered.txt
START_SPEF := $(START_DIR)/final.spef
SOURCES    := $(ROOT)/build/$(ECO)/src
export BUILD_DIR := $(ROOT)/build/$(ECO)/flow
ECO_DIR    := $(BUILD_DIR)
ECO_JSON   := $(ROOT)/eco/$(ECO)/design.json
PATCHES    := $(foreach name,$(ECO_LINE),$(sort $(wildcard $(ROOT)/eco/$(name)/*.patch)))
LOG        := $(ECO_DIR)/logs

OPENROAD   = openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PY     = openroad -python -no_splash -exit -threads $(THREADS)
ROUTED_ENV = FLOW_CORNERS="slow fast" SCAN_EN_FREE=1 CLOCK_TREE_BUILT=1
FLOW       = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile BUILD_DIR=$(ECO_DIR)

# Repair margins of the new logic (ps), whose nets are only estimated before
# routing: above the release's swap margins of 18 and 7 ps.
export PATCH_SETUP_MARGIN = 20
export PATCH_HOLD_MARGIN  = 12
# Slew and capacitance margin (percent of the limit) of that repair: with 5% two
# routed pins of run eco1-trial-2 came out over the 320 ps limit at SS (336 ps).
export PATCH_SLEW_MARGIN  = 20

.PHONY: all sources synth patch repair legal spares route timing final gds

all: gds
sources: $(SOURCES)/applied
synth:   $(ECO_DIR)/1_synth.v
patch:   $(ECO_DIR)/2_patch.odb
repair:  $(ECO_DIR)/3_repair.odb
legal:   $(ECO_DIR)/4_legal.odb
spares:  $(ECO_DIR)/5_spares.odb
route:   $(ECO_DIR)/6_route.odb
timing:  $(ECO_DIR)/7_timing.odb
final:   $(ECO_DIR)/final.odb
gds:     $(ECO_DIR)/final.gds

$(LOG):
	mkdir -p $@

# Patched sources and their synthesis
$(SOURCES)/applied: $(PATCHES) $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/model/*.py)
	$(MAKE) --no-print-directory -C $(ROOT) eco-src ECO=$(ECO)
	touch $@

$(ECO_DIR)/1_synth.v: $(SOURCES)/applied $(ECO_JSON) $(FLOW_DIR)/synth.tcl | $(LOG)
	$(FLOW) DESIGN_JSON=$(ECO_JSON) synth

# Logic patch: cones, new flops and clock gate, placement and scan
# A register output under ECO_TAP_SLACK (ps) of setup slack at SS keeps its
# wiring: in run eco1-trial-1 the read mux's copy loaded group_tag[18], the
# start of the block's worst path, and took 4.8 ps from it.
export ECO_TAP_SLACK = 60
$(ECO_DIR)/2_patch.odb: $(START) $(START_SCAN) $(START_SPEF) $(ECO_DIR)/1_synth.v $(ROOT)/eco/$(ECO)/registers.txt \
                        $(FLOW_DIR)/eco_patch.py $(FLOW_DIR)/eco_netlist.py $(FLOW_DIR)/eco_sites.py $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	STAGE_INPUT=$(START) FLOW_CORNERS=slow CLOCK_TREE_BUILT=1 ECO_START_SPEF=$(START_SPEF) \
	  $(ODB_PY) $(FLOW_DIR)/eco_patch.py $(START) $(ECO_DIR)/1_synth.v $(ROOT)/eco/$(ECO)/registers.txt $(START_SCAN) \
	  $(ECO_DIR)/scan_chains_ordered.txt $@ $(ECO_DIR)/2_patch_nets.txt $(ECO_DIR)/2_patch_cells.txt 2>&1 | tee $(LOG)/2_patch.log

# The start's parasitics, by the frozen flow's extraction rule in the start's folder
$(START_SPEF): $(START)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile BUILD_DIR=$(START_DIR) -o $(START) $@

# The start's parasitics without the changed nets
$(ECO_DIR)/start_kept.spef: $(START_SPEF) $(ECO_DIR)/2_patch.odb $(FLOW_DIR)/eco_spef.py
	python3 $(FLOW_DIR)/eco_spef.py $< $(ECO_DIR)/2_patch_nets.txt $@

# Repair of the new logic, then legal placement
$(ECO_DIR)/3_repair.odb: $(ECO_DIR)/2_patch.odb $(ECO_DIR)/start_kept.spef $(FLOW_DIR)/eco_repair.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTED_ENV) ECO_CELLS=$(ECO_DIR)/2_patch_cells.txt ECO_NETS=$(ECO_DIR)/2_patch_nets.txt \
	  ECO_KEPT_SPEF=$(ECO_DIR)/start_kept.spef ECO_CELLS_OUT=$(ECO_DIR)/3_repair_cells.txt ECO_NETS_OUT=$(ECO_DIR)/3_repair_nets.txt \
	  $(OPENROAD) $(FLOW_DIR)/eco_repair.tcl 2>&1 | tee $(LOG)/3_repair.log

$(ECO_DIR)/4_legal.odb: $(ECO_DIR)/3_repair.odb $(FLOW_DIR)/eco_legalize.py $(FLOW_DIR)/eco_sites.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/eco_legalize.py $< $(ECO_DIR)/3_repair_cells.txt $@ 2>&1 | tee $(LOG)/4_legal.log

# Spare cells, where the ECO's settings ask for them (ECO_SPARES = 1)
ifeq ($(ECO_SPARES),1)
$(ECO_DIR)/5_spares.odb: $(ECO_DIR)/4_legal.odb $(FLOW_DIR)/eco_spares.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/eco_spares.py $< $@ $(ECO_DIR)/5_spares_nets.txt 2>&1 | tee $(LOG)/5_spares.log
	cat $(ECO_DIR)/3_repair_nets.txt $(ECO_DIR)/5_spares_nets.txt > $(ECO_DIR)/5_route_nets.txt
else
$(ECO_DIR)/5_spares.odb: $(ECO_DIR)/4_legal.odb | $(LOG)
	cp $< $@
	cp $(ECO_DIR)/3_repair_nets.txt $(ECO_DIR)/5_route_nets.txt
endif

# Routing of the new and changed nets, every other wire held
# Each attempt routes the listed nets in a scratch block, splices their wiring
# into the patched database in a session of its own, and checks the result
# with the router's checker against the start's markers. Where markers lie
# against held nets, those nets are released and routed with the rest in the
# next attempt; where they name only routed nets, one net of each pair keeps
# its wiring and is held in the next attempt; a release that would repeat an
# earlier attempt's list also frees the held nets beside the markers
# (flow/eco_route.py). Each attempt
# takes 17 to 40 minutes, most of it on the whole block's data; run
# eco1-trial-5 needed seven.
ROUTE_ATTEMPTS = 10
# The checker runs with two gcell grids, the second moved by 1 um, and a
# marker counts only where both give it (flow/eco_route.py, new_markers):
# the markers along its tiles' edges move with the grid.
$(ECO_DIR)/start_check.rpt: $(START) $(FLOW_DIR)/eco_check.tcl | $(LOG)
	CHECK_DB=$< CHECK_REPORT=$@ CHECK_GRID_OFFSET=0 $(OPENROAD) $(FLOW_DIR)/eco_check.tcl 2>&1 | tee $(LOG)/start_check.log

$(ECO_DIR)/start_check_second.rpt: $(START) $(FLOW_DIR)/eco_check.tcl | $(LOG)
	CHECK_DB=$< CHECK_REPORT=$@ CHECK_GRID_OFFSET=1 $(OPENROAD) $(FLOW_DIR)/eco_check.tcl 2>&1 | tee $(LOG)/start_check_second.log

# Detailed-route passes of an attempt
# In runs eco1-trial-5 and eco1-trial-6, 10 of 15 attempts ended clean, each
# by its seventh pass; the other 5 still had 1 to 14 violations at the 20th
# pass and 1 to 5 at the last (the 61st to 63rd). The passes after the 20th
# took 4 to 17 minutes an attempt and cleared none of them.
ECO_DRT_END_ITER = 20

# Held nets that the ECO's settings release before the first attempt
# (ROUTE_RELEASE, a list of net names)
$(ECO_DIR)/6_route.odb: $(ECO_DIR)/5_spares.odb $(ROUTE_RELEASE) $(ECO_DIR)/start_check.rpt $(ECO_DIR)/start_check_second.rpt $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_guides.tcl $(FLOW_DIR)/eco_global_route.tcl $(FLOW_DIR)/eco_route.py $(FLOW_DIR)/eco_check.tcl | $(LOG)
	rm -f $@; \
	$(ODB_PY) $(FLOW_DIR)/eco_route.py prerelease $< $(ECO_DIR)/5_route_nets.txt $(ROUTE_RELEASE) \
	  $(ECO_DIR)/6_release_0.odb $(ECO_DIR)/6_release_0.txt 2>&1 | tee $(LOG)/6_release_0.log; \
	input=$(ECO_DIR)/6_release_0.odb; nets=$(ECO_DIR)/6_release_0.txt; seen=$$nets; work=$(ECO_DIR)/6_route_route; \
	for attempt in $$(seq $(ROUTE_ATTEMPTS)); do \
	  log=$(LOG)/6_route_$$attempt.log; rm -f $$work/drc.rpt $$work/drc_second.rpt $$work/routed.odb; \
	  if STAGE_INPUT=$$input STAGE_OUTPUT=$@ ECO_NETS=$$nets DRT_END_ITER=$(ECO_DRT_END_ITER) \
	       $(OPENROAD) $(FLOW_DIR)/eco_route.tcl > $$log 2>&1; then \
	    $(ODB_PY) $(FLOW_DIR)/eco_route.py splice $$input $$nets $$work/guides.txt $$work/routed.odb $@.tmp >> $$log 2>&1 || exit 1; \
	    rm -f $$work/drc.rpt; \
	    CHECK_DB=$@.tmp CHECK_REPORT=$$work/drc.rpt CHECK_GRID_OFFSET=0 $(OPENROAD) $(FLOW_DIR)/eco_check.tcl >> $$log 2>&1 || exit 1; \
	    CHECK_DB=$@.tmp CHECK_REPORT=$$work/drc_second.rpt CHECK_GRID_OFFSET=1 $(OPENROAD) $(FLOW_DIR)/eco_check.tcl >> $$log 2>&1 || exit 1; \
	    if $(ODB_PY) $(FLOW_DIR)/eco_route.py markers $$nets $$work/drc.rpt $(ECO_DIR)/start_check.rpt \
	         $$work/drc_second.rpt $(ECO_DIR)/start_check_second.rpt >> $$log 2>&1; then \
	      mv $@.tmp $@; cp $$nets $(ECO_DIR)/6_route_nets.txt; grep "grid\|left to sign-off" $$log || true; \
	      echo "routed in attempt $$attempt"; exit 0; fi; \
	    second="$$work/drc_second.rpt $(ECO_DIR)/start_check_second.rpt"; \
	  else \
	    second="- -"; \
	  fi; \
	  tail -3 $$log; rm -f $@.tmp; \
	  test -f $$work/drc.rpt || exit 1; \
	  $(ODB_PY) $(FLOW_DIR)/eco_route.py release $$input $$nets $$work/drc.rpt $(ECO_DIR)/start_check.rpt $$second \
	    $$work/routed.odb $(ECO_DIR)/6_release_$$attempt.odb $(ECO_DIR)/6_release_$$attempt.txt "$$seen" 2>&1 | tee -a $$log; \
	  input=$(ECO_DIR)/6_release_$$attempt.odb; nets=$(ECO_DIR)/6_release_$$attempt.txt; seen="$$seen $$nets"; \
	done; exit 1

# Threshold swaps of data cells with extracted parasitics
$(ECO_DIR)/6_route.spef: $(ECO_DIR)/6_route.odb $(FLOW_DIR)/extract.tcl | $(LOG)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(LOG)/6_extract.log

$(ECO_DIR)/7_timing.odb: $(ECO_DIR)/6_route.odb $(ECO_DIR)/6_route.spef $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) $(ECO_SETTINGS) | $(LOG)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTED_ENV) ECO_SPEF=$(ECO_DIR)/6_route.spef \
	  $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl 2>&1 | tee $(LOG)/7_timing.log

# Final database, DEF and netlists, and the GDS
# Every site is filled already, so the finish stage's fill adds nothing.
$(ECO_DIR)/final.odb: $(ECO_DIR)/7_timing.odb $(FLOW_DIR)/finish.tcl | $(LOG)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTED_ENV) $(OPENROAD) $(FLOW_DIR)/finish.tcl 2>&1 | tee $(LOG)/8_finish.log

# The frozen flow's GDS rule, with its stages before the final database taken as
# done
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	$(FLOW) -o $(ECO_DIR)/15_eco.odb $@
