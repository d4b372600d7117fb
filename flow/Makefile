# Back end of shiprock_are, from RTL to GDS
# Run from the repository root (make -f flow/Makefile TARGET) or from flow/.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/settings.mk
include $(FLOW_DIR)/backend.mk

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
        cts scan_order hold global_route detail_route eco finish gds views \
        check_targets test_targets_check clock_tree_report test_clock_tree_report pictures \
        timing port_timing check_handoff_sdc check_models ci check_constraints check_floorplan check_placed test_floorplan_check test_pin_list_check pin_list pin_table run_script clean_flow

all: gds timing check_placed
synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
macros:       $(BUILD_DIR)/3_macros.odb
pins:         $(BUILD_DIR)/4_pins.odb
pdn:          $(BUILD_DIR)/5_pdn.odb
scan:         $(BUILD_DIR)/6_scan_swap.odb
global_place: $(BUILD_DIR)/7_global_place.odb
stitch:       $(BUILD_DIR)/8_scan_stitch.odb
detail_place: $(BUILD_DIR)/9_detail_place.odb
cts:          $(BUILD_DIR)/10_cts.odb
scan_order:   $(BUILD_DIR)/11_scan_order.odb
hold:         $(BUILD_DIR)/12_hold.odb
global_route: $(BUILD_DIR)/13_global_route.odb
detail_route: $(BUILD_DIR)/14_detail_route.odb
eco:          $(BUILD_DIR)/15_eco.odb
finish:       $(BUILD_DIR)/final.odb
gds:          $(BUILD_DIR)/final.gds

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

# From the clock tree on, both corners are loaded, the port budgets follow the
# tree and the shift paths are timed too.
POST_CTS_ENV = FLOW_CORNERS="slow fast" SCAN_EN_FREE=1
ROUTED_ENV   = $(POST_CTS_ENV) CLOCK_TREE_BUILT=1

# Clock gates cloned beside their flops
$(BUILD_DIR)/10_clock_gates.odb: $(BUILD_DIR)/9_detail_place.odb $(FLOW_DIR)/clock_gates.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/clock_gates.py $< $@ 2>&1 | tee $(LOG)/10_clock_gates.log

# Clock tree and repair, then mirroring
$(BUILD_DIR)/10_cts_legal.odb: $(BUILD_DIR)/10_clock_gates.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	$(STAGE_ENV) $(POST_CTS_ENV) $(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOG)/10_cts.log

$(BUILD_DIR)/10_cts.odb: $(BUILD_DIR)/10_cts_legal.odb $(FLOW_DIR)/mirror.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/mirror.tcl 2>&1 | tee $(LOG)/10_mirror.log

# Scan chains in clock leaf order
$(BUILD_DIR)/11_scan_order.odb: $(BUILD_DIR)/10_cts.odb $(FLOW_DIR)/scan_order.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/scan_order.py $< $(BUILD_DIR)/scan_chains.txt $@ $(BUILD_DIR)/scan_chains_ordered.txt 2>&1 | tee $(LOG)/11_scan_order.log

# Hold repair, then mirroring
$(BUILD_DIR)/12_hold_legal.odb: $(BUILD_DIR)/11_scan_order.odb $(FLOW_DIR)/hold.tcl $(FLOW_DIR)/hold_margins.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	$(STAGE_ENV) $(ROUTED_ENV) $(OPENROAD) $(FLOW_DIR)/hold.tcl 2>&1 | tee $(LOG)/12_hold.log

$(BUILD_DIR)/12_hold.odb: $(BUILD_DIR)/12_hold_legal.odb $(FLOW_DIR)/mirror.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/mirror.tcl 2>&1 | tee $(LOG)/12_mirror.log

# Global route, repair and antennas
$(BUILD_DIR)/13_global_route.odb: $(BUILD_DIR)/12_hold.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/hold_margins.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	mkdir -p $(BUILD_DIR)/reports
	$(STAGE_ENV) $(ROUTED_ENV) $(OPENROAD) $(FLOW_DIR)/global_route.tcl 2>&1 | tee $(LOG)/13_global_route.log

