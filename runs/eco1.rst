ECO 1: token-error capture register
===================================

ECO 1 adds ERR_INFO at 0x034 (which hypotheses were sent a token in error, the kind
of the first error and its step) and moves ID's version to 2, on release 1.1's routed
database, without placing the block again. The frozen design stays in main as it is,
so ``make`` rebuilds release 1.1's final database, and that rebuild is the ECO's start.
The change is a patch set in ``eco/eco1`` that ``make eco1-src`` applies to a copy under
``build/eco1/src``. The ECO is a chain of scripted stages in ``flow/eco1.mk`` with its
own databases under ``build/eco1/flow``, and it is signed off by
``signoff/shiprock_are_eco1.toml``.

The runs below are trials on run release-1.1's own final database (clean checkout of
c3cc25e), which is what the frozen flow rebuilds. The rebuild in run release-1.2, the
clean-checkout run of release 1.2, is compared with run release-1.1 in the section
"Release run (run release-1.2)" below.

The stages
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it does
   * - ``1_synth.v``
     - The frozen flow's synthesis of the patched copy. It is the ECO configuration's
       ``files.synth``. Registers keep their names, except three flops that synthesis
       names after numbered nets (``_135932_`` to ``_135934_``), which no cone reaches.
   * - ``2_patch.odb``
     - ``flow/eco1_patch.py``. The registers that ``eco/eco1/registers.txt`` lists as
       changed (core read data bits 9:0 and 31:16) and the registers and clock gate that
       only the new synthesis has get their fan-in cones copied from the new synthesis,
       cell for cell, up to the registers and ports where the cones start. The new
       registers are scan flops with the synthesis's names. Each cone input is taken
       from the start's register of the same name, except that a register output under
       60 ps of setup slack at SS (``ECO_TAP_SLACK``) is read through the buffer on its
       net with the most slack, so that the critical net keeps its load and its
       wiring. The new clock gate takes the clock from an ungated net of the tree
       (``ECO_CLOCK_NET``), which the script checks. The new flops join the scan
       chains, three or four to a chain, each run entered through a BUFx6f of its
       own. Every net whose pins change loses its wires and is listed for routing.
   * - ``3_repair.odb``
     - ``flow/eco1_repair.tcl``. Unchanged nets keep the start's extracted parasitics,
       changed and new nets get placement estimates. Start cells away from the changed
       nets and unchanged nets are dont_touch. ``repair_design`` and ``repair_timing``
       size the new cells and buffer the changed nets to 20 ps of setup and 12 ps of
       hold. A start cell that repair gives another footprint gets its master back.
   * - ``4_legal.odb``
     - ``flow/eco1_legalize.py``. Each new cell goes into the free sites nearest to
       where repair left it, largest first. A free site holds only fill, and no M1,
       M2, V1 or V2 shape of any net lies within the metal spacing of it (followpin
       rails aside). Only the fillers under new cells are removed; the free part of a
       removed filler is filled again with the same flavour.
   * - ``5_spares.odb``
     - ``flow/eco1_spares.py``. Spare groups on a lattice, in free sites by the same
       rule, inputs and flop clocks tied through the group's tie cells.
   * - ``6_route.odb``
     - ``flow/eco1_route.tcl``, ``flow/eco1_guides.tcl`` and ``flow/eco1_route.py``.
       The listed nets are routed in a scratch block read from DEF, in which every
       other net is special with its pins. A first session routes the listed nets
       globally over the held wiring as special wires; within 3 um of those guides
       the held wiring then becomes obstructions, one for each wire box and each via
       layer box (the clock nets' boxes grown by two tracks from M3 up, and the root
       nets' by at least their non-default spacing on every layer), and
       it stays special wiring elsewhere. The router checks corner spacing and
       end-of-line keep-out against obstructions but not against special wiring
       (trial 3). The listed nets' wires are copied into the patched database, which
       the router's checker then reads with every net ordinary, once with a 2 um gcell
       grid from the die's corner and once with that grid moved by 1 um; a new marker
       counts only where both readings give it (trial 7). Held nets that new markers
       name or touch, the router's or the checker's, are released and routed in the
       next attempt, up to ten, and each attempt's router stops after 20 passes. The
       seven held nets that trial 7's loop released (``eco/eco1/route_release.txt``)
       are released before the first attempt, which then starts from what trial 7's
       closing attempt started from.
   * - ``7_timing.odb``
     - ``flow/eco1_timing.tcl``. The frozen flow's threshold swaps of data cells (18 ps
       setup, 7 ps hold) on the flow's extraction, without its clock-cell swaps.
   * - ``final.odb``
     - The frozen flow's finish stage (its fill finds no empty site), DEF, netlists and
       GDS.

Trial eco1-trial-1
------------------

The first trial ran the stages as above with three differences: no cone input was read
through a buffer, the clock gate took its clock from ``clkpad_net_37611663`` (beside
two leaf gates, 442.7 ps at SS), and each chain's run of new flops was entered straight
from the chain. 376 cells came from the patch (350 cone cells, 25 flops, the clock
gate), and repair added 32 buffers.

Routing. The first attempt routed 753 nets and stopped at four markers on M2 after 64
iterations, all between a routed net and one held net::

  violation type: Metal Spacing
    srcs: net:net8018 net:_006833_
    bbox = (94.1890, 39.8250) - (94.1900, 39.8340) on Layer M2

