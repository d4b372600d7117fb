Clock plan
==========

Run clock-plan took the detail-placed database of the RTL at 1eb1f10 through the new
clock stages (``flow/clock_gates.py``, ``flow/cts.tcl``), scan order, hold repair and
global route, at 4 threads. It decided the clock structure that the specification now
describes under Clock tree. Figures are at SS with placement-estimated parasitics and the
M5 clock wire model, as ``flow/report_clock_tree.tcl`` now reads them, unless stated.

Cause
-----

In run full-pass the 188 clock gates of synthesis each drove 7 to 248 flops, mostly 128,
spread over up to 92 x 83 um. The tree builder gave every gate a subtree of its own, so
gated flops hung one or two buffer levels below the gates and the ungated flops, and the
register skew was 260 ps by the same report (283 ps with the platform's clock wire
model, as the report read before). That skew is what failed sign-off's port-register
check (146 ps against 47 ps) and the clock-pin slew at TT (a ``BUFx12`` leaf of
``gclk_high`` driving six flops across a channel).

Fix
---

Each gate is cloned by location before the tree. Its flops are halved along the longer
side until every group holds at most 16 flops within 24 um (half perimeter), and each
group gets a copy of the gate at its centre. The tree builder then works on the two
clock port nets only (``-clk_nets``), with the gates, the ungated flops and the memories
as sinks, and leaves the gated nets as single leaves. Two steps follow in ``flow/cts.tcl``:
a ``BUFx4`` ahead of the ungated flops of each net, to match a gate's delay, and a
``BUFx2`` ahead of each leaf that reaches its registers more than 15 ps before the
latest leaf, in up to four rounds.

============================= =========== =========== =========== ===========
Figure                        full-pass   gates only  +diameter,  +fanout 32,
                                                      match,      constraints
                                                      balance     read again
============================= =========== =========== =========== ===========
Clock gates                   188         640         1,089       1,089
Leaf buffers                  n/a         55          76          76
Match and delay buffers       0           0           45 and 280  45 and 280
Register arrival, min to max  289 to 549  355 to 561  448 to 510  450 to 511
Register skew                 260         206         62          62
Gate delay to its flops       n/a         35 to 105   26 to 56    26 to 56
Gated net slew, worst         not read    105         54          54
Setup after tree repair       -9.0        +1.0        -0.6        -11.8
============================= =========== =========== =========== ===========

The first column is read from the global-routed database of run full-pass. Its setup
figure is that run's own stage report. With gates alone, the tree itself was the rest
of the skew: the inputs of its leaf buffers spread from 268 to 343 ps, and some gate
groups were spread along a channel, so a gate took up to 105 ps to reach its flops. The
diameter bound and the leaf balance took both out.

Hold and global route
---------------------

Hold repair at both corners needed 2,418 buffers (2,954 in run full-pass) and ended at
+8.8 ps hold and -1.1 ps setup. At global route, before its repair, setup was -52.2 ps
(TNS -9.0 ns) and hold -18.3 ps. Most of the setup loss sat in the array lanes, whose
broadcast nets the fanout limit of 32 had just split. The global-route stage now repairs
inside its incremental route, to a setup margin of 10 ps, and ended at:

::

   worst slack max -12.21
   worst slack min -4.79
   tns max -89.01
   Total          5466929        956874           17.50%             0 /  0 /  0

with no overflow and a register skew of 61.6 ps (budget 80 ps). Every register is
within 37 ps of the mean arrival (486 ps), against the 47 ps that sign-off allows port
registers.

Not checked in this run: extracted parasitics, the fast and typical corners of the clock
report, and clock-pin slew at TT. Those come from the routed run that follows.

Clock power of the plan
-----------------------

Run closure-1 then showed the cost of this plan at idle (design review case 27): idle
power rose to 21.2% of full load and partial load to 59.7%. The register tree now
switches the clock pins of every cloned gate in every cycle. From the tree's nets with
placement estimates (M5 clock wire), summing the capacitance above the gates, ahead of
the match and delay buffers included:

======================================== ====== ============= ====================
Tree                                     Gates  Switched cap  Register skew at SS
======================================== ====== ============= ====================
run full-pass (synthesized gates)        188    1,187 fF      260 ps
run closure-1 (16 flops, 24 um, ICGx4)   1,188  4,232 fF      55 ps
trial, 32 flops, 40 um, ICGx2            647    2,764 fF      84 ps (budget 80)
======================================== ====== ============= ====================

The trial row is the clock-tree stage alone on the detail-placed database of run
closure-1 (``GATE_FANOUT=32 GATE_DIAMETER=40 GATE_MASTER=ICGx2_ASAP7_75t_L`` on make's
command line, 167 delay buffers). It takes a third off the switched capacitance but
misses the skew budget, and its power was not simulated. Keeping each synthesized gate
ahead of its clones, so that a stopped unit also stops its clones' clock pins, is the
other way, and neither has been through routing yet.
