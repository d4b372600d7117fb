Run closure-6
=============

Run closure-6 is the first full run of the release 1.1 changes (``release-1.1-trials.rst``):
the frame select gate in the RTL (5aea327), delay cells in the clock pads and in hold
repair, the measured port hold margins, the threshold swap to 18 and 7 ps, and mirroring
in a session of its own (9499e63). It started as a clean-checkout ``make signoff`` of
9499e63 with build/ linked to an empty folder, 12 flow threads and an empty HOME.

First pass
----------

The flow reached GDS in 89 minutes and then stopped at the placed-floorplan check:

::

   FAIL pin list matches the database (frame_valid frame_ready frame_data[0] ...)
   FLOORPLAN CHECK FAIL

Synthesis came out 14 um2 smaller (9,414.5 against 9,428.7 um2 of cells), and the
floorplan, which sizes the core from the cell area, made the die 316.332 um wide instead
of 316.494. Every south pin moved, and the committed ``doc/pins.csv`` no longer matched.
The pin list is now written from this run's database. So ``make signoff`` never reached
sign-off or the power runs in this pass.

Stage by stage, against run release-1.0:

====================================== ====================== ======================
Stage                                  release-1.0            closure-6
====================================== ====================== ======================
Clock tree: pads below sinks           885                    846
Clock tree: leaf delays                155                    113
Clock tree: early-group pads           52                     32
Clock cells, estimated mW at the tree  6.43 / 4.04 / 2.39     5.65 / 3.47 / 2.01
(full / partial / idle)
Hold stage: hold cells                 4,399 ``BUFx2``        2,117 (``HB4xp67``)
Global route: setup / hold after       -6.16 / +0.44 ps       -5.92 / +7.12 ps
repair
Global route: hold cells               233                    83
Detailed route                         24 min, 30.5 GB,       23 min, 30.3 GB,
                                       0 markers              0 markers
Swap stage entry: setup / hold         -7.77 / -0.29 ps       -9.81 / -5.79 ps
====================================== ====================== ======================

The clock estimate is the one described in ``release-1.1-trials.rst``, with the new gate
at the full clock rate since release-1.0's activity files do not have it.

Why the swap stage missed
-------------------------

The data swaps moved 1,135 cells one flavour faster and 36 slower, and the stage ended
at -10.06 ps setup and -0.04 ps hold. The worst setup path had only SLVT cells left:

::

   Startpoint: group_tag[18]$_SDFF_PP0_
   Endpoint: head_data[111]$_DFF_P_
     509.0   clock network delay (propagated)      launch
     418.3   clock network delay (propagated)      capture
      17.2   clock reconvergence pessimism
    -10.1    slack (VIOLATED)

``group_tag[18]`` is an ungated flop behind a match buffer and three pads, and its leaf
came out 29 ps later than in release-1.0 (375.5 against 346.4 ps at the leaf output), while
the capturing head register's clock was where it had been. The hold miss (-0.036 ps at FF
on ``u_array.bias_held[75]``, flop, one NOR2, flop) came from the setup swaps, which sped
up cells that hold paths share; the hold swap could not take it because no driver on the
path had 40 ps of setup room.

Clock swaps
-----------

The swap stage now moves clocks where the data cells cannot help: a clock cell above the
launching or the capturing register goes one flavour faster or slower, and stays only if
its endpoint gains while neither worst slack falls below its margin. We ran the stage on
closure-6's routed database three ways:

