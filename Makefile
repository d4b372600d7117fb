# shiprock_are: tests, flow and sign-off. `make ci` is the test command.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export TMPDIR := /tmp

CONFIG  := signoff/shiprock_are.toml
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile
SIGNOFF := signoff run $(CONFIG) -j 8
PLACED  := build/flow/8_scan_stitch.odb
SYNTH   := build/flow/1_synth.v

.PHONY: ci cases test-model bench xcheck place floorplan-check early signoff views clean

ci: test-model bench place floorplan-check early xcheck

# reference model and case files
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests

# RTL checks of the sign-off command: lock, design description, bench, mutants, coverage
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

# four-state reset check on the synthesized netlist
xcheck: $(SYNTH)
	python3 tests/xcheck/xcheck.py --work build/xcheck $(SYNTH)
	! python3 tests/xcheck/xcheck.py --work build/xcheck_bad tests/cases/xcheck_bad_top.v > build/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL" build/xcheck_bad.log

$(SYNTH):
	$(FLOW) synth

# flow through global placement, with its constraint checks
place:
	$(FLOW) ci

floorplan-check:
	$(FLOW) check_floorplan test_floorplan_check

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/ci_early

# full rebuild to GDS and every check
signoff:
	$(FLOW) all
	$(SIGNOFF)

clean:
	rm -rf build/*
