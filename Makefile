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

# Logic ECOs in the order they stack, and the one whose database is the hand-off
ECOS     := eco1 eco2
LAST_ECO := eco2

.PHONY: $(ECOS) $(addprefix own-,$(ECOS)) $(addsuffix -ci,$(ECOS)) eco-src requant-unit rebuild-sums ci cases test-model bench synth xcheck place place-checks floorplan-check early signoff views clean scan-shift scan-shift-bad own power power-bad handoff

# The RTL checks of the sign-off command run beside synthesis and placement, and
# the checks of the placed design beside each other, so the flow sets the pace.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target test-model bench place-checks floorplan-check early xcheck eco1-ci eco2-ci requant-unit

# reference model and case files
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests

# RTL checks of the sign-off command: lock, design description, bench, mutants, coverage
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

# requantizer alone against the arithmetic rule at every shift and phase, with
# ECO 2's mend; without it (ECO 1's sources) the check must fail at S = 49, and
# with a rounding-constant bit decoded from the wrong shift at S = 39
requant-unit:
	mkdir -p build/requant
	python3 tests/requant/run_requant.py --work build/requant/eco2 --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch
	! python3 tests/requant/run_requant.py --work build/requant/eco1 --patch eco/eco1/rtl.patch > build/requant/eco1.log 2>&1
	grep -q "^miss: .* S 49 " build/requant/eco1.log
	grep -q "REQUANT FAIL" build/requant/eco1.log
	! python3 tests/requant/run_requant.py --work build/requant/round_half_39 --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch \
	  --patch tests/cases/requant_round_half_39.patch > build/requant/round_half_39.log 2>&1
	grep -q "^miss: .* S 39 " build/requant/round_half_39.log
	grep -q "REQUANT FAIL" build/requant/round_half_39.log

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

# The own checks write under OWN, build for release 1.1 and build/ECO for an ECO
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

# Logic ECOs, each on the final database of the one before: ECO 1 on the rebuilt
# database of release 1.1, ECO 2 on ECO 1's. Each has its stages and views,
# sign-off and own checks, and the last one's database is the hand-off.
eco_make    = $(MAKE) --no-print-directory -f flow/eco.mk ECO=$(1)
eco_flow    = $(MAKE) --no-print-directory -f flow/Makefile BUILD_DIR=$(abspath build/$(1)/flow) \
              DESIGN_JSON=$(abspath eco/$(1)/design.json) -o $(abspath build/$(1)/flow/15_eco.odb)
eco_own     = OWN=build/$(1) NETLIST=build/$(1)/flow/final.v CHAINS=build/$(1)/flow/scan_chains_ordered.txt \
              SYNTH=build/$(1)/flow/1_synth.v POWER_NETLIST=build/$(1)/flow/final.v \
              POWER_SPEF=build/$(1)/flow/views/shiprock_are_slow.spef POWER_DESIGN=eco/$(1)/design.json
eco_signoff = signoff run signoff/shiprock_are_$(1).toml -j $(JOBS)

$(ECOS):
	$(call eco_make,$@) all
	$(call eco_flow,$@) views

$(addprefix own-,$(ECOS)): own-%:
	$(MAKE) -k own $(call eco_own,$*) FLOW='$(call eco_flow,$*)'

# Full rebuild of release 1.1 and of each ECO, and the sign-off and own checks of
# the designs that SIGNED names (base for release 1.1, or an ECO): the last ECO's
# by default, whose database is the hand-off, or each level with
# SIGNED="base eco1 eco2". A level that is not signed off is built to its final
# database alone. Each level below the last ECO is the start of the next, so its
# final DEF and netlist must equal the recorded run's (runs/rebuild.sha256): each
# ECO then starts from the released database of the level below.
# Each design's own checks run beside its sign-off, which reads only the final
# database and GDS, and print their log once both have ended. The next ECO's
# stages start after both, since an ECO's route alone takes about 41 GB at 8
# threads.
SIGNED       ?= $(LAST_ECO)
REBUILD_SUMS := runs/rebuild.sha256
rebuild_check = grep -v '^\#' $(REBUILD_SUMS) | grep " build/$(1)" | sha256sum --check --strict

signoff:
	if test -n "$(filter base,$(SIGNED))"; then $(FLOW) all views; else $(FLOW) finish; fi
	status=0; \
	$(call rebuild_check,flow/) || status=1; \
	if test -n "$(filter base,$(SIGNED))"; then \
	  $(MAKE) -k own > build/own.log 2>&1 & own=$$!; \
	  $(SIGNOFF) || status=1; wait $$own || status=1; cat build/own.log; \
	fi; \
	for eco in $(ECOS); do \
	  mkdir -p build/$$eco; \
	  case " $(SIGNED) " in *" $$eco "*) signed=1;; *) signed=0;; esac; \
	  if test $$signed = 1; then $(MAKE) $$eco; else $(MAKE) --no-print-directory -f flow/eco.mk ECO=$$eco final; fi \
	    || { status=1; break; }; \
	  test $$eco = $(LAST_ECO) || $(call rebuild_check,$$eco/flow/) || status=1; \
	  if test $$signed = 1; then \
	    $(MAKE) -k own-$$eco > build/$$eco/own.log 2>&1 & own=$$!; \
	    signoff run signoff/shiprock_are_$$eco.toml -j $(JOBS) || status=1; wait $$own || status=1; \
	    cat build/$$eco/own.log; \
	  fi; \
	done; \
	exit $$status