# Detailed route
$(BUILD_DIR)/14_detail_route.odb: $(BUILD_DIR)/13_global_route.odb $(FLOW_DIR)/detail_route.tcl | $(LOG)
	$(STAGE_ENV) $(ROUTED_ENV) $(OPENROAD) $(FLOW_DIR)/detail_route.tcl 2>&1 | tee $(LOG)/14_detail_route.log

# Timing ECO with extracted parasitics
$(BUILD_DIR)/14_detail_route.spef: $(BUILD_DIR)/14_detail_route.odb $(FLOW_DIR)/extract.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(LOG)/15_extract.log

$(BUILD_DIR)/15_eco.odb: $(BUILD_DIR)/14_detail_route.odb $(BUILD_DIR)/14_detail_route.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	$(STAGE_ENV) $(ROUTED_ENV) ECO_SPEF=$(BUILD_DIR)/14_detail_route.spef $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG)/15_eco.log

# Buffer ECO on the routed database, with parasitics extracted from the threshold swap
.PHONY: eco_buffer
eco_buffer: $(BUILD_DIR)/16_eco_buffer.odb

$(BUILD_DIR)/15_eco.spef: $(BUILD_DIR)/15_eco.odb $(FLOW_DIR)/extract.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(LOG)/16_extract.log

$(BUILD_DIR)/16_eco_buffer.odb: $(BUILD_DIR)/15_eco.odb $(BUILD_DIR)/15_eco.spef $(FLOW_DIR)/eco_buffer.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	mkdir -p $(BUILD_DIR)/reports
	$(STAGE_ENV) $(ROUTED_ENV) ECO_SPEF=$(BUILD_DIR)/15_eco.spef $(OPENROAD) $(FLOW_DIR)/eco_buffer.tcl 2>&1 | tee $(LOG)/16_eco_buffer.log

# Fill and the final database, DEF and netlist
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/15_eco.odb $(FLOW_DIR)/finish.tcl | $(LOG)
	$(STAGE_ENV) $(ROUTED_ENV) $(OPENROAD) $(FLOW_DIR)/finish.tcl 2>&1 | tee $(LOG)/16_finish.log

# GDS
# The KLayout technology file finds its LEFs from the DEF's folder, so a run-time
# copy with absolute paths is written next to the DEF. The memories have no
# layout in the kit, so their cells stay empty.
$(BUILD_DIR)/klayout.lyt: $(FLOW_DIR)/settings.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(SC_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/17_gds.log

# Pictures for the run records
pictures: $(BUILD_DIR)/final.gds $(BUILD_DIR)/13_global_route.odb
	$(PYTHON_EXE) $(FLOW_DIR)/draw_gds.py $(BUILD_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $(ROOT)/runs/layout.png
	$(ODB_PY) $(FLOW_DIR)/draw_layout.py $(BUILD_DIR)/13_global_route.odb $(ROOT)/runs/congestion.png --congestion

# Hand-off views: SPEF and Liberty at SS and FF, LEF and netlist
views: $(BUILD_DIR)/views/$(DESIGN_TOP)_slow.lib $(BUILD_DIR)/views/$(DESIGN_TOP)_fast.lib

# write_timing_model keeps the input drivers, so the clock port's driver would
# sit in every arc of the model (about 55 ps at SS). The views are written from
# a copy of the functional constraints without set_driving_cell.
VIEWS_SDC := $(BUILD_DIR)/views_func.sdc
$(VIEWS_SDC): $(FUNC_SDC)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n 'driving_cell' $@

$(BUILD_DIR)/views/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/load.tcl $(VIEWS_SDC) | $(LOG)
	STAGE_INPUT=$< FUNC_SDC=$(VIEWS_SDC) FLOW_CORNERS=$* CLOCK_TREE_BUILT=1 $(OPENROAD) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOG)/18_views_$*.log

# Hand-off timing: port timing, stand-alone SDC and checked models
# The sessions read the final database with the libraries and parasitics of
# sign-off's own run of each mode and corner (SIGNOFF_RUN, the folder of
# make signoff), so make signoff comes first. Each session runs on its own
# three threads; the views make the tool's models that write_models.py edits.
SIGNOFF_RUN     ?= $(ROOT)/build/signoff/$(DESIGN_TOP)
PORT_DIR        := $(BUILD_DIR)/port_timing
PORT_MODES      := func shift
PORT_CORNERS    := SS TT FF
PORT_THREADS    := 3
HANDOFF_RUN     ?= unnamed
PORT_SESSION     = openroad -no_init -no_splash -exit -threads $(PORT_THREADS) $(FLOW_DIR)/port_timing.tcl
port_mode        = $(firstword $(subst _, ,$(1)))
port_corner      = $(lastword $(subst _, ,$(1)))
PORT_PAIRS      := $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(mode)_$(corner)))
BAD_SDC_NAMES   := noref cfg
MODEL_CORNERS   := SS FF
model_name       = $(if $(filter SS,$(1)),slow,fast)

