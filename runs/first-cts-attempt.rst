First clock-tree attempt
========================

A trial clock-tree stage ran on the detail-placed database of run first-placement
(5 minutes at 6 threads). It took the eight memory clock pins off the net before
``clock_tree_synthesis`` (wire RC of M5, BUFx4 to BUFx12), hung each memory on the
nearest ungated leaf afterwards, set ``clock_tree_built``, read the functional SDC again
and repaired setup and hold with a 10 ps hold margin. It failed, and the script was not
kept in the flow.

The tree builder still split the clock into a macro tree and a register tree:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 187 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 283 sinks.

The 187 macro-tree sinks are the clock gates. With the gates on a tree of their own, the
gated flops were clocked far from the ungated ones:

======================== ================= ==================
Figure at SS             Before repair     After repair
======================== ================= ==================
Setup WNS                -451.7 ps         -127.1 ps
Setup violations         3,682             1,554
Hold WNS                 -469.9 ps         +10.0 ps
Hold buffers added                         10,110
======================== ================= ==================

The worst setup path ended at a clock-gate enable of the frame store, and the worst hold
paths at memory data inputs. The 10,110 hold buffers overfilled the frame-store region,
and the final ``detailed_placement`` failed on 37 cells (DPL-0036), so no database was
written. The next attempt must keep the clock gates on the register tree (for example by
building the gated nets with ``-clk_nets``), place the memories' clock taps near their
pins, and recheck hold at FF. Insertion delay and skew were not measured.
