Run closure-2
=============

Run closure-2 is the second ``make signoff`` from a clean checkout, run in one go: a fresh
clone of commit 40d5fb8 (the parent-gate clock plan of commit c48792d, the hold margins of
``flow/hold_margins.tcl``, RTL of 1eb1f10) with ``build/`` linked to an empty folder under
``/var/cache``, at 12 flow threads and an empty ``HOME``, followed by ``make handoff
RUN=closure-2``. Nothing else ran a detailed route beside it; two timing sessions of two
threads each read its clock-tree database and, later, its routed database while it ran.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   15:18      73,928 cells, 9,937 registers
Floorplan to scan swap      15:20      die 316.494 x 159.840 um
Global place and stitching  15:30
Detailed place              15:32
Clock gates                 15:32      188 gates, 1,131 leaf clones, 176 parents
                                       (1,495 gates in all)
Clock tree                  15:44      225 clone pads, 885 sink pads, 155 leaf
                                       delays; setup +0.53 ps (placement)
Scan order and hold         15:48      4,055 hold buffers, stopped at the buffer
                                       limit (RSZ-0060): hold -2.3 ps, setup
                                       -1.3 ps (placement estimates)
Global route and repair     16:02      setup -16.4 ps, hold +1.6 ps, no overflow
Detailed route              16:32      0 markers, 30 min, 31.8 GB peak
Threshold-swap ECO          16:33      24 cells swapped: setup -10.8 to +0.36 ps,
                                       hold -11.0 ps (flow's extraction)
Fill, GDS, views            16:40
Sign-off                    17:13      about 33 minutes at ``-j 8``
Own checks                  17:38      all pass
=========================== ========== =========================================

The run started at 15:16 and ``make signoff`` ended after 2 h 22 min (8,514 s), exit 2, on
the sign-off verdict alone. The flow took 84 minutes.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL`` (27 passed; slack open; record failed). Record
failed on three figures that the parent gates and the extra hold buffers moved by more
than 2% from run closure-1: standard-cell area (11,167 against 10,822 um2), wire length
(577,000 against 561,840 um) and endpoints under exceptions (904 against 892). Every
other class passed, clocks and electrical included, and nothing in them needed a pending
row.

========================== ==================== ==================== ==========
Figure                     run closure-1        run closure-2        Bar
========================== ==================== ==================== ==========
Setup SS / TT / FF, func   +10.0 / +165 / +221  +0.36 / +159 / +224  0
Setup SS / TT / FF, shift  +207                 +208 / +435 / +560   0
Hold SS / TT / FF, func    -8.4 / -8.3 / -13.7  +4.5 / +3.8 / -7.0   0
Hold SS / TT / FF, shift   -8.4 / -8.3 / -13.7  -1.6 / -5.5 / -7.0   0
Hold endpoints, FF func    21                   15                   0
Port registers from mean   31.9 ps              36.9 / 36.9 / 40.2   47 ps
                                                (SS / TT / FF)
Register skew (sign-off)   63.6 ps              78.7 ps
Mean clock arrival SS/TT/FF 384 / 278 / 220     455 / 332 / 263
Clock-pin slew at TT       38.6 ps              50.2 ps              60 ps
Data slew over 320 ps      0                    0 (worst 266 ps)     0
Placed cells               77,283               80,651
Standard-cell area         10,822 um2           11,167 um2
Utilization                57.2%                57.9%
IR drop VDD / VSS          1.25%                1.37% / 1.06%        3%
Block power (estimate)     64.7 mW              65.5 mW
DRC / router markers       0 / 0                0 / 0                0
========================== ==================== ==================== ==========

Times are in ps. The mean clock arrival is sign-off's mean register arrival of ``clk``;
the register skew is sign-off's ``clock_skew`` figure. The block power is sign-off's, in
the workload at TT; 43.9 mW of it is in the memories, whose typical-only views make it an
estimate.

The hold misses at FF are 15 frame-port inputs into the frame store's entry registers
(worst ``frame_data[80]`` into ``u_frame_store.entry_low[80]``, -7.0 ps, 33.4 ps in all),
and in the shift mode also ``rst_cfg_n`` into ``u_rst_cfg.stage1`` (-1.6 ps at SS, -5.5 ps
at TT). Setup is met at every corner, by 0.36 ps at SS, on
``u_array.g_column[0].g_lane[0].u_lane.row_booth[5]`` into
``u_array.g_column[2].g_lane[0].u_lane.product[14]``.

Own checks
----------

All own checks passed, each also failing on its bad input:

- Scan shift: all nine chains (1,233 flops on each of seven core chains, 1,227 on the
  eighth, 79 on the configuration chain).
- Four-state reset check: pass.
- Power (``tests/power``, routed netlist with the SS SPEF, TT libraries):

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.856     9.160    0.150    21.167  30.0%    23.876
   partial  +test=partial      197239    100.0%     6.281     5.162    0.163    11.606  34.2%    23.876
   idle     +test=idle         195212    100.0%     1.576     1.138    0.183     2.897  80.4%    23.852
   idle / full      13.7%  limit 15%  PASS
   partial / full   54.8%  limit 55%  PASS

- Targets (``flow/check_targets.py``): 96.7% of registers behind a clock gate (9,607 of
  9,937), SLVT 9.73% of 80,651 cells (7,848), die 316.49 x 159.84 um.
- Clock report (``flow/report_clock_tree.tcl`` on ``final.odb``, SS, placement-estimated
  parasitics): register skew 79.3 ps for ``clk`` (518.9 to 598.2 ps, mean 562.3 ps,
  memories 538 to 549 ps) and 36.0 ps for ``clk_cfg``, each within the 80 ps budget, the
  first by 0.7 ps.

The parent gates closed both power ratios, against 21.2% and 59.7% in run closure-1, with
thin margins: 1.3 points idle and 0.2 points partial. The clock cells are 30.0% of the
full-load cell power, against 28.1% in closure-1, and 80.4% of idle.

Hand-off
--------

``make handoff RUN=closure-2`` built ``build/handoff`` from the run's database with no
uncommitted change in the clone (manifest: commit 40d5fb8, uncommitted changes 0); the
pin list equals ``doc/pins.csv``.

After the run, on the same database with the pending list renewed to the hold misses
alone (``idle_power`` and ``partial_power`` removed), ``signoff run --record -j 8`` ended
``SIGNOFF OPEN`` (27 passed; slack open; record not compared, 21 figures written to
``runs/signoff.csv``). A ``--release`` run was not made: its slack class is open, so it
cannot pass.

Why hold still misses at FF
---------------------------

The flow repairs frame-port hold at global route against an input 20 ps earlier, yet the
entry registers came out at -11.0 ps in the flow's extracted timing. Reading the routed
database twice in one session (``global_route`` estimates, then the flow's SPEF, each
with the constraints read again), the frame inputs' hold slack at FF fell by 3 to 43 ps
from global route to extraction (26 ps on average, 128 inputs), the weight inputs' by at
most 12 ps, and the token inputs' not at all. The cause is the clock: from global route to
extraction the register clock arrivals fall by 91 ps on average at SS and 43 ps at FF,
but those of the frame store's entry registers, whose gate keeps its clones on the tree
and takes its delay in cells at the gate's clock pin, by only 15 to 29 ps at FF. The
port's budget counts from the mean register arrival (the SDC's ``at_mean_arrival``), so the
entry registers move later against the port by the difference.