$(PORT_DIR)/project_%.tsv: $(BUILD_DIR)/final.odb $(FLOW_DIR)/port_timing.tcl $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc
	@mkdir -p $(PORT_DIR)
	test -f $(SIGNOFF_RUN)/timing/$(call port_mode,$*)/$(call port_corner,$*)/sta.tcl || { echo "error: no sign-off timing session for $*, run make signoff"; exit 1; }
	PORT_TIMING_ODB=$< PORT_TIMING_SESSION=$(SIGNOFF_RUN)/timing/$(call port_mode,$*)/$(call port_corner,$*)/sta.tcl \
	  PORT_TIMING_SDC=$(ROOT)/constraints/$(call port_mode,$*).sdc PORT_TIMING_OUT=$@.part \
	  $(PORT_SESSION) > $(PORT_DIR)/project_$*.log 2>&1 || { tail -5 $(PORT_DIR)/project_$*.log; exit 1; }
	mv $@.part $@

$(PORT_DIR)/handoff_%.sdc: $(PORT_DIR)/project_%.tsv $(FLOW_DIR)/write_handoff_sdc.py
	python3 $(FLOW_DIR)/write_handoff_sdc.py $(ROOT)/constraints/$(call port_mode,$*).sdc $< $(call port_mode,$*) \
	  $(call port_corner,$*) $(HANDOFF_RUN) $$(git -C $(ROOT) rev-parse HEAD) $@

# Two bad copies, functional mode at SS: the reference left out, and only the
# configuration clock's number 5 ps off
$(PORT_DIR)/bad_noref_func_SS.sdc: $(PORT_DIR)/project_func_SS.tsv $(FLOW_DIR)/write_handoff_sdc.py
	python3 $(FLOW_DIR)/write_handoff_sdc.py $(ROOT)/constraints/func.sdc $< func SS $(HANDOFF_RUN) bad $@ --drop-reference
$(PORT_DIR)/bad_cfg_func_SS.sdc: $(PORT_DIR)/project_func_SS.tsv $(FLOW_DIR)/write_handoff_sdc.py
	python3 $(FLOW_DIR)/write_handoff_sdc.py $(ROOT)/constraints/func.sdc $< func SS $(HANDOFF_RUN) bad $@ --skew clk_cfg=5

$(PORT_DIR)/%.sdc.tsv: $(PORT_DIR)/%.sdc $(BUILD_DIR)/final.odb $(FLOW_DIR)/port_timing.tcl
	PORT_TIMING_ODB=$(BUILD_DIR)/final.odb \
	  PORT_TIMING_SESSION=$(SIGNOFF_RUN)/timing/$(lastword $(filter $(PORT_MODES),$(subst _, ,$*)))/$(lastword $(subst _, ,$*))/sta.tcl \
	  PORT_TIMING_SDC=$< PORT_TIMING_OUT=$@.part $(PORT_SESSION) > $(PORT_DIR)/$*.log 2>&1 || { tail -5 $(PORT_DIR)/$*.log; exit 1; }
	mv $@.part $@

# The written SDC copies and the timing files stay for the hand-off and for
# reading. Make would delete them as intermediates, and .PRECIOUS needs each
# rule's own target pattern.
.SECONDARY: $(foreach pair,$(PORT_PAIRS),$(PORT_DIR)/project_$(pair).tsv $(PORT_DIR)/handoff_$(pair).sdc $(PORT_DIR)/handoff_$(pair).sdc.tsv) \
            $(foreach bad,$(BAD_SDC_NAMES),$(PORT_DIR)/bad_$(bad)_func_SS.sdc $(PORT_DIR)/bad_$(bad)_func_SS.sdc.tsv)

