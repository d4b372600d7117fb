Run closure-3
=============

Run closure-3 is the third ``make signoff`` from a clean checkout, run in one go: a fresh
clone of commit 891eee5 (the hold margins and threshold swap of trial b in
``runs/closure-2.rst``) with ``build/`` linked to an empty folder under ``/var/cache``,
at 12 flow threads and an empty ``HOME``, followed by ``make handoff RUN=closure-3``.
Nothing else ran beside it.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   20:36      73,928 cells, 9,937 registers
Global place and stitching  20:49
Detailed place              20:51
Clock tree                  21:03      225 clone pads, 885 sink pads, 155 leaf
                                       delays; setup +0.53 ps (placement)
Scan order and hold         21:10      4,513 hold buffers, hold +2.3 ps, setup
                                       -1.3 ps (placement estimates)
Global route and repair     21:24      setup -15.0 ps, hold +1.4 ps, no overflow
Detailed route              21:57      0 markers, 28 min, 31.1 GB peak
Threshold-swap ECO          21:59      104 cells swapped: setup -9.8 to +5.57 ps,
                                       hold +3.05 ps (flow's extraction)
Fill, GDS, views            22:06
Sign-off                    22:42      about 36 minutes at ``-j 8``
Own checks                  23:05      clock report fails, the rest pass
=========================== ========== =========================================

The run started at 20:34, and ``make signoff`` ended after 2 h 31 min (9,063 s), exit 2,
on the clock report alone. The flow repeated trial b's stages exactly, down to the
swapped cells and the extracted slack.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS`` (29 passed, 5 not applicable). Record passed
against the figures of run closure-2 in ``runs/signoff.csv``.

========================== ==================== ====================
Figure                     run closure-2        run closure-3
========================== ==================== ====================
Setup SS / TT / FF, func   +0.36 / +159 / +224  +5.57 / +162 / +226
Setup SS / TT / FF, shift  +208 / +435 / +560   +239 / +449 / +567
Hold SS / TT / FF, func    +4.5 / +3.8 / -7.0   +4.3 / +7.1 / +3.0
Hold SS / TT / FF, shift   -1.6 / -5.5 / -7.0   +4.3 / +7.1 / +3.0
Port registers from mean   36.9 / 36.9 / 40.2   39.4 / 27.9 / 24.7
Register skew (sign-off)   78.7 ps              81.1 ps
Mean clock arrival         455 / 332 / 263      459 / 335 / 266
Clock-pin slew at TT       50.2 ps              52.2 ps
Placed cells               80,651               80,728
Standard-cell area         11,167 um2           11,171 um2
IR drop VDD                1.37%                1.37%
Block power (estimate)     65.5 mW              65.5 mW
DRC / router markers       0 / 0                0 / 0
========================== ==================== ====================

Times are in ps, at SS / TT / FF where three are given; port registers are those of the
``func`` mode against its 47 ps bar. The block power is sign-off's, in the workload at TT;
43.9 mW of it is in the memories, whose typical-only views make it an estimate.

Own checks
----------

Scan shift (all nine chains), the four-state reset check, power and the targets passed,
each also failing on its bad input. Power on the routed netlist with the SS SPEF, TT
libraries:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.848     9.167    0.150    21.165  30.1%    23.876
   partial  +test=partial      197239    100.0%     6.278     5.166    0.162    11.606  34.2%    23.876
   idle     +test=idle         195212    100.0%     1.576     1.138    0.183     2.897  80.4%    23.852
   idle / full      13.7%  limit 15%  PASS
   partial / full   54.8%  limit 55%  PASS

The targets read 96.7% of registers behind a clock gate (9,607 of 9,937) and SLVT at
9.64% (7,786 of 80,728).

The clock report failed:

::

   clock    sinks       count       min      mean       max      skew
   clk      registers    9858     517.6     562.2     598.2      80.6
   clk      macros          8     538.1     542.0     548.6      10.4
   clk_cfg  registers      79     126.7     143.0     162.7      36.0
   register skew clk_cfg     36.0 ps, budget 80 ps  PASS
   register skew clk         80.6 ps, budget 80 ps  FAIL

``make handoff RUN=closure-3`` then built the hand-off (manifest: commit 891eee5,
uncommitted changes 0). The run is not a release, since the clock report failed.

Why the skew grew
-----------------

Reading the register clock arrivals of the run's clock-tree and final databases (SS,
placement-estimated parasitics, the clock report's method), the registers on one clone or
match buffer lie within 1 ps of each other, and the spread is between the groups. At the
clock tree it was 74.6 ps (517.1 to 591.7 ps). The early end was four clones of the
pipeline's stage-2 gate and the step counter's gate, and two clones of the frame store's
low-half gate (517 to 520 ps); the late end was clones of the scorer and the drain (592 ps).
Each step of the plan stops within its own tolerance (10 ps for a parent's clones, 6 ps
for depth, 10 ps for the leaves, in delay steps of 17 to 27 ps), and these add up. From
the tree to the final database the late end moved another 6.5 ps, most of it on the long
level-2 net of ``clkbuf_2_2_0_clk`` (32.1 to 35.2 ps of wire delay) once later legalizing
had moved its loads.

The flow now adds one step after the leaf balance: every clone or buffer whose registers
arrive more than 64 ps (``CTS_TRIM_WINDOW``) before the latest register of its clock gets
a ``BUFx2`` at its clock input, in up to two rounds. On this run's clock-gate database
that step added 52 buffers, and the clock report of the new tree read 62.9 ps (528.8 to
591.7 ps), with setup at -0.08 ps after the stage's repair. Run closure-4 checks it through
sign-off.
