Run closure-1
=============

Run closure-1 is the first ``make signoff`` from a clean checkout, run in one go: a fresh
clone of commit 04691f1 (RTL of 1eb1f10, the clock plan of ``runs/clock-plan.rst``) with
``build/`` linked to an empty folder under ``/var/cache``, at 12 flow threads, followed by
``make handoff RUN=closure-1``. Nothing else ran a detailed route beside it. Its flow was
held for 13 minutes after global route, until another detailed route on the machine had
ended, so that the two would not share the memory.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   04:40      73,928 cells, 9,937 registers
Floorplan to scan swap      04:41      die 316.494 x 159.840 um
Global place and stitching  04:55
Detailed place              04:57
Clock gates and tree        05:03      1,188 gates, 80 leaves, 45 match and
                                       251 delay buffers
Scan order and hold         05:07      2,319 hold buffers, hold +9.4 ps,
                                       setup -0.2 ps (placement estimates)
Global route and repair     05:18      setup +1.6 ps, hold -1.5 ps, no overflow
Detailed route              06:05      0 markers, 29 min, 30.2 GB peak
Threshold-swap ECO          06:07      nothing to swap (setup +10.0 ps extracted)
Fill, GDS, views            06:15
Sign-off                    06:53      38 minutes at ``-j 8``
Own checks                  see below
=========================== ========== =========================================

The run started at 04:37. Without the hold, the flow from synthesis to the hand-off views
took 85 minutes, against about three hours for run full-pass at 8 threads. Detailed
routing alone took 29 minutes against 75, with the new tree and the fanout limit.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL``: 25 checks passed, slack was open, and clocks,
electrical and record failed. The first two failed only on their rows in
``signoff/pending``, which no longer had anything to hold (``nothing fails under the
pending row ...: remove the row``), so both classes are now closed. Record failed on two
figures that the new gates moved, the timed endpoints (45,548 against 43,516 recorded)
and the endpoints under exceptions (892 against 852).

========================== ==================== ==================== ==========
Figure                     run full-pass-eco    run closure-1        Bar
========================== ==================== ==================== ==========
Setup SS / TT / FF, func   -2.1 / +145 / +212   +10.0 / +165 / +221  0
Setup SS, shift            +166                 +207                 0
Hold SS / TT / FF          -11.3 / -1.7 / -15.9 -8.4 / -8.3 / -13.7  0
Hold endpoints SS/TT/FF    3 / 3 / 45           5 / 1 / 21           0
Port registers from mean   158 ps               31.9 ps              47 ps
Register skew (sign-off)   244 ps               63.6 ps
Clock insertion SS/TT/FF   369 / 269 / 214      384 / 278 / 220
Clock-pin slew at TT       192 ps               38.6 ps              60 ps
Data slew over 320 ps      47 pins at FF        0                    0
Placed cells               76,662               77,283
IR drop                    1.87%                1.25%                3%
Block power (estimate)     64.1 mW              64.7 mW
DRC / router markers       0 / 0                0 / 0                0
========================== ==================== ==================== ==========

Times are in ps. Every hold miss is a frame-port input into the frame store's entry
registers, except two frame-bank address pins at FF (-4.2 and -3.2 ps). The worst, at
every corner, is ``frame_data[110]`` into ``u_frame_store.entry_high[110]``. Global
route had these paths at -1.5 ps, so extraction took up to 12 ps more from them than from
register paths. The flow now repairs the frame and weight inputs against an input delay
20 ps earlier and the memory inputs with 10 ps more hold uncertainty, in the hold and
global-route stages only (``flow/hold_margins.tcl``), and the routed buffer ECO
(``runs/eco-buffer.rst``) is still to route clean.

Own checks
----------

The scan shift passed all nine chains (1,233 flops on each of seven core chains, 1,227
on the eighth, 79 on the configuration chain) and failed on the cut chain, and the
four-state check passed and failed on its bad case. The power check failed:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.006     9.203    0.144    20.353  28.1%    23.876
   partial  +test=partial      197239    100.0%     6.123     5.870    0.155    12.149  38.0%    23.876
   idle     +test=idle         195212    100.0%     1.906     2.230    0.175     4.310  87.0%    23.852
   idle / full      21.2%  limit 15%  FAIL
   partial / full   59.7%  limit 55%  FAIL

Run full-pass-eco had 19.81, 10.75 and 1.50 mW (54.3% and 7.6%). The cloned gates are
the cause. Reading the idle run's activity again in OpenSTA, per group of clock cells:

====================== ====== ===========
Cells                  Count  Idle power
====================== ====== ===========
Register tree buffers  100    2.415 mW
Clock gates (ICGx4)    1,188  0.706 mW
Leaf delay buffers     251    0.385 mW
Match buffers          45     0.218 mW
====================== ====== ===========

The tree now reaches six times as many gate clock pins, each of a larger gate, in every
cycle, where before the gated subtrees stopped with their units. This is design review
case 27, and it is open.

Because the power check failed, ``make own`` did not reach the target and clock-tree
checks, which were then run by hand on the same database
(``make -f flow/Makefile check_targets test_targets_check clock_tree_report
test_clock_tree_report``): 96.7% of the registers behind a gate (9,607 of 9,937), SLVT
9.9% of 77,283 cells, die 316.49 x 159.84 um (1.98), and register skew 55.2 ps for
``clk`` and 10.3 ps for ``clk_cfg`` at SS with placement-estimated parasitics, each
within its bar, and each check failing on its bad input.

``make signoff`` took 9,938 s (2 h 46 min) and exited 2, on the sign-off verdict and the
power check. ``make handoff RUN=closure-1`` then stopped because the committed pin list
named ``5_pdn.odb`` in its first line where the one written from ``final.odb`` names
that file. The pins themselves were equal. The list was committed again from
``final.odb``, and the hand-off then built with three uncommitted changes in the clone
(that pin list, the renewed pending list and the two pictures), which its manifest
records.

Afterwards, on the same database with the renewed pending list, ``signoff run --record``
ended ``SIGNOFF OPEN`` (27 passed, slack open) and wrote ``runs/signoff.csv``, and
``signoff run --release`` ended ``SIGNOFF FAIL`` (slack, and record against the figures
recorded before this run). Not run: the routed buffer ECO, which is not part of the flow
yet.