port_timing: $(foreach pair,$(PORT_PAIRS),$(PORT_DIR)/project_$(pair).tsv $(PORT_DIR)/handoff_$(pair).sdc.tsv) \
             $(foreach bad,$(BAD_SDC_NAMES),$(PORT_DIR)/bad_$(bad)_func_SS.sdc.tsv)

# The hand-off SDC check: every port's setup and hold slack, per mode and corner,
# within 1 ps of the project's timing, and both bad copies rejected
check_handoff_sdc: port_timing
	python3 $(FLOW_DIR)/check_handoff_sdc.py $(foreach pair,$(PORT_PAIRS),$(PORT_DIR)/project_$(pair).tsv $(PORT_DIR)/handoff_$(pair).sdc.tsv) \
	  2>&1 | tee $(LOG)/check_handoff_sdc.log
	! python3 $(FLOW_DIR)/check_handoff_sdc.py $(PORT_DIR)/project_func_SS.tsv $(PORT_DIR)/bad_noref_func_SS.sdc.tsv > $(LOG)/check_handoff_sdc_noref.log 2>&1
	grep -q "HANDOFF SDC FAIL" $(LOG)/check_handoff_sdc_noref.log
	! python3 $(FLOW_DIR)/check_handoff_sdc.py $(PORT_DIR)/project_func_SS.tsv $(PORT_DIR)/bad_cfg_func_SS.sdc.tsv > $(LOG)/check_handoff_sdc_cfg.log 2>&1
	grep -q "HANDOFF SDC FAIL" $(LOG)/check_handoff_sdc_cfg.log
	grep -E "^  miss: (cfg_|scan_in\[8\]|scan_out\[8\]|rst_cfg_n)" $(LOG)/check_handoff_sdc_cfg.log > /dev/null
	! grep -E "^  miss: " $(LOG)/check_handoff_sdc_cfg.log | grep -vE "^  miss: (cfg_|scan_in\[8\]|scan_out\[8\]|rst_cfg_n)"
	@echo "hand-off SDC check: passes, and fails on both bad copies"

# Models: max and min per corner from the tool's model and the port timing, held
# to sign-off's port timing; the committed bad edits must be caught
MODEL_EDITS := $(ROOT)/tests/cases/models_optimistic.json
$(PORT_DIR)/models_%.done: $(BUILD_DIR)/views/$(DESIGN_TOP)_slow.lib $(BUILD_DIR)/views/$(DESIGN_TOP)_fast.lib $(PORT_DIR)/project_func_%.tsv $(FLOW_DIR)/write_models.py $(FLOW_DIR)/liberty_arcs.py
	python3 $(FLOW_DIR)/write_models.py $(BUILD_DIR)/views/$(DESIGN_TOP)_$(call model_name,$*).lib $(PORT_DIR)/project_func_$*.tsv \
	  $(ROOT)/constraints/func.sdc $(call model_name,$*) $(HANDOFF_RUN) $$(git -C $(ROOT) rev-parse HEAD) \
	  $(PORT_DIR)/$(DESIGN_TOP)_$(call model_name,$*).lib $(PORT_DIR)/$(DESIGN_TOP)_$(call model_name,$*)_min.lib
	python3 $(FLOW_DIR)/write_models.py $(BUILD_DIR)/views/$(DESIGN_TOP)_$(call model_name,$*).lib $(PORT_DIR)/project_func_$*.tsv \
	  $(ROOT)/constraints/func.sdc $(call model_name,$*) $(HANDOFF_RUN) bad \
	  $(PORT_DIR)/bad_$(call model_name,$*).lib $(PORT_DIR)/bad_$(call model_name,$*)_min.lib --edit $(MODEL_EDITS)
	touch $@

