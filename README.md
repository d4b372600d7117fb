# SHIPROCK-ARE

SHIPROCK-ARE is the second-pass attention rescoring engine of an on-device speech
recognition chip. After the first pass ends an utterance, it rescores up to eight N-best
hypotheses with a small attention decoder (LSTM cell, query projection, attention over up
to 256 encoder frames, vocabulary projection of up to 4,096 entries) on a 4 x 8 array of
INT8 multiply-accumulate lanes. It is one flat ASAP7 block with eight SRAM macros, built
for 943 ps at SS (0.63 V, 100 C) with two-level clock gating and operand isolation.

**Status: release 1.3.** Release 1.3 is commit 872b8ab with run release-1.3
(`runs/release-1.3.rst`): ECO 2 on release 1.2's routed database, which mends the
requantizer for shifts from 49 to 63 (releases 1.1 and 1.2 give -1 where 0 is due,
`runs/eco2.rst`). Release 1.2 is ECO 1 on release 1.1's routed database, which added
ERR_INFO at 0x034 and ID version 2 (`runs/eco1.rst`, `runs/release-1.2.rst`). Each ECO
is a patch set in `eco/NAME` applied to a copy of the sources and routed without placing
the block again; ECO 2 keeps ECO 1's 741 spare cells. A clean clone of main ran `make
signoff` (`runs/release-1.3.rst` gives its steps and their commits):

- Release 1.1 and ECO 1 rebuilt to final databases whose DEF and netlist are byte-equal
  to `runs/rebuild.sha256`, the rebuild of run eco2-trial-1, whose figures at every
  recorded stage equal run release-1.2's.
- ECO 2 on that database, byte-equal in DEF and netlist to run eco2-trial-2's: `signoff
  run signoff/shiprock_are_eco2.toml` ended `SIGNOFF PASS` (30 passed: frozen with 0
  changes to pins, pin order, outline, placement and clock tree; equiv and rtl against
  the patched design), with its record check passing 23 of 23 against run eco2-trial-2's
  figures and every own check of `make own-eco2` passing.
- `signoff run signoff/shiprock_are_eco2.toml --release` on the same database also ended
  `SIGNOFF PASS` (30 passed, record 23 of 23), and `make handoff RUN=release-1.3`
  built the hand-off of ECO 2's database, with its stand-alone constraints and timing
  models checked against sign-off (both checks pass, each failing on its bad inputs;
  manifest: commit 872b8ab, uncommitted changes 0).
- Release 1.1 and ECO 1 were not signed off again in this run: the sign-offs started
  beside it were stopped when the machine's memory ran short, and `make signoff`
  signs off the last level alone by default (doc/design_review.rst, case 46). Their
  last sign-offs are run release-1.2's, of databases whose stage figures the rebuild
  repeats; byte-equality with run release-1.2's own files could not be checked.

Every bar set for release 1.2 holds for release 1.3 except the size target of about
52,000 placed cells, which is missed (80,107 placed, 54% over, `signoff/pending`). The
table below and `runs/release-1.3.rst` give each bar. Setup at SS is +18.16 ps (bar
+15), hold +7.12 ps at FF (bar +5), full-load standard-cell power 19.64 mW (bar 19.80)
with partial load at 52.4% and idle at 12.7% (bars 53.0% and 13.0%), register skew 72.2
and 47.5 ps at SS and FF by the clock report (bar 80), port registers 37.0 ps from the
mean (bar 47), clock-pin slew 41.9 ps at TT (bar 60), 96.69% of registers behind a clock
gate, SLVT at 10.27%, and the step cycles 197,240 and 67,192. The pin list written from
ECO 2's database is byte-equal to release 1.1's `doc/pins.csv`. To close setup after ECO 2's new wiring had slowed the clock leaf of release 1.1's worst path by
0.8 ps, ECO 2's timing stage moved four launching registers from LVT to SLVT
(`runs/eco2.rst`, Run eco2-trial-2). The column "Release 1.3" comes from run
release-1.3, the column "Release 1.2" from run release-1.2; release 1.1's and 1.0's
figures are in `runs/release-1.1.rst` and `runs/release-1.0.rst`. Release 1.1 stays
buildable from c3cc25e and release 1.2 from d3f054f, and main rebuilds both databases as
the starts of ECO 1 and ECO 2 (`flow/eco.mk`). Software for releases 1.1 and 1.2 must
write requantizer shifts of at most 48 (doc/integration.rst, Release 1.2).

Release 1.1 comes from a clock gate for the frame store's bank and byte selects, delay
cells in the clock pads and in hold repair, port hold margins from measured correlation,
and a threshold swap to 18 ps setup and 7 ps hold that also swaps clock cells, launch and
capture, after trimming the register skew to 72 ps (`runs/release-1.1-trials.rst`,
`runs/closure-6.rst`, `runs/closure-7.rst`).

![Routed layout of ECO 2, drawn from the GDS of run release-1.3](runs/eco2_layout.png)

## Targets and results

| Target | Limit | Release 1.3 (ECO 2) | Release 1.2 (ECO 1) | Source |
|---|---|---|---|---|
| Step cycles, 8 hypotheses, 256 frames, 4,096 entries | 200,000 | 197,240 | 197,240 | bench run workload |
| Step cycles, 64 frames, 512 entries | 73,500 | 67,192 | 67,192 | bench run short |
| Scores bit-exact against the model | all runs | every run of ECO 2's bench list, rq_shift among them, RTL and both netlists; the requantizer alone at every shift | every bench run, the ERR_INFO run among them, RTL and both netlists | sign-off bench, gatesim; `make requant-unit` |
| Line and branch coverage | 90% | 99.7%, 98.0% | 99.7%, 98.0% | sign-off coverage |
| Mutants caught | 85% and 70% | 90.0% (27 of 30) and 100% (20 of 20); ECO 1's two survivors and one in the new line, which `make requant-unit` catches (doc/verification.rst) | 93.3% (28 of 30) and 100% (20 of 20), the two survivors outside the new logic (doc/verification.rst) | sign-off mutants |
| Cells | about 52,000 placed (specification, Size) | 80,107 placed (79,900 and 207 new), 54% over, not met; 74,720 in the patched copy's synthesis | 79,900 placed (78,747, 412 new, 741 spares), 54% over, not met; 73,546 synthesized | sign-off size, placement |
| Starting utilization | 54% | release 1.1's floorplan, 58.1% routed | release 1.1's floorplan, 58.1% routed | flow floorplan, sign-off placement |
| Outline | about 2:1, die at most 50,700 um2 | 316.332 x 159.840 um, 50,563 um2 (1.98:1), frozen | 316.332 x 159.840 um, 50,563 um2 (1.98:1), frozen | sign-off goals and frozen, `flow/check_targets.py` |
| Setup, func, SS / TT / FF | 0 (releases 1.2 and 1.3: +15 ps at SS) | +18.16 / +159 / +207 ps | +15.55 / +159 / +208 ps | sign-off slack |
| Setup, shift at 10 ns, SS / TT / FF | 0 | +101 / +363 / +513 ps | +101 / +363 / +513 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 (releases 1.2 and 1.3: +5 ps) | +18.79 / +11.51 / +7.12 ps | +18.79 / +11.51 / +7.12 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 (releases 1.2 and 1.3: +5 ps) | +18.79 / +11.51 / +7.12 ps | +18.79 / +11.51 / +7.12 ps | sign-off slack |
| Port registers near the mean clock arrival | 5% of the period (47 ps) | 37.0 / 23.2 / 15.5 ps at SS / TT / FF | 36.9 / 23.2 / 15.5 ps | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 41.9 ps | 41.8 ps | sign-off clocks |
| Register skew | 80 ps at SS and FF (plan) | 68.3 ps by sign-off; 72.2 ps at SS and 47.5 ps at FF by the clock report (extracted) | 68.3 ps by sign-off; 72.1 ps at SS and 47.9 ps at FF by the clock report (extracted) | sign-off clocks, `flow/report_clock_tree.tcl` |
| Data slew, capacitance, fanout | Liberty and SDC | met | met | sign-off electrical |
| Clock gating | at least 90% of flops | 96.69% (9,632 of 9,962) | 96.69% (9,632 of 9,962) | `flow/check_targets.py` |
| SLVT share | at most 35% of cells | 10.27% (8,228 of 80,107) | 10.14% (8,100 of 79,900) | `flow/check_targets.py` |
| Idle power | at most 15% of full load (releases 1.2 and 1.3: 13.0%) | 12.7% (2.50 of 19.64 mW) | 12.7% (2.50 of 19.63 mW) | `tests/power`, routed netlist with SPEF, TT |
| Partial-load power | at most 55% of full load (releases 1.2 and 1.3: 53.0%) | 52.4% (10.29 of 19.64 mW) | 52.4% (10.29 of 19.63 mW) | `tests/power`, same |
| Full-load standard-cell power | releases 1.2 and 1.3: at most 19.80 mW | 19.64 mW | 19.63 mW | `tests/power`, same |
| Static IR drop | 3% per rail | 1.41% (9.9 mV) on VDD, 1.04% on VSS | 1.41% (9.9 mV) on VDD, 1.04% on VSS | sign-off ir (memory power is an estimate) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router markers | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Pins | release 1.1's | `doc/pins.csv` byte-equal; frozen pins and pin order pass | `doc/pins.csv` byte-equal; frozen pins and pin order pass | hand-off pin list, sign-off frozen |
| Scan chains | every flop, 9 chains | 9,962 flops, all nine chains shift | 9,962 flops, all nine chains shift | `tests/scan` on the routed netlist |

The block's power in the sign-off workload is 63.73 mW in release 1.3 (63.72 mW in
release 1.2), 43.9 mW of it in the memories, whose typical-only views make it, the IR
drop and the paths through the memories estimates. Insertion delay of the core clock
(sign-off's mean register arrival) is 445, 323 and 255 ps at SS, TT and FF, as in
release 1.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/gen_tables.py` writes the two table modules |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, case files, the four-state reset check, the requantizer check, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages under make, Python on OpenDB for floorplan, macros, pins and scan |
| `signoff/` | sign-off configurations of release 1.1, ECO 1 and ECO 2, the locked limits, the list of open items |
| `eco/` | one folder for each ECO: its patches, the patched design's description, the changed registers and its stage settings |
| `runs/` | run table, run records, layout picture, checksums of the rebuilt levels |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, plus Python 3 with numpy and pytest.

