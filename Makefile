# shiprock_are: tests, flow and sign-off. `make ci` is the test command.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export TMPDIR := /tmp

CONFIG  := signoff/shiprock_are.toml
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile
JOBS    ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)
PLACED  := build/flow/8_scan_stitch.odb
SYNTH   := build/flow/1_synth.v

.PHONY: eco1 own-eco1 eco1-src eco1-ci ci cases test-model bench synth xcheck place place-checks floorplan-check early signoff views clean scan-shift scan-shift-bad own power power-bad handoff

# The RTL checks of the sign-off command run beside synthesis and placement, and
# the checks of the placed design beside each other, so the flow sets the pace.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target test-model bench place-checks floorplan-check early xcheck eco1-ci

# reference model and case files
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests

# RTL checks of the sign-off command: lock, design description, bench, mutants, coverage
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

# four-state reset check on the synthesized netlist
xcheck: synth
	python3 tests/xcheck/xcheck.py --work $(OWN)/xcheck $(SYNTH)
	! python3 tests/xcheck/xcheck.py --work $(OWN)/xcheck_bad tests/cases/xcheck_bad_top.v > $(OWN)/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL" $(OWN)/xcheck_bad.log

synth:
	$(FLOW) synth

# flow through global placement and scan stitching
place: synth
	$(FLOW) stitch

# constraint and floorplan checks of the placed design
place-checks: place
	$(FLOW) ci

floorplan-check: place
	$(FLOW) test_floorplan_check test_pin_list_check

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/ci_early

# The own checks write under OWN, build for release 1.1 and build/eco1 for ECO 1
OWN ?= build

# scan shift simulation through every chain of the routed netlist
NETLIST ?= build/flow/final.v
CHAINS  ?= build/flow/scan_chains_ordered.txt
SCAN_SHIFT := python3 tests/scan/scan_shift.py

scan-shift: $(NETLIST) $(CHAINS)
	$(SCAN_SHIFT) --work $(OWN)/scan/shift $(NETLIST) $(CHAINS)

# the shift check must fail on a chain that is cut in a copy of the netlist
scan-shift-bad: $(NETLIST) $(CHAINS)
	mkdir -p $(OWN)/scan
	! $(SCAN_SHIFT) --work $(OWN)/scan/shift_bad --cut tests/cases/scan_cut_chain.txt $(NETLIST) $(CHAINS) \
	  > $(OWN)/scan/shift_bad.log 2>&1
	grep -q '^scan_in\[3\] .* FAIL' $(OWN)/scan/shift_bad.log
	grep -q "SCAN FAIL" $(OWN)/scan/shift_bad.log

# standard-cell power of the full-load, partial-load and idle runs on the routed netlist
POWER_NETLIST ?= build/flow/final.v
POWER_SPEF    ?= build/flow/views/shiprock_are_slow.spef
POWER_DESIGN  ?= design.json
RUN_POWER     := python3 tests/power/run_power.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --design $(POWER_DESIGN) --work $(OWN)/power

power: $(POWER_NETLIST) $(POWER_SPEF)
	$(RUN_POWER)

# the power check must fail when the full-load run stands in for idle
power-bad: $(POWER_NETLIST) $(POWER_SPEF)
	mkdir -p $(OWN)/power
	! $(RUN_POWER) --runs tests/cases/power_idle_as_full.txt --summary $(OWN)/power/summary_bad.json > $(OWN)/power/bad.log 2>&1
	grep -q "idle / full .*FAIL" $(OWN)/power/bad.log

# the project's own checks on the routed design
own: scan-shift scan-shift-bad xcheck power power-bad
	$(FLOW) check_targets test_targets_check clock_tree_report test_clock_tree_report

# ECO 1 on the rebuilt database of release 1.1: the ECO's stages and views, its
# sign-off and its own checks
ECO1        := $(MAKE) --no-print-directory -f flow/eco1.mk
ECO1_DIR    := build/eco1/flow
ECO1_FLOW   := $(MAKE) --no-print-directory -f flow/Makefile BUILD_DIR=$(abspath $(ECO1_DIR)) \
               DESIGN_JSON=$(abspath eco/eco1/design.json) -o $(abspath $(ECO1_DIR)/15_eco.odb)
ECO1_OWN    := OWN=build/eco1 NETLIST=$(ECO1_DIR)/final.v CHAINS=$(ECO1_DIR)/scan_chains_ordered.txt \
               SYNTH=$(ECO1_DIR)/1_synth.v POWER_NETLIST=$(ECO1_DIR)/final.v \
               POWER_SPEF=$(ECO1_DIR)/views/shiprock_are_slow.spef POWER_DESIGN=eco/eco1/design.json
SIGNOFF_ECO1 := signoff run signoff/shiprock_are_eco1.toml -j $(JOBS)

eco1:
	$(ECO1) all
	$(ECO1_FLOW) views

own-eco1:
	$(MAKE) -k own $(ECO1_OWN) FLOW='$(ECO1_FLOW)'

