# Back end of shiprock_are, from RTL to detailed placement
# Run from the repository root (make -f flow/Makefile TARGET) or from flow/.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/settings.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

export FLOW_DIR ROOT
export BUILD_DIR   ?= $(ROOT)/build/flow
export FUNC_SDC    ?= $(ROOT)/constraints/func.sdc
export SHIFT_SDC   ?= $(ROOT)/constraints/shift.sdc
export TMPDIR      := /tmp
export OMP_NUM_THREADS := $(THREADS)

# Sources from the design description
DESIGN_JSON ?= $(ROOT)/design.json
design_list  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
export RTL_FILES    := $(addprefix $(ROOT)/,$(call design_list,files))
export RTL_INCLUDES := $(addprefix -I $(ROOT)/,$(call design_list,inc))

OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PY    = openroad -python -no_splash -exit -threads $(THREADS)
LOG       = $(BUILD_DIR)/logs
STAGE_ENV = STAGE_INPUT=$< STAGE_OUTPUT=$@

.PHONY: all synth floorplan macros pins pdn scan global_place stitch detail_place \
        timing ci check_constraints check_floorplan check_placed test_floorplan_check pin_list run_script clean_flow

all: detail_place timing check_placed
synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
macros:       $(BUILD_DIR)/3_macros.odb
pins:         $(BUILD_DIR)/4_pins.odb
pdn:          $(BUILD_DIR)/5_pdn.odb
scan:         $(BUILD_DIR)/6_scan_swap.odb
global_place: $(BUILD_DIR)/7_global_place.odb
stitch:       $(BUILD_DIR)/8_scan_stitch.odb
detail_place: $(BUILD_DIR)/9_detail_place.odb

$(LOG):
	mkdir -p $@

# Synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(DESIGN_JSON) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.mk | $(LOG)
	yosys -c $(FLOW_DIR)/synth.tcl > $(LOG)/1_synth.log 2>&1 || { tail -20 $(LOG)/1_synth.log; exit 1; }
	grep -A3 "Chip area" $(BUILD_DIR)/synth_stat.txt

# Floorplan
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/settings.mk | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/floorplan.py $< $@ 2>&1 | tee $(LOG)/2_floorplan.log

# Macro placement and tap cells
$(BUILD_DIR)/3_macros.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/place_macros.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/place_macros.py $< $@ 2>&1 | tee $(LOG)/3_macros.log

# Pin placement
$(FLOW_DIR)/south_pins.txt: $(FLOW_DIR)/make_pin_list.py
	python3 $< $@

pin_list: $(FLOW_DIR)/south_pins.txt

$(BUILD_DIR)/4_pins.odb: $(BUILD_DIR)/3_macros.odb $(FLOW_DIR)/place_pins.py $(FLOW_DIR)/south_pins.txt | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/place_pins.py $< $(FLOW_DIR)/south_pins.txt $@ 2>&1 | tee $(LOG)/4_pins.log

# Power grid
$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/4_pins.odb $(FLOW_DIR)/pdn.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOG)/5_pdn.log

# Scan flop swap
$(BUILD_DIR)/6_scan_swap.odb: $(BUILD_DIR)/5_pdn.odb $(FLOW_DIR)/scan_swap.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/scan_swap.py $< $@ 2>&1 | tee $(LOG)/6_scan_swap.log

# Global placement
$(BUILD_DIR)/7_global_place.odb: $(BUILD_DIR)/6_scan_swap.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/global_place.tcl 2>&1 | tee $(LOG)/7_global_place.log

# Scan stitching by location
$(BUILD_DIR)/8_scan_stitch.odb: $(BUILD_DIR)/7_global_place.odb $(FLOW_DIR)/scan_stitch.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/scan_stitch.py $< $@ $(BUILD_DIR)/scan_chains.txt 2>&1 | tee $(LOG)/8_scan_stitch.log

# Port buffers, repair with ideal clocks and detailed placement
$(BUILD_DIR)/9_detail_place.odb: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/detail_place.tcl 2>&1 | tee $(LOG)/9_detail_place.log

# Placed timing at SS
timing: $(BUILD_DIR)/9_detail_place.odb
	STAGE_INPUT=$< REPORT=$(BUILD_DIR)/9_timing.rpt $(OPENROAD) $(FLOW_DIR)/report_timing.tcl 2>&1 | tee $(LOG)/9_timing.log

# CI: the flow through global placement and stitching, held to its constraints and floorplan
ci: check_constraints check_floorplan

check_constraints: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_constraints.tcl $(FUNC_SDC) $(SHIFT_SDC)
	for mode in func shift; do \
	  STAGE_INPUT=$< CHECK_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl 2>&1 | tee $(LOG)/check_$$mode.log; \
	done

CHECK_FLOORPLAN = $(ODB_PY) $(FLOW_DIR)/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.odb \
  --pins $(FLOW_DIR)/south_pins.txt --settings $(FLOW_DIR)/settings.mk --limits $(ROOT)/signoff/shiprock_are.limits.toml

check_floorplan: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_floorplan.py
	$(CHECK_FLOORPLAN) $< 2>&1 | tee $(LOG)/check_floorplan.log

check_placed: $(BUILD_DIR)/9_detail_place.odb $(FLOW_DIR)/check_floorplan.py
	$(CHECK_FLOORPLAN) --legal $< 2>&1 | tee $(LOG)/check_placed.log

# The floorplan check must reject a copy whose south pins have two neighbours swapped
SWAPPED_CASE := $(ROOT)/tests/cases/floorplan_swapped_pins.txt
test_floorplan_check: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_floorplan.py $(SWAPPED_CASE)
	mkdir -p $(BUILD_DIR)/cases
	read first second < <(grep -v '^#' $(SWAPPED_CASE)); \
	  awk -v a="$$first" -v b="$$second" '$$0 == a {print b; next} $$0 == b {print a; next} {print}' \
	  $(FLOW_DIR)/south_pins.txt > $(BUILD_DIR)/cases/swapped_pins.txt
	$(ODB_PY) $(FLOW_DIR)/place_pins.py $< $(BUILD_DIR)/cases/swapped_pins.txt $(BUILD_DIR)/cases/swapped_pins.odb \
	  > $(LOG)/case_swapped_pins.log 2>&1
	! $(CHECK_FLOORPLAN) $(BUILD_DIR)/cases/swapped_pins.odb > $(LOG)/check_swapped_pins.log 2>&1
	grep "FAIL south pin order" $(LOG)/check_swapped_pins.log
	grep "first difference" $(LOG)/check_swapped_pins.log
	grep -q "FLOORPLAN CHECK FAIL" $(LOG)/check_swapped_pins.log

# An OpenROAD script in the flow's environment (SCRIPT=..., STAGE_INPUT=...)
run_script:
	$(OPENROAD) $(SCRIPT)

clean_flow:
	rm -rf $(BUILD_DIR)/[0-9]_* $(LOG)