Cells in sites clear of M1 and M2 shapes within a rail band of 30 nm left the same four
markers, and so did the stricter rule of the final stages (every M1 to V2 shape,
router patches included, grown by the metal spacing). The route stage now releases the
held nets that the markers name. With ``net8018`` released, the second attempt routed
754 nets to 0 markers in 17.7 minutes with 8 threads (20.3 GB peak), and all 80,406
other nets kept their shapes.

What failed, read on the final database and in ``signoff run`` of it
(``build/signoff/eco1_trial1``):

- Setup at SS in the flow's view fell from +16.59 to +9.10 ps at the swap stage's entry
  and +11.83 after 15 swaps, on the block's worst path, ``group_tag[18]`` to
  ``head_data[111]``. The read mux's copy reaches the sequencer's state through BUSY
  and LOADING, and it loaded ``group_tag[16]`` to ``[19]`` directly: the output of
  ``group_tag[18]`` went from 2.5 to 2.8 fF and 79.6 to 82.2 ps, and the net was
  rerouted. The launch clock also arrived 1.9 ps later. Fix: the cone reads such
  registers through a buffer with slack (``ECO_TAP_SLACK``).
- equiv: the 25 new registers' next states differed from the new synthesis. Their
  clock net lies behind a parent clock gate, so they loaded only when that gate was
  open. Fix: the clock comes from an ungated pad net, ``clkpad_net_67211959``, and the
  patch stops when the net lies behind a gate (seen to stop on
  ``clkpad_net_37611663``).
- electrical: the chain's last hold cell before an inserted run (``hold14348``,
  ``HB4xp67``) drove the 98 um detour to ``u_regs.err_step[11]``: 30.2 fF against 23.04
  and 0.73 ns of slew against 0.32 at SS. Repair had resized it, and the stage had put
  its start master back. Fix: each run is entered through a buffer of its own.
- Passed: frozen (pins, pin order, outline, placement, clock tree, with 140 changes
  allowed by ``except``), structure, crossings, bench, design, coverage, lock, size,
  placement, grid, lvs, parasitics, slack, corners, power, macros, exceptions,
  constrained, clocks and sdc.

Trial eco1-trial-2
------------------

The stages as described above, on the same start, 8 threads. Two earlier runs with
only the first and then the first and third fixes were stopped during routing once the
clock gate's fault was found, and decided nothing else.

The patch copied 350 cone cells, 25 flops and the clock gate, and added eight chain
entry buffers (384 cells). Five registers under 60 ps of setup slack were read through
a buffer: ``group_tag[16]`` to ``[19]`` (the sequencer state behind BUSY and LOADING,
16.6 to 35.6 ps) and ``u_rst_core.stage2`` (40.4 ps). Repair added 22 buffers and moved
48 cells to a faster flavour (406 new cells), with no start cell resized. Legal
placement moved cells at most 22.0 um and replaced 1,827 fillers (317 refilled). The
spare step placed 741 spares in 57 groups (below), replacing 3,416 fillers (541
refilled). 750 nets were listed for routing.

Routing took two attempts: the first stopped at the same four M2 markers against
``net8018`` (20 minutes), the second, with it released, routed 751 nets to 0 markers
(12 minutes). The other 80,407 nets kept their shapes.

