Array rows, 3 against 4
=======================

The array was planned with 4 rows, and the specification accepts 3 to 5 with the
cycles of a step scaling inversely. We built the RTL of commit a6ee6ca with ``ROWS`` set
to 3 in ``rtl/are_pkg.sv`` and took it through the bench, synthesis and the flow to
detailed placement, with the same flow as the 4-row database of run first-placement
(the stages up to detailed placement are unchanged since commit a6550e8). Both
databases were then measured in the same way. Nothing here went past detailed
placement, so there is no clock tree, no routing and no extracted parasitics, and the
placed counts leave out the clock-tree and hold buffers (76,662 routed cells against
71,340 placed at 4 rows).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 rows
     - 4 rows
     - Target
   * - Step cycles, 256 frames, 4,096 entries
     - 262,021 (196,516 at 4 rows)
     - 197,240
     - 200,000 at 4 rows
   * - Step cycles, 64 frames, 512 entries
     - 89,349 (67,012 at 4 rows)
     - 67,192
     - 73,500 at 4 rows
   * - Synthesized cells
     - 66,162
     - 73,914
     -
   * - Placed standard cells
     - 64,925
     - 71,340
     - about 52,000
   * - Placed standard-cell area
     - 9,157.5 um2
     - 10,076.5 um2
     -
   * - Die
     - 309.204 x 157.680 um, 48,755 um2
     - 316.602 x 159.840 um, 50,606 um2
     - at most 50,700 um2
   * - Setup WNS and TNS at SS, placed
     - -5.49 ps, -0.160 ns
     - +1.93 ps, 0.00 ns
     - 0
   * - SLVT share, placed
     - 7.8%
     - 10.9%
     - at most 35%
   * - Full-load standard-cell power (estimate, see Power)
     - 11.81 mW
     - 14.85 mW
     -
   * - Partial load over full load
     - 55.1% (6.51 mW)
     - 52.5% (7.80 mW)
     - at most 55%
   * - Idle over full load
     - 5.0% (0.59 mW)
     - 4.3% (0.64 mW)
     - at most 15%
   * - Bench RTL simulation time
     - 34.7 s
     - 23.5 s
     - under 40 s for all runs

The step cycles are the bench's ``FIGURE step_cycles`` and ``short_step_cycles`` from
``signoff run signoff/shiprock_are.toml --only lock,design,bench`` (folder
``build/signoff/bench3`` for 3 rows, and the same command on an export of commit
c932741 for 4 rows). Every bench run passed at 3 rows, with the case files that
were generated at 4 rows. The model tests of the stream layout and of whole cases at 3,
4 and 5 rows passed as well (11 tests of ``tests/test_model.py``). The bench prints the scaled figure itself::

   FIGURE step_cycles 262021
   NOTE step_cycles at 4 rows: 196516, within the specification's 200000
   FIGURE short_step_cycles 89349
   NOTE short_step_cycles at 4 rows: 67012, within the specification's 73500

The simulation time is sign-off's ``rtl_simulation_s`` for the ten runs, taken while
other jobs loaded the machine. The lock check was not applicable in this checkout and
compared nothing.

Cells by unit
-------------

``flow/unit_cells.py`` counts the standard cells of a database by top-level unit (taps,
tie cells and macros aside). Synthesis names few cells by their hierarchy (about 7,500
of either netlist), so the script seeds each unit from instance names and from named
clock and output nets, and gives every other cell the unit of most of its loads, or
failing that of its drivers. The split is therefore an estimate, while the totals are
exact.

================= ======== ======== ========
Unit              3 rows   4 rows   Change
================= ======== ======== ========
u_array           13,950   18,217   -4,267
u_scorer          9,194    8,968    +226
u_lstm            8,071    7,998    +73
u_norm            7,587    7,397    +190
u_frame_store     6,752    8,245    -1,493
u_seq             6,225    6,473    -248
u_requant         4,450    4,514    -64
u_drain           3,414    4,435    -1,021
u_weight_buffer   2,575    2,599    -24
u_state_store     1,560    1,324    +236
u_regs            638      680      -42
u_bridge          482      464      +18
other             27       26       +1
Total             64,925   71,340   -6,415
================= ======== ======== ========

The row-sized units shrink as expected: the array by a quarter, the drain by a quarter
of its accumulator copies and the frame store by some of its row byte selects. The rest
of the block does not depend on ``ROWS`` and moves by a few hundred cells either way, as
a new netlist does.

Timing
------

``flow/report_timing.tcl`` (placement-estimated parasitics, ideal clocks, SS) gives
-5.49 ps at 3 rows. The setup repair in the detail-placement stage started from
-131.2 ps (-78.0 ps at 4 rows) and reached +0.162 ps by its own estimate, and
legalization lost the rest. The worst paths lie in units that do not depend on the row
count::

   u_scorer.final_hyp[1] -> u_scorer.g_score[1].score_value[23]   -5.49
   u_lstm.s1_odd         -> u_lstm.p1_fc_carry[18]                -5.45
   u_norm.word_hyp[1]    -> u_norm.a_index[12]                    -5.34