The test command is `make ci`. It runs the model tests, the sign-off command's lock,
design, bench, mutant and coverage checks, the flow through global placement and scan stitching
with its constraint and floorplan checks, `signoff run --early` on the placed database,
and the four-state reset check on the synthesized netlist. For each ECO it also applies
the patches, runs the patched model's tests and the lock, design and bench checks of
`signoff/shiprock_are_eco1.toml` and `signoff/shiprock_are_eco2.toml`, and it runs the
requantizer check (`make requant-unit`, `tests/requant`) with its two bad inputs.
`.ci/run` installs pytest and numpy and calls it.

Other targets: `make cases` regenerates the case files. `make -f flow/Makefile gds`
runs the flow stages to `build/flow/final.gds` (synthesis, floorplan, macros, pins,
power grid, scan swap, global placement, scan stitching, detailed placement, clock-gate
clones, clock tree, scan order, hold, global route, detailed route, threshold-swap ECO,
fill and GDS), each stage writing its own database, and `make -f flow/Makefile views`
adds the hand-off views under `build/flow/views`: SPEF and Liberty at SS and FF, LEF and
netlist. Each signed-off level gets `signoff run` with every check in both modes at SS,
TT and FF, and the project's own checks beside it (`make own` for release 1.1,
`make own-NAME` for an ECO): the scan shift through every chain (`tests/scan`), the
four-state reset check, the standard-cell power of the full, partial and idle runs
(`tests/power`), clock gating, SLVT share and outline (`flow/check_targets.py`) and the
clock tree's insertion delay and skew at SS and FF against the plan's budget, on the
final database's extraction (`flow/report_clock_tree.tcl`). Each own check also runs
once on its committed bad input and must fail there. In run release-1.1 the whole `make
signoff` of release 1.1 took 2 h 20 min: the flow 83 minutes at 12 threads, sign-off 31
minutes and the own checks 26 minutes, and detailed routing peaked at 30.6 GB of memory.
In run release-1.2, which signed off release 1.1 and ECO 1, `make signoff` took 3 h 28
min: release 1.1's flow 96 minutes, its sign-off 33 minutes with the own checks beside
it, the ECO's stages 41 minutes and the ECO's sign-off 38 minutes with its own checks
beside it; the ECO's router peaked at 40.2 GB of memory. In run release-1.3, which signed off ECO 2 alone on a
slower machine shared with other work, release 1.1's flow took 2 h 47 min, ECO 1's
stages 61 minutes, ECO 2's 48 minutes, and `make signoff` with every stage built 1 h 01
min for ECO 2's sign-off with its own checks beside it.