Timing in the flow's view (its own extraction of the routed database, which read the
same worst setup slack as sign-off in trial 1):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Start
     - ECO
   * - Setup, SS, worst (ps)
     - +16.59
     - +14.12, the same at the swap stage's entry (10 cells moved faster elsewhere)
   * - Hold, FF, worst (ps)
     - +7.13
     - +7.02, +0.17 at the entry (3 cells slower, two of them the chain flops ahead of
       new runs)
   * - Read mux into core read data, SS (ps)
     - n/a
     - +103.2 (``core_rdata[17]``, against the crossing's 943 ps bound)

The worst path is still ``group_tag[18]`` to ``head_data[111]``, now with the start's
data delays. Its launch clock arrives 2.3 ps later: the H-tree net
``clknet_2_0_0_clk``, which the ECO did not touch, went from 51.1 to 54.0 fF. The tree's
root nets carry a non-default rule of double spacing, which the scratch block loses
when it holds them as special wiring, so new wires can run beside them at the minimum
spacing. This is the likely cause and has not been shown.

Register skew by the clock report on the final database's extraction
(``flow/report_clock_tree.tcl``, 9,883 registers of ``clk``, 114 spare flops left out):

=========== ============================ ==============================================
Corner      Run release-1.1 (start)      eco1-trial-2
=========== ============================ ==============================================
SS          71.7 ps (434.7 to 506.3)     89.7 ps (435.1 to 524.8), over the 80 ps budget
FF          42.8 ps (249.3 to 292.0)     42.8 ps (249.5 to 292.2)
=========== ============================ ==============================================

The latest register at SS is now a new flop, ``u_regs.err_step[4]`` at 524.8 ps: the
tap's 436.1 ps and about 89 ps through the ``ICGx4`` and its 25 flops spread over 35 um,
against the 35 to 45 ps that the choice of tap assumed. A tap near 390 ps, or a gate
closer to its flops, is needed.

The route does not meet the layout rules. ``drt::check_drc`` over 80 to 130 um by 28 to
52 um found 4 markers in the routed scratch block and 80 in the patched database (60
corner spacing, 14 end-of-line keep-out, 4 spacing, 2 minimum width), between new and
held wires. The router does not apply these rules against special wiring, so its own
count of 0 does not hold once the held nets are ordinary nets again. In trial 1
sign-off found the same (routing: 117 corner spacing markers on M2 to M4; drc: 48 of
M2.S.6 and M3.S.6, which stock blocks do not have).

``signoff run --only equiv,rtl,electrical`` on trial 2's database
(``build/signoff/eco1_trial2``) did not get to the proofs: the netlist has a chain
entry buffer and its output net of one name (``eco1_scan_entry_0``), which Yosys
refuses. The nets are now named ``eco1_scan_run_N``. Electrical passed 11 of 13
items: at SS, in both modes, four pins lie just over the 320 ps slew limit, worst
``acc[994]/SI`` (336 ps, the return from a run of new flops) and
``eco1_092764_/A1`` (327 ps, in the read mux's copy). The repair of the new logic now
works to a 20% slew margin (``ECO1_SLEW_MARGIN``) instead of 5%.

Trial eco1-trial-3
------------------

Trial 2's stages with two changes: the clock gate takes the clock from
``clkmatch_net_1211265`` (395.1 ps at SS, ungated, above the four registers of trial
2's tap), so that its flops land near the mean, and the route stage checks the spliced
database with the router's own checker (``flow/eco1_check.tcl``, ``drt::check_drc``
over the block) and releases the held nets that its new markers name. The checker
marks 183 places of run release-1.1's own database, which sign-off's routing check
passes, so only markers that the start lacks and that lie on a routed net count.

Attempt 1 stopped at the four router markers against ``net8018``. Attempt 2 routed 751
nets to 0 router markers, and the checker then found 325 markers, 150 of them new and
on routed nets, naming 127 held nets. Attempt 3 routed those too, again to 0 router
markers, and the checker found 303 markers, 139 of them new and on routed nets. The
release loop does not converge: each released net meets other held wiring with the
same blind spot. The fourth attempt was stopped at one router marker, and the name
clash and the slew margin above came after the trial started.

Why the router misses these markers was then read on attempt 3's own blocks
(``drt::check_drc`` over a 5 by 4 um window at 4.0 to 9.0, 42.0 to 46.0 um). The
routed scratch block and the spliced database hold the same boxes and vias for the
two nets of a corner-spacing marker (the routed ``clkmatch_net_311256`` and the held
``net8017``, 18.2 nm apart corner to corner against the rule's 20). The checker marks
them in the spliced database, not in the scratch block, where ``net8017`` is special;
with ``net8017``'s shapes made obstructions in a copy of the scratch block, it marks
them there too. Over the whole block the routed scratch block had 4 markers and the
spliced database 303 (150 corner spacing, 105 end-of-line keep-out, 29 spacing).

Trial eco1-trial-4
------------------

The route of commit 2afe949 (held wiring near the guides as obstructions, the first
session's guides reused, splice and check in sessions of their own), run on trial 3's
patch, repair, legal and spare stages. Those stages predate the entry nets' rename and
the 20% slew margin, so this database's netlist still has the name clash, and the
trial judges the route alone. 8 threads.

Each attempt's scratch block held 80,338 nets: 1.93 million obstructions within 3 um of
the guides (16,000 to 17,000 um2 of the 50,560 um2 die) and 0.64 million special shapes
elsewhere. Obstructions over the whole block (3.2 million) took the router past 44 GB in
its first pass and it was killed; with the region the peak was 42.4 to 43.3 GB.

=========== ============================================ ==============================
Attempt     Router (time)                                Checker on the spliced database
=========== ============================================ ==============================
1           4 end-of-line keep-out markers on M2 at      not reached; released
            92 to 95, 38 to 44 um, against held wiring   ``net7826``, ``net7831``,
            (26.9 min)                                   ``net8018``, ``net8021``
2           0 (13.0 min)                                 170 markers, 2 new on routed
                                                         nets: against ``net7420``
                                                         (released), and a corner-spacing
                                                         pair of two routed nets' via
                                                         landings on M2
3           0 (15.1 min)                                 1 new: the same pair
                                                         (``eco1_071471_``,
                                                         ``eco1_028459_``), 19.7 nm
                                                         corner to corner; the second
                                                         kept its wiring and was held
4           0 (12.3 min)                                 168 markers, none new on a
                                                         routed net
=========== ============================================ ==============================

The pair in attempts 2 and 3 is a real corner-spacing miss between two routed nets,
which the router's own count and a 6 by 4 um window of the checker both leave out; the
checker over the whole block finds it. It is why a routed net of such a pair now keeps
its wiring and is held in the next attempt. The check that killed the session in the
first run of attempt 3 (42 GB held by the router's session) now runs in a session of its
own.

Timing in the flow's view after the swap stage: setup +14.81 ps at SS (entry -34.81,
45 cells made one flavour faster), hold +7.06 ps at FF. The worst path is the start's
(``group_tag[18]`` to ``head_data[111]``) with the same data delays; its launch clock
arrives 2.0 ps later because ``clknet_2_0_0_clk`` went from 51.1 to 53.7 fF, 2.7 fF of it
coupling to six new cone nets (``eco1_036125_`` and ``eco1_071472_`` 0.5 fF each), new
wires that kept only the non-default rule's spacing from it. The route now keeps new
wires two tracks clear of the root clock nets.

``signoff run --only routing,drc,frozen`` on this database
(``build/signoff/eco1_trial4``): routing passed 6 of its 7 items, the seventh failing
only because the pending row for routing no longer matches a failure; it notes that
nets with a non-default rule were held to the LEF's spacing, not to that rule's. frozen
could not read the netlist (the entry nets' name clash of trial 3's patch). drc was
stopped unread, since with the router of trial 5 running the machine had 0.8 GB left.

Trial eco1-trial-5
------------------

All stages from the patch on, as committed in 3da2661 (entry nets renamed, 20% slew
margin, new wires two tracks clear of the root clock nets), 8 threads. The patch copied
350 cone cells, 25 flops and the clock gate (376 cells), read five registers under 60 ps
of setup slack through a buffer as before, and put the new flops on the eight chains,
three or four each, with detours of 0 to 345 um; repair added 40 cells (416 new), and
legal placement moved cells at most 12.7 um. 760 nets were listed for routing, and the
scratch block held 1.82 million obstructions near the guides (16,442 um2) and 0.69
million special shapes.

The route loop was stopped in its fifth attempt to land commit a836aeb. It was then
resumed at the fifth attempt from the fourth attempt's release (the same database and
net list, by the same commands at 8 threads) and ran to its end:

=========== ============================================ ==============================
Attempt     Router (time, peak)                          Checker on the spliced database
=========== ============================================ ==============================
1           4 end-of-line keep-out markers on M2 (30.0   not reached; released
            min, 41.1 GB)                                ``net7826``, ``net7831``,
                                                         ``net8018``, ``net8021``
2           1 against ``net8020`` (18.6 min, 40.5 GB)    not reached; released
3           3 against ``_035414_`` (19.0 min, 41.8 GB)   not reached; released
4           0 (11.7 min, 41.4 GB)                        177 markers, 8 new on routed
                                                         nets: released ``_035612_``,
                                                         ``net7420``, ``net7498``; one
                                                         corner-spacing marker on M4
                                                         names no held wiring
5           0 (17 min for the attempt, 40.9 GB)          166 markers, 1 new: released
                                                         ``_056553_``
6           0 (17 min)                                   166 markers, 2 new: corner
                                                         spacing between routed nets
                                                         only (M2 at 64.93, 38.00 um;
                                                         M4 at 74.98, 37.99 um);
                                                         ``_006785_`` and ``_034834_``
                                                         kept their wiring
7           0 (16 min)                                   164 markers, none new on a
                                                         routed net
=========== ============================================ ==============================

Each attempt spent about 10 of its 17 minutes in the router's first two passes over the
whole block. Ten of the thirteen distinct places marked in trials 4 and 5 lie within
x = 64 to 95 um, y = 37 to 44 um, six of them on the M2 to M4 tracks at y = 38.0 um,
where the start also has minimum-width markers of the router's own patches. Why they
gather there has not been looked into.

Timing in the flow's view. At the swap stage's entry the worst setup path at SS was a
new one, -74.8 ps from ``u_seq.u_ports.token_hyp[1]`` to ``u_regs.err_step[14]``: the
copied cone of the discarded-token test runs 875 ps through 13 cells spread over 150 um
(x = 81 to 230 um), and the new flops' clock comes about 97 ps before the launching
flop's. The same path was -7.7 ps on placement estimates after legal placement, which
had moved some of the cone's cells away from their neighbours (``eco1_094272_`` to
x = 187 um between cells at 219 and 224 um). The swap stage made 77 cells one flavour
faster and 2 one flavour slower; in a fresh session on its database that path then had
+23.7 ps, and the worst setup path at SS was the start's ``frames[0]`` to
``head_data[111]`` at +14.4 ps (+16.8 ps in run release-1.1), hold +7.0 ps at FF. The
swap session's own closing report printed -242.4 ps of setup after its swaps, which a
fresh session on the written database does not show; this has not been explained.

The 2.4 ps lost on ``frames[0]`` to ``head_data[111]`` are in its launch clock, which
arrives 2.6 ps later than in run release-1.1. ``clknet_leaf_39_clk`` went from 40.8 to
41.9 fF, with 1.4 fF of new coupling: ``eco1_001797_`` (0.73 fF) runs on the next M4
track beside it for 6 um, ``eco1_036158_`` (0.25 fF) likewise for 2.4 um, and two
start nets whose pins the patch changed (``_016871_``, ``_011651_``) were rerouted
near it and add 0.34 fF. Its slower edge delays the gate
``u_seq.u_cg_config.u_icg_p2`` behind it. ``clknet_2_1_0_clk`` gained 0.5 fF and
``clknet_1_0_0_clk`` 0.4 fF of coupling too. The route now keeps new wires two tracks
clear of every held clock net from M3 up (trial 6).

Clock report at SS on the route stage's database and extraction: register skew 73.2 ps
(435.2 to 508.4 ps, mean 479.3 ps), the new flops inside the start's spread; FF was
not reported on this trial.

``signoff run`` on the final database (``build/signoff/eco1_trial5``, 35 min at
``-j 8``): ``SIGNOFF FAIL``, 25 checks passed, among them frozen, routing, lvs, slack,
clocks, constrained, power, ir, gatesim, mutants and coverage.

- equiv, rtl and drc failed only because their pending rows no longer matched a failure;
  every other item of the three passed. The rtl differences of trial 1 did not recur.
- electrical (open): one pin over the 320 ps slew limit at SS in both modes,
  ``u_regs.err_hyp[0]/SI`` at 338 ps. Chain 5's run of new flops is entered through a
  BUFx2 beside the chain at x = 239 um, which drives 154 um of wire to the first new
  flop at x = 102 um; placement estimates had put that net under the repair's 20% slew
  margin. The entry buffers are now BUFx6f.
- record (open): ``runs/signoff.csv`` has no row for ``shiprock_are_eco1`` yet.
- Figures: setup +14.44 ps at SS, hold +6.99 ps, 73,546 synthesized cells, 11,217 um2
  of cell area (11,080 in release-1.1), 582,520 um of wire (569,041).

Trial eco1-trial-6
------------------

Trial 5's fixes, all stages from the patch on, 8 threads: new wires kept two tracks
clear of every held clock net from M3 up (not only the root nets), and BUFx6f entry
buffers for the chains' runs of new flops. The patch and the chains came out as in
trial 5; repair added 36 cells (412 new, 7 slew violations repaired against 9), legal
placement moved cells at most 12.7 um, and 756 nets were listed for routing.

=========== ============================================ ==============================
Attempt     Router (time of the attempt, peak)           Checker on the spliced database
=========== ============================================ ==============================
1           5 end-of-line keep-out markers on M2 (40     not reached; released
            min, 40.6 GB)                                ``net7826``, ``net7831``,
                                                         ``net8018``, ``net8020``,
                                                         ``net8021``
2           1 against ``net8280`` (25 min, 41.6 GB)      not reached; released
3           0 (20 min, 41.2 GB)                          176 markers, 8 new: released
                                                         ``_056530_``, ``_056553_``,
                                                         ``net7420``
4           0 (21 min, 41.2 GB)                          184 markers, new ones against
                                                         ``_035612_`` and ``_056287_``
                                                         (released)
5           0 (21 min, 40.9 GB)                          179 markers, 10 new, all
                                                         between routed nets (M2 at
                                                         y = 37.98 um, x = 63.9 and
                                                         114.0 um; M3 at 109.2 um);
                                                         ``_056530_`` kept its wiring
6           0 (21 min, 40.8 GB)                          173 markers, 5 new: a line end
                                                         8 nm from ``_056530_``'s kept
                                                         wiring on the M2 track at
                                                         y = 37.99 um, x = 114.0 um;
                                                         ``_056530_`` released again
=========== ============================================ ==============================

The release after attempt 6 gave back attempt 5's list and database, so the loop would
have repeated attempts 5 and 6 to its end; the seventh attempt was stopped. The router
reported no marker in attempts 3 to 6, so the two line ends on one M2 track that its
checker then finds are invisible to it in both arrangements. The loop now detects a
release that repeats an earlier attempt's list, and then also frees every held signal
net with a box on a new marker's layer within 300 nm of it. Attempts 1 to 5 never
repeated a list, so they are the same under that rule, and the trial was resumed at
attempt 6 from attempt 5's release. The rerun attempt 6 gave the same 173 markers and
5 new ones. Within 1 um on every layer the rule would have freed 85 nets (70 on M2
alone, mostly pin-access landings), and that release was discarded before its attempt;
within 300 nm on M2 it freed 13 (``_003565_``, ``_003566_``, ``_003935_``,
``_003936_``, ``_056497_``, ``_056527_``, ``_056529_``, ``_056550_``, ``_056620_``,
``_056621_``, ``_059062_``, ``_059063_``, ``net7093``) besides ``_056530_``.

=========== ============================================ ==============================
Attempt     Router (time of the attempt, peak)           Checker on the spliced database
=========== ============================================ ==============================
7           0 (18 min, 40.8 GB)                          174 markers, 5 new, a pair of
                                                         routed nets on the M2 track at
                                                         y = 37.99 um, x = 63.9 um;
                                                         ``_006791_`` kept its wiring
8           0 (16 min, 41.0 GB)                          169 markers, none new on a
                                                         routed net
=========== ============================================ ==============================

The route ended in attempt 8, with 779 nets in its list (756 at the start, then the
released start nets, less ``_006791_``, which kept its wiring). A minimum-width marker on the router's own
patch (M3 at 62.57, 38.00 um, ``eco1_034886_``) was left to sign-off.

Timing in the flow's view: the swap stage's entry had -66.4 ps of setup at SS; it made
73 cells one flavour faster in two rounds and none slower, which left setup +15.34 ps
at SS and hold +7.12 ps at FF by the stage's own closing report.

``signoff run --record`` on the final database (``build/signoff/eco1_trial6``, 40 min at
``-j 8``): 28 checks passed, among them frozen (0 changes to pins, pin order, outline,
placement and clock tree), equiv, rtl, routing, drc, lvs, slack, clocks, constrained,
power, ir, gatesim, mutants and coverage. electrical and record failed only because
their pending rows were no longer needed; the record check wrote 21 figures of
``shiprock_are_eco1`` to ``runs/signoff.csv``. With the pending list emptied, on the same
database, ``signoff run --only electrical,record,lock`` passed electrical (13 of 13) and
lock, its record check ending in error because electrical gives no figure, and
``signoff run --only slack,record`` passed both (record 4 of 4 against the new rows).
``make own-eco1`` on the same database passed every own check, each also failing on its
bad input. The flow's ``pin_table`` target, run on the ECO's final database, wrote a
``doc/pins.csv`` identical to the committed one, byte for byte.

Release 1.1's bars on this database, against run release-1.1's figures:

============================================ ================== ==================
Bar                                          Release 1.1        Trial 6
============================================ ================== ==================
Setup at SS, func, at least +15 ps           +16.59             +15.34
Hold, every corner and mode, at least +5 ps  +7.13 (FF)         +7.12 (FF)
Full-load standard-cell power, at most       19.60 mW           19.63 mW
19.80 mW
Partial load, at most 53.0% of full          52.4%              52.4% (10.29 mW)
Idle, at most 13.0% of full                  12.7%              12.7% (2.50 mW)
Register skew, at most 80 ps, SS / FF        71.7 / 42.8        72.0 / 48.0
Port registers from the mean, at most 47 ps  36.8               36.9
Clock-pin slew at TT, at most 60 ps          38.4               41.4
Flops behind a clock gate, at least 90%      96.7%              96.69% (9,632 of
                                                                9,962)
SLVT share, under 35%                        10.1%              10.13% (8,094 of
                                                                79,900)
Step cycles                                  197,240 / 67,192   197,240 / 67,192
============================================ ================== ==================

Sign-off's figures are setup and hold from its slack check, port registers and slew
from its clocks check; power and gating from ``tests/power`` and
``flow/check_targets.py``, and register skew from the clock report at SS and FF
(``make own-eco1``). At FF the new flops are now the earliest sinks (244.2 ps, against
249.3 ps for the earliest in run release-1.1), which makes the skew 48.0 ps. The
gating figure leaves out the 114 spare flops, whose clocks are tied low; the SLVT share
counts every standard cell, the 741 spares and 412 new cells among them (79,900).

Trial eco1-trial-7
------------------

Trial 6's loop spent attempts 3 to 7 on markers that come from the checker's tiles,
not from the layout. ``flow/eco1_check.tcl`` gives the checker a 2 um gcell grid from
the die's corner. With it, 126 of the start database's 183 markers lie on the M2 track
at y = 37.98 um, and the new markers that trial 6's attempts 3 to 7 printed lay on that
track or on M3 and M4 next to y = 38.0 um, all but one on M5 at x = 79.97 um. With the grid moved by 1 um, the start reads 220
markers, 122 of them on the M2 track at y = 10.98 um and none on the one at 37.98 um;
trial 6's routed database then reads 5 new markers, all on M3 at x = 136.98 to
137.02 um, and the one new marker of the first grid is not among them. The markers
follow the grid. The loop now checks each attempt with both grids, and a new marker
counts only where both give it, of the same kind at the same place
(``tests/test_eco1_markers.py``, whose cases in ``tests/cases/eco1_markers`` include a
marker given by both, which fails the route). A real violation that a tile edge of one
grid hides is missed too; sign-off's drc and routing checks stay the judges.

Each attempt's router now also stops after 20 passes. In trials 5 and 6, the 10
attempts that ended clean did so by their seventh pass, and the other 5 still had 1 to
14 violations at the 20th pass and 1 to 5 at their last, the passes after the 20th
taking 4 to 17 minutes an attempt.

Trial 7 ran the route stage with both changes on trial 6's patch, repair, legal and
spare stages, which had not changed, at 8 threads; the two checks of the start took a
minute each.

=========== ============================================ ==============================
Attempt     Router (time of the attempt, peak)           Checker on the spliced database
=========== ============================================ ==============================
1           14 violations at the 20th pass (20 min,      not reached; released
            42.0 GB for the machine)                     ``net12570``, ``net7826``,
                                                         ``net7831``, ``net8018``,
                                                         ``net8021``
2           10 against ``net8020`` (16 min)              not reached; released
3           1 against ``net8280`` (15 min)               not reached; released
4           0 at the 7th pass (15 min with both          first grid 171 markers, 3 new
            checks)                                      (on M3 at y = 38.01 um, a
                                                         minimum-width patch among
                                                         them); second grid 225, 5 new
                                                         (on M3 at x = 136.98 to
                                                         137.02 um); none given by both
=========== ============================================ ==============================

The route took 66 minutes against about 3 h 40 min for trial 6's eight attempts, and
routed 763 nets, the 756 listed at the start and the 7 released held nets (trial 6:
779, with 24 released held nets and one listed net that kept an attempt's wiring).
Attempt 1's passes match trial 6's attempt 1 pass for pass up to the 20th, where trial
6 went on to its 62nd.

The 7 released nets are listed in ``eco/eco1/route_release.txt``, and the route stage
now releases them before its first attempt. Run from trial 7's spare stage with that
list, the stage routed in its first attempt, in 14 min 50 s at 41.8 GB: its held and
special DEFs and its guides were byte-equal to those of trial 7's attempt 4, the DEF of
its routed database byte-equal to that of trial 7's (the ``.odb`` files differ in their
bytes), and its extraction equal to trial 7's but for the date line. So the committed
flow's route stage gives trial 7's routed database, in one attempt; the stages after it
were not run again on that copy.

Timing in the flow's view: the swap stage's entry had -73.4 ps of setup at SS; it made
88 cells one flavour faster in two rounds and none slower, which left setup +15.54 ps
at SS and hold +7.12 ps at FF by the stage's own closing report.

``signoff run --record`` on the final database (``build/signoff/eco1_trial7``, 40 min at
``-j 8``, with ``make own-eco1`` beside it, 30 min; the machine's memory peaked at
34.2 GB while a sign-off run of release 1.1's database, started by mistake, ran beside
them for half an hour): ``SIGNOFF PASS``, 29
checks passed, record not applicable since it wrote the 21 figures of
``shiprock_are_eco1`` to ``runs/signoff.csv``. Frozen gave 0 changes to pins, pin order,
outline, placement and clock tree; the worst slew is 287.8 ps at SS (``_093311_/B2``,
against 320 ps), and at TT and FF a new flop's scan input (``u_regs.err_hyp[6]``, 264.1
ps at TT). Setup, power and wire length moved from trial 6's rows (+15.336 to +15.545
ps, 63.7157 to 63.7161 mW, 582,620 to 582,608 um); the other 18 figures are the same. ``make own-eco1`` passed every own check, each also
failing on its bad input, and the flow's ``pin_table`` on this database wrote a
``doc/pins.csv`` identical to the committed one.

