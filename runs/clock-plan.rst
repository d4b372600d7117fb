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

Parent gates
------------

The fix of design review case 27 keeps the cloned gates but hangs the clones of each
synthesized gate on parent gates of the same enable (``PARENT_FANOUT``,
``PARENT_DIAMETER``, ``PARENT_MASTER`` in ``flow/backend.mk``), so that the register tree
drives about 400 sinks instead of about 1,230 and a stopped unit stops its clones' clock
pins. A parent with its clones lies 80 to 120 ps deeper than a gate without clones or an
ungated flop's match buffer, so ``flow/cts.tcl`` pads the shallower sinks with delay
buffers. Each step below is the clock-tree stage alone on the detail-placed database of
run closure-1 (same synthesis, placement and scan order), 12 threads. Power is
``tests/power/run_power.py`` on the netlist of the clock-tree database with its
placement-estimated SPEF (``tests/power/write_placed.tcl`` with ``CLOCK_TREE_BUILT=1``),
TT; closure-1's own clock-tree database by the same method reads 21.5% and 59.8%, within
0.3 points of its routed figures (21.2%, 59.7%).

==== ============================================================= ======== ================ =============
Step Change                                                        Skew SS  Idle / partial   Setup SS
==== ============================================================= ======== ================ =============
c1   run closure-1 (clones on the tree)                            55.2 ps  21.5% / 59.8%    +0.33 ps
a    parents of 8 clones, 60 um; ``BUFx2`` pads above each shallow 97.8 ps  18.3% / 57.4%    -8.0 ps at GRT
     sink, moving target (1,115 pads)
b    pads below the sinks, moving target                           runaway: 2,186 pads, not judged
c    parents of 6, 50 um, ``ICGx5``; fixed target at the 95th      79.7 ps  not run          -34.9 ps
     percentile; clone pads below parents
e    fixed target at the deepest sink; memories padded; the frame  80.3 ps  14.3% / 54.9%    +0.57 ps
     store's and the weight head's gates without parents
g    fixed per-parent clone targets (10 ps), sink pads to 6 ps,    74.6 ps  14.0% / 54.9%    +0.53 ps
     leaf balance 10 ps, memory lead kept by leaf balance
==== ============================================================= ======== ================ =============

Setup is the worst slack after the stage's repair with placement parasitics (step a: at
global route, where the flow continued by mistake). Read from the per-instance power of
the idle runs (OpenSTA ``instance_power``): closure-1's tree buffers drew 2.40 mW and its
1,188 gates 0.71 mW; step a's tree buffers 0.68 mW and its gates 0.14 mW, but its 1,115
pads above the sinks 1.94 mW, which is why the pads moved below the gates. In step c the
parents clocked their gates about 150 ps before their flops, and the enables of the frame
store's gate (from ``frame_valid`` through two gates) and the weight buffer's head gate
missed setup by 36 and 12 ps; from step e those two keep their clones on the tree
(``DIRECT_GATES``) and take their delay at the clock pin. Step g is commit c48792d. Its
depths below the tree ran from 29.5 to 127.2 ps before padding, with 225 pads below
parents, 885 below or at shallow sinks and 155 leaf delays; memories sit 19 ps ahead of
the register mean (537 to 548 ps against 560 ps).

Step g's power was run afterwards by the same method (``write_placed.tcl`` on 2 threads,
``run_power.py --threads 3``): full load 20.54 mW, partial 11.27 mW, idle 2.89 mW, so
idle 14.0% and partial 54.9% of full load, with clock cells 30.5%, 34.9% and 80.7% of
each. These are placement-parasitic figures with 1.0 and 0.1 points of margin; the
routed run must confirm them. Not run on step g at this point: global and detailed
routing, extraction, hold, the fast and typical corners of the clock report, and
sign-off.
