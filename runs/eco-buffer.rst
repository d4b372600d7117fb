Buffer ECO on the routed database
=================================

The buffer ECO stage (``flow/eco_buffer.tcl``, make target ``eco_buffer``, database
``16_eco_buffer.odb``) follows the threshold swap of run full-pass-eco. It reads the
parasitics that ``flow/extract.tcl`` extracts from ``15_eco.odb`` at both corners, repairs
slew and capacitance, the last setup miss and hold with new and resized buffers, legalizes
only the new and resized cells, and routes only the nets it changed and those whose wiring
lies over the new cells. It ran twice on 6 threads on a copy of the databases of run
full-pass-eco (flow of commit 09bd674):

::

   make -f flow/Makefile THREADS=6 -o $PWD/build/flow/15_eco.odb -o $PWD/build/flow/15_eco.spef \
     $PWD/build/flow/16_eco_buffer.odb

The ``-o`` options keep make from rebuilding the copied databases, whose sources in the
checkout are newer. Extraction of ``15_eco.odb`` took 38 seconds.

Why the first routed ECO failed
-------------------------------

The first routed ECO (flow of commit 7718c74) ran ``extract_parasitics`` in its own session
before the edits. We checked what that does to the wiring: in one session on
``15_eco.odb``, the 78,518 routed nets held 3,610,746 wire-encoding entries before
``extract_parasitics`` and 666,724 after it, and the wire of every one of them had changed.
Commit 09bd674 had already found that extraction in a session drops router patches from
the database it then writes. The router's guides were not missing: ``15_eco.odb`` holds
guides for all 78,518 routed nets. Run 1 below, whose session reads a SPEF and does not
extract, started ``global_route -start_incremental`` from ``read_db`` just as the first
attempt did, and its detailed route kept the wires of the unchanged nets: it had 0 markers
over the first 20% of the block and 1,192 after the first pass, against 1.48 million in the
first attempt. We did not rerun the first attempt, so the rewritten wiring is the
likely cause and not a proven one.

Repair
------

Both runs made the same edits. Before them, with the extracted parasitics:

::

   [INFO UKN-0070] before slow setup: worst -2.1 ps, 1 endpoints failing
   [INFO UKN-0070] before slow hold: worst -12.1 ps, 3 endpoints failing
   [INFO UKN-0070] before fast hold: worst -13.8 ps, 32 endpoints failing
   [INFO UKN-0071] before fast: 47 slew and capacitance violations

and the repairs:

::

   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 155 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 166 hold buffers.
   [INFO UKN-0072] 170 cells added, 3 resized, 0 moved to another threshold flavour

The setup repair reached +4.4 ps on the one failing endpoint, short of its 5 ps margin,
hence RSZ-0062. Where the stage's report listed 47 pins over the slew limit at FF,
``repair_design`` found four violations and buffered four nets. Hold was repaired to
+10.0 ps with a 10 ps margin. No flop, clock gate or memory changed master. The changed
nets were estimated from wire load models (EST-0027), not from routes. Legalization moved
only the 173 new and resized cells (at most 2.3 um, 106 um in all).

Run 1
-----

Run 1 removed the wires of the 178 nets whose pins had changed or moved, and routed those
and the 170 new nets (348). The router kept the other wires, but its first two passes,
which visit the whole block, took 39 and 27 minutes and left markers:

