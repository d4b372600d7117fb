First full-size synthesis and placement
=======================================

The first synthesis of the full RTL (commit 07bcbf5) gave 84,155 cells, 10,652 um2 of
standard cells and 16,790 um2 of macros, against a plan of about 52,000 placed cells.
Per-unit synthesis put the normalizer at about 18,000 cells, 13,400 of them in the eight
16 x 16 attention multipliers that CONTEXT used every cycle. The normalizer now forms
the eight weights of each frame once in NORM with one shared multiplier (commit
598367a), which costs 8 cycles a frame. The choice of rows was kept at 4: 3 rows take
out about 5,000 cells of the 20,000-cell array, which does not reach the target either,
and they stretch every step by a third, which the bench's time budget cannot carry.

The second synthesis (RTL of commit a6ee6ca, flow of a6550e8) gave 73,914 cells:

::

   73914 2.59E+04 cells
   core           312.282 x 155.520 um (ratio 2.008)
   die            316.602 x 159.840 um
   utilization    54.00 %

Before repair, detailed placement read 628 failing endpoints at SS:

::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0*| ... |  -78.030 |   -30267.1 |   -11705.7 |    628
   final| ... |    0.893 |   -30052.0 |        0.0 |      0

and the timing report after the stage:

::

   worst slack max 1.93
   tns max 0.00
   Design area 27029 um^2 56% utilization.
   standard cells 71340, SLVT 7747 (10.9%)

The five worst paths all end in the sequencer's bias register or the requantizer's
result register:

=============================== ================================ ==========
Startpoint                      Endpoint                         Slack (ps)
=============================== ================================ ==========
``group_tag[16]``               ``bias[89]``                     1.93
``group_tag[16]``               ``bias[86]``                     2.22
``group_tag[16]``               ``bias[85]``                     2.24
``rq_shift[1]``                 ``res_value[4]``                 2.32
``group_tag[16]``               ``bias[90]``                     2.63
=============================== ================================ ==========

An earlier placement of the same RTL read -137 ps and -44.8 ns, most of it on the core
reset's fanout, before the setup repair in the detail-placement stage was added.

============================== ============== ===============
Figure                         First          Second
============================== ============== ===============
Synthesized cells              84,155         73,914
Placed standard cells          not placed     71,340
Worst setup slack, placed      not read       +1.93 ps
SLVT share, placed             not read       10.9%
============================== ============== ===============

Not checked in this run: hold at any corner, clock tree, routing and extracted
parasitics, so the slack is an estimate with ideal clocks. The SRAM views are
typical-only, so every path through a macro pin is an estimate too. The placed cell
count is 37% over the plan of 52,000 and stays open in ``signoff/pending``.
