ECO 2: requantizer shifts past the product
==========================================

The requantizer of releases 1.1 and 1.2 is wrong for shifts from 49 to 63. It carries
the partial products and the rounding constant in 49 bits. At ``S = 49`` the constant
``2^48`` lands on bit 48, the sign of the sum, so a product of 0 or more reads as
negative and the two arithmetic shifts give -1. From ``S = 50`` up the constant
``2^(S-1) - 1`` of a negative product no longer fits, ``round_below`` is all ones (-1),
and the shifts again give -1. Every shift up to 48 is right, and every phase shares the
unit.

Every result is due to be 0 for ``S >= 48``, since ``|a * M| < 2^47``. We mend the cause:
for every shift from 49 up the rounding constant is that of ``S = 48``
(``round_shift``), which keeps the sum in ``[0, 2^48)``, so that the coarse shift of 48
or 56 and the fine shift give 0. The constant of ``S = 48`` differs from the old
constants of the larger shifts in bits 47 and 48 alone, and in the carry-save tree those
bits reach only the sum bits 47 and 48 and the carry bit 48 of the first stage. The
shifts and the saturation are unchanged, and so are the step cycles.

ECO 2 puts the mend into ECO 1's routed database, the database of release 1.2, in the
way ECO 1 was put into release 1.1's: ``eco/eco2/rtl.patch`` on top of ECO 1's patches,
the cones of the three changed registers copied from the new synthesis, and only the new
and changed nets routed (``flow/eco.mk`` with ``eco/eco2/eco.mk``). ECO 1's spare cells
stay as they are.

RTL checks
----------

The locked testbench sends ``+test=rq_shift`` to a gapped run of
``tests/cases/rq_shift.hex``, which ``model/gen_cases.py`` writes from the reference
model: case small with RQ_QUERY at ``S = 49`` and RQ_VOCAB at ``S = 63``, both with
``M = 65,535``. Every logit is 0, so every word scores twice the step score of eleven
equal logits. Sign-off's bench check, run on ECO 1's sources with that run added
(``--only bench``), failed only there::

    fail run/test=rq_shift,seed=19: BENCH FAIL 6 errors, first: score word 0 is
    0x00000002ffb34c00, expected 0x00000002ffb35c00

On ECO 2's sources all thirteen runs passed (``signoff run signoff/shiprock_are_eco2.toml
--only bench``, 17 of 17 items). Sign-off's design check allows twelve runs, so the
partial-load run left ECO 2's list (doc/verification.rst, ECO 2 bench).

With the thirteen runs, ``--only lock,design,bench,mutants,coverage`` on ECO 2's sources
(run eco2-rtl) passed bench, coverage and mutants, and failed only design on the
thirteenth run. Mutants caught 27 of 30 in the first draw and every one of the control
draw. The survivors are the two of ECO 1 (``score_en_q`` and ``divisor[13]``, both
shown equivalent in doc/verification.rst) and one in the new line::

    survivor 5 (all): are_requant.sv:94: bit 0 of a constant inverted in
    'int'(round_shift) - 1', in the logic of u_requant.round_half

That mutant decodes bit 39 of the rounding constant from ``S = 39`` in place of 40. No
case shifts VOCAB by 39 or 40, and only VOCAB's results reach the score words unchanged.
The requantizer's own check (``make requant-unit``) runs every shift from 0 to 63 in all
five phases: 25,600 slots with no miss on ECO 2's sources, 2,766 misses from ``S = 49``
up on ECO 1's, and 272 misses, the first at ``S = 39``, with that mutant written into the RTL
(``tests/cases/requant_round_half_39.patch``).

The stages
----------

ECO 2 runs ECO 1's stages (``runs/eco1.rst``, The stages) through ``flow/eco.mk`` with
``eco/eco2/eco.mk``: its start is ECO 1's final database, it adds no flop, clock gate or
spare cell, and it releases no held net before the first route attempt. Its timing stage
also moves the launching registers of the last setup misses one flavour faster (run
eco2-trial-2 below). Three flops of
the new synthesis carry numbered names (``_137784_`` to ``_137786_``) where the database
has ``_135932_`` to ``_135934_``; ``eco/eco2/registers.txt`` lists them as renamed, so
that the patch does not create them, and the equivalence check matches them by function.

