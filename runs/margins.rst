Slack from stage to stage
=========================

The flow repairs setup and hold three times before sign-off sees the block: after the
clock tree and again in the hold stage with placement estimates, and in the global-route
stage with global-route parasitics. This record compares those views with the extracted
one, endpoint by endpoint, to set ``SETUP_MARGIN`` and ``HOLD_MARGIN``. All figures come
from the databases of run full-pass (``12_hold.odb``, ``13_global_route.odb`` and
``14_detail_route.odb`` with ``14_detail_route.spef``), before the threshold-swap ECO.

How the views were made
-----------------------

Each view is one OpenROAD session with one corner loaded, started through
``make -f flow/Makefile run_script`` with ``FLOW_CORNERS`` set to ``slow`` or ``fast``
and ``CLOCK_TREE_BUILT=1 SCAN_EN_FREE=1``, as ``ROUTED_ENV`` has it. The placement view
uses ``set_wire_rc -clock -layer M5`` and ``estimate_parasitics -placement``, as
``flow/hold.tcl`` does. The global-route view runs ``global_route`` again with the
stage's layer adjustments and then ``estimate_parasitics -global_routing``. We could not
reuse the stage's own routing: guides read back from the database leave every pin
without a route (``EST-0026`` on about 1,000 pins), and ``read_guides`` refuses to serve
parasitics (``GRT-0008``). The extracted view reads ``14_detail_route.spef``. Each
session then lists every setup and hold endpoint within 200 ps with
``find_timing_paths -endpoint_path_count 1``.

In every session behind the tables below, the SDC was read a second time once the
parasitics were in place. The reason is in the next section. With that, the extracted sessions gave sign-off's
figures for run full-pass exactly (setup -27.7 ps at SS, hold -11.3 ps at SS and
-15.9 ps at FF, with 17, 3 and 45 failing endpoints).

Port budgets follow the annotated tree
--------------------------------------

``flow/load.tcl`` reads the SDC before any parasitics exist, and ``at_mean_arrival`` then
picks the reference register for the port budgets from clock arrivals without wire
delay. Once parasitics are added, that register is no longer the one nearest the mean.
Read at that point, the extracted session at FF chose another register and its worst
hold fell from -13.4 ps to sign-off's -15.9 ps. In the placement view of
``13_global_route.odb`` at FF, the reference register moved by 5.4 ps:

::

   as read reference slot_acc[13]$_SDFF_PP0_/CLK arrival 271.1, mean 249.3
   read again reference u_array.g_column[3].g_lane[1].u_lane.product[6]$_DFF_P_/CLK arrival 265.7, mean 249.3

So each stage after the clock tree times the input ports a few picoseconds later than
sign-off does, which makes their hold look better than it is. ``flow/cts.tcl`` reads
the SDC again after the tree, but before the new clock nets are estimated.
``flow/cts.tcl``, ``flow/hold.tcl``, ``flow/global_route.tcl`` and ``flow/eco.tcl``
should read it right after ``estimate_parasitics`` or ``read_spef``, followed by the
``unset_case_analysis`` on ``scan_en`` as in ``load.tcl``.

Worst slack in each view
------------------------

Worst slack in ps, with the number of failing endpoints in parentheses:

=============================================== ============== ============ =============
View                                            Setup at SS    Hold at SS   Hold at FF
=============================================== ============== ============ =============
``12_hold.odb``, placement estimates            -5.8 (3)       +10.6 (0)    -3.6 (3)
``13_global_route.odb``, placement estimates    -6.2 (2)       +12.0 (0)    -0.5 (1)
``13_global_route.odb``, global-route estimates -37.1 (60)     +1.9 (0)     -14.6 (3)
``14_detail_route.odb``, extracted              -27.7 (17)     -11.3 (3)    -15.9 (45)
=============================================== ============== ============ =============

The three views of one netlist (``13_global_route.odb`` and ``14_detail_route.odb``
differ only in wiring) are compared below. The step from ``12_hold.odb`` also contains
the global-route stage's own repair (72 buffers and 466 resized cells for setup, 302
hold buffers).