.. figure:: eco1_layout.png

   Trial 7's final GDS, drawn by ``flow/draw_gds.py`` with the kit's layer colours.

Release 1.1's bars on this database, against run release-1.1's figures and trial 6's:

============================================ ============ ============ ==================
Bar                                          Release 1.1  Trial 6      Trial 7
============================================ ============ ============ ==================
Setup at SS, func, at least +15 ps           +16.59       +15.34       +15.55
Hold, every corner and mode, at least +5 ps  +7.13 (FF)   +7.12 (FF)   +7.12 (FF)
Full-load standard-cell power, at most       19.60 mW     19.63 mW     19.63 mW
19.80 mW
Partial load, at most 53.0% of full          52.4%        52.4%        52.4% (10.29 mW)
Idle, at most 13.0% of full                  12.7%        12.7%        12.7% (2.50 mW)
Register skew, at most 80 ps, SS / FF        71.7 / 42.8  72.0 / 48.0  72.1 / 47.9
Port registers from the mean, at most 47 ps  36.8         36.9         36.9
Clock-pin slew at TT, at most 60 ps          38.4         41.4         41.8
Flops behind a clock gate, at least 90%      96.7%        96.69%       96.69% (9,632 of
                                                                       9,962)
SLVT share, under 35%                        10.1%        10.13%       10.14% (8,100 of
                                                                       79,900)
