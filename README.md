# SHIPROCK-ARE

SHIPROCK-ARE is the second-pass attention rescoring engine of an on-device speech
recognition chip. After the first pass ends an utterance, it rescores up to eight N-best
hypotheses with a small attention decoder (LSTM cell, query projection, attention over up
to 256 encoder frames, vocabulary projection of up to 4,096 entries) on a 4 x 8 array of
INT8 multiply-accumulate lanes. It is one flat ASAP7 block with eight SRAM macros, built
for 943 ps at SS (0.63 V, 100 C) with two-level clock gating and operand isolation.

**Status: not signed off.** Two classes are open. Hold misses by up to 13.7 ps at FF on
frame-port inputs, and the idle and partial-load power ratios (21.2% and 59.7%) are over
their limits, because the cloned clock gates that closed the clock checks keep far more
clock load switching at idle. Every other sign-off check passes, setup is met at every
corner, and the other own checks pass. The figures below come from run closure-1,
the first `make signoff` run in one go from a clean checkout (commit 04691f1, RTL frozen
at 1eb1f10), recorded in `runs/closure-1.rst`, unless a row names another run.

**Main is ahead of that run and has not been routed or signed off.** Since 04691f1 the
flow repairs port and memory inputs for hold with margins before routing (trial
closure-2: +0.75 ps at FF in the flow), and from commit c48792d the clock stage hangs the
cloned gates on parent gates of the same enable and pads the shallower sinks below their
gates (doc/specification.rst, Clock tree). That plan was measured only at the clock-tree
stage, on the detail-placed database of run closure-1: register skew 74.6 ps (budget 80)
and setup +0.53 ps at SS with placement parasitics, and, for the step before its final
tolerances, placement-estimated power ratios of 14.3% idle and 54.9% partial against
21.5% and 59.8% for closure-1 by the same method (`runs/clock-plan.rst`, Parent gates).
No routed run, sign-off run or hand-off comes from main's flow yet. That run
ended `SIGNOFF FAIL` because two rows of `signoff/pending` (clocks and electrical) no
longer held anything and because the recorded endpoint counts had moved. With the list
and the record renewed, sign-off of the same database reads `SIGNOFF OPEN` (see
Release).

![Routed layout, M3 to M7](runs/layout.png)

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Step cycles, 8 hypotheses, 256 frames, 4,096 entries | 200,000 | 197,240 | bench run workload |
| Step cycles, 64 frames, 512 entries | 73,500 | 67,192 | bench run short |
| Scores bit-exact against the model | all runs | every bench run, RTL and both netlists | sign-off bench, gatesim |
| Line and branch coverage | 90% | 99.7%, 98.0% | sign-off coverage |
| Mutants caught | 85% and 70% | 93.3% and 100%, 2 survivors shown equivalent in doc/verification.rst | sign-off mutants |
| Cells | planned size (doc/specification.rst, Size) | 73,928 synthesized, 77,283 placed | sign-off size, placement |
| Starting utilization | 54% | 54.0% at the floorplan, 57.2% routed | flow floorplan, sign-off placement |
| Outline | about 2:1, die at most 50,700 um2 | 316.494 x 159.840 um, 50,588 um2 (1.98:1) | sign-off goals, `flow/check_targets.py` |
| Setup, func, SS / TT / FF | 0 | +10.0 / +165 / +221 ps | sign-off slack |
| Setup, shift at 10 ns, SS | 0 | +207 ps | sign-off slack |
| Hold, SS / TT / FF, both modes | 0 | -8.4 / -8.3 / -13.7 ps, frame-port inputs (open) | sign-off slack |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 31.9 ps worst | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 38.6 ps | sign-off clocks |
| Register skew | 80 ps at SS (plan) | 63.6 ps by sign-off, 55.2 ps by the clock report | sign-off clocks, `flow/report_clock_tree.tcl` |
| Data slew, capacitance, fanout | Liberty and SDC | met | sign-off electrical |
| Clock gating | at least 90% of flops | 96.7% (9,607 of 9,937) | `flow/check_targets.py` |
| SLVT share | at most 35% of cells | 9.9% | `flow/check_targets.py` |
| Idle power | at most 15% of full load | 21.2% (4.31 of 20.35 mW) (open) | `tests/power`, routed netlist with SPEF, TT |
| Partial-load power | at most 55% of full load | 59.7% (12.15 of 20.35 mW) (open) | `tests/power`, same |
| Static IR drop | 3% per rail | 1.25% (8.8 mV) | sign-off ir (memory power is an estimate) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Scan chains | every flop, 9 chains | 9,937 flops, all nine chains shift | `tests/scan` on the routed netlist |

