# SHIPROCK-ARE

SHIPROCK-ARE is the second-pass attention rescoring engine of an on-device speech
recognition chip. After the first pass ends an utterance, it rescores up to eight N-best
hypotheses with a small attention decoder (LSTM cell, query projection, attention over up
to 256 encoder frames, vocabulary projection of up to 4,096 entries) on a 4 x 8 array of
INT8 multiply-accumulate lanes. It is one flat ASAP7 block with eight SRAM macros, built
for 943 ps at SS (0.63 V, 100 C) with two-level clock gating and operand isolation.

**Status: release 1.0.** Release 1.0 is commit e20ea60 with run release-1.0. A clean
checkout of that commit (RTL frozen at 1eb1f10) ran `make signoff` in one go to
`SIGNOFF PASS`, with every own check passing, and `signoff run --release` on the same
database also ended `SIGNOFF PASS` (29 passed, 5 not applicable). The hand-off of that
database was built by `make handoff RUN=release-1.0` at commit a24850c, which changes
only the hand-off target so that it keeps its written SDC files (the first attempt at
e20ea60 stopped at the copy step after both of its checks had passed). The hand-off has
stand-alone constraints and timing models, both checked against sign-off. Setup is met
at every corner in both modes (+7.70 ps at SS), hold too (+4.03 ps at SS, +3.40 ps at
FF), register skew is 67.9 ps against the plan's 80 ps, and the idle and partial-load
power ratios are 13.7% and 54.8%. The figures below come from run release-1.0, recorded
in `runs/release-1.0.rst`, unless a row names another run.

**Main is ahead of release 1.0.** It carries the changes meant for release 1.1: a clock
gate for the frame store's bank and byte selects, delay cells in the clock pads and in
hold repair, port hold margins from measured correlation, and a threshold swap to 18 ps
setup and 7 ps hold that also swaps clock cells, launch and capture, after trimming the
register skew to 72 ps (`runs/release-1.1-trials.rst`, `runs/closure-6.rst`,
`runs/closure-7.rst`). Their last run, closure-7 (commit 3efa0dc, closure-6's checkout
resumed from the swap stage), ended `SIGNOFF PASS` with every own check passing and
recorded `runs/signoff.csv`: idle and partial-load power at 12.7% and 52.4% of full load,
setup +16.59 ps at SS, hold +7.13 ps at FF, and register skew 71.7 ps at SS and 42.8 ps
at FF by the clock report. The column "Main" gives closure-7's figures. Release 1.1 is a
clean-checkout run of main that has not yet been made.

![Routed layout, M3 to M7](runs/layout.png)

## Targets and results

| Target | Limit | Result | Main | Source |
|---|---|---|---|---|
| Step cycles, 8 hypotheses, 256 frames, 4,096 entries | 200,000 | 197,240 | 197,240 | bench run workload |
| Step cycles, 64 frames, 512 entries | 73,500 | 67,192 | 67,192 | bench run short |
| Scores bit-exact against the model | all runs | every bench run, RTL and both netlists | every bench run, RTL and both netlists | sign-off bench, gatesim |
| Line and branch coverage | 90% | 99.7%, 98.0% | 99.7%, 98.0% | sign-off coverage |
| Mutants caught | 85% and 70% | 93.3% and 100%, 2 survivors shown equivalent in doc/verification.rst | 93.3% and 100% | sign-off mutants |
| Cells | planned size (doc/specification.rst, Size) | 73,928 synthesized, 80,716 placed | 73,780 synthesized, 78,747 placed | sign-off size, placement |
| Starting utilization | 54% | 54.0% at the floorplan, 57.9% routed | 54.0% at the floorplan | flow floorplan, sign-off placement |
| Outline | about 2:1, die at most 50,700 um2 | 316.494 x 159.840 um, 50,588 um2 (1.98:1) | 316.332 x 159.840 um, 50,563 um2 (1.98:1) | sign-off goals, `flow/check_targets.py` |
| Setup, func, SS / TT / FF | 0 | +7.70 / +167 / +225 ps | +16.59 / +162 / +210 ps | sign-off slack |
| Setup, shift at 10 ns, SS / TT / FF | 0 | +215 / +435 / +558 ps | +235 / +452 / +572 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 | +4.03 / +9.16 / +3.40 ps | +18.31 / +11.51 / +7.13 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 | +4.03 / +9.16 / +3.40 ps | +18.31 / +11.51 / +7.13 ps | sign-off slack |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 31.8 / 24.9 / 25.4 ps at SS / TT / FF | 36.8 / 23.1 / 15.5 ps | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 49.3 ps | 38.4 ps | sign-off clocks |
| Register skew | 80 ps at SS and FF (plan) | 67.9 ps by sign-off; 67.6 ps at SS and 54.4 ps at FF by the clock report | 68.3 ps by sign-off; 71.7 ps at SS and 42.8 ps at FF by the clock report (extracted) | sign-off clocks, `flow/report_clock_tree.tcl` |
| Data slew, capacitance, fanout | Liberty and SDC | met | met | sign-off electrical |
| Clock gating | at least 90% of flops | 96.7% (9,607 of 9,937) | 96.7% (9,607 of 9,937) | `flow/check_targets.py` |
| SLVT share | at most 35% of cells | 9.65% (7,790 of 80,716) | 10.1% (7,967 of 78,747) | `flow/check_targets.py` |
| Idle power | at most 15% of full load | 13.7% (2.90 of 21.19 mW) | 12.7% (2.49 of 19.60 mW) | `tests/power`, routed netlist with SPEF, TT |
| Partial-load power | at most 55% of full load | 54.8% (11.62 of 21.19 mW) | 52.4% (10.27 of 19.60 mW) | `tests/power`, same |
| Static IR drop | 3% per rail | 1.37% (9.6 mV) on VDD, 1.06% on VSS | 1.41% on VDD, 1.04% on VSS | sign-off ir (memory power is an estimate) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router markers | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Scan chains | every flop, 9 chains | 9,937 flops, all nine chains shift | all nine chains shift | `tests/scan` on the routed netlist |