Step cycles                                  197,240 /    197,240 /    197,240 / 67,192
                                             67,192       67,192
============================================ ============ ============ ==================

The figures come from the same checks as trial 6's. Trial 7's swap stage made 88 cells
faster against trial 6's 73, which puts 6 more cells on SLVT.

Clean-checkout rehearsal (run release-1.2-rehearsal)
----------------------------------------------------

A clean clone of ea5877f (trial 7's flow and records) ran ``make signoff`` at
``JOBS=8``, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty
``HOME``, from 20:32; CI ran beside it for its first 15 minutes. It is a rehearsal, not
the release run: the clone lay outside the folder that holds the locked limits, so
sign-off's lock check had nothing to compare (not applicable), and the session ended
before ``--release`` and the hand-off could follow. ``make signoff`` ended with exit 0
after 3 h 14 min (11,654 s).

========================================= ========== ====================================
Stage                                     Ended      Figures
========================================= ========== ====================================
Release 1.1's flow and views              21:59      87 min; 2,117 and 83 hold cells and
                                                     register skew 71.68 ps after 20
                                                     clock swaps, as in run release-1.1
Sign-off of ``shiprock_are``, with        22:31      ``SIGNOFF PASS``, 28 passed (lock,
``make own`` beside it                               frozen, antenna, rebuilt, levels,
                                                     faults not applicable); record 23
                                                     of 23 against run release-1.1's
                                                     figures; every own check passed
ECO synthesis to spare cells              22:40      the patch's cells and nets, the
                                                     repair's, the spares' and the scan
                                                     chains equal to trial 7's, file
                                                     for file
Both checks of the start                  22:42
Route                                     23:01      the seven nets released, routed in
                                                     attempt 1 (3 new markers with the
                                                     first grid, 5 with the second, 0
                                                     with both); routed DEF byte-equal
                                                     to trial 7's
Swap stage, fill, GDS and views           23:09      entry -73.42 ps, then +15.54 ps
                                                     setup at SS and +7.12 ps hold, as
                                                     in trial 7
ECO sign-off and ``make own-eco1``        23:47      ``SIGNOFF PASS``, 29 passed (lock,
                                                     antenna, rebuilt, levels, faults not
                                                     applicable); record 23 of 23
                                                     against trial 7's figures; every
                                                     own check passed, with trial 7's
                                                     skew and power
========================================= ========== ====================================

The rebuild against run release-1.1, from the rehearsal's sign-off of ``shiprock_are``
and its own checks: 78,747 placed cells (78,747), setup +16.59 ps at SS (+16.59), hold
+18.31 / +11.51 / +7.13 ps at SS / TT / FF (the same), die 316.332 x 159.840 um and
die area 50,562.5 um2 (the same), standard-cell area 11,080.1 um2, wire length
569,041 um and block power 63.69 mW (the same to the record's six digits),
standard-cell power 19.601 mW at full load with partial load at 52.410% and idle at
12.715% (19.60 mW, 52.41% and 12.71% in run release-1.1's record), register skew 71.7 / 42.8 ps at SS / FF by the
clock report (the same), port registers 36.8 ps from the mean at SS (36.8) and
clock-pin slew 38.4 ps at TT (38.4). The pin list written from the rebuilt database is
byte-equal to ``doc/pins.csv``. Setup at TT and FF read +179.0 and +246.2 ps in that
run's slack items for register inputs (``setup/func/TT`` and ``setup/func/FF``), against
+162 and +210 ps in ``runs/release-1.1.rst``. The two are different items of the same
report: sign-off's figures ``setup_slack_func_TT_ns`` and ``setup_slack_func_FF_ns``
take the worst of the register-input and the output-port items, and at TT and FF an output
port is the worse (``scan_out[7]`` at TT, ``score_valid`` at FF, items
``output_setup``). Run release-1.1's own
``report.json`` gives both: +179.0 and +246.2 ps on register inputs, +162.1 and
+210.3 ps as figures. Tables here and in the release records give the figures.

Release run (run release-1.2)
-----------------------------

A clean clone of d3f054f ran ``make signoff`` beside the locked limits, then ``signoff
run --release`` and ``make handoff RUN=release-1.2`` (``runs/release-1.2.rst`` gives the
stages and times). Its rebuild of release 1.1, the ECO's start, against run
release-1.1, whose databases are still on this machine:

=============================== ============================= ==============================
Figure                          Run release-1.1               Run release-1.2, rebuild
=============================== ============================= ==============================
Final database, DEF, netlist,   the reference                 byte-equal
synthesis
Extraction (``final.spef``)     the reference                 equal but the ``*DATE`` line
GDS                             the reference                 the same 15,467,902 records,
                                                              equal with the dates left out
Placed cells                    78,747                        78,747
Setup, func, SS / TT / FF       +16.59 / +162.07 / +210.27    +16.59 / +162.07 / +210.27
Setup, shift, SS / TT / FF      +234.67 / +452.18 / +572.35   +234.67 / +452.18 / +572.35
Hold, both modes, SS / TT / FF  +18.31 / +11.51 / +7.13       +18.31 / +11.51 / +7.13
Register skew, sign-off         68.26                         68.26
Register skew, clock report,    71.7 / 42.8                   71.7 / 42.8
SS / FF
Port registers from the mean,   36.8 / 23.1 / 15.5            36.8 / 23.1 / 15.5
SS / TT / FF
Block power (estimate)          63.69 mW                      63.69 mW
Standard-cell power, full /     19.601 / 10.273 / 2.492 mW    19.601 / 10.273 / 2.492 mW
partial / idle
Pins (``doc/pins.csv``)         the reference                 the same database, so the
                                                              same pins
Die                             316.332 x 159.840 um          316.332 x 159.840 um
=============================== ============================= ==============================

Slack and skew are in ps. Of the 108 figures in sign-off's ``report.json``, 107 are
equal; the RTL simulation's time differs (22.97 s against 21.51 s). The rebuild differs
from run release-1.1 nowhere else that was compared. Its sign-off ended ``SIGNOFF
PASS`` with record 23 of 23 and lock passing, and ``make own`` passed.

The ECO then ran on it as in trial 7: the same lists of patched, repaired and spare
cells and nets, the seven held nets released and the route done in attempt 1, and a
final DEF and netlist byte-equal to trial 7's (the GDS equal with dates left out; the
databases differ in 593,304 bytes, not traced). ``signoff run`` ended ``SIGNOFF PASS``
(30 passed), with frozen at 0 changes and record 23 of 23 against trial 7's figures; 112
of its 113 figures equal trial 7's, the RTL simulation's time aside. Every bar of
release 1.2 holds on it with trial 7's figures (table in ``runs/release-1.2.rst``).

Spare cells
-----------

741 cells in 57 groups on a lattice of 26.00 x 25.92 um, about 0.94% of the 78,747
placed cells, all RVT, by ``flow/eco1_spares.py`` (run eco1-trial-2):

============ ========================= =====
Kind         Master                    Count
============ ========================= =====
Scan flop    ``SDFHx1_ASAP7_75t_R``    114
NAND2        ``NAND2x1_ASAP7_75t_R``   114
NOR2         ``NOR2x1_ASAP7_75t_R``    114
Inverter     ``INVx1_ASAP7_75t_R``     114
AOI21        ``AOI21x1_ASAP7_75t_R``   57
OAI21        ``OAI21x1_ASAP7_75t_R``   57
Buffer       ``BUFx2_ASAP7_75t_R``     57
Tie low      ``TIELOx1_ASAP7_75t_R``   57
Tie high     ``TIEHIx1_ASAP7_75t_R``   57
============ ========================= =====

The library has no two-input mux, so the groups hold none. Every point of the
standard-cell area lies within 19.4 um of a group's gates (1 um grid, 29,706 points),
but within 41.2 um of a spare flop: over the middle of the array no run of 25 sites is
clear of M2, so the flops sit at the nearest run wide enough. The flops' D, SI, SE and
clock pins are tied low, the gates' inputs high, and the outputs are open. The spare
flops are left out of the clock-gating and clock-tree figures and counted apart by
``flow/check_targets.py`` and ``flow/report_clock_tree.tcl``.

Open after the trials
---------------------

- The route's first attempt routes what trial 7 routed only if the rebuilt start equals
  run release-1.1's database, as it did in runs release-1.2-rehearsal and release-1.2:
  the released nets are named as that database names them, and the stage stops if one
  is missing. Attempts after the first, if any, go on releasing nets as before, and no
  result of such an attempt has been signed off.
- The checker's markers are counted where two grids agree, so a real violation on a tile
  edge of one grid is missed; sign-off's drc and routing checks passed trials 6 and 7 and
  run release-1.2.
- Setup at SS is +15.55 ps, 0.55 ps over the bar. The swap stage's closing report
  disagreed with a fresh session in trial 5 (-242.4 against +14.4 ps), not in trials 6
  and 7 or run release-1.2.
- The chains' runs of new flops leave long detours (98 to 345 um of round trip) to keep
  the chains within five flops of each other (1,231 to 1,236).
- The ECO's final database differs from trial 7's in 593,304 bytes while the DEF,
  netlist and GDS written from them are the same; the difference was not traced.
