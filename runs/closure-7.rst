Run closure-7
=============

Run closure-6 (``closure-6.rst``) ended ``SIGNOFF PASS`` but missed two bars of release
1.1: register skew was 97.1 ps at SS by the clock report against the plan's 80 ps, and
setup at SS was +14.78 ps against 15 ps. Run closure-7 is closure-6's checkout moved to
commit 3efa0dc and resumed from the threshold-swap stage. Every stage before it is
unchanged, so it reads closure-6's routed database.

Why the swap stage missed
-------------------------

Two causes, both read on closure-6's routed database with sign-off's SS extraction.

The clock swaps never moved a launch clock. The stage took the launch side from the path's
startpoint, which for a register is its data output (``group_tag[18]$_SDFF_PP0_/QN``),
so the walk up the clock tree found no clock cell and only capture clocks moved. The
last setup miss ran from ``group_tag[18]``, an ungated flop 30 ps later than the mean
register, into the weight buffer's head registers. With only the capture side to move,
the stage pushed the head registers' gates later until they were the latest registers of
the block (529.8 ps against a mean of 478.6 ps), and the skew went with them.

The tree itself left 80.96 ps between the earliest and the latest register at the
stage's entry, at the plan's budget before any clock swap. The late end is the ungated
groups' last pads (``BUFx4`` driving 15 to 20 flops, 500 to 510 ps), the early end the
lightly loaded clones of the normalizer and the drain (1 to 8 flops, 430 to 445 ps).

The clock report measured the final database with placement estimates. Against sign-off's
extraction, the estimates put each register group 50 to 79 ps later (68 ps on average),
so a group's place in the spread could move by up to 29 ps between the two views. On
closure-6's final database the estimates read 97.1 ps of register skew and the
extraction 99.9 ps.

The changes (3efa0dc)
---------------------

- The launch side of the clock swaps starts from the launching register's clock pin.
- Before the clock swaps, a trim moves the registers outside a window of
  ``ECO_SKEW_TARGET`` (72 ps) around the middle of the spread inwards: the clock cells
  above the register furthest out, nearest the register first, go one flavour faster if
  it is late and slower if it is early. A swap stays only if the registers' total
  distance outside the window falls, the skew does not grow, and neither worst slack
  falls below its margin or further. The clock swaps for timing then keep the skew within
  the larger of 72 ps and what the trim leaves.
- The clock report reads the final database with its own extraction
  (``build/flow/final.spef``), and reports both corners before either verdict stops
  ``make``. A stage database named in ``CTS_DB`` is still read with placement estimates.
  A new bad input, a parasitics file that does not exist, must stop it.

Trials on closure-6's routed database
-------------------------------------

Each from a copy of the stage on ``14_detail_route.odb`` with the flow's extraction, 6
threads, about two minutes each. Skew is the stage's own figure (late rising arrivals of
the registers of ``clk`` at SS, extracted).

=============================================== ========== ========= ==========
Stage                                           Setup, SS  Hold, FF  Skew, SS
=============================================== ========== ========= ==========
closure-6's stage (capture clocks only)         +14.78     +7.07     not read
Launch side fixed, no skew bound                +18.06     +7.13     not read
Launch side fixed, swaps held to the entry skew +16.59     +7.13     80.96
Trim to 72 ps after the clock swaps             +16.59     +7.13     72.52
Trim to 72 ps before the clock swaps (kept)     +16.59     +7.13     71.68
=============================================== ========== ========= ==========

With the launch side fixed, the first setup swap moved ``clkpad_26411561`` (the last pad
of ``group_tag[18]``'s group) from LVT to SLVT and took the worst path from -10.06 to
-0.32 ps. The trim swapped 20 clock cells: at the early end 10 clone gates from LVT to RVT, at
the late end 7 ``BUFx4`` pads of ungated groups and 3 clone gates from LVT to SLVT. The clock report on the kept trial's database read 71.7 ps at SS and 42.8 ps at
FF with the flow's extraction.

The run
-------

``git checkout`` of 3efa0dc in closure-6's checkout, then ``make -f flow/Makefile all
views`` with 12 threads and an empty HOME: make rebuilt the swap stage and everything
after it in 8 min 21 s, with the same stage result as the kept trial (20 trim swaps,
71.68 ps, +16.59 and +7.13 ps). Then ``signoff run signoff/shiprock_are.toml -j 8
--record`` and ``make -k own`` side by side, 30 minutes. Sign-off ended ``SIGNOFF PASS``
(28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) and wrote
``runs/signoff.csv``. Every own check passed, each failing on its bad input, the new
missing-parasitics case of the clock report included.

::

   register skew clk         71.7 ps, budget 80 ps  PASS      (SS, final.spef)
   register skew clk         42.8 ps, budget 80 ps  PASS      (FF, final.spef)
   idle / full      12.7%  limit 15%  PASS
   partial / full   52.4%  limit 55%  PASS
   SIGNOFF PASS shiprock_are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ========================= =========================
Figure                                    closure-6                 closure-7
========================================= ========================= =========================
Setup, func, SS / TT / FF                 +14.78 / +178 / +244 ps   +16.59 / +162 / +210 ps
Setup, shift, SS / TT / FF                +235 / +452 / +572 ps     +235 / +452 / +572 ps
Hold, both modes, SS / TT / FF            +16.94 / +15.16 / +7.07   +18.31 / +11.51 / +7.13
                                          ps                        ps
Register skew, clock report SS / FF       97.1 ps (estimates) / not 71.7 / 42.8 ps (extracted)
                                          run
Register skew, sign-off                   89.4 ps                   68.3 ps
Mean clock arrival, sign-off SS / FF      444.6 / 254.7 ps          444.3 / 254.6 ps
Port registers from the mean, SS / TT /   37.1 / 23.3 / 15.6 ps     36.8 / 23.1 / 15.5 ps
FF
Clock-pin slew at TT                      40.7 ps                   38.4 ps
Full / partial / idle power               19.593 / 10.268 / 2.488   19.601 / 10.273 / 2.492
                                          mW                        mW
Partial / idle ratio                      52.41% / 12.70%           52.41% / 12.71%
Leakage at TT, full run                   0.158 mW                  0.158 mW
Placed cells, SLVT share                  78,747, 10.09%            78,747, 10.12%
========================================= ========================= =========================

Setup at TT and FF fell by 16 and 34 ps and stays far above zero; the paths that limit
there were not read. In ``runs/signoff.csv`` the setup slack moved by
12% (14.78 to 16.59 ps), hold slack by 0.8% and power by 0.01%; every other figure is
unchanged, since no stage before the swap stage ran again.

What is open
------------

- The spread that the tree leaves (81 ps at the swap stage's entry) is closed by swaps at
  the end of the flow, not by the tree. The tree's tolerances (6 ps a pad, 10 ps a leaf, a
  64 ps window for early groups) add up to it, and the ungated groups' last pads come out
  late.
- The figures are from one database. The release run repeats the flow from a clean
  checkout, which also shows whether the stages before the swap repeat.
