Run closure-4
=============

Run closure-4 is the fourth ``make signoff`` from a clean checkout, run in one go: a
fresh clone of commit fa1eed3 (run closure-3's flow with the early register groups of the
clock tree delayed, ``runs/closure-3.rst``) with ``build/`` linked to an empty folder
under ``/var/cache``, at 12 flow threads and an empty ``HOME``, followed by ``make handoff
RUN=closure-4``. A power run of two and three threads on a trial clock tree shared the
machine during its placement, and checks of the routed database ran beside its sign-off.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   23:58      73,928 cells, 9,937 registers
Global place and stitching  00:12
Detailed place              00:14
Clock tree                  00:24      225 clone pads, 885 sink pads, 155 leaf
                                       delays, 52 group delays; setup -0.08 ps
                                       (placement)
Scan order and hold         00:30      4,399 hold buffers, hold +2.3 ps, setup
                                       -3.2 ps (placement estimates)
Global route and repair     00:45      setup -6.2 ps, hold +0.44 ps, no overflow
Detailed route              01:20      0 markers, 30 min, 30.6 GB peak
Threshold-swap ECO          01:22      20 cells swapped: setup -2.1 to +6.21 ps,
                                       hold -0.91 ps (flow's extraction)
Fill, GDS, views            01:30
Sign-off                    02:20      about 50 minutes at ``-j 8``
Own checks                  02:38      all pass
=========================== ========== =========================================

The run started at 23:55, and ``make signoff`` ended after 2 h 43 min (9,766 s), exit 2,
on the sign-off verdict alone. ``make handoff RUN=closure-4`` then built the hand-off
(manifest: commit fa1eed3, uncommitted changes 0); it is not a release, since sign-off
failed.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL`` (28 passed; slack failed). One endpoint missed hold
at FF in both modes, by 0.91 ps: the scan input of ``u_weight_buffer.g_skid[1].data[24]``,
wired straight from ``QN`` of its neighbour on the chain,
``u_array.g_column[5].g_lane[1].u_lane.product[8]``, with no cell between them. The
global-route stage had left that path at +0.44 ps against its 10 ps hold margin.

========================== ==================== ====================
Figure                     run closure-3        run closure-4
========================== ==================== ====================
Setup SS / TT / FF, func   +5.57 / +162 / +226  +6.21 / +168 / +225
Setup SS / TT / FF, shift  +239 / +449 / +567   +216 / +436 / +559
Hold SS / TT / FF, func    +4.3 / +7.1 / +3.0   +3.4 / +7.6 / -0.91
Hold SS / TT / FF, shift   +4.3 / +7.1 / +3.0   +3.4 / +7.6 / -0.91
Port registers from mean   39.4 / 27.9 / 24.7   31.6 / 24.8 / 25.8
Register skew (sign-off)   81.1 ps              68.7 ps
Mean clock arrival         459 / 335 / 266      459 / 335 / 266
Clock-pin slew at TT       52.2 ps              50.3 ps
Placed cells               80,728               80,716
Standard-cell area         11,171 um2           11,171 um2
IR drop VDD                1.37%                1.37%
Block power (estimate)     65.5 mW              65.5 mW
DRC / router markers       0 / 0                0 / 0
========================== ==================== ====================

Times are in ps, at SS / TT / FF where three are given; port registers are those of the
``func`` mode against its 47 ps bar. The block power is sign-off's, in the workload at TT;
43.9 mW of it is in the memories, whose typical-only views make it an estimate.

The delayed register groups did what they were meant to: sign-off's register skew fell
from 81.1 to 68.7 ps, and the port registers moved nearer the mean at SS.

Own checks
----------

Every own check passed, each also failing on its bad input: scan shift through all nine
chains, the four-state reset check, the targets (96.7% of registers behind a clock gate,
SLVT 9.65% of 80,716 cells) and power:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.869     9.166    0.150    21.185  30.2%    23.876
   partial  +test=partial      197239    100.0%     6.292     5.163    0.162    11.617  34.3%    23.876
   idle     +test=idle         195212    100.0%     1.579     1.135    0.183     2.897  80.4%    23.852
   idle / full      13.7%  limit 15%  PASS
   partial / full   54.8%  limit 55%  PASS

The clock report, at SS with placement-estimated parasitics, closed the skew budget:

::

   clock    sinks       count       min      mean       max      skew
   clk      registers    9858     530.6     563.2     598.2      67.6
   clk      macros          8     538.1     542.0     548.6      10.4
   clk_cfg  registers      79     126.7     143.0     162.7      36.0
   register skew clk_cfg     36.0 ps, budget 80 ps  PASS
   register skew clk         67.6 ps, budget 80 ps  PASS

The 52 group delays cost 0.02 mW of full-load cell power (21.185 against 21.165 mW in run
closure-3) and left both power ratios where they were.

The hold fix
------------

The threshold-swap stage now also works on hold: every path under 3 ps of hold
(``ECO_HOLD_SWAP_MARGIN``) moves one of its cells one flavour slower, the driver with the
most setup slack, if that slack is at least 40 ps (``ECO_HOLD_SETUP_SLACK``). A flop may be
that driver, and then its own inputs need the same setup slack. The stage was rerun on
this run's detailed-route database and parasitics in a scratch folder, then filled, and
sign-off's slack class judged it (``signoff run --only slack``):

========================== ==================== ====================
Figure                     run closure-4        closure-4, new swap
========================== ==================== ====================
Cells one flavour slower   0                    4, in one round
Setup, worst (flow)        +6.21 ps             +6.21 ps
Hold, worst (flow)         -0.91 ps             +3.71 ps
Sign-off slack             FAIL, hold -0.91 ps  PASS, setup +6.21 ps,
                                                hold +3.39 ps
========================== ==================== ====================

The other sign-off classes, the views and the own checks were not run on the swapped
database; run closure-5 runs the changed flow from a clean checkout.