# The record of runs/rebuild.sha256, written from a run's build folder: the final
# DEF and netlist of release 1.1 and of each ECO below the last
rebuild-sums:
	test -n "$(RUN)" || { echo "error: name the run of the build folder, make rebuild-sums RUN=..."; exit 1; }
	{ echo "# generated by make rebuild-sums from run $(RUN): final DEF and netlist of each level below the last ECO"; \
	  sha256sum build/flow/final.def build/flow/final.v \
	    $(foreach eco,$(filter-out $(LAST_ECO),$(ECOS)),build/$(eco)/flow/final.def build/$(eco)/flow/final.v); \
	} > $(REBUILD_SUMS)

# Hand-off to chip integration from the last ECO's final database: GDS, LEF, Liberty and
# SPEF at SS and FF, netlist, the SDC of each mode, pin list, scan chains and
# power figures, with a manifest. RUN names the run that made the database.
HANDOFF       := build/handoff
LAST_DIR      := build/$(LAST_ECO)/flow
LAST_FLOW     := $(call eco_flow,$(LAST_ECO))
FINAL_ODB     := $(abspath $(LAST_DIR)/final.odb)
POWER_SUMMARY := build/$(LAST_ECO)/power/summary.json
VIEWS         := $(LAST_DIR)/views

SIGNOFF_RUN   := $(abspath build/signoff/shiprock_are_$(LAST_ECO))
PORT_DIR      := $(LAST_DIR)/port_timing

# The hand-off is built from the final database and sign-off's run of it. The
# port timing sessions read sign-off's libraries and parasitics, and its
# database must be the final one. Four sessions run at a time, three threads each.
handoff:
	test -n "$(RUN)" || { echo "error: name the run of the final database, make handoff RUN=..."; exit 1; }
	test -f $(FINAL_ODB) -a -f $(LAST_DIR)/final.gds -a -f $(LAST_DIR)/final.v -a -f $(LAST_DIR)/scan_chains_ordered.txt
	test $(POWER_SUMMARY) -nt $(LAST_DIR)/final.v || { echo "error: $(POWER_SUMMARY) is missing or older than the final netlist, run make own-$(LAST_ECO)"; exit 1; }
	$(call eco_make,$(LAST_ECO)) -q $(FINAL_ODB) $(abspath $(LAST_DIR)/final.gds) || { echo "error: the final database or GDS is older than its sources"; exit 1; }
	cmp -s $(SIGNOFF_RUN)/layout/final.odb $(FINAL_ODB) || { echo "error: sign-off's run in $(SIGNOFF_RUN) is not of the final database, run make signoff"; exit 1; }
	$(LAST_FLOW) views
	rm -rf $(PORT_DIR)
	$(LAST_FLOW) -j 4 SIGNOFF_RUN=$(SIGNOFF_RUN) HANDOFF_RUN=$(RUN) check_handoff_sdc check_models
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(LAST_FLOW) pin_table PIN_LIST=$(abspath $(HANDOFF))/shiprock_are_pins.csv
	diff -q doc/pins.csv $(HANDOFF)/shiprock_are_pins.csv || { echo "error: doc/pins.csv differs from the final database, run make -f flow/Makefile pin_table and commit it"; exit 1; }
	cp $(LAST_DIR)/final.gds $(HANDOFF)/shiprock_are.gds
	cp $(VIEWS)/shiprock_are.lef $(VIEWS)/shiprock_are.v $(HANDOFF)/
	for corner in slow fast; do cp $(PORT_DIR)/shiprock_are_$$corner.lib $(PORT_DIR)/shiprock_are_$${corner}_min.lib $(VIEWS)/shiprock_are_$$corner.spef $(HANDOFF)/; done
	for mode in func shift; do for corner in SS:slow TT:typical FF:fast; do \
	  cp $(PORT_DIR)/handoff_$${mode}_$${corner%%:*}.sdc $(HANDOFF)/shiprock_are_$${mode}_$${corner#*:}.sdc; done; done
	cp $(LAST_DIR)/scan_chains_ordered.txt $(HANDOFF)/shiprock_are_scan_chains.txt
	cp $(POWER_SUMMARY) $(HANDOFF)/shiprock_are_power.json
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain --untracked-files=no | wc -l); \
	cd $(HANDOFF) && { \
	  printf 'run\t%s\ncommit\t%s\nuncommitted changes\t%s\n' "$(RUN)" "$$commit" "$$changes"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in shiprock_are*; do printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d' ' -f1)"; done; \
	} > manifest.tsv
	cat $(HANDOFF)/manifest.tsv

# Each ECO's model tests and the RTL checks of its sign-off configuration, on
# the patched copy of the sources
$(addsuffix -ci,$(ECOS)): %-ci:
	$(MAKE) --no-print-directory eco-src ECO=$*
	python3 -m pytest -q build/$*/src/tests
	$(call eco_signoff,$*) --only lock,design,bench --out build/signoff/ci_$*_bench

# The patched copy of the sources of ECO, with the patches of each ECO up to it
# applied in turn
eco-src:
	test -n "$(filter $(ECO),$(ECOS))" || { echo "error: name the ECO, make eco-src ECO=..."; exit 1; }
	rm -rf build/$(ECO)/src
	mkdir -p build/$(ECO)/src
	cp -r rtl tb model tests build/$(ECO)/src/
	for eco in $(ECOS); do \
	  for patch in eco/$$eco/*.patch; do patch -p1 --quiet --no-backup-if-mismatch -d build/$(ECO)/src < $$patch; done; \
	  test $$eco != $(ECO) || break; \
	done

clean:
	rm -rf build/*
