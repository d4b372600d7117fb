Clock tree and hold
===================

The clock-tree stage (``flow/cts.tcl``) ran on the detail-placed database of this
session's placement, at 8 threads with both corners loaded. Four trees were built from
the same placement. Figures are at SS with placement-estimated parasitics, before any
repair unless stated.

Where the clock gates go
------------------------

By default the tree builder separates sinks with an insertion delay, clock gates among
them, from plain registers. It then builds the gates a tree of their own and delays the
register tree to match:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 195 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 283 sinks.
   [INFO CTS-0037] Total number of delay buffers: 69

The gates' clock pins then arrived from 94 ps on, while the registers arrived between
461 and 627 ps. Every gate-enable path lost that difference, and setup started at
-321 ps with 1,785 failing endpoints, the worst at the enable of the frame store's
coarse gate. Hanging the memories on the nearest register leaf after the tree made it
worse, since the nearest ungated leaf was up to 137 um away (memory clock at 816 ps).
The first legalization of that variant also failed on one leaf buffer between the
macros (DPL-0036), which a wider search (``CTS_MAX_DISPLACEMENT``) now allows for.

With ``-no_insertion_delay -balance_levels`` the gates, the memories and the ungated
flops are sinks of one tree, and each gated net gets its own tree below its gate:

============================== ================== ====================
Figure at SS                   Separate gate tree One tree (kept)
============================== ================== ====================
Setup WNS before repair        -321.0 ps          -164.6 ps
Failing setup endpoints        1,785              284
Setup WNS after setup repair   not run            -9.0 ps
============================== ================== ====================

A third tree gave the 283 ungated core flops (and the 47 ungated configuration flops)
a buffer of their own ahead of the tree, so that they would hang one level down like
the gated flops. It made things worse (setup -264.7 ps, TNS -273.8 ns before repair):
the reset synchronizer's output is one of those flops, and it reaches every gate
enable, since reset forces the gates open. The flops that drive gate enables must stay
at the gates' level, so this variant was dropped.

The worst path left was again a clock-gate enable
(``u_weight_buffer.u_cg_head.u_icg/ENA``): the gates sit at the level of the ungated
flops, about 220 ps ahead of the flops behind them.

Scan order and hold
-------------------

Hold repair on this tree first stopped at its buffer budget (RSZ-0060) after 3,939
buffers, with 5,595 failing endpoints, most of them scan inputs. The chains had been
stitched by location before the tree existed, so neighbours on a chain often hung on
different leaves. ``flow/scan_order.py`` now reorders each chain after the tree, leaf by
leaf, keeping every chain's flops, ports and last flop. Each core chain grew from
about 2,300 um of flop-to-flop wire to between 3,700 and 6,000 um.

=========================== ================ ================
Figure, both corners        Location order   Leaf order
=========================== ================ ================
Hold WNS before repair      -158.0 ps        -126.9 ps
Hold TNS before repair      -47.5 ns         -23.0 ns
Hold buffers for 10 ps      over 3,939       2,954
=========================== ================ ================

After hold repair and legalization (``flow/hold.tcl``) setup was -5.8 ps (TNS -7.2 ps)
and hold +0.9 ps with placement estimates.

Insertion delay and skew
------------------------

``flow/report_clock_tree.tcl`` on the hold-repaired database (late arrivals at SS,
placement estimates):

======== ========== ====== ======= ======= ======= =======
Clock    Sinks      Count  Min     Mean    Max     Skew
======== ========== ====== ======= ======= ======= =======
clk      registers  9,850  306.6   513.3   585.9   279.2
clk      memories   8      428.5   462.6   496.6   68.1
clk_cfg  registers  79     103.4   141.7   195.3   91.9
======== ========== ====== ======= ======= ======= =======

The spread comes from the depth of gating. Ungated flops and the gates sit one level
above the gated flops, and flops behind two gates one level below. It is left as it is
for this pass, with setup and hold repaired around it. A tree that clocks the gates
ahead of their flops by a fixed amount, with shallower gated nets, is the next step.

Global route
------------

Global route had no overflow (17.5% of the M2 to M7 resources used, 684 mm of wire).
With its parasitics, setup was -45.2 ps and hold -25.0 ps, and after repair -35.4 ps
(16 endpoints, TNS -0.19 ns) and +10.0 ps (302 more hold buffers). The worst path runs
from ``u_scorer.final_hyp[0]`` to the score registers of hypothesis 7 (-27.6 ps on a
re-read of the database).