check_models: $(foreach corner,$(MODEL_CORNERS),$(PORT_DIR)/models_$(corner).done) $(FLOW_DIR)/check_models.py
	for corner in $(MODEL_CORNERS); do name=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	  python3 $(FLOW_DIR)/check_models.py --corner $$corner --timing $(PORT_DIR)/project_func_$$corner.tsv \
	    --signoff $(SIGNOFF_RUN)/timing/func/$$corner/sta.tsv --sdc $(ROOT)/constraints/func.sdc \
	    --max $(PORT_DIR)/$(DESIGN_TOP)_$$name.lib --min $(PORT_DIR)/$(DESIGN_TOP)_$${name}_min.lib \
	    --table $(PORT_DIR)/model_arcs_$$corner.tsv --tool $(BUILD_DIR)/views/$(DESIGN_TOP)_$$name.lib || exit 1; \
	  ! python3 $(FLOW_DIR)/check_models.py --corner $$corner --timing $(PORT_DIR)/project_func_$$corner.tsv \
	    --signoff $(SIGNOFF_RUN)/timing/func/$$corner/sta.tsv --sdc $(ROOT)/constraints/func.sdc \
	    --max $(PORT_DIR)/bad_$$name.lib --min $(PORT_DIR)/bad_$${name}_min.lib > $(LOG)/check_models_bad_$$corner.log 2>&1 || exit 1; \
	  grep -q "MODELS FAIL" $(LOG)/check_models_bad_$$corner.log || exit 1; \
	  test $$(grep -c "^  miss: " $(LOG)/check_models_bad_$$corner.log) -eq $$(python3 -c 'import json,sys; print(len(json.load(open(sys.argv[1]))))' $(MODEL_EDITS)) || exit 1; \
	done 2>&1 | tee $(LOG)/check_models.log
	@echo "model check: passes, and fails on the bad edits at both corners"

# Own targets: clock gating, SLVT share and outline
TARGETS_DB ?= $(BUILD_DIR)/final.odb
check_targets: $(TARGETS_DB) $(FLOW_DIR)/check_targets.py | $(LOG)
	$(ODB_PY) $(FLOW_DIR)/check_targets.py $< 2>&1 | tee $(LOG)/check_targets.log

# The target check must reject limits that the design cannot meet
TIGHT_LIMITS := $(ROOT)/tests/cases/targets_tight_limits.toml
test_targets_check: $(TARGETS_DB) $(FLOW_DIR)/check_targets.py $(TIGHT_LIMITS) | $(LOG)
	! $(ODB_PY) $(FLOW_DIR)/check_targets.py --tighten $(TIGHT_LIMITS) $< > $(LOG)/check_targets_tight.log 2>&1
	grep -E "^SLVT share .*FAIL$$" $(LOG)/check_targets_tight.log
	grep -E "^registers behind a clock gate .*FAIL$$" $(LOG)/check_targets_tight.log
	grep -q "TARGETS FAIL" $(LOG)/check_targets_tight.log

# Insertion delay and skew
# The final database is read with its extracted parasitics, a database named in
# CTS_DB (a stage's) with placement estimates. Both corners are reported before
# either verdict stops the target.
CTS_DB ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF := $(if $(filter $(BUILD_DIR)/final.odb,$(CTS_DB)),$(BUILD_DIR)/final.spef)
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb $(FLOW_DIR)/extract.tcl | $(LOG)
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(LOG)/17_extract.log