Each ECO is built on the final database of the level below it: ECO 1 (`runs/eco1.rst`)
on release 1.1's, ECO 2 (`runs/eco2.rst`) on ECO 1's. `make eco1` and `make eco2` run
`flow/eco.mk` with the ECO's settings from `eco/NAME/eco.mk`: `make eco-src ECO=NAME`
applies the patches of each ECO up to that one to a copy of the sources under
`build/NAME/src`, and the ECO's stages (synthesis of that copy, cone copy, repair of the
new logic, legal placement, spare cells for ECO 1, routing of the changed nets alone,
threshold swaps, fill and GDS) write `build/NAME/flow`, eight threads each, before the
frozen flow's views of that database. `make own-NAME` runs the own checks on it. By
default `make signoff` signs off the last ECO alone: it builds release 1.1 and ECO 1 to
their final databases, checks their final DEF and netlist against `runs/rebuild.sha256`
(written by `make rebuild-sums`), builds ECO 2 to GDS and views, and runs `signoff run
signoff/shiprock_are_eco2.toml` with ECO 2's own checks beside it.
`make signoff SIGNED="base eco1 eco2"` signs off every level as well. In run
eco1-trial-7 the route stage's loop took 66 minutes in four attempts; with the held nets
that it released now released before the first attempt, the stage took 15 minutes from
the same spare stage and routed the same wires (`runs/eco1.rst`).

