Runs
====

One row per flow run that decided something. Slack is worst setup slack at SS in the
``func`` mode, from ``flow/report_timing.tcl`` with placement-estimated parasitics and
ideal clocks, 5% derates and 30 ps uncertainty. Cells are standard cells (taps, fill and
macros aside). Commits are those of the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Standard-cell area
   * - first-synthesis
     - 07bcbf5
     - global place
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 84,155 synthesized
     - 10,652 um2
   * - first-placement
     - a6ee6ca
     - detail place
     - +1.93
     - 0.00
     - not read
     - n/a
     - n/a
     - 73,914 synthesized, 71,340 placed
     - 9,435 um2 (synthesized)
   * - first-cts
     - a6ee6ca
     - clock tree, failed in legalisation
     - -127.1
     - -55.6
     - +10.0 after 10,110 hold buffers
     - n/a
     - n/a
     - not written
     - not written

   * - clock-tree
     - 10f1323
     - hold repair (placement estimates)
     - -5.8
     - -0.01
     - +0.9 after 2,954 hold buffers
     - n/a
     - n/a
     - not read
     - not read
   * - full-pass
     - 7718c74
     - GDS and every sign-off check (no routed ECO)
     - -27.7 (extracted)
     - -0.16
     - -15.9 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,906 synthesized, 76,662 placed
     - 10,777 um2 (placed)
   * - full-pass-eco
     - 09bd674
     - GDS, threshold-swap ECO, every sign-off check
     - -2.1 (extracted)
     - -0.002
     - -15.9 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,906 synthesized, 76,662 placed
     - 10,777 um2 (placed)
   * - clock-plan
     - 209b59d
     - global route (global-route parasitics)
     - -12.2
     - -0.09
     - -4.8 after 2,418 and 247 hold buffers
     - 0
     - n/a
     - 77,425 instances legalized
     - not read
   * - rows
     - a6ee6ca with 3 rows
     - detail place
     - -5.5
     - -0.16
     - not read
     - n/a
     - n/a
     - 66,162 synthesized, 64,925 placed
     - 9,158 um2 (placed)
   * - closure-1
     - 04691f1 (pre-release build)
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks
     - +10.0 (extracted)
     - 0.00
     - -13.7 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 77,283 placed
     - 10,822 um2 (placed)
   * - closure-2-trial
     - ee40656, from the scan order of closure-1
     - threshold-swap ECO (extracted, flow sessions)
     - +8.7
     - 0.00
     - +0.75 at FF
     - 0
     - 0 router markers
     - 78,073 instances legalized
     - not read
   * - closure-2
     - 40d5fb8
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks
     - +0.36 (extracted)
     - 0.00
     - -7.0 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 80,651 placed
     - 11,167 um2 (placed)
   * - closure-3
     - 891eee5
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks
     - +5.57 (extracted)
     - 0.00
     - +3.0 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 80,728 placed
     - 11,171 um2 (placed)
   * - closure-4
     - fa1eed3
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks
     - +6.21 (extracted)
     - 0.00
     - -0.91 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 80,716 placed
     - 11,171 um2 (placed)
   * - closure-5
     - 7089e79
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks; ``SIGNOFF PASS``
     - +6.20 (extracted)
     - 0.00
     - +3.72 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 80,716 placed
     - 11,171 um2 (placed)
   * - release-1.0
     - e20ea60 (release 1.0)
     - clean-checkout ``make signoff``: GDS, every sign-off check, own checks; ``SIGNOFF PASS``; hand-off with checked SDC and models
     - +7.70 (extracted)
     - 0.00
     - +3.40 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,928 synthesized, 80,716 placed
     - 11,171 um2 (placed)

   * - closure-6
     - 9499e63, resumed at 19f5657
     - clean-checkout ``make signoff`` to GDS, stopped at the pin-list check; resumed from the swap stage: ``SIGNOFF PASS`` with ``--record``; clock report failed (skew 97.1 ps)
     - +14.78 (extracted)
     - 0.00
     - +7.07 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,780 synthesized, 78,747 placed
     - 11,080 um2 (placed)
   * - closure-7
     - 3efa0dc, closure-6's checkout resumed from the swap stage
     - swap stage to GDS and views; ``SIGNOFF PASS`` with ``--record``; every own check passed (skew 71.7 ps at SS, 42.8 ps at FF)
     - +16.59 (extracted)
     - 0.00
     - +7.13 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,780 synthesized, 78,747 placed
     - 11,080 um2 (placed)
   * - release-1.1
     - c3cc25e
     - clean-checkout ``make signoff`` (2 h 20 min): ``SIGNOFF PASS``, record passing; ``--release`` ``SIGNOFF PASS``; every own check and both hand-off checks passed
     - +16.59 (extracted)
     - 0.00
     - +7.13 at FF (extracted)
     - 0
     - 0 router markers, 0 DRC violations
     - 73,780 synthesized, 78,747 placed
     - 11,080 um2 (placed)
   * - eco1-trial-1
     - 8d0c523 and its uncommitted successors (settings in ``eco1.rst``)
     - ECO 1 on run release-1.1's database to GDS; ``signoff run`` of ECO 1: ``SIGNOFF FAIL`` (equiv, rtl, routing, drc, electrical; record has no row)
     - +11.83 (extracted)
     - 0.00
     - +7.12 at FF (extracted)
     - n/a
     - 0 router markers; 117 corner-spacing markers in sign-off's routing check, 48 DRC violations
     - 78,747 + 408 new + 741 spares
     - not read
   * - eco1-trial-2
     - the ECO scripts of the commit that records it
     - ECO 1 on run release-1.1's database to GDS; sign-off not run
     - +14.12 (flow's extraction)
     - 0.00
     - +7.02 at FF (flow's extraction)
     - n/a
     - 0 router markers; 80 markers of the router's checker in one window of the patched database
     - 78,747 + 406 new + 741 spares
     - not read
   * - eco1-trial-3
     - e30533c
     - ECO 1 on run release-1.1's database to routing; stopped in the route stage's release loop (150, then 139 new markers of the router's checker)
     - not read
     - not read
     - not read
     - n/a
     - 0 router markers; 139 new markers of the router's checker on routed nets
     - 78,747 + 407 new + 741 spares
     - not read
   * - eco1-trial-4
     - 2afe949's route on trial 3's earlier stages
     - ECO 1 route with held wiring as obstructions near the guides, four attempts, to GDS; ``signoff run --only routing,drc,frozen``: routing 6 of 7 items passed, the seventh failing only because its pending row is no longer needed; frozen could not read the netlist (the entry nets of trial 3's patch); drc stopped unread, to free memory for trial 5's route
     - +14.81 (flow's extraction)
     - 0.00
     - +7.06 at FF (flow's extraction)
     - n/a
     - 0 router markers; no new marker of the router's checker (168, against the start's 183)
     - 78,747 + 407 new + 741 spares
     - not read
   * - eco1-trial-5
     - 3da2661
     - ECO 1 from the patch on, to GDS; route in seven attempts (the fifth to seventh resumed after a stop); ``signoff run``: 25 passed, equiv, rtl and drc failing only on pending rows no longer needed, electrical open (one scan input at 338 ps against 320 ps at SS), record open
     - +14.44 (sign-off)
     - 0.00
     - +6.99 (sign-off)
     - n/a
     - 0 router markers; no new marker of the router's checker (164, against the start's 183); sign-off drc and routing passed
     - 78,747 + 416 new + 741 spares
     - 11,217 um2 (cell area, sign-off)
   * - eco1-trial-6
     - b812cde, d681f25 (route resumed at attempt 6 under the repeat rule)
     - ECO 1 from the patch on, to GDS; route in eight attempts; ``signoff run --record``: 28 passed, electrical and record failing only on pending rows no longer needed (rows removed, both then passed); ``make own-eco1``: all pass
     - +15.34 (sign-off)
     - 0.00
     - +7.12 at FF (sign-off)
     - n/a
     - 0 router markers; no new marker of the router's checker (169, against the start's 183); sign-off drc and routing passed
     - 78,747 + 412 new + 741 spares
     - 11,217 um2 (cell area, sign-off)
   * - eco1-trial-7
     - 03aa230's route stage without ``eco/eco1/route_release.txt``, on trial 6's earlier stages; with the list, the same stage gave the same DEF in one attempt
     - ECO 1 route, checker with two grids and 20 router passes, four attempts, to GDS; ``signoff run --record``: ``SIGNOFF PASS``, 29 passed; ``make own-eco1``: all pass
     - +15.55 (sign-off)
     - 0.00
     - +7.12 at FF (sign-off)
     - n/a
     - 0 router markers; no new marker that both checker grids give (3 and 5 new, each on a tile edge of its grid); sign-off drc and routing passed
     - 78,747 + 412 new + 741 spares
     - 11,217 um2 (cell area, sign-off)
   * - release-1.2-rehearsal
     - ea5877f, clean checkout
     - ``make signoff``: release 1.1 rebuilt and signed off (``SIGNOFF PASS``, record 23 of 23, own checks all pass), then ECO 1 routed in its first attempt with the same DEF as eco1-trial-7; ECO sign-off ``SIGNOFF PASS``, 29 passed, record 23 of 23 against eco1-trial-7; ``make own-eco1``: all pass; 3 h 14 min
     - +15.55 (ECO, flow's closing report); +16.59 (rebuild, sign-off)
     - 0.00
     - +7.12 at FF (ECO, flow's closing report); +7.13 at FF (rebuild, sign-off)
     - n/a
     - 0 router markers; no new marker that both checker grids give
     - 78,747 (rebuild); 78,747 + 412 new + 741 spares (ECO)
     - 11,080 um2 (rebuild, sign-off)
   * - release-1.2
     - d3f054f, clean checkout
     - ``make signoff``: release 1.1 rebuilt byte-equal to run release-1.1 and signed off (``SIGNOFF PASS``, 29 passed, record 23 of 23, own checks all pass), then ECO 1 routed in its first attempt to trial 7's DEF and signed off (``SIGNOFF PASS``, 30 passed, record 23 of 23 against eco1-trial-7, own checks all pass); 3 h 28 min. ``signoff run --release`` on the ECO: ``SIGNOFF PASS``, 30 passed, record 23 of 23; ``make handoff RUN=release-1.2``: SDC check 0 misses in both modes at SS, TT and FF, model check all 2,948 arcs of each corner, both failing on their bad inputs
     - +15.55 (ECO, sign-off); +16.59 (rebuild, sign-off)
     - 0.00
     - +7.12 at FF (ECO, sign-off); +7.13 at FF (rebuild, sign-off)
     - n/a
     - 0 (sign-off drc, routing)
     - 78,747 (rebuild); 79,900 = 78,747 + 412 new + 741 spares (ECO)
     - 11,217 um2 (ECO, sign-off)
   * - eco2-rtl
     - 8996786's sources, partial-load run still listed
     - ``signoff run signoff/shiprock_are_eco2.toml --only lock,design,bench,mutants,coverage``: bench, coverage and mutants pass (27 of 30, 20 of 20), design fails on thirteen runs; bench on ECO 1's sources with run rq_shift: only rq_shift fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco2-trial-1
     - 389f34e, one build folder on a new machine
     - Release 1.1 and ECO 1 rebuilt with run release-1.2's figures at every recorded stage; ECO 2: 205 cone cells, routed in attempt 1, swap stage from -99.69 to +14.77 ps; not signed off
     - +14.77 (ECO 2, flow's extraction)
     - n/a
     - +7.12 (ECO 2, flow's extraction)
     - n/a
     - 0 new router markers that both checker grids give
     - 80,107 = 79,900 + 207 new
     - not read
   * - eco2-trial-2
     - 1c94eae, the build folder of eco2-trial-1's release 1.1 and ECO 1
     - ECO 2 again with the renaming fix: 205 cone cells, routed in attempt 1, swap stage from -104.61 to +14.67 ps on data cells and +18.16 ps with four launching registers to SLVT; ``signoff run --record``: ``SIGNOFF PASS``, 29 passed; own checks all pass
     - +18.16 (ECO 2, sign-off)
     - 0.00
     - +7.12 at FF (ECO 2, sign-off)
     - n/a
     - 0 (sign-off drc, routing)
     - 80,107 = 79,900 + 207 new
     - 11,236 um2 (ECO 2, sign-off)
   * - release-1.3
     - 872b8ab, clean clone (release 1.1 built at 3f9c85a, ECO 1 at 9bc60c7, ``runs/release-1.3.rst``)
     - ``make signoff``: release 1.1 and ECO 1 rebuilt byte-equal to ``runs/rebuild.sha256``, ECO 2 byte-equal to eco2-trial-2 and signed off (``SIGNOFF PASS``, 30 passed, record 23 of 23, own checks all pass); ``--release``: ``SIGNOFF PASS``, 30 passed, record 23 of 23; ``make handoff RUN=release-1.3``: SDC check 0 misses in both modes at SS, TT and FF, model check all 2,948 arcs of each corner, both failing on their bad inputs
     - +18.16 (ECO 2, sign-off)
     - 0.00
     - +7.12 at FF (ECO 2, sign-off)
     - n/a
     - 0 (sign-off drc, routing)
     - 80,107
     - 11,236 um2 (ECO 2, sign-off)

Slack in the full-pass, closure and release rows is sign-off's, from extracted parasitics at each corner.

Records: ``first-placement.rst``, ``first-cts-attempt.rst``, ``clock-tree.rst``,
``clock-plan.rst`` (cloned gates, parent gates and the balanced register tree),
``closure-1.rst`` (the first clean-checkout ``make signoff``), ``closure-2.rst`` (the
second, with parent gates, and the hold trials after it), ``closure-3.rst`` (the third,
which passed sign-off and missed the plan's skew budget by 0.6 ps), ``closure-4.rst`` (the
fourth, which closed the skew budget and missed hold by 0.91 ps, and the hold swap on its
database), ``closure-5.rst`` (the fifth, signed off), ``release-1.0.rst`` (release 1.0, its hand-off
checks and how well the flow repeats), ``release-1.1-trials.rst`` (the power, hold and
swap studies on release-1.0's databases behind release 1.1), ``closure-6.rst`` (the first
run of those changes, and the clock swaps in the swap stage), ``closure-7.rst`` (the
launch-side clock swaps, the register skew trim and the clock report on extracted
parasitics), ``release-1.1.rst`` (release 1.1, its hand-off checks, clock power and hold
cells by class), ``eco1.rst`` (ECO 1's stages, its trials and the rebuild's comparison
with run release-1.1), ``release-1.2.rst`` (release 1.2: both sign-offs, ``--release``
and the hand-off), ``release-1.3.rst`` (release 1.3: ECO 2's clean-checkout sign-off,
``--release`` and the hand-off), ``eco2.rst`` (ECO 2: the requantizer's mend, its checks and runs
eco2-trial-1 and eco2-trial-2), ``power-classes.rst`` (clock power and hold buffers by
class, on run closure-5's database), ``closure-2-trial.rst`` (hold margins
before routing), ``eco-buffer.rst`` (the routed buffer
ECO, not yet clean), ``rows.rst`` (3 against 4
array rows),
``full-pass.rst`` (both full-pass runs), with worst paths in ``full-pass-paths.txt`` and
``full-pass-eco-paths.txt``. The databases of run full-pass are read again in
``margins.rst`` (slack from stage to stage, and the margins), ``fast-slew.rst`` (slew
misses at FF), ``placement-density.rst`` (density and the port logic) and
``frame-read-path.rst`` (the frame-store read select). ``placement.png`` is drawn from the detail-placed database of run
first-placement and ``congestion.png`` from the global-routed database of run release-1.1,
both by ``flow/draw_layout.py``. ``layout.png`` is drawn from the GDS of run release-1.1 by
``flow/draw_gds.py`` (``make -f flow/Makefile pictures`` draws the last two).
