Run release-1.1
===============

Run release-1.1 is the ``make signoff`` of release 1.1: a fresh clone of commit c3cc25e
(run closure-7's flow and records) with ``build/`` linked to an empty folder under
``/var/cache``, at 12 flow threads and an empty ``HOME``. Nothing else used the machine
during the flow. ``make handoff RUN=release-1.1`` and ``signoff run --release --out
build/signoff/release`` followed on the same database, side by side.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   19:54      73,788 cells in Yosys's count, 9,937
                                       registers
Global place and stitching  20:06
Detailed place              20:08
Clock tree                  20:21      setup -2.40 ps (placement estimates)
Scan order and hold         20:25      2,117 hold cells, hold +8.52 ps, setup
                                       -4.11 ps (placement estimates)
Global route and repair     20:42      setup -5.92 ps, hold +7.12 ps, 83 more
                                       hold cells, no overflow
Detailed route              21:05      0 markers, 20 min, 30.6 GB peak
Threshold-swap ECO          21:08      1,135 cells one flavour faster and 36
                                       slower; register skew 80.96 to 71.68 ps
                                       by 20 clock swaps, then 27 clock swaps
                                       for hold and setup; setup -9.81 to
                                       +16.59 ps, hold -5.79 to +7.13 ps
                                       (flow's extraction)
Fill, GDS, views            21:15
Sign-off                    21:46      31 minutes at ``-j 8``
Own checks                  22:12      all pass
=========================== ========== =========================================

The run started at 19:52, and ``make signoff`` ended after 2 h 20 min (8,423 s), exit 0,
with a peak of 31.3 GB of memory (detailed route). Release-1.0's took 2 h 27 min.

Every stage up to the swap stage printed the same figures as run closure-6, whose flow
before the swap stage is the same, and the swap stage the same as run closure-7: the
worst slacks after the tree, hold repair and global route, the hold cells (2,117 and 83),
the detailed route's 0 markers (in 20 minutes here, 23 in closure-6), and the swap
stage's entry, trim and exit. Sign-off's figures equal closure-7's to the last digit
reported. So across these two clean checkouts the flow repeated, with mirroring in a
session of its own; the databases themselves were not compared byte by byte.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS`` (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), with record passing (23 of 23) against run closure-7's figures
in ``runs/signoff.csv``. ``signoff run --release --out build/signoff/release -j 8`` on the
same database, started once sign-off had ended and run beside the own checks and the
hand-off, also ended ``SIGNOFF PASS`` (29 passed, 5 not applicable) in 35 minutes.
``signoff/pending`` is empty, so the release bars had nothing to hold open.

========================== ========================= =========================
Figure                     run release-1.0           run release-1.1
========================== ========================= =========================
Setup SS / TT / FF, func   +7.70 / +167 / +225       +16.59 / +162 / +210
Setup SS / TT / FF, shift  +215 / +435 / +558        +235 / +452 / +572
Hold SS / TT / FF, func    +4.03 / +9.16 / +3.40     +18.31 / +11.51 / +7.13
Hold SS / TT / FF, shift   +4.03 / +9.16 / +3.40     +18.31 / +11.51 / +7.13
Port registers from mean   31.8 / 24.9 / 25.4        36.8 / 23.1 / 15.5
Register skew (sign-off)   67.9 ps                   68.3 ps
Mean clock arrival         459 / 335 / 266           444 / 322 / 255
Clock-pin slew at TT       49.3 ps                   38.4 ps
Placed cells               80,716                    78,747
Standard-cell area         11,171 um2                11,080 um2
Die                        316.494 x 159.840 um      316.332 x 159.840 um
IR drop VDD / VSS          1.37% / 1.06%             1.41% / 1.04%
Block power (estimate)     65.5 mW                   63.7 mW
DRC / router markers       0 / 0                     0 / 0
Stock DRC markers          46,342                    45,793
========================== ========================= =========================

Times are in ps, at SS / TT / FF where three are given. The block power is sign-off's,
in the workload at TT; 43.9 mW of it is in the memories, whose typical-only views make it
an estimate.

The worst paths: setup at SS ``group_tag[18]`` into ``head_data[111]`` (+16.59 ps), the
path that the launch-side clock swap moved (``runs/closure-7.rst``); hold at FF
``acc[117]`` into ``column[0][21]`` of the drain's column 3 (+7.13 ps), and at SS
``step_cycles[4]`` into ``cfg_rq[95]`` (+18.31 ps).

Own checks
----------

Every own check passed, each also failing on its bad input: scan shift through all nine
chains (1,233 flops on each of seven core chains, 1,227 on the eighth, 79 on the
configuration chain), the four-state reset check, the targets (96.7% of registers behind
a clock gate, 9,607 of 9,937; SLVT 10.12%, 7,967 of 78,747 cells), power on the routed
netlist with the SS SPEF and TT libraries, and the clock report on the final database's
extraction:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.049     8.394    0.158    19.601  28.6%    23.876
   partial  +test=partial      197239    100.0%     5.609     4.493    0.171    10.273  33.2%    23.876
   idle     +test=idle         195212    100.0%     1.238     1.064    0.191     2.492  77.0%    23.852
   idle / full      12.7%  limit 15%  PASS
   partial / full   52.4%  limit 55%  PASS
   register skew clk         71.7 ps, budget 80 ps  PASS      (SS)
   register skew clk         42.8 ps, budget 80 ps  PASS      (FF)

The ratios are 12.71% idle and 52.41% partial, as in run closure-7. On ``clk_cfg`` the
clock report read 30.6 ps at SS and 17.2 ps at FF.

Hand-off
--------

``make handoff RUN=release-1.1`` at commit c3cc25e built the hand-off from the same
database in 13 minutes (manifest: commit c3cc25e, uncommitted changes 0). The checks read:

::

   handoff_func_SS.sdc.tsv: 1668 port paths, largest slack difference 0.001 ps (tolerance 1.0 ps), 0 misses: PASS
   handoff_shift_SS.sdc.tsv: 1672 port paths, largest slack difference 0.002 ps (tolerance 1.0 ps), 0 misses: PASS
   HANDOFF SDC PASS
   bad_noref_func_SS.sdc.tsv: 1668 port paths, largest slack difference 479.566 ps (tolerance 1.0 ps), 1668 misses: FAIL
   bad_cfg_func_SS.sdc.tsv: 1668 port paths, largest slack difference 5.001 ps (tolerance 1.0 ps), 286 misses: FAIL
   port slacks held to sign-off's report: 774 agree (largest difference 0.001 ps), 60 whose worst endpoint sign-off lists from another start
   2948 arcs compared, tolerance 2.0 ps
   MODELS PASS
   miss: cfg_addr[0] hold fall (min model): 37.62 ps against 40.62 ps at the pins, optimistic by 3.00 ps

The TT and FF lines of the SDC check and the FF model check read the same, and each bad
model edit failed with exactly three misses at each corner. ``write_timing_model``'s own
model was optimistic by up to 42.5 ps on input setup, 31.1 ps on input hold, 34.0 ps on
the longest and 323.9 ps on the shortest clock-to-output (``weight_ready``) at SS;
doc/integration.rst gives the table by port group.

Clock power and hold cells
--------------------------

Clock power by class, summed from OpenSTA's instance power in the three runs, with each
cell classed by its place in the tree as in ``power-classes.rst``:

======================================== =============== ============= =============
Class                                    Cells, 1.0/1.1  Full mW       Idle mW
                                                         1.0 / 1.1     1.0 / 1.1
======================================== =============== ============= =============
Root, H-tree and long-wire buffers       14 / 13         0.192 / 0.175 0.192 / 0.175
Leaf delays                              155 / 113       0.243 / 0.160 0.243 / 0.160
Leaf buffers                             43 / 43         0.791 / 0.774 0.791 / 0.774
Pads at memory clock pins                27 / 32         0.170 / 0.161 0.170 / 0.161
Pads at direct gates' clock pins         89 / 45         0.249 / 0.088 0.249 / 0.088
Match buffers of ungated flops           35 / 34         0.088 / 0.086 0.088 / 0.086
Pads below the match buffers             102 / 92        0.374 / 0.258 0.374 / 0.258
Parent gates                             307 / 302       0.494 / 0.466 0.178 / 0.171
Gates without clones                     55 / 52         0.039 / 0.036 0.030 / 0.028
Direct gates and their clones            26 / 25         0.028 / 0.028 0.010 / 0.011
Depth pads below parents                 492 / 518       1.284 / 1.134 0.001 / 0.001
Clone and early-group pads               274 / 195       0.269 / 0.157 0.000 / 0.000
Clone gates                              1,107 / 1,064   2.116 / 2.039 0.005 / 0.005
Depth pads below gates without clones    178 / 160       0.057 / 0.041 0.000 / 0.000
All clock cells                          2,904 / 2,688   6.393 / 5.603 2.330 / 1.919
======================================== =============== ============= =============

In the partial run the clock cells drew 3.984 and 3.413 mW. The cells above the gates,
which toggle in every cycle, fell from 2.11 to 1.70 mW.

Hold cells by class (release-1.0 had 4,632 ``BUFx2``: 1,158 at memory inputs, 1,482 at
scan inputs, 1,356 from input ports, 636 between registers):

============================== ========== ====================== ================== =============
Class                          Hold cells By master              Hold stage / later Worst FF hold
============================== ========== ====================== ================== =============
Memory inputs                  407        407 HB4xp67            392 / 15           +15.79 ps
Scan inputs (``SI``)           897        897 HB4xp67            869 / 28           +15.35 ps
From input ports               437        435 HB4xp67, 2 BUFx2   432 / 5            +22.30 ps
Register to register, the rest 457        457 HB4xp67            422 / 35           +11.63 ps
Total                          2,198      2,196 HB4xp67, 2 BUFx2 2,115 / 83         +11.63 ps
============================== ========== ====================== ================== =============

The worst FF hold per class is that of the endpoints behind hold cells; the block's worst,
+7.13 ps, ends on a path without one. The hold cells draw 0.103 mW at full load (0.261
in release 1.0).

Insertion delay, mean register arrival on ``clk`` (ps):

=========================================== ============= =============
Figure                                      release-1.0   release-1.1
=========================================== ============= =============
Clock report, SS / FF                       563.2 / 319.9 478.2 / 273.2
                                            (placement    (extracted)
                                            estimates)
Sign-off, SS / FF                           459.4 / 266.0 444.3 / 254.6
Register skew, clock report, SS / FF        67.6 / 54.4   71.7 / 42.8
Register skew, sign-off                     67.9          68.3
=========================================== ============= =============

The swaps cost leakage: 0.158 mW at TT in the full run, against 0.150 mW in release 1.0,
with SLVT at 10.12% of the cells (9.65%).