so the miss is placement noise of a new netlist, not a cost of 3 rows. It is still a
miss, and the 4-row design already ends at -2.1 ps after routing.

Power
-----

Both rows counts were measured by the same method. ``tests/power/write_placed.tcl``
writes the netlist of the placed database and its placement-estimated SPEF, and
``tests/power/run_power.py`` simulates the full-load, partial-load and idle runs on that
netlist and dumps their activity. The activity of each rows count was then analysed in
three ways at TT:

a. ``run_power.py`` as it is, with the placement SPEF. Its ``power.tcl`` then propagates
   the clocks. Without a tree each clock gate drives its flops directly, so the clock-pin
   slews are far too slow and the flops' internal power rises (4.3 mW at idle against
   0.47 mW with ideal clocks).
b. The same SPEF with ideal clocks, which is ``power.tcl`` with ``clock_tree_built`` left
   at 0 when the SPEF is read. This one-line variant was run from the build folder and is
   not committed.
c. ``run_power.py`` without a SPEF, with ideal clocks and no wire load.

The estimate leaves the ideal clock nets out of the SPEF, so no method counts clock
wiring or tree buffers. The results table above uses method b.

====== ====== ========= ============ ========= ============ =========
Method Rows   Full (mW) Partial (mW) Idle (mW) Partial/full Idle/full
====== ====== ========= ============ ========= ============ =========
a      3      17.653    11.549       4.428     65.4%        25.1%
a      4      21.697    13.243       4.488     61.0%        20.7%
b      3      11.814    6.505        0.592     55.1%        5.0%
b      4      14.848    7.800        0.636     52.5%        4.3%
c      3      10.043    5.398        0.592     53.7%        5.9%
c      4      12.522    6.420        0.636     51.3%        5.1%
====== ====== ========= ============ ========= ============ =========

Method a fails both limits at either rows count, which says more about timing a clock
without its tree than about the design. In every method the partial-load share rises by
2.4 to 4.4 points at 3 rows. The saving at partial load comes from the array's dead
columns, and at 3 rows the array is a smaller part of the block, so the share that
does not scale with live hypotheses grows. Full-load energy per step rises too, since
the step is longer while the rest of the block runs throughout: 11.81 mW over 262,022
cycles is 2.92 uJ against 2.76 uJ at 4 rows (method b). The macros add 23.9 mW in every
run, from their typical-only views, so that figure is an estimate.

Recommendation
--------------

We keep 4 rows. Three rows do not hold every target with margin:

* Partial load rises to 55.1% of full load with placement parasitics (52.5% at 4 rows).
  The routed 4-row design has less than a point to spare (10.74 of 19.80 mW, 54.2%, in
  run full-pass), so a routed 3-row design would likely go over. That last step is an
  extrapolation, not a run.
* The cell count stays far from the plan. Three rows remove 6,415 placed cells (9%),
  about a third of the 19,340 cells by which the 4-row placement exceeds 52,000, and
  leave 64,925 placed cells before the clock tree.
* Placed setup is -5.49 ps against +1.93 ps. The paths do not depend on the rows, so this
  is no argument against 3 rows, but it is no gain either.

Three rows do meet the throughput target as the specification words it, with cycles
scaling inversely: 196,516 cycles scaled to 4 rows against 200,000, a little more margin
than the 197,240 of 4 rows. Each step still takes a third longer (247 us against 186 us
at 943 ps). The die shrinks by 3.7% to 48,755 um2, which would widen the 0.2% margin to
the 50,700 um2 goal, and that is the one clear gain. The bench's ten RTL runs took 34.7
s against 23.5 s, close to the 40 s that sign-off asks for.

A change of rows would also reopen the frozen RTL (commit a6ee6ca), the outline goal
that was locked from it, and every sign-off result.

Not checked: clock tree, routing, extracted parasitics, hold, gate-level simulation,
equivalence, coverage and mutants at 3 rows, and the routed power ratios at either
rows count in this run.

Commands
--------

::

   signoff run signoff/shiprock_are.toml --only lock,design,bench -j 3 --out build/signoff/bench3
   make -f flow/Makefile THREADS=4 detail_place
   make -f flow/Makefile THREADS=4 timing
   openroad -python -no_splash -exit flow/unit_cells.py build/flow/9_detail_place.odb
   STAGE_INPUT=build/flow/9_detail_place.odb SPEF_OUT=placed.spef NETLIST_OUT=placed.v \
     make -f flow/Makefile run_script SCRIPT=tests/power/write_placed.tcl
   python3 tests/power/run_power.py --netlist placed.v --spef placed.spef --work build/power/rows3
   python3 tests/power/run_power.py --netlist placed.v --work build/power/rows3 --summary nospef.json

The 4-row figures come from the same commands on the database of run first-placement,
whose timing report gave the same +1.93 ps and 71,340 cells again.