`make handoff RUN=name`, run after `make signoff`, collects the hand-off of the last
ECO's database under `build/handoff`: GDS, LEF, the netlist, SPEF at SS and FF, a max and a min timing model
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

- Release 1.3 signs off ECO 2 alone. Release 1.1 and ECO 1 were rebuilt byte-equal in
  DEF and netlist to `runs/rebuild.sha256` and not signed off again: the sign-offs
  started beside run release-1.3 were stopped by their memory guard, and a full `make
  signoff SIGNED="base eco1 eco2"` takes longer than a working session on this machine.
  Releases 1.1 and 1.2 keep the requantizer fault; software for them must write shifts
  of at most 48.
- ECO 2's timing stage moves launching registers one flavour faster, which ECO 1's does
  not; which of ECO 2's new wires slow the clock leaf `clknet_leaf_39_clk` was not
  traced wire by wire.
- ECO 2's bench list leaves out the partial-load run, since sign-off allows twelve runs;
  the own power check still runs it on the routed netlist. Run rq_shift shows only
  VOCAB's fault at `S = 63`, and sign-off's mutant in the new line (bit 39 of the
  rounding constant) is caught by `make requant-unit` alone, which no sign-off check
  counts.
- ECO 2 leaves ID's version at 2, so software cannot tell release 1.3 from release 1.2
  by ID.
