Clock power and hold buffers by class
=====================================

Where the clock power and the hold buffers of the signed-off block go, read on run
closure-5's database (the same flow as release 1.0) as the starting point for recovering
margin. We timed the routed netlist with its SPEF and the TT libraries and the three
activity runs of ``make power``, as ``tests/power/power.tcl`` does, in OpenSTA sessions
of one thread. The totals came out equal to the power check's (21.185, 11.617 and
2.897 mW; clock share 30.2%, 34.3% and 80.4%). Nothing in the flow was changed or rerun.

Clock cells
-----------

We traced both clock networks from their pins through buffers and the gates' clock arcs,
and named each class from the prefixes that ``flow/cts.tcl`` and ``flow/clock_gates.py``
give. The trace found 2,904 cells, no cell on a clock net fell outside the classes, and
their summed instance power equals OpenSTA's clock group in every run to 0.1 uW.

================================================ ====== ========= ========= =========
Class (run closure-5)                            Cells  Full mW   Partial   Idle
================================================ ====== ========= ========= =========
Root and H-tree, core clock                      7      0.129     0.129     0.129
Tree, configuration clock                        5      0.007     0.007     0.007
Long-wire repair buffers on a tree net           2      0.056     0.056     0.056
Leaf delay buffers (``clkdelay_*``)              155    0.243     0.243     0.243
Leaf buffers (``clkbuf_leaf_*``)                 43     0.791     0.791     0.791
Pads at the memory clock pins                    27     0.170     0.170     0.170
Pads at the clock pins of direct gates           89     0.249     0.249     0.249
Match buffers of ungated flops                   35     0.088     0.088     0.088
Pads below the match buffers                     102    0.374     0.374     0.374
Parent gates                                     307    0.494     0.302     0.178
Gates without clones                             55     0.039     0.038     0.030
Direct gates and their clones                    26     0.028     0.028     0.010
Depth pads below parents (BUFx4)                 492    1.285     0.458     0.001
Clone and early-group pads (BUFx2)               274    0.269     0.109     0.000
Clone gates                                      1,107  2.117     0.892     0.005
Depth pads below gates without clones            178    0.057     0.052     0.000
Clock group                                      2,904  6.395     3.985     2.330
================================================ ====== ========= ========= =========

The rows down to the pads below the match buffers sit above every gate and toggle in
every cycle. They draw 2.106 mW in all three runs, 72.7% of idle power, and the leaf
buffers alone are 27% of it. The pads under the parents and the clone gates carry most of
the full-load clock power, and they follow the enables. The register clock pins draw
3.234 mW at full load behind the gates and 0.39 mW on the 330 ungated flops in every run.
The BUFx2 clone pads and the early-group pads are both ``clkpad_*`` cells at a clone's
clock pin, so the database cannot tell them apart and they share a row.

Hold buffers
------------

The final netlist holds 4,632 hold buffers, all BUFx2 RVT: 4,399 from the hold stage and
233 from global route (whose log reports 229; we did not trace the difference). We
followed each chain of them forward to the first pin that is not a buffer and, where that
was a logic gate, took the endpoint of the worst FF hold path through the chain.

================================ ====== ======= ========= ===================
Class (run closure-5)            Chains Buffers Endpoints Worst FF hold slack
================================ ====== ======= ========= ===================
Memory inputs                    784    1,158   799       16.0 ps
Scan inputs (``SI``)             914    1,482   939       3.72 ps
From input ports                 308    1,356   565       15.1 ps
Register to register, the rest   568    636     454       6.2 ps
================================ ====== ======= ========= ===================

Most scan chains link ``QN`` to the next ``SI`` with no cell between (8,879 of 9,937
links), and 909 links have hold buffers only. The capture flop is clocked a median 2 ps
after its launch flop at FF, so these links need buffers because they hold no logic, not
because of skew. The block's worst hold path at FF is such a link.

The memories are clocked at most 15 ps ahead of the registers that drive them at FF, and
frame banks 0 and 1 slightly behind. Their hold buffers come instead from the memory
model's flat 50 ps hold time, against 4 to 7 ps on the flops. The frame and weight ports
get their buffers from the flow's own hold margins (45 and 20 ps on top of the 10 ps
``HOLD_MARGIN``): a weight bit passes six hold buffers. All hold buffers together draw
0.261, 0.161 and 0.001 mW in the full, partial and idle runs.

Not measured: the memory lead at SS, and the hold figures with the flow's extra margins
(the FF session read ``constraints/func.sdc`` alone). The memory timing and power rest on
typical-only views and are estimates.
