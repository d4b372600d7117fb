SHIPROCK-ARE integration notes
==============================

SHIPROCK-ARE is delivered as one hardened ASAP7 block. This page says what the chip
level receives, how to rebuild it, and what to allow for around the block. The ports,
words, registers and ordering rules are in the interface document.

Views
-----

All views come from one routed database and are rebuilt by make from the repository.
``make -f flow/Makefile gds views`` writes them under ``build/flow``.

=============================== ==========================================================
File                            Contents
=============================== ==========================================================
``final.gds``                   Layout, standard cells merged in. The eight memories are
                                empty cells named after their LEF macros, to be replaced by
                                the memory views at the chip level.
``views/shiprock_are.lef``      Abstract: outline, pins, and obstructions on the occupied
                                layers
``views/shiprock_are_slow.lib`` Timing model at SS (0.63 V, 100 C)
``views/shiprock_are_fast.lib`` Timing model at FF, written in a session of its own so that
                                it does not take the slow corner's delays
``views/shiprock_are.v``        Netlist
``views/shiprock_are_*.spef``   Extracted parasitics (one set of extraction rules serves
                                both corners)
``views/shiprock_are.sdc``      Functional constraints as the flow read them
``flow/south_pins.txt``         Pin list of the south edge, west to east
=============================== ==========================================================

The models were written from constraints that give every input a BUFx2 driver, so the
clock ports' arcs carry that driver's delay. The memories have only typical views, so
every figure that passes through them is an estimate.

Floorplan and supplies
----------------------

The die is 316.60 x 159.84 um. Data ports sit on the south edge (frame, weight, clock
and reset, token, score, west to east) and the register, configuration clock and test
ports on the west edge. Signals use M1 to M7 only. The supplies ``VDD`` and ``VSS`` are
the M9 straps of the block's mesh (1.6 um wide, 21.6 um pitch), which the chip's grid
meets from above. Sign-off measured a static drop of 1.87% fed over those straps, with
3.0 mW for each 256x256 and 2.0 mW for each 256x128 memory, so the chip level has
1.1% of the 3% budget left for its own grid.

Clocks and timing
-----------------

``clk`` (943 ps) and ``clk_cfg`` (5 ns) are asynchronous to each other and each has its
own active-low reset, synchronized inside. Port budgets count from the mean clock
arrival at the registers (about 370 ps for ``clk`` and 110 ps for ``clk_cfg`` at SS in
run full-pass), so the chip's clock tree should reach the block's clock pins at that much
less than its own flops. In shift mode both clocks run at 10 ns, ``scan_mode`` bypasses
the reset synchronizers, and the tester drives the resets in step with the clocks.

Power
-----

Standard-cell power at TT over one decoder step, routed netlist with extracted
parasitics (run full-pass): 19.8 mW at full load, 10.7 mW with two hypotheses live
(54.2%) and 1.5 mW idle (7.6%). Sign-off's figure for the whole block in the workload,
memories included, is 64.1 mW, an estimate because of the memories' views.