- `runs/rebuild.sha256` comes from run eco2-trial-1's rebuild, whose stage figures equal
  run release-1.2's; no checksum of run release-1.2's own files had been kept.
- The block misses its size target of about 52,000 placed cells: release 1.3 places
  80,107 (79,900 of release 1.2 and 207 new), 54% over, and `signoff/pending` lists the
  miss. The array,
  frame store, scorer, cell unit and normalizer are each far larger than the plan's
  split (doc/specification.rst, Size).
- Release 1.1's register skew is closed by clock swaps at the end of the flow (20 clock
  cells), not by the tree, which leaves about 81 ps at the swap stage's entry: its
  tolerances add up, and the ungated groups' last pads come out late
  (`runs/closure-7.rst`).
- Port registers at SS lie 37.0 ps from the mean in release 1.3, against 47 ps (36.9 ps in
  release 1.2, 36.8 ps in release 1.1, 31.8 ps in release 1.0).
- Mirroring runs in a session of its own. Run release-1.2's rebuild of release 1.1 gave
  a final database, DEF and netlist byte-equal to run release-1.1's, so the frozen flow
  repeated exactly across these two clean checkouts on this machine, at 12 flow
  threads; on another machine it has not been run.
- The die follows the synthesized cell area, so the frame select gate made release 1.1's
  die 0.162 um narrower than release 1.0's and moved every south pin (`doc/pins.csv`).
- The routed buffer ECO (`runs/eco-buffer.rst`) has not routed clean and is not part of
  `make signoff`. It was not tried again, since the threshold-swap stage meets release
  1.1's setup and hold bars.
- ECO 1 (`runs/eco1.rst`): the route stage releases seven held nets by name before its
  first attempt, as trial 7's loop did in three; a rebuild that names them otherwise
  stops the stage, and attempts after the first have not been signed off. The route
  loop's checker counts a marker only where two gcell grids agree, since it marks its
  own tile edges, so a real violation on one grid's edge is left to sign-off's drc and
  routing checks. Setup at SS is 0.55 ps over release 1.2's bar. The ECO's final
  database differs from trial 7's in 593,304 bytes while the DEF, netlist and GDS
  written from them are the same; that was not traced.
- ECO 1's spare flops lie up to 41.2 um from a point of the standard-cell area (the
  gates 19.4 um), and the library has no two-input mux for the spare groups.
- The figures for the memories' timing and power rest on their typical-only views and
  are estimates.

## Releases

| Version | Commit | Run | `signoff run` | `signoff run --release` | Own checks |
|---|---|---|---|---|---|
| 1.3 | 872b8ab | release-1.3 (`runs/release-1.3.rst`) | `SIGNOFF PASS` for `shiprock_are_eco2`, 30 passed, 4 not applicable, record 23 of 23; release 1.1 and ECO 1 rebuilt byte-equal in DEF and netlist, not signed off again | `SIGNOFF PASS`, 30 passed, 4 not applicable, record 23 of 23 | all pass on ECO 2, each failing on its bad input; hand-off SDC and model checks pass (`make handoff RUN=release-1.3`) |
| 1.2 | d3f054f | release-1.2 (`runs/release-1.2.rst`) | `SIGNOFF PASS` for `shiprock_are_eco1`, 30 passed, 4 not applicable; `shiprock_are` (release 1.1 rebuilt) `SIGNOFF PASS`, 29 passed, 5 not applicable | `SIGNOFF PASS`, 30 passed, 4 not applicable | all pass on both designs, each failing on its bad input; hand-off SDC and model checks pass (`make handoff RUN=release-1.2`) |
| 1.1 | c3cc25e | release-1.1 (`runs/release-1.1.rst`) | `SIGNOFF PASS`, 29 passed, 5 not applicable | `SIGNOFF PASS`, 29 passed, 5 not applicable | all pass, each failing on its bad input; hand-off SDC and model checks pass |
| 1.0 | e20ea60 (run); a24850c (hand-off) | release-1.0 (`runs/release-1.0.rst`) | `SIGNOFF PASS`, 29 passed, 5 not applicable | `SIGNOFF PASS`, 29 passed, 5 not applicable | all pass, each failing on its bad input; hand-off SDC and model checks pass |
| pre-release build | 04691f1 | closure-1 (`runs/closure-1.rst`) | `SIGNOFF FAIL` (slack open; clocks, electrical and record failed) | `SIGNOFF FAIL` | power failed (21.2% idle, 59.7% partial) |

