# SHIPROCK-ARE

SHIPROCK-ARE is the second-pass attention rescoring engine of an on-device speech
recognition chip. After the first pass ends an utterance, it rescores up to eight N-best
hypotheses with a small attention decoder (LSTM cell, query projection, attention over up
to 256 encoder frames, vocabulary projection of up to 4,096 entries) on a 4 x 8 array of
INT8 multiply-accumulate lanes. It is one flat ASAP7 block with eight SRAM macros, built
for 943 ps at SS (0.63 V, 100 C) with two-level clock gating and operand isolation.

**Status: not signed off.** The full-size design has gone through the whole flow, to a
routed, filled GDS with hand-off views, and through every sign-off check. The figures in
the table come from run full-pass-eco (RTL of a6ee6ca, flow of commit 09bd674, with the
threshold-swap ECO), recorded in `runs/full-pass.rst`, unless a row names another run.
Since that run the RTL has changed once, for a measured reason: the array's lane
broadcast gates now follow the live mask (design review case 17), and the RTL is frozen
again at commit 1eb1f10. The clock tree has been rebuilt around cloned clock gates
(`runs/clock-plan.rst`: register skew 62 ps at global route, against 260 ps). These
changes have not yet been through detailed routing and sign-off, and `make signoff` has
not yet completed end to end in one go from a clean checkout.

![Routed layout, M3 to M7](runs/layout.png)

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Step cycles, 8 hypotheses, 256 frames, 4,096 entries | 200,000 | 197,240 | bench run workload |
| Step cycles, 64 frames, 512 entries | 73,500 | 67,192 | bench run short |
| Scores bit-exact against the model | all runs | 10 of 10 runs, RTL and both netlists | sign-off bench, gatesim |
| Line and branch coverage | 90% | 99.7%, 98.0% | sign-off coverage |
| Mutants caught | 85% and 70% | 93.3% and 100%, 2 survivors shown equivalent in doc/verification.rst | sign-off mutants, bench of 3bc1032 on the RTL of a6ee6ca |
| Cells | about 52,000 placed | 73,906 synthesized, 76,662 placed (open) | sign-off size, placement |
| Starting utilization | 54% | 54.0% at the floorplan, 57.1% routed | flow floorplan, sign-off placement |
| Outline | about 2:1 | die 316.6 x 159.8 um (1.98:1) | `flow/check_targets.py` |
| Setup at SS, func, 943 ps | 0 | -2.1 ps, 1 endpoint (open) | sign-off slack |
| Hold at SS, TT and FF | 0 | -11.3, -1.7 and -15.9 ps, 3, 3 and 45 endpoints (open) | sign-off slack |
| Shift mode at 10 ns | 0 | setup met, hold as in func (open) | sign-off slack |
| Port registers near the mean clock arrival | 5% of the period | up to 146 ps at SS (open) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 192 ps worst, 138 pins over (open) | sign-off clocks |
| Data slew | 320 ps | 337 ps worst, 47 pins over at FF (open) | sign-off electrical |
| Clock gating | at least 90% of flops | 96.7% | `flow/check_targets.py` |
| SLVT share | at most 35% of cells | 11.0% | `flow/check_targets.py` |
| Idle power | at most 15% of full load | 7.6% (1.50 of 19.81 mW) | `tests/power`, routed netlist with SPEF, TT |
| Partial-load power | at most 55% of full load | 54.3% (10.75 of 19.81 mW) | `tests/power`, same |
| Static IR drop | 3% per rail | 1.87% (13.1 mV) | sign-off ir (memory power is an estimate) |
| DRC, LVS, routing | clean | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Scan chains | every flop, 9 chains | 9,929 flops, all nine chains shift | `tests/scan` on the routed netlist |

The block's power in the sign-off workload is 64.1 mW, 43.9 mW of it in the memories,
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
power grid, scan swap, global placement, scan stitching, detailed placement, clock tree,
scan order, hold, global route, detailed route, routed ECO, fill and GDS), each stage
writing its own database, and `make -f flow/Makefile views` adds the hand-off views
under `build/flow/views`: SPEF and Liberty at SS and FF, LEF, netlist and SDC.
`make signoff` rebuilds all of that from a clean checkout, runs
`signoff run signoff/shiprock_are.toml` with every check in both modes at SS, TT and FF,
and then the project's own checks (`make own`): the scan shift through every chain
(`tests/scan`), the four-state reset check, the standard-cell power of the full, partial
and idle runs (`tests/power`), clock gating, SLVT share and outline
(`flow/check_targets.py`) and the clock tree's insertion delay and skew
(`flow/report_clock_tree.tcl`). Each own check also runs once on its committed bad
input and must fail there. The whole target takes about four hours on 8 threads, and
detailed routing needs about 27 GB of memory.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Open items

Every miss stands in `signoff/pending` with its figure, and the run records in `runs/`
give the causes. The main ones:

- Functional setup at SS misses by 2.1 ps on one path after the threshold-swap ECO, and
  hold by up to 15.9 ps at FF on frame-port and scan inputs. Hold needs a routed ECO
  that inserts buffers and routes only the nets it touches; the first attempt left the
  router seeing the whole block as unrouted (`runs/full-pass.rst`).
- In run full-pass-eco the clock tree kept the clock gates at the level of the ungated
  flops and hung each gated net a level below, so port registers spread up to 146 ps
  around the mean arrival, against 47 ps allowed. The new tree (`runs/clock-plan.rst`)
  keeps every register within 37 ps of the mean at global route, still to be confirmed
  on extracted parasitics at every corner.
- 76,662 placed cells against about 52,000 planned, with the array rows kept at 4.
- Data slew: 47 pins at FF over the 320 ps limit.