clock_tree_report: $(CTS_DB) $(CLOCK_SPEF) $(FLOW_DIR)/report_clock_tree.tcl $(FLOW_DIR)/load.tcl $(FUNC_SDC) | $(LOG)
	status=0; \
	STAGE_INPUT=$< CLOCK_REPORT_SPEF=$(CLOCK_SPEF) REPORT=$(BUILD_DIR)/clock_tree.rpt $(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl 2>&1 | tee $(LOG)/clock_tree.log || status=1; \
	STAGE_INPUT=$< CLOCK_REPORT_SPEF=$(CLOCK_SPEF) CLOCK_REPORT_CORNER=fast REPORT=$(BUILD_DIR)/clock_tree_fast.rpt $(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl 2>&1 | tee $(LOG)/clock_tree_fast.log || status=1; \
	exit $$status

# The clock report must stop when a register clock pin has no arrival, and
# when the skew is over the budget
STOPPED_CLOCK := $(ROOT)/tests/cases/clock_tree_stopped_clock.sdc
test_clock_tree_report: $(CTS_DB) $(CLOCK_SPEF) $(FLOW_DIR)/report_clock_tree.tcl $(STOPPED_CLOCK) | $(LOG)
	mkdir -p $(BUILD_DIR)/cases
	! STAGE_INPUT=$< CLOCK_REPORT_SPEF=$(CLOCK_SPEF) FUNC_SDC=$(STOPPED_CLOCK) REPORT=$(BUILD_DIR)/cases/stopped_clock.rpt $(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl \
	  > $(LOG)/case_stopped_clock.log 2>&1
	grep -A1 "^1 register and macro clock pins without a propagated arrival" $(BUILD_DIR)/cases/stopped_clock.rpt
	grep -q "no propagated arrival" $(LOG)/case_stopped_clock.log
	! STAGE_INPUT=$< CLOCK_REPORT_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_BUDGET=1 REPORT=$(BUILD_DIR)/cases/skew_budget.rpt $(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl \
	  > $(LOG)/case_skew_budget.log 2>&1
	grep -q "^register skew clk .* budget 1 ps  FAIL" $(BUILD_DIR)/cases/skew_budget.rpt
	! STAGE_INPUT=$< CLOCK_REPORT_SPEF=$(BUILD_DIR)/cases/missing.spef REPORT=$(BUILD_DIR)/cases/missing_spef.rpt $(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl \
	  > $(LOG)/case_missing_spef.log 2>&1
	grep -q "no parasitics file" $(LOG)/case_missing_spef.log

# Placed timing at SS
timing: $(BUILD_DIR)/9_detail_place.odb
	STAGE_INPUT=$< REPORT=$(BUILD_DIR)/9_timing.rpt $(OPENROAD) $(FLOW_DIR)/report_timing.tcl 2>&1 | tee $(LOG)/9_timing.log

# CI: the flow through global placement and stitching, held to its constraints and floorplan
ci: check_constraints check_floorplan

check_constraints: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_constraints.tcl $(FUNC_SDC) $(SHIFT_SDC)
	for mode in func shift; do \
	  STAGE_INPUT=$< CHECK_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl 2>&1 | tee $(LOG)/check_$$mode.log; \
	done

PIN_LIST := $(ROOT)/doc/pins.csv
CHECK_FLOORPLAN = $(ODB_PY) $(FLOW_DIR)/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.odb \
  --pins $(FLOW_DIR)/south_pins.txt --settings $(FLOW_DIR)/settings.mk --limits $(ROOT)/signoff/shiprock_are.limits.toml \
  --pin-list $(PIN_LIST)

check_floorplan: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_floorplan.py $(PIN_LIST)
	$(CHECK_FLOORPLAN) $< 2>&1 | tee $(LOG)/check_floorplan.log

check_placed: $(BUILD_DIR)/9_detail_place.odb $(FLOW_DIR)/check_floorplan.py $(PIN_LIST)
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

# The pin list check must reject a copy of the list with two neighbouring bits swapped
SWAPPED_BITS := $(ROOT)/tests/cases/pin_list_swapped_bits.txt
test_pin_list_check: $(BUILD_DIR)/8_scan_stitch.odb $(FLOW_DIR)/check_floorplan.py $(PIN_LIST) $(SWAPPED_BITS)
	mkdir -p $(BUILD_DIR)/cases
	read first second < <(grep -v '^#' $(SWAPPED_BITS)); \
	  awk -F, -v OFS=, -v a="$$first" -v b="$$second" '$$1 == a {$$1 = b; print; next} $$1 == b {$$1 = a; print; next} {print}' \
	  $(PIN_LIST) > $(BUILD_DIR)/cases/pins_swapped_bits.csv
	! $(CHECK_FLOORPLAN) --pin-list $(BUILD_DIR)/cases/pins_swapped_bits.csv $< > $(LOG)/check_pins_swapped_bits.log 2>&1
	grep "FAIL pin list frame_data bits ascend west to east" $(LOG)/check_pins_swapped_bits.log
	grep "frame_data\[10\] stands where bit 9 belongs" $(LOG)/check_pins_swapped_bits.log
	grep -q "FLOORPLAN CHECK FAIL" $(LOG)/check_pins_swapped_bits.log

# Pin list of the hand-off from the final database
pin_table: $(BUILD_DIR)/final.odb $(FLOW_DIR)/write_pin_list.py
	$(ODB_PY) $(FLOW_DIR)/write_pin_list.py $< $(PIN_LIST)

# An OpenROAD script in the flow's environment (SCRIPT=..., STAGE_INPUT=...)
run_script:
	$(OPENROAD) $(SCRIPT)

clean_flow:
	rm -rf $(BUILD_DIR)/[0-9]_* $(LOG)