The reset miss in the shift mode is new: the shift SDC times ``rst_cfg_n`` for hold
against the mean ``clk_cfg`` arrival, and in sign-off's report the port's launch and
``u_rst_cfg.stage1``'s capture both arrive through the same leaf buffer
(``clkmatch_59985``), so the 30 ps of input buffer and inverter must cover the 8 ps hold
uncertainty and the flop's hold time alone. The flow times only the functional mode,
whose SDC leaves the reset ports out of hold, so nothing repaired it.

Hold trials after the run
-------------------------

Two trials reran the flow from the scan-order database of run closure-2 (a copy of its
stages 1 to 11) in the main checkout's build folder, with the hold, global-route,
detailed-route and threshold-swap stages of the changed flow. Their slack below is the
flow's own, from ``flow/extract.tcl``'s SPEF read at SS and FF in one session
(``flow/eco.tcl``'s reports), not sign-off's.

Trial a (8 threads) changed ``flow/hold_margins.tcl`` only: the frame port repaired
against an input 45 ps earlier (``PORT_HOLD_MARGIN``, from the 43 ps measured above), the
weight port against 20 ps (``WEIGHT_HOLD_MARGIN``), and the reset ports given the shift
mode's hold requirement (input delay 0 from the mean arrival) in place of the functional
SDC's hold exception, so that the flow repairs them. The hold stage stopped at its buffer
limit earlier (4,055 buffers, hold -15.0 ps), and the global-route stage ended at -27.9
ps setup and -4.6 ps hold. After routing (0 markers, 38 minutes, 29.4 GB peak), the
frame inputs met hold at FF (none among the 40 worst hold endpoints, whose last was
+4.8 ps), but register paths missed by up to 10.2 ps (scan inputs of array and weight
skid registers, and two accumulator registers), and setup reached only -0.24 ps after the
four swap rounds (-19.0 ps before).

Trial b (hold and global route at 12 threads, detailed route at 8) kept trial a's margins
and also raised the hold stage's buffer limit from 5% to 10% of the instances
(``HOLD_BUFFER_PERCENT``), and let the threshold swap work on every path under 5 ps
(``ECO_SWAP_MARGIN``) in up to eight rounds:

========================== ================ ================ ================
Stage                      closure-2        trial a          trial b
========================== ================ ================ ================
Hold stage buffers         4,055 (limit)    4,055 (limit)    4,513
Hold stage, hold           -2.3 ps          -15.0 ps         +2.3 ps
Global route, setup / hold -16.4 / +1.6     -27.9 / -4.6     -15.0 / +1.4
Extracted, before swap     -10.8 / -11.0    -19.0 / -10.2    -9.8 / +3.1
Cells swapped              24               138              104
Extracted, after swap      +0.36 / -11.0    -0.24 / -10.2    +5.57 / +3.1
========================== ================ ================ ================

Setup and hold are in ps, the worst over SS and FF (hold is worst at FF).

Trial b's routed database was then filled and streamed (``final.odb``, ``final.gds``),
and ``signoff run --only slack,clocks,electrical -j 12`` judged it (its own extraction,
both modes, SS, TT and FF). Every timing item passed; the slack class failed only on its
pending row, which had nothing left to hold:

========================== ==================== ====================
Figure                     run closure-2        trial b
========================== ==================== ====================
Setup SS / TT / FF, func   +0.36 / +159 / +224  +5.57 / +162 / +226
Setup SS / TT / FF, shift  +208 / +435 / +560   +239 / +449 / +567
Hold SS / TT / FF, func    +4.5 / +3.8 / -7.0   +4.3 / +7.1 / +3.0
Hold SS / TT / FF, shift   -1.6 / -5.5 / -7.0   +4.3 / +7.1 / +3.0
Port registers from mean   36.9 / 36.9 / 40.2   39.4 / 27.9 / 24.7
Register skew (sign-off)   78.7 ps              81.1 ps
Clock-pin slew at TT       50.2 ps              52.2 ps
Data slew, worst at TT     208 ps               243 ps
========================== ==================== ====================

The worst hold at FF is now a register path (``u_lstm.p6_low[19]`` into the scan input
of ``u_norm.g_total[1].value[23]``, +3.0 ps), and the worst setup at SS
``u_array.g_column[1].g_lane[2].u_lane.load_bias`` into ``acc[562]`` (+5.57 ps).

Not run on trial b: the other sign-off classes (drc, lvs, routing, power, ir, record and
the rest), the views, the hand-off and every own check, power included; its power ratios
are therefore not known, and its hold buffers (4,662 against 4,423) add data-path load.
Trial b's detailed route ran at 8 threads where ``make signoff`` runs 12, so a clean run
will not repeat its routing exactly. Sign-off's register skew of 81.1 ps has no bar of
its own; the plan's 80 ps budget is judged by ``flow/report_clock_tree.tcl``, which was
not run on trial b. A make invocation between the trial's routing and its fill restarted
the hold stage because the flow scripts had been rewritten with equal content; it was
stopped before it wrote anything but the stage log (so trial b's hold-stage log is lost,
and its figures above were read before), and the trial's stage databases were re-dated
so that fill and GDS ran on them.