Change of each endpoint
-----------------------

The change is the extracted slack minus the slack in the earlier view, in ps, so a
negative change is slack that routing took away. For the endpoints that matter, the
worst 200 at extraction together with every endpoint failing in either view:

============ ====== ================ ========= ====== ====== ====== ========
Check        Corner From             Endpoints Least  5%     Median Pearson
============ ====== ================ ========= ====== ====== ====== ========
Setup        SS     placement        200       -54.8  -43.6  -12.7  0.15
Setup        SS     global route     214       -26.2  -7.9   +13.1  0.14
Hold         SS     placement        200       -63.0  -47.0  -3.9   0.01
Hold         SS     global route     200       -45.8  -29.6  -3.5   0.28
Hold         FF     placement        200       -53.2  -41.1  -21.3  -0.37
Hold         FF     global route     201       -47.5  -33.5  -12.1  -0.24
============ ====== ================ ========= ====== ====== ====== ========

Within this set neither estimate ranks the endpoints as extraction does. The mix hides
two very different groups, so the next table splits the endpoints within 50 ps (setup)
or 30 ps (hold) in either view by where their path starts and ends:

====== ====== ================== =================== ====== ====== ====== ====== ========
Check  Corner Endpoints          From                Count  Least  1%     5%     Median
====== ====== ================== =================== ====== ====== ====== ====== ========
Setup  SS     registers          placement           675    -56.0  -48.2  -33.7  -6.2
Setup  SS     registers          global route        1,138  -26.2  -11.2  -0.5   +16.2
Setup  SS     memory inputs      placement           54     -106.0 -104.9 -97.9  -78.7
Setup  SS     memory inputs      global route        70     -16.8  -16.1  -11.2  +2.3
Hold   FF     registers          placement           12,171 -33.1  -5.7   -3.1   -0.1
Hold   FF     registers          global route        12,125 -35.1  -7.2   -3.6   -0.6
Hold   FF     memory inputs      placement           479    -53.2  -36.8  -27.5  +11.9
Hold   FF     memory inputs      global route        193    -25.7  -21.4  -19.3  -5.8
Hold   FF     ``frame_data``     placement           188    -51.4  -45.3  -39.5  -25.0
Hold   FF     ``frame_data``     global route        186    -47.5  -40.3  -34.6  -15.6
Hold   SS     ``frame_data``     global route        39     -44.8  -44.5  -40.0  -21.5
Hold   SS     ``scan_in``        global route        2      -29.8                -26.8
Hold   FF     ``scan_in``        global route        4      -22.3                -12.6
====== ====== ================== =================== ====== ====== ====== ====== ========

Setup
-----

Global-route parasitics are pessimistic for setup by 16 ps in the median and rarely
optimistic: 20 of 1,224 endpoints lose more than 10 ps from there to extraction, 8 lose
more than 15 ps and 3 more than 20 ps. Those three are frame-store read-select
endpoints (``row_bytes[1]``, ``row_bytes[23]`` and ``row_bytes[7]``, from -1.5, +1.5 and
-3.6 ps to -27.7, -20.2 and -20.4 ps). Their select nets are the resistive M2 and M3
nets that also break the slew limit (``fast-slew.rst``), and they need the changes in
``frame-read-path.rst`` more than a margin. Placement estimates scatter far more (5% of
registers lose over 33 ps, and memory inputs lose about 80 ps in the median), so a margin there would add
repair all over the block without picking the right endpoints.

We recommend ``SETUP_MARGIN = 10`` for the repair in the global-route stage and 0, as
now, for the clock-tree and hold stages. In the global-route view 196 endpoints sit
below 10 ps, against 60 below zero. The stages share the variable today, so the
global-route stage needs one of its own.

Hold
----

Register-to-register hold moves little: at FF 1% of the 12,125 registers within 30 ps
lose more than 7.2 ps, and not one fails at extraction. A ``HOLD_MARGIN`` of 10 ps is
right for them. Three groups move far more, and every hold miss of the run is in them:
42 ``frame_data`` inputs into the frame entry registers at FF (one at SS), the two bank
address pins ``u_frame_store.g_bank[1].u_bank.u_ram/addr_in[1]`` and ``addr_in[3]`` at
FF, and ``scan_in[1]`` and ``scan_in[2]`` at SS (one of them also at FF).