Apart from the size target of about 52,000 placed cells, which is missed (80,107 placed,
54% over, `signoff/pending`), release 1.3 meets every bar set for release 1.2 on ECO 2's
database: signed off from the clean-checkout `make signoff` with its record check
passing against run eco2-trial-2, setup +18.16 ps at SS against +15, hold +7.12 ps
against +5, partial load 52.4% against 53.0%, idle 12.7% against 13.0%, full load
19.64 mW against 19.80, register skew 72.2 and 47.5 ps against 80, port registers 37.0
ps against 47, clock-pin slew 41.9 ps against 60, clock gating 96.69%, SLVT 10.27%, the
step cycles unchanged, and the pins byte-equal to release 1.1's. Release 1.1 and ECO 1 were rebuilt byte-equal in
DEF and netlist and not signed off again (`runs/release-1.3.rst`). `runs/signoff.csv`
holds run eco2-trial-2's figures for `shiprock_are_eco2`.

Apart from the size target of about 52,000 placed cells, which is missed (79,900 placed,
54% over, `signoff/pending`), release 1.2 meets every bar set for it: both designs signed
off from one clean-checkout `make signoff` with their record checks passing, `--release`
on the ECO, release 1.1's bars on the ECO's database (setup +15.55 ps at SS against +15,
hold +7.12 ps against +5, partial load 52.4% against 53.0%, idle 12.7% against 13.0%,
full load 19.63 mW against 19.80, register skew 72.1 and 47.9 ps against 80, port
registers 36.9 ps against 47, clock-pin slew 41.8 ps against 60, clock gating 96.69%,
SLVT 10.14%, the step cycles unchanged) and the pins byte-equal to release 1.1's.
`runs/signoff.csv` holds run eco1-trial-7's figures for `shiprock_are_eco1`, against
which run release-1.2 passed its record check.

Release 1.1 misses the size target of about 52,000 placed cells (78,747 placed, 51%
over) and meets the bars set for it on top of release 1.0's targets: partial load at
most 53% of full load (52.4%) and idle at most 13% (12.7%), full-load standard-cell power
no higher than release 1.0's 21.19 mW (19.60 mW), setup at least +15 ps at SS (+16.59 ps),
hold at least +5 ps at every corner in both modes (+7.13 ps), register skew within 80 ps
at SS and FF, port registers within 47 ps, clock-pin slew at most 60 ps at TT, and
placed cells no more than release 1.0's 80,716 (78,747). Release 1.0 left open a
partial-load margin of 0.16 points, setup at SS by 7.70 ps and hold at FF by 3.40 ps.
Build 04691f1 was the first clean-checkout hand-off and is no release, since run
closure-1 judged it `SIGNOFF FAIL`. Runs closure-2 to closure-7 are recorded in `runs/`.
`runs/signoff.csv` holds the figures of run closure-7, written by `signoff run --record`
on its database; release-1.1's sign-off passed its record check against them.
