# SHIPROCK-ARE

SHIPROCK-ARE is the second-pass attention rescoring engine of an on-device speech
recognition chip. After the first pass ends an utterance, it rescores up to eight N-best
hypotheses with a small attention decoder (LSTM cell, query projection, attention over up
to 256 encoder frames, vocabulary projection of up to 4,096 entries) on a 4 x 8 array of
INT8 multiply-accumulate lanes. It is one flat ASAP7 block with eight SRAM macros, built
for 943 ps at SS (0.63 V, 100 C) with two-level clock gating and operand isolation.

**Status: not signed off.** The design is placed at full size. A first clock-tree trial
failed (runs/first-cts-attempt.rst), and routing, the hand-off views and the full
sign-off run are not done yet. The table below says what is measured
and where each figure comes from.

![Placement](runs/placement.png)

## Targets and results

Bench, mutant and coverage figures come from commit e85ef6b, and flow figures from run
first-placement in `runs/` (RTL of commit a6ee6ca, which differs from e85ef6b only in
the bench). "Not
measured" means the stage that measures it has not run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Step cycles, 8 hypotheses, 256 frames, 4,096 entries | 200,000 | 197,240 | bench run workload (STEP_CYCLES) |
| Step cycles, 64 frames, 512 entries | 73,500 | 67,192 | bench run short |
| Scores bit-exact against the model | all runs | 10 of 10 runs pass | `signoff run --only lock,design,bench` |
| Mutants caught | 26 of 30, 14 of 20 | passed, 4 survivors listed in doc/verification.rst | `signoff run --only mutants` |
| Line and branch coverage | 90% | passed | `signoff run --only coverage` |
| Cells | about 52,000 placed | 73,914 synthesized, 71,340 placed (open) | runs/first-placement.rst |
| Starting utilization | 54% | 54.0% | flow floorplan |
| Outline | about 2:1 | core 312.3 x 155.5 um (2.01:1), die 316.6 x 159.8 um | flow floorplan |
| Setup slack at SS, placed, 5% OCV, 30 ps uncertainty | no worse than -47 ps | +1.93 ps, ideal clocks (estimate) | runs/first-placement.rst |
| Setup and hold at SS and FF, routed | 0 | not measured | |
| Clock gating | at least 90% of flops | not measured on the placed design | |
| SLVT share | at most 35% of cells | 10.9% placed | flow timing report |
| Idle and partial-load power | 15% and 55% of full load | not measured | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not measured | |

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

Other targets: `make cases` regenerates the case files, `make -f flow/Makefile all` runs
the flow to detailed placement, and `make signoff` runs the flow and every check of the
sign-off command (routing stages are not in the flow yet, so that run stops short).

The design is one flat level, so the flat-timing script that a hierarchy needs does not
apply.

## Open items

Every miss stands in `signoff/pending` with its figure. The run records in `runs/` give
the causes.
