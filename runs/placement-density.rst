Placement density and the south-west quarter
============================================

The placement pictures show the south-west quarter of the core nearly empty, while the
MAC array, drain and scorer fill the south-east. This record measures the density and
where the port logic sits, on ``14_detail_route.odb`` of run full-pass (the placement
after every repair, as routed), and asks whether a setting should change.

Density
-------

Standard-cell area over the core area that the macros leave free, by quarter of the
core (the core is 312.3 x 155.5 um, split at x = 158.3 um and y = 79.9 um):

================== ====== ============ ============ =======
Quarter            Cells  Cells (um2)  Free (um2)   Density
================== ====== ============ ============ =======
South-west         21,054 2,652        11,317       0.23
South-east         40,161 6,039        11,719       0.52
North-west         3,242  376          1,866        0.20
North-east         12,204 1,710        6,874        0.25
Whole core         76,661 10,777       31,776       0.34
================== ====== ============ ============ =======

In tiles of 39 x 39 um the south-east reaches 0.68, under the weight buffer. The two tiles in the south-west corner (x up to 80 um, y up to 41 um, and
x up to 41 um, y 41 to 80 um) hold 0.04 to 0.05. ``PLACE_DENSITY`` (0.62) is the target
that global placement spreads to wherever cells crowd, so the south-east sits near it
and the repairs and buffers pushed one tile above it.

Routing is not short anywhere. The global route of the stage used 35.3% of M2, 31.4%
of M3, 21.6% of M4 and 2.2% of M7 (17.5% in all) with no overflow, and the detailed
router had no violations left at its iteration 6. These figures are from the stage log,
because the congestion report file (``reports/11_congestion.rpt``) is not in this build
folder.

What sits in the south-west
---------------------------

The frame port's 130 pins lie on the south edge from x = 11.0 to 116.3 um, and the
register port and the test pins on the west edge from y = 3.3 to 70.5 um. The logic
behind them:

================================================= ======= ================ ==============
Cells (5% to 95% of each group)                   Count   x (um)           y (um)
================================================= ======= ================ ==============
Frame entry registers ``entry_low``               128     38.0 to 120.3    115.4 to 131.2
Frame entry registers ``entry_high``              128     38.0 to 119.9    126.7 to 145.3
Register bridge ``u_bridge``                      47      19.0 to 26.2     21.1 to 39.7
Configuration registers ``cfg_*``                 172     20.6 to 98.1     24.6 to 49.4
Array cells named ``u_array*``                    951     135.9 to 223.6   8.5 to 60.5
================================================= ======= ================ ==============

The data flow explains the empty quarter. The frame port has no logic of its own
beyond the two entry registers of each bit, and each entry drives the write-data pins
of all four banks, two in each channel. Global placement pulls every entry to the
write-data pins of one channel (y = 113.4 to 150.2 um), 115 to 145 um north of its
port pin, and leaves only the input wire and its hold buffers in the south. The register
port's logic is small and sits at its pins or next to its loads. Everything else feeds
the array, which sits under the weight buffer and the state store, east of x = 135 um.
Its named cells spread over about 88 x 52 um, wider than the 55 um square of the
specification's floorplan. So the
south-west has little logic that wants to be there, and lowering the density would
only spread the array and scorer (and their broadcast nets) towards it.

What the placement costs
------------------------

The entry registers are the one group whose position hurts timing. Their gated clocks
(``gclk_low``, ``gclk_high``) get leaves that span both channels: the leaf net
``clknet_4_14__leaf_u_frame_store.gclk_low`` runs 112 um over the tops of banks 1 and
2 to reach eight registers. After extraction that leaf adds 30.8 ps of wire delay and a
93.8 ps edge at the registers, where global-route estimates expected 12.3 ps and
39.9 ps. This is why 42 of the 45 hold misses at FF in run full-pass are ``frame_data``
inputs (``margins.rst``).

Recommendations
---------------

1. Keep ``PLACE_DENSITY`` at 0.62. The empty quarter is not a density effect, and the
   routing has room to spare.
2. Place the frame entry registers at their pins: a placement region with a group of ``u_frame_store.entry_*``, the
   frame-port gates (``u_cg_low``, ``u_cg_high``) and ``ready_q``, along the south edge
   under the frame pins (x = 11 to 117 um, y up to about 20 um), made after the scan
   swap and before global placement. The port paths then become short and local, their
   clock leaves stay in one place, and hold repair can see them as well as it sees
   register paths. The write to the banks then crosses the 115 um instead, within a
   whole cycle. Today every write-data pin of the banks has more than 200 ps of setup
   slack at SS, and the port paths into the entries at least +174 ps (extracted, run
   full-pass).
3. Place the frame-store select and capture registers midway between the two bank
   channels (x = 70 to 92 um, y = 60 to 72 um), as ``frame-read-path.rst`` explains.
4. Leave the macros where they are. Kit macros have their pins on one side, so four
   banks need two channels, and with two 33.3 um banks between them the channels stand
   78 um apart whatever the order. Padding is not needed with 17.5% of the routing in
   use.

If the entries stay in the channels, a smaller ``CTS_CLUSTER_DIAMETER`` (20 instead of
40) may keep each leaf within one channel. It is the weaker fix, since the port paths
would still climb 115 um, and we did not check whether the builder's leaves follow it.

Not checked
-----------

No placement was run for this record. The figures come from the routed placement of
run full-pass and from the global route of ``13_global_route.odb``. The benefits above
are expectations from these measurements, not results.