Run eco2-trial-1
----------------

Run eco2-trial-1 is one build folder on a new machine: release 1.1 rebuilt by the frozen
flow, which is unchanged since d3f054f, then ECO 1 and ECO 2 by ``flow/eco.mk`` as in
commit 8996786 with the renamed flops added. Each
level printed run release-1.2's figures at every stage that the records give, so we take
the rebuilt databases as the released ones. No checksum of run release-1.2's files had
been kept, so byte-equality with them could not be checked. ``runs/rebuild.sha256``
records this run's final DEF and netlist of each level for later rebuilds.

========================================= =============================== ===============
Stage                                     Run eco2-trial-1                Run release-1.2
========================================= =============================== ===============
Release 1.1: clock tree, setup            -2.40 ps                        -2.40 ps
Hold stage: hold cells, hold, setup       2,117, +8.52 ps, -4.11 ps        the same
Global route: setup, hold, hold cells     -5.92 ps, +7.12 ps, 83           the same
Detailed route                            0 violations                    0 markers
Swap stage: entry and exit                -9.81 / -5.79 to +16.59 /        the same
                                          +7.13 ps
ECO 1: cone cells, cells added            350, 376                        the same
ECO 1: route                              7 held nets released, routed    the same
                                          in attempt 1; new markers 3, 5,
                                          0 with both grids
ECO 1: swap stage                         entry -73.42 ps; 76 and 12      the same
                                          cells; exit +15.54 / +7.12 ps
========================================= =============================== ===============

The machine ran at about two thirds of the old one's speed: release 1.1's flow took 2 h
33 min to its final database (96 minutes to its views in run release-1.2, with other
work beside it early on), and ECO 1's stages to its final database 75 minutes.

ECO 2's patch copied 205 cone cells. Six of the cone's inputs, register outputs under 60
ps of setup slack at SS, were read through a buffer on their nets, among them
``rq_shift[1]`` (24.0 ps, through a net with 642.3 ps). Repair added two buffers, with
the worst setup at SS still +15.5 ps at ``head_data[111]`` outside the new logic (start
parasitics, placement estimates for the new nets), and the legal placement moved a new
cell by at most 11.1 um, taking 747 fillers out and putting 149 back. 237 nets were
listed for routing.