# full rebuild to GDS of release 1.1 and ECO 1, the hand-off views, every
# sign-off check and the own checks of both
# Each design's own checks run beside its sign-off, which reads only the final
# database and GDS, and print their log once both have ended. The ECO's stages
# start after both, since its route alone takes about 41 GB at 8 threads.
signoff:
	$(FLOW) all views
	mkdir -p build/eco1
	status=0; \
	$(MAKE) -k own > build/own.log 2>&1 & own=$$!; \
	$(SIGNOFF) || status=$$?; wait $$own || status=1; cat build/own.log; \
	$(MAKE) eco1 || status=1; \
	$(MAKE) -k own-eco1 > build/eco1/own.log 2>&1 & own=$$!; \
	$(SIGNOFF_ECO1) || status=1; wait $$own || status=1; cat build/eco1/own.log; \
	exit $$status

# Hand-off to chip integration from ECO 1's final database: GDS, LEF, Liberty and
# SPEF at SS and FF, netlist, the SDC of each mode, pin list, scan chains and
# power figures, with a manifest. RUN names the run that made the database.
HANDOFF       := build/handoff
FINAL_ODB     := $(abspath $(ECO1_DIR)/final.odb)
POWER_SUMMARY := build/eco1/power/summary.json
VIEWS         := $(ECO1_DIR)/views

SIGNOFF_RUN   := $(abspath build/signoff/shiprock_are_eco1)
PORT_DIR      := $(ECO1_DIR)/port_timing

# The hand-off is built from the final database and sign-off's run of it. The
# port timing sessions read sign-off's libraries and parasitics, and its
# database must be the final one. Four sessions run at a time, three threads each.
handoff:
	test -n "$(RUN)" || { echo "error: name the run of the final database, make handoff RUN=..."; exit 1; }
	test -f $(FINAL_ODB) -a -f $(ECO1_DIR)/final.gds -a -f $(ECO1_DIR)/final.v -a -f $(ECO1_DIR)/scan_chains_ordered.txt
	test $(POWER_SUMMARY) -nt $(ECO1_DIR)/final.v || { echo "error: $(POWER_SUMMARY) is missing or older than the final netlist, run make own-eco1"; exit 1; }
	$(ECO1) -q $(FINAL_ODB) $(abspath $(ECO1_DIR)/final.gds) || { echo "error: the final database or GDS is older than its sources"; exit 1; }
	cmp -s $(SIGNOFF_RUN)/layout/final.odb $(FINAL_ODB) || { echo "error: sign-off's run in $(SIGNOFF_RUN) is not of the final database, run make signoff"; exit 1; }
	$(ECO1_FLOW) views
	rm -rf $(PORT_DIR)
	$(ECO1_FLOW) -j 4 SIGNOFF_RUN=$(SIGNOFF_RUN) HANDOFF_RUN=$(RUN) check_handoff_sdc check_models
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(ECO1_FLOW) pin_table PIN_LIST=$(abspath $(HANDOFF))/shiprock_are_pins.csv
	diff -q doc/pins.csv $(HANDOFF)/shiprock_are_pins.csv || { echo "error: doc/pins.csv differs from the final database, run make -f flow/Makefile pin_table and commit it"; exit 1; }
	cp $(ECO1_DIR)/final.gds $(HANDOFF)/shiprock_are.gds
	cp $(VIEWS)/shiprock_are.lef $(VIEWS)/shiprock_are.v $(HANDOFF)/
	for corner in slow fast; do cp $(PORT_DIR)/shiprock_are_$$corner.lib $(PORT_DIR)/shiprock_are_$${corner}_min.lib $(VIEWS)/shiprock_are_$$corner.spef $(HANDOFF)/; done
	for mode in func shift; do for corner in SS:slow TT:typical FF:fast; do \
	  cp $(PORT_DIR)/handoff_$${mode}_$${corner%%:*}.sdc $(HANDOFF)/shiprock_are_$${mode}_$${corner#*:}.sdc; done; done
	cp $(ECO1_DIR)/scan_chains_ordered.txt $(HANDOFF)/shiprock_are_scan_chains.txt
	cp $(POWER_SUMMARY) $(HANDOFF)/shiprock_are_power.json
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain --untracked-files=no | wc -l); \
	cd $(HANDOFF) && { \
	  printf 'run\t%s\ncommit\t%s\nuncommitted changes\t%s\n' "$(RUN)" "$$commit" "$$changes"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in shiprock_are*; do printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d' ' -f1)"; done; \
	} > manifest.tsv
	cat $(HANDOFF)/manifest.tsv

# ECO 1's model tests and the RTL checks of its sign-off configuration, on the
# patched copy of the sources
eco1-ci: eco1-src
	python3 -m pytest -q $(ECO1_SRC)/tests
	$(SIGNOFF_ECO1) --only lock,design,bench --out build/signoff/ci_eco1_bench

# ECO 1: the patched copy of the sources
ECO1_SRC := build/eco1/src

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in eco/eco1/*.patch; do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; done

clean:
	rm -rf build/*