::

   [INFO DRT-0199]   Number of violations = 1192.
   [INFO DRT-0199]   Number of violations = 805.
   [ERROR DRT-1231] Pin u_scorer.u_exp_table.index\[0\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_norm.quotient\[21\]$_SDFFE_PP0P_/SI does not have access point

The stage removed the wires of the two nets that DRT-1231 named and started the route
again, as it is written to. The router writes nothing back until it ends, so the second
route started again from pass 0, with about 30 GB still held by the session. We stopped
it after 1 hour 23 minutes in all (peak 32.7 GB), because it could not end within the
time that the machine was free for a detailed route.

In the first three passes the router keeps every net that still has a wire. A check of the
database after legalization (repair and legalization only, the same edits) found that 159
such nets had M2 wires (177 segments) or V2 vias (119) over 90 of the 173 new and resized
cells, and none had M1 or V1 shapes there. Those wires can block the new cells' pins until
the fourth pass. The stage therefore now also removes the wires of every net with M2 or V2
shapes over a new or resized cell, and asks the router for a marker report after each
pass.

Run 2
-----

Run 2 removed those 159 wires as well and routed 507 nets. Its first pass took 25:49
and ended with more markers than run 1:

::

   [INFO UKN-0076] wires of 159 nets over new or resized cells removed
   [INFO UKN-0074] 507 nets to route
   [INFO DRT-0199]   Number of violations = 2268.

Its second pass had 1,477 markers at 70%, 17 minutes in, when the process was terminated
(exit 143) after 51 minutes, so it gives no figure after pass 1 and no routed database.

Results
-------

Neither run wrote ``16_eco_buffer.odb``, so nothing was extracted, filled or streamed
from the ECO, and no sign-off check ran on it. The figures after repair are the resizer's
own, on the unrouted edits, with no wire parasitics on the changed nets. Its hold figure
is the worst over both corners:

============================ ========================= ======================== =======================
Figure                       Sign-off, full-pass-eco   Stage, before repair     Resizer, after repair
============================ ========================= ======================== =======================
Setup at SS                  -2.1 ps, 1 endpoint       -2.1 ps, 1 endpoint      +4.4 ps
Hold at SS                   -11.3 ps, 3 endpoints     -12.1 ps, 3 endpoints    +10.0 ps
Hold at FF                   -15.9 ps, 45 endpoints    -13.8 ps, 32 endpoints   +10.0 ps
Pins over 320 ps slew at FF  47, worst 337 ps          47                       0
============================ ========================= ======================== =======================

The ECO added 170 buffers (166 BUFx2 for hold, three BUFx16f and one BUFx6f for slew) and
resized three existing buffers. The router's progress:

===== ============ ======================== ========================= =======================================
Run   Nets routed  Markers after pass 0     Markers after pass 1      End
===== ============ ======================== ========================= =======================================
1     348          1,192 (39 min)           805 (27 min)              DRT-1231 in pass 2, restarted, stopped
2     507          2,268 (26 min)           1,477 at 70% (17 min)     terminated in pass 1
===== ============ ======================== ========================= =======================================

The stage's own timing uses the flow's two corners (SS and FF), so TT is not in it. Sign-off
also counted 3 pins over the slew limit at TT, which the stage does not see.

Not checked
-----------

No routed database came out of the stage, so check_placement after routing, the final
timing with extracted parasitics, the slew after the new buffers and the sign-off groups
(slack, clocks, electrical, drc, lvs) were not run. The DRT-1231 retry was seen to remove
the two nets' wires and start the route again, but not to end. The router's per-pass
marker reports were asked for (``-drc_report_iter_step 1``) and none was written, so the
kind and place of the markers were not read. Run time by step: repair and legalization
about 5 minutes, the router's pin access 6 minutes, and each pass over the whole block
26 to 39 minutes on 6 threads, at about 30 GB.

Fill and GDS still read ``15_eco.odb``, because the stage has not yet routed clean. The
router's first three passes each visit the whole block (26 to 39 minutes here) and cannot
move the old nets, and only the passes after them rip up old wires next to the markers. A
clean route of this ECO therefore needs a window of two to three hours with about 32 GB.
The other way is a larger hold margin in the hold and global-route stages, so that the
routed block meets hold at FF, at the cost of routing the block again (81 minutes at 8
threads in run full-pass).

Release 1.1
-----------

Release 1.1 leaves the routed buffer ECO out of ``make signoff``, and the stage was not
run again. In run closure-7 the threshold-swap stage alone ended at +16.59 ps setup at SS
and +7.13 ps hold at FF by sign-off, above release 1.1's bars of 15 and 5 ps, so no miss
is left for new buffers to close, and a clean route of this ECO would still need the two
to three hours with about 32 GB that are estimated above. The stage stays in the
repository (``make -f flow/Makefile eco_buffer``) as it was.
