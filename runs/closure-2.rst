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
alone, ``signoff run --record`` wrote ``runs/signoff.csv`` (see below). A ``--release``
run was not made: its slack class is open, so it cannot pass.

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
