Release 1.1 trials
==================

Release 1.0 met every target with little to spare: on run release-1.0 partial-load power
was 54.84% of full load against 55%, setup at SS +7.70 ps and hold at FF +3.40 ps. We
judged each change for release 1.1 on release-1.0's own databases, at the stage that it
touches, before one clean-checkout run (closure-6) put them together. Run closure-6 and
its figures are in ``closure-6.rst``.

Where the partial-load power goes
---------------------------------

Clock cells were measured by class in ``power-classes.rst``. For the rest we summed
OpenSTA's per-instance power of the three power runs on closure-5's routed netlist (the
same RTL and flow as release 1.0) by unit, with buffers counted to the unit of their
loads. Clock cells and memories are left out.

============.. list-table::
   :header-rows: 1

   * - Trial
     - Pads
     - Below sinks
     - Leaf delays
     - Early groups
     - Clock mW (full, partial, idle)
     - Skew SS / FF at the tree
     - WNS after repair
   * - release
     - ``BUFx2`` and ``BUFx4``
     - 885
     - 155
     - 52
     - 6.43, 4.04, 2.39
     - 62.9 / 51.0 ps
     - -0.08 ps
   * - 1
     - delay cells where a pad drives one clock input
     - 1,307
     - 141
     - 2,391
     - not read
     - not read
     - not read
   * - 2
     - as 1, with the trace through delay cells fixed
     - 879
     - 136
     - 28
     - 5.99, 3.67, 2.09
     - 70.5 / 52.7 ps
     - -7.48 ps
   * - 3
     - as 2, match buffers and later pads take the delay ahead, ``HB1xp67`` for short gaps
     - 913
     - 163
     - 116
     - not read
     - not read
     - not read
   * - 4
     - as 3 with ``BUFx2`` for short gaps
     - 796
     - 155
     - 102
     - not read
     - not read
     - not read
   * - 5
     - as 4 with the delays at 1.5 fF
     - 837
     - 158
     - 102
     - not read
     - not read
     - not read

- Trial 1 traced the tree through ``BUF*`` cells only, so a delay cell looked like a sink
  and every shallow sink kept taking pads. The procedures now treat ``HB*`` as buffers.
- Trial 2 is what the flow keeps. The first pad below a sink still drives its loads as a
  ``BUFx4``, and every later pad, and each pad at a single clock pin, is the longest
  delay cell that fits the gap. It cut the clock cells' estimate by 0.44, 0.37 and
  0.30 mW, and register skew at the tree rose by 7.6 ps at SS.
- Trials 3 to 5 padded ahead of the match buffers too. Before repair,
  ``report_clock_skew`` read 370 to 375 ps against 255 ps in trial 2, and 102 to 116
  register groups needed a pad. We stopped them
  and did not trace the cause.

Hold buffers
------------

We measured how hold slack moves from the hold stage's estimate to sign-off at FF, by
endpoint class, on release-1.0's databases (hold stage with placement parasitics, sign-off
with its SPEF). Shift is sign-off minus the hold stage, over endpoints within 20 ps of
the repair target.

================ ========= ======================== ================= ============
Class            Endpoints Shift, 95th pct / worst  Sign-off worst    Hold buffers
================ ========= ======================== ================= ============
Frame ports      206       -33.2 / -38.1 ps         +19.0 ps          533
Weight ports     213       -7.7 / -16.4 ps          +24.1 ps          757
Other ports      50        -3.5 / -6.6 ps           +10.2 ps          83
Memory inputs    647       -6.2 / -26.6 ps          +4.2 ps           1,142
Scan inputs      6,394     -2.0 / -23.4 ps          +3.4 ps           1,449
Register D pins  1,230     -7.9 / -19.0 ps          +4.2 ps           595
================ ========= ======================== ================= ============

Every buffered frame and weight port ended more than 20 ps above zero at both corners.
The flow's port margins on top of ``HOLD_MARGIN`` (10 ps) are now set from the worst
shift: 35 ps for the frame ports (was 45) and 13 ps for the weight ports (was 20). Scan
and register endpoints keep 10 ps, since covering their thin tail would add buffers to
thousands of endpoints. The threshold swap reaches what is left.

The hold stage on release-1.0's ``11_scan_order.odb``:

============================================= ============ ===================
Hold stage                                    Hold cells   Hold WNS, legalized
============================================= ============ ===================
release-1.0 (margins 45 and 20 ps)            4,400        +2.29 ps
Margins 35 and 13 ps                          4,241        +2.29 ps
Margins 35 and 13 ps, delay cells allowed     2,130        -0.33 ps
============================================= ============ ===================

With the RVT delay cells freed for hold repair alone, it chose ``HB4xp67`` for 2,122 of
the 2,130 cells. The global-route stage repairs the last 0.33 ps.

Threshold swap
--------------

The swap stage read the same slack as sign-off on release-1.0 (+7.70 and +3.40 ps after
23 cells one flavour faster and 3 slower). On release-1.0's routed database, margins of
18 ps for setup and 6 ps for hold gave:

::

   [INFO UKN-0061] setup round 1: 348 cells one flavour faster
   [INFO UKN-0061] setup round 2: 50 cells one flavour faster
   [INFO UKN-0061] setup round 3: 7 cells one flavour faster
   [INFO UKN-0061] setup round 4: 3 cells one flavour faster
   [INFO UKN-0063] hold round 1: 14 cells one flavour slower
   worst slack max 18.88
   worst slack min 6.02

The flow now uses 18 ps for setup and 7 ps for hold.

Mirroring
---------

``optimize_mirroring`` after the clock-tree and hold stages now runs in a session of its
own on the written legal database (``flow/mirror.tcl``). In run release-1.0's
repeatability trials the same legal database, read afresh, mirrored the same cells eight
times out of eight, while mirroring in the legalizing session did not repeat.

Not checked
-----------

The side-by-side RTL simulation and the hold-class study are not part of the repository.
The clock power estimates use placement parasitics and the activity of release-1.0, and
the memories' timing rests on typical-only views, so memory figures are estimates.