ECO 2's route released no held net and routed in its first attempt: 237 nets, 0 new
markers with the first gcell grid, 2 with the second and 0 with both. The swap stage
entered at -99.69 ps setup, moved 93 cells one flavour faster in its first round and
none in its second, and ended at +14.77 ps setup and +7.12 ps hold (flow's extraction).
That misses release 1.2's bar of +15 ps at SS by 0.23 ps. The worst path is release
1.1's, from ``frames[0]`` to ``head_data[111]``, every cell of it SLVT already:

============================================ ============= =============
``frames[0]`` to ``head_data[111]``, SS      ECO 1 (final) ECO 2 (swap)
============================================ ============= =============
Launch clock arrival at ``frames[0]``        487.96 ps     488.77 ps
Data arrival at ``head_data[111]/D``         1,316.70 ps   1,317.57 ps
Required time                                1,332.25 ps   1,332.34 ps
Slack                                        +15.54 ps     +14.77 ps
============================================ ============= =============

Every cell delay of the data path is the same. The launch clock reaches ``frames[0]``
0.81 ps later, and its clock pin's slew rose from 22.32 to 22.55 ps, so the new wiring
loads or couples to that register's clock net. Which new net does it was not traced.

``signoff run signoff/shiprock_are_eco2.toml --record`` on that database (with the
partial-load run out of the list) ended ``SIGNOFF FAIL`` after 30 minutes: 20 passed,
among them bench, design, coverage and mutants on the list of twelve runs (27 of 30 and
20 of 20, the same three survivors), slack, clocks, sdc, routing, lvs, drc and the
layout checks, and parasitics failed::

    fail SS: 2 of 81272 loaded nets have no or partial parasitics (unrouted or open?):
    _072353_, _072405_

Both are new nets of the cone, into the inputs A and B of one new AND2
(``eco2_137253_``), and the route stage's own check had found them routed with no open.
Every check that reads the final netlist with Yosys (equiv, rtl, structure, crossings,
frozen, power, ir and the final netlist's gate simulation) stopped on the same names::

    yosys exited with 1: layout/final.v:81062: ERROR: Cannot add cell `\_072353_' because
    a signal with the same name was already created at layout/final.v:80753

The patch had named the new nets after the synthesis's nets, which release 1.1's
database also has as cell names (``_072353_`` and ``_072405_`` are start cells), and a
netlist's nets and cells share one name space. ``flow/eco_patch.py`` now gives such a
net the ECO's prefix, as it already did for a name taken by a net. ECO 1's nets met no
such cell, since its gate simulation and power passed, so its names do not change.
That the same names also made the parasitics check fail is likely but was not checked.
With the fix, ECO 2's patch stage alone was run again into a scratch folder: it copied the
same 205 cells and left no net named like a cell (ECO 1's final database has none either,
the trial's two). The later stages have not been run again. Sign-off's setup at SS is +14.8 ps
(``timing/func/SS/setup.rpt``, ``head_data[111]``), with hold +18.8, +11.5 and +7.1 ps
at SS, TT and FF; its slack check passes, since its limit is 0, but release 1.2's bar of
+15 ps is missed. The run wrote its figures into ``runs/signoff.csv`` (``--record``);
they are not kept, since the run failed, and the record of ECO 2 is still to be made.

The rebuild check (``make signoff``) was seen to fail on a bad record: with the first
digit of the release 1.1 DEF's checksum changed, ``sha256sum --check`` reported
``build/flow/final.def: FAILED`` and exited 1.

Run eco2-trial-2
----------------

Run eco2-trial-2 is ECO 2 again on the same machine, in a build folder of its own, from
the final database of run eco2-trial-1's ECO 1 (whose DEF and netlist match
``runs/rebuild.sha256``): the patch with the renaming fix (e0d4300), and the timing stage
of commit 1c94eae.

Cause of the 0.81 ps
~~~~~~~~~~~~~~~~~~~~

The launch clock of ``frames[0]`` runs through ``clkbuf_leaf_39_clk``, whose net
``clknet_leaf_39_clk`` feeds 13 sinks beside the requantizer. Its wires are held by the
route stage, and ECO 2's database has the same wire (420 segments, the same length) as
ECO 1's. The flow's extraction of each (ECO 1's ``final.spef``, trial 1's
``6_route.spef``) reads:

============================================ ============= =============
``clknet_leaf_39_clk``, SS                   ECO 1         ECO 2
============================================ ============= =============
Total capacitance                            15.75 fF      16.00 fF
Ground part                                  10.57 fF      10.83 fF
Coupling part                                5.18 fF       5.18 fF
Load on ``clkbuf_leaf_39_clk`` (with pins)   41.02 fF      41.27 fF
Delay of ``clkbuf_leaf_39_clk``              47.46 ps      47.62 ps
============================================ ============= =============

New ECO 2 nets appear among its coupled neighbours, up to 0.024 fF each, and the
ground part rose by 0.26 fF. The slower edge at the leaf adds 0.11 ps in the clock gate
below it, and the nets further down (``clkpad_net_32811615`` and the gate's output) gain
0.05 and 0.09 fF; together the launch arrives 0.81 ps later, while the capture clock of
``head_data[111]`` arrives 0.09 ps later. Which new wires make up the ground part's rise
was not traced wire by wire.

The data cells of that path are all SLVT, and the route stage cannot keep new wires
away from a held net, so the stage's remaining lever is the launching register, which
is LVT (``SDFHx1_ASAP7_75t_L``). With ``ECO_SWAP_LAUNCH = 1`` in ``eco/eco2/eco.mk``,
``flow/eco_timing.tcl`` now moves the launching register of each setup miss under the
swap margin (18 ps) one flavour faster after the data-cell rounds, and undoes the swap if
hold from the register falls under 7 ps at either corner, or hold or setup at its data and
scan inputs falls under its old value and the margin. Outline, pins and clock net stay
as they are, and sign-off's frozen check found no change to the clock tree with the
swapped registers (below).
ECO 1's settings leave the rule off, so ECO 1 is built as before.

Stages
~~~~~~

The patch copied the same 205 cone cells, with no net named like a cell, repair added
the same two buffers, and legal placement moved a cell by at most 11.1 um (747 fillers
out, 149 in). The route released no held net and routed its 237 nets in the first
attempt: 0 new markers with the first grid, 2 with the second and 0 with both. The
names are the only input that differs from trial 1, yet the wiring does too: the swap
stage entered at -104.61 ps, against -99.69 ps:

=========================================== ==================== ====================
Swap stage                                  Run eco2-trial-1     Run eco2-trial-2
=========================================== ==================== ====================
Entry, setup / hold                         -99.69 / +7.12 ps    -104.61 / +7.12 ps
Data cells one flavour faster               93                   91
Setup after the data cells                  +14.77 ps            +14.67 ps
Launching registers LVT to SLVT             not run              4
Exit, setup / hold                          +14.77 / +7.12 ps    +18.16 / +7.12 ps
=========================================== ==================== ====================

The four registers, with the hold left from each and at its inputs::

    launch: frames[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (hold 33.24, at its inputs hold 18.99 and setup 366.08 ps)
    launch: u_scorer.vocab[4]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (hold 15.31, at its inputs hold 22.96 and setup 260.74 ps)
    launch: group_tag[18]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (hold 25.57, at its inputs hold 21.76 and setup 196.70 ps)
    launch: group_tag[16]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (hold 40.08, at its inputs hold 18.61 and setup 209.75 ps)

``frames[0]``'s clock-to-output fell from 85.96 to 69.80 ps, and its path to
``head_data[111]`` gained 17.2 ps. After the register swaps, ``report_worst_slack`` in
the same session reads -612.03 ps, while every path, the paths' own worst slack that the
stage now prints, and a new session on the written database read +18.16 ps: the
session's worst-slack figure is stale after a register's cell is replaced, so the stage
prints both.

Sign-off
~~~~~~~~

``signoff run signoff/shiprock_are_eco2.toml -j 8 --record`` on that database ended
``SIGNOFF PASS`` in 53 minutes: 29 passed, with antenna, rebuilt, levels, faults and
record not applicable. It wrote 21 figures for ``shiprock_are_eco2`` into
``runs/signoff.csv``, against which later sign-offs of ECO 2 check their record.

- Setup +18.16 ps at SS (``acc[888]``), +159.5 at TT and +207.4 at FF; hold +18.79,
  +11.51 and +7.12 ps at SS, TT and FF, the same in the shift mode; shift setup +101.0,
  +362.7 and +512.8 ps.
- Frozen: 0 changes to pins, pin order, outline, placement and clock tree; 207 cells
  added, 57 resized, 237 nets rerouted. Equiv and rtl pass against ECO 2's sources,
  parasitics passes, and the gate simulation of the final netlist passes all 24 items.
- Mutants 27 of 30 (90.0%) and 20 of 20, the survivors as in run eco2-rtl; coverage
  99.7% of lines and 98.0% of branches.
- Port registers within 37.0, 23.2 and 15.5 ps of the mean at SS, TT and FF (at most
  47.15), clock-pin slew 41.9 ps at TT, register skew 68.3 ps, IR drop 1.41% on VDD,
  0 DRC violations and 0 router markers, 80,107 placed cells.

``make -k own-eco2`` beside it passed every own check: all nine chains shift through
9,962 flops, the four-state reset check passes, standard-cell power is 19.64 mW at full
load with partial at 52.4% and idle at 12.7%, 96.69% of registers are behind a clock
gate, SLVT is 10.27% of cells (8,228 of 80,107), the clock report gives register skew of
72.2 ps at SS and 47.5 ps at FF, and each check failed on its bad input.

Open
----

- Run release-1.3 (``runs/release-1.3.rst``) is ECO 2's clean-checkout ``make signoff``
  and hand-off; release 1.1 and ECO 1 were not signed off again in it.
- ID's version stays 2, so ECO 2 cannot be told from release 1.2 by ID.
- Run rq_shift shows only VOCAB's fault, and the mutant of the new line is caught by the
  requantizer's own check alone.
- Which new wires raise ``clknet_leaf_39_clk``'s ground capacitance was not traced.