The block's power in the sign-off workload is 65.5 mW, 43.9 mW of it in the memories,
whose typical-only views make it an estimate. Insertion delay of the core clock (sign-off's
mean register arrival) is 459, 335 and 266 ps at SS, TT and FF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/gen_tables.py` writes the two table modules |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, case files, the four-state reset check, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages under make, Python on OpenDB for floorplan, macros, pins and scan |
| `signoff/` | sign-off configuration, the locked limits, the list of open items |
| `runs/` | run table, run records, layout picture |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, plus Python 3 with numpy and pytest.

The test command is `make ci`. It runs the model tests, the sign-off command's lock,
design, bench, mutant and coverage checks, the flow through global placement and scan stitching
with its constraint and floorplan checks, `signoff run --early` on the placed database,
and the four-state reset check on the synthesized netlist. `.ci/run` installs pytest and
numpy and calls it.

Other targets: `make cases` regenerates the case files. `make -f flow/Makefile gds`
runs the flow stages to `build/flow/final.gds` (synthesis, floorplan, macros, pins,
power grid, scan swap, global placement, scan stitching, detailed placement, clock-gate
clones, clock tree, scan order, hold, global route, detailed route, threshold-swap ECO,
fill and GDS), each stage writing its own database, and `make -f flow/Makefile views`
adds the hand-off views under `build/flow/views`: SPEF and Liberty at SS and FF, LEF and
netlist. `make signoff` rebuilds all of that from a clean checkout, runs
`signoff run signoff/shiprock_are.toml` with every check in both modes at SS, TT and FF,
and then the project's own checks (`make own`): the scan shift through every chain
(`tests/scan`), the four-state reset check, the standard-cell power of the full, partial
and idle runs (`tests/power`), clock gating, SLVT share and outline
(`flow/check_targets.py`) and the clock tree's insertion delay and skew at SS and FF against the
plan's budget, on the final database's extraction (`flow/report_clock_tree.tcl`). Each own check also runs once on its
committed bad input and must fail there. In run release-1.0 the whole `make signoff` took
2 h 27 min: the flow 83 minutes at 12 threads, sign-off 39 minutes and the own checks 25
minutes, and detailed routing peaked at 30.5 GB of memory.

`make handoff RUN=name`, run after `make signoff`, collects the hand-off under
`build/handoff`: GDS, LEF, the netlist, SPEF at SS and FF, a max and a min timing model
at SS and FF, stand-alone SDC files for both modes at SS, TT and FF, the pin list
(`doc/pins.csv`), the scan chains and the power figures, with a manifest of sizes,
checksums, commit and run. It times every port of the final database with sign-off's
libraries and parasitics (`flow/port_timing.tcl`) and holds the hand-off SDC to the
project's SDC within 1 ps per port (`flow/check_handoff_sdc.py`) and the models to
sign-off within 2 ps per arc (`flow/check_models.py`). Each check must also fail on its
bad inputs (doc/integration.rst, Port timing).

The design is one flat level, so flat timing across a hierarchy does not apply.

## Open items

The run records in `runs/` give the causes.

- Main's register skew is closed by clock swaps at the end of the flow (20 clock cells in
  run closure-7), not by the tree, which leaves about 81 ps at the swap stage's entry.
- Release 1.0 itself keeps its thin margins: 54.8% partial load against 55%, setup +7.70
  ps at SS and hold +3.40 ps at FF.
- Mirroring now runs in a session of its own, which repeated in every trial on one
  database. Two full runs of the same commit have not yet been compared.
- The die follows the synthesized cell area, so the frame select gate made it 0.162 um
  narrower and moved every south pin (`doc/pins.csv`).
- The routed buffer ECO (`runs/eco-buffer.rst`) has not routed clean and is not part of
  `make signoff`. It was not tried again, since the threshold-swap stage closes the last
  misses.

## Releases

| Version | Commit | Run | `signoff run` | `signoff run --release` | Own checks |
|---|---|---|---|---|---|
| 1.0 | e20ea60 (run); a24850c (hand-off) | release-1.0 (`runs/release-1.0.rst`) | `SIGNOFF PASS`, 29 passed, 5 not applicable | `SIGNOFF PASS`, 29 passed, 5 not applicable | all pass, each failing on its bad input; hand-off SDC and model checks pass |
| pre-release build | 04691f1 | closure-1 (`runs/closure-1.rst`) | `SIGNOFF FAIL` (slack open; clocks, electrical and record failed) | `SIGNOFF FAIL` | power failed (21.2% idle, 59.7% partial) |

Release 1.0 leaves open the items above: the partial-load margin of 0.16 points, setup at
SS by 7.70 ps and hold at FF by 3.40 ps, and the routed buffer ECO, which does not route
clean. Build 04691f1 was the first clean-checkout hand-off and is no release, since run
closure-1 judged it `SIGNOFF FAIL`. Runs closure-2 to closure-5 are recorded in `runs/`;
closure-5 (commit 7089e79) was the first to pass sign-off, and release-1.0 repeats its
flow with the hand-off checks added. `runs/signoff.csv` holds the figures of run
closure-6, written by `signoff run --record` on its database (release-1.0's sign-off had
passed its record check against closure-5's).