For ``frame_data``, the extra loss comes from the clock of the entry registers. The
path to ``u_frame_store.entry_low[112]`` at FF, global-route view against extracted:

================================================ ============= =========
Part of the path                                 Global route  Extracted
================================================ ============= =========
Reference register arrival (early)               240.9         198.2
Port to D (``frame_data[112]``, 4 hold buffers)  121.6         108.8
Capture clock arrival (late)                     317.3         304.7
Last wire of that clock (leaf net), delay        12.3          30.8
Clock slew at the capture pin                    39.9          93.8
Library hold time                                5.2           9.8
Slack                                            +32.0         -15.5
================================================ ============= =========

The leaf net ``clknet_4_14__leaf_u_frame_store.gclk_low`` drives eight entry registers,
some in the channel between banks 0 and 1 and some in the channel between banks 2 and 3.
Its 112 um of wire (74 um on M6, 32 um on M5) cross the tops of banks 1 and 2.
Neither estimate models such a leaf well, so the capture clock comes 30 ps later
against the reference than the global-route view expected, and its slow edge adds
another 4.6 ps of hold time. ``placement-density.rst`` has the placement side of this.

We recommend keeping hold repair in the global-route stage with global-route
parasitics at both corners, as ``flow/global_route.tcl`` does now, since it is the last
point where buffers can go in before detailed routing. It needs the SDC read again
(above) and a larger margin on three groups of endpoints: 50 ps on ``frame_data`` and
``scan_in`` and 40 ps on the memory inputs, with ``HOLD_MARGIN = 10`` kept for the rest.
``repair_timing`` takes one margin, so the extra has to come from constraints that only
the flow session sees, set after the SDC is read and before the repair. The committed
SDC stays as it is. For the ports, a negative minimum input delay moves only the port
paths:

::

   set_input_delay -min -40 {*}$core [get_ports {frame_data[*] frame_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

For the memory inputs, hold uncertainty on the macros' clock pins:

::

   set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
   set_clock_uncertainty -setup 30 $macro_clocks
   set_clock_uncertainty -hold 38 $macro_clocks

We tried both in a placement session of ``13_global_route.odb`` at FF. The first took
exactly 40 ps off the hold of ``u_frame_store.entry_low[112]`` (+25.6 to -14.4 ps) and
left the paths from that register alone. The second took 30 ps off the hold of
``u_frame_store.g_bank[1].u_bank.u_ram/addr_in[1]`` (+47.8 to +17.8 ps). Note that an
uncertainty on a pin replaces the clock's own for that pin: with ``-hold`` alone, the
setup uncertainty of the memory inputs fell from 30 ps to none (a path into the banks
gained 30 ps of setup), so both lines are needed. In the global-route view at FF about 180
``frame_data`` and ``scan_in`` endpoints sit below 40 ps. Once the entry
registers' leaves stay within one channel, the port figures should fall back towards
those of the registers, and the extra can shrink.

The stage's own figures
-----------------------

The global-route stage reported +10.0 ps of hold after its repair and incremental
route, at both corners (``logs/13_global_route.log``). A session like the stage's, with
both corners loaded and the SDC read once, but with a fresh global route of the
database that the stage wrote, reads -11.7 ps at FF, on
``frame_data[86]`` into ``u_frame_store.entry_high[86]``, which extraction puts at
-15.9 ps. The fresh route is therefore the better guide, and the stage's incremental
route after repair is suspect for these nets. We did not look further into how it
differs.

Not checked
-----------

The global-route view comes from a fresh global route of the stored database, not from
the stage's own incremental route, which only exists in that stage's session. Apart
from the session above, the views were timed one corner at a time, while the flow loads
both corners at once. The memory views are typical-only, so every figure on a memory pin
is an estimate. Shift mode was not timed here. Neither the larger margins nor the extra
constraints have been tried in a flow run, only in the one placement session above.