======================================== ============ ============ ==============
Clock swap passes                        Setup (SS)   Hold (FF)    Limiting path
======================================== ============ ============ ==============
Setup, then hold                         +18.05 ps    +4.64 ps     scan link into ``acc[380]``
Hold, setup, hold (the flow's)           +14.78 ps    +7.07 ps     ``head_data[113]``
As above, hold margin 6 ps               +14.78 ps    +6.04 ps     ``head_data[113]``
Hold, setup, hold, no swap that widens   -7.33 ps     +7.07 ps     ``head_data[113]``
register skew
======================================== ============ ============ ==============

Register skew in the stage's own view (SPEF, late arrivals at SS) was already 80.96 ps
after the data swaps. Held to that, the clock swaps leave setup at -7.33 ps, so in this
run the setup fix and the plan's skew budget exclude each other. That variant ran from a
copy of the stage and is not in the repository.

With setup first, the capturing gate of the column-3 accumulators went one flavour slower,
and a scan link into that column, ``QN`` straight to ``SI``, lost its hold. With hold
first, that swap is refused, and the last setup path runs from the same ungated group into
the head registers, whose clock cells are all RVT already. The flow keeps hold, setup,
hold with 30 clock cells swapped, and 14.78 ps misses release 1.1's setup bar of 15 ps by
0.22 ps.

Second pass
-----------

The run was resumed in the same checkout at 19f5657, which adds the clock swaps and the new
pin list. Make rebuilt the swap stage and everything after it in 8 minutes, with the same
result as the trials (+14.78 and +7.07 ps, 30 clock cells). ``signoff run --record`` on
that database ended ``SIGNOFF PASS`` (28 passed, 6 not applicable) and wrote
``runs/signoff.csv``. The own checks ran beside it: the scan shift, the four-state check,
power and the targets passed, and the clock report failed.

::

   register skew clk         97.1 ps, budget 80 ps  FAIL

========================================= ========================= =========================
Figure                                    release-1.0               closure-6
========================================= ========================= =========================
Setup, func, SS / TT / FF                 +7.70 / +167 / +225 ps    +14.78 / +178 / +244 ps
Setup, shift, SS / TT / FF                +215 / +435 / +558 ps     +235 / +452 / +572 ps
Hold, both modes, SS / TT / FF            +4.03 / +9.16 / +3.40 ps  +16.94 / +15.16 / +7.07 ps
Register skew, sign-off                   67.9 ps                   89.4 ps
Register skew, clock report SS            67.6 ps                   97.1 ps (FF not run)
Mean clock arrival, sign-off SS / FF      459.4 / 266.0 ps          444.6 / 254.7 ps
Port registers from the mean, SS / TT /   31.8 / 24.9 / 25.4 ps     37.1 / 23.3 / 15.6 ps
FF
Clock-pin slew at TT                      49.3 ps                   40.7 ps
Full-load power                           21.185 mW                 19.593 mW
Partial load                              11.618 mW (54.84%)        10.268 mW (52.41%)
Idle                                      2.896 mW (13.67%)         2.488 mW (12.70%)
Clock cells, full / partial / idle        6.393 / 3.984 / 2.330 mW  5.595 / 3.408 / 1.915 mW
Hold cells                                4,632 ``BUFx2``           2,198 (2,196 ``HB4xp67``)
Placed cells                              80,716                    78,747
Standard-cell area                        11,171 um2                11,080 um2
SLVT share                                9.65%                     10.09%
Static IR drop, VDD / VSS                 1.37% / 1.06%             1.41% / 1.04%
DRC markers in stock rules                46,342 in 15 rules        45,793 in 16 rules
========================================= ========================= =========================

Power is ``tests/power`` on the routed netlist with SPEF at TT. The memories' timing and
power rest on typical-only views and are estimates.

Clock power by class
--------------------

Summed from OpenSTA's instance power in the three runs, with each cell classed by its place
in the tree as in ``power-classes.rst`` (release-1.0 in its first column of figures):

======================================== ======= =============== =====================
Class                                    Cells   Full mW         Idle mW
======================================== ======= =============== =====================
Root, H-tree and long-wire buffers       14 / 13 0.192 / 0.175   0.192 / 0.175
Leaf delays                              155/113 0.243 / 0.160   0.243 / 0.160
Leaf buffers                             43 / 43 0.791 / 0.772   0.791 / 0.772
Pads at memory clock pins                27 / 32 0.170 / 0.161   0.170 / 0.161
Pads at direct gates' clock pins         89 / 45 0.249 / 0.087   0.249 / 0.087
Match buffers of ungated flops           35 / 34 0.088 / 0.085   0.088 / 0.085
Pads below the match buffers             102/ 92 0.374 / 0.257   0.374 / 0.257
Parent gates                             307/302 0.494 / 0.465   0.178 / 0.171
Gates without clones                     55 / 52 0.039 / 0.036   0.030 / 0.028
Direct gates and their clones            26 / 25 0.028 / 0.028   0.010 / 0.011
Depth pads below parents                 492/518 1.284 / 1.134   0.001 / 0.001
Clone and early-group pads               274/195 0.269 / 0.157   0.000 / 0.000
Clone gates                              1,107 / 2.116 / 2.036   0.005 / 0.005
                                         1,064
Depth pads below gates without clones    178/160 0.057 / 0.041   0.000 / 0.000
All clock cells                          2,904 / 6.393 / 5.595   2.330 / 1.915
                                         2,688
======================================== ======= =============== =====================

In the partial run the clock cells drew 3.984 and 3.408 mW. The cells above the gates, which
toggle in every cycle, fell from 2.11 to 1.70 mW. Most of the saving in the pads comes
from the direct gates and the match buffers, whose chains are now mostly delay cells.

What is open
------------

- Register skew is 97.1 ps at SS by the clock report and 89.4 ps by sign-off, against the
  plan's 80 ps. Before the clock swaps, the first pass's database read 78.8 ps at SS (and
  41.7 ps at FF) by the same report. The swaps that closed setup moved the head registers
  of the weight buffer later, which is the late end of the spread now.
- Setup at SS is 0.22 ps short of release 1.1's bar of 15 ps.
- The cause of both lies before the swap stage: the ungated group behind
  ``clkmatch_611269`` came out 29 ps later at its leaf than in release-1.0. The clock tree
  balances leaves and depths with placement parasitics, and nothing later corrects a leaf
  that routing moves.
- The hand-off was not built from this run, and ``signoff run --release`` was not run.