The block's power in the sign-off workload is 64.7 mW, 43.9 mW of it in the memories,
whose typical-only views make it an estimate.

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
(`flow/check_targets.py`) and the clock tree's insertion delay and skew against the
plan's budget (`flow/report_clock_tree.tcl`). Each own check also runs once on its
committed bad input and must fail there. In run closure-1 the flow took 85 minutes at 12
threads, sign-off 38 minutes and the own checks about an hour, and detailed routing
peaked at 30 GB of memory. `make handoff RUN=name` then collects GDS, LEF, Liberty and
SPEF at SS and FF, the netlist, both SDCs, the pin list (`doc/pins.csv`), the scan
chains and the power figures under `build/handoff`, with a manifest of sizes, checksums,
commit and run (doc/integration.rst).

The design is one flat level, so flat timing across a hierarchy does not apply.

## Open items

Every miss stands in `signoff/pending` with its figure, and the run records in `runs/`
give the causes.

- Hold misses by 8.4, 8.3 and 13.7 ps at SS, TT and FF on frame-port inputs into the
  frame store's entry registers, and by 4.2 ps at FF on two frame-bank address pins
  (run closure-1). Global route had them at -1.5 ps. The flow now repairs these inputs
  with extra hold margin before routing (`flow/hold_margins.tcl`). Trial closure-2,
  which reran closure-1 from its scan order with that change, reached +0.75 ps at FF
  and +9.95 ps at SS with setup at +8.7 ps, in the flow's own extracted sessions
  (`runs/closure-2-trial.rst`); sign-off has not judged it yet. The routed buffer ECO
  (`runs/eco-buffer.rst`) has not yet routed clean, so it is not part of `make signoff`.
- Idle standard-cell power is 21.2% of full load (limit 15%) and partial load 59.7%
  (limit 55%) in run closure-1, against 7.6% and 54.3% in run full-pass-eco. The clock
  network draws 3.7 mW at idle: 2.4 mW in the register tree's 100 buffers, which now
  drive the clock pins of 1,188 cloned `ICGx4` gates, 0.7 mW in the gates and 0.6 mW in
  the match and delay buffers. Fewer and smaller clones, or the original gate ahead of
  its clones, is the next step (design review case 27).
- The threshold-swap ECO stage found nothing to swap in run closure-1.

## Release

Release 1.0 is commit 04691f1, built and judged by run closure-1: `make signoff` from a
clean clone in one go (2 h 46 min), which ended `SIGNOFF FAIL` (25 checks passed; slack
open; clocks and electrical failed only on stale rows of the pending list, record on two
moved endpoint counts) and with the power check failing. The block is not signed off,
and its misses are listed under Open items and in `signoff/pending`. `make handoff
RUN=closure-1` built the hand-off folder from that database (doc/integration.rst).

On the same database, with the renewed pending list, `signoff run --record` ended
`SIGNOFF OPEN` (27 passed, slack open) and wrote `runs/signoff.csv`, and
`signoff run signoff/shiprock_are.toml --release` ended `SIGNOFF FAIL` (27 passed;
slack failed, and record against the figures recorded before run closure-1).
