SHIPROCK-ARE integration notes
==============================

SHIPROCK-ARE is delivered as one hardened ASAP7 block with eight SRAM macros, a die of
316.494 x 159.840 um with its signal pins on the south and west edges and its supply
pins on M9. The figures on this page come from run closure-5 (a clean checkout of
commit 7089e79 through ``make signoff``, which ended ``SIGNOFF PASS``) and from the
sign-off of that run, unless a figure names another run. The open items are listed
at the end. The ports, words, registers and ordering rules are in the interface
document (SHIPROCK-ARE interface).

Hand-off
--------

``make handoff RUN=<run>`` collects the hand-off from ``build/flow/final.odb`` into
``build/handoff``. It writes the Liberty models, SPEF, LEF and netlist with the views
step (``make -f flow/Makefile views``) and writes the pin list again from the database.
It never reruns a flow stage. It stops when the database or the GDS is older than its
sources, when the committed pin list differs from the one written from the database,
and when the power summary of ``make power`` is missing or older than the final
netlist. So on a new database we run ``make power`` first and commit the new
``doc/pins.csv`` (``make -f flow/Makefile pin_table``) when the pins have moved.

================================= =========================================================
File                              Contents
================================= =========================================================
``shiprock_are.gds``              Layout with the standard cells merged in. The eight
                                  memories are empty cells named after their LEF macros,
                                  to be replaced by the memory views at the chip level.
``shiprock_are.lef``              Abstract: outline, pins, and obstructions on M1 to M9
``shiprock_are_slow.lib``         Timing model at SS (0.63 V, 100 C), functional mode
``shiprock_are_fast.lib``         Timing model at FF, functional mode
``shiprock_are.v``                Netlist
``shiprock_are_slow.spef``        Extracted parasitics for SS
``shiprock_are_fast.spef``        Extracted parasitics for FF. One set of extraction rules
                                  serves both corners, so the two files differ only in
                                  their date line.
``shiprock_are_func.sdc``         Constraints of the functional mode, as sign-off reads
                                  them
``shiprock_are_shift.sdc``        Constraints of the scan shift mode
``shiprock_are_pins.csv``         Pin list
``shiprock_are_scan_chains.txt``  Scan chains in shift order
``shiprock_are_power.json``       Standard-cell power of the full, partial and idle runs
``manifest.tsv``                  Run name, commit, number of uncommitted changes, and the
                                  size and SHA-256 of every file
================================= =========================================================

Each model is written in an OpenROAD session of its own, because with both corners
loaded the fast model took the slow clock-to-output. The sessions read the functional
constraints without ``set_driving_cell``. ``write_timing_model`` keeps the input
drivers, and with the BUFx2 that ``constraints/func.sdc`` puts on every input it counted
that buffer's delay into the clock root into every arc (the port timing section shows
the effect). We first tried to cancel the driver in the session with
``set_drive 0 [all_inputs]``, which left the model unchanged to the last digit, so the
views rule now writes a copy of the functional SDC without that command.

The two SDC files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``,
which names the register nearest the mean clock arrival as the reference of every port
budget. A flat timing run of the chip with the block's netlist and SPEF needs that file,
or the same reference taken from the clock section below.

Outline and pins
----------------

The die is 316.494 x 159.840 um and the core sits 2.16 um inside it. The eight macros
stand in one row along the north core edge, and all signal pins are on the south and
west edges. The LEF marks M1 to M9 as occupied over the block, so the chip routes
nothing across it, and M8 and M9 above the core belong to the block's supply mesh.

============ ====== ===== ============ =================================================
Edge         Pins   Layer Pitch        Contents, in order
============ ====== ===== ============ =================================================
South        362    M5    0.816 um     frame, weight, ``clk`` and ``rst_n``, token and
                                       score ports, west to east from x = 11.004 to
                                       305.580 um, each bus bit-ascending
West         101    M4    0.672 um     register port, ``clk_cfg``, ``rst_cfg_n`` and the
                                       test ports, north to south from y = 70.524 to
                                       3.324 um, below the macro row
M9 straps    30     M9    21.6 um      ``VDD`` and ``VSS``, 15 straps each
============ ====== ===== ============ =================================================

``doc/pins.csv`` lists every pin with its name, direction, edge, order along the edge,
layer and the centre of its shape in um. Pins on the south edge are counted from the
west end and pins on the west edge from the north end, so the register port reads in
its bit order. The supply straps have the edge ``top`` and are counted from the west.
For example::

   frame_valid,input,south,1,M5,11.004,0.048
   clk,input,south,261,M5,223.164,0.048
   cfg_req,input,west,1,M4,0.048,70.524
   VDD,inout,top,1,M9,11.360,79.920

``flow/write_pin_list.py`` writes the list from a database. The floorplan check
(``make floorplan-check``, part of CI) holds the committed list to the placed database
and to the interface order: frame, weight, core clock and reset, token and score west
to east on the south edge, each data bus bit-ascending, and the whole register port on
the west edge. Its bad input, ``tests/cases/pin_list_swapped_bits.txt``, swaps
``frame_data[9]`` and ``frame_data[10]`` in a copy of the list, and the check must fail
on it.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the vertical M9 straps of the block's mesh, 1.6 um wide at a
pitch of 21.6 um (``VDD`` at x = 11.36 + 21.6 k um, ``VSS`` at x = 8.16 + 21.6 k um),
running the height of the core. The chip grid meets them from above. M8 carries
horizontal straps of the same width and pitch, and sparse M7 straps join them to the M6
and M5 straps below. Signals use M2 to M7 and never M8 or M9.

Sign-off of run closure-5 measured a static drop of 1.37% (9.6 mV) on ``VDD`` and
1.06% (7.5 mV) on ``VSS``, fed ideally at all 15 straps of each net. It assumes the
65.5 mW of the sign-off workload at TT, about 94 mA at 0.70 V, with 43.9 mW of it in
the memories, from their Liberty views and the specification's 3.0 mW per 256x256 and
2.0 mW per 256x128 macro. That memory share rests on typical-only views and is an
estimate. Because the drops of the two levels add, the chip grid up to the M9 straps
may lose at most 1.6% on ``VDD`` and 1.9% on ``VSS`` to stay within the specification's
3% per rail.

Clocks
------

``clk`` (943 ps) and ``clk_cfg`` (5 ns) are asynchronous to each other. The table gives
the clock insertion from each clock pin in run closure-5. The mean is over every register
clock pin, the memories and clock gates left out, as the views step prints it. The
models' ``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest and latest
registers. Sign-off measures the same mean with a BUFx2 driving the clock port, which
adds about 57 ps at SS.

============ ====== ================== =====================
Clock        Corner Mean from the pin  Sign-off mean, with
                                       the BUFx2 driver
============ ====== ================== =====================
``clk``      SS     402 ps             459 ps
``clk``      FF     247 ps             266 ps
``clk_cfg``  SS     96 ps              114 ps
``clk_cfg``  FF     57 ps              65 ps
============ ====== ================== =====================

The port budgets count from the mean arrival at the block's registers. For chip-level
balancing, the clock must therefore reach the block's ``clk`` pin about 402 ps (SS) and
247 ps (FF) before it reaches the neighbours' flops on the frame, weight, token and score
ports, and ``clk_cfg`` about 96 ps and 57 ps before the register port's requester. Every
port register lies within 32 ps of the mean at every corner. The clock gates are cloned
beside their flops and hang on parent gates of the same enable, with delay padding below
the gates, on one balanced tree (specification, Clock tree).

Port timing
-----------

============================================ ======== =================================
Ports                                        Clock    Budget outside the block
============================================ ======== =================================
``frame_*``, ``weight_*``                    ``clk``  377 ps, both directions
``token_*``, ``score_*``                     ``clk``  472 ps, both directions
``cfg_*``                                    clk_cfg  2.25 ns, both directions
``scan_in[7:0]``, ``scan_out[7:0]``          ``clk``  472 ps (functional), 3.0 ns (shift)
``scan_in[8]``, ``scan_out[8]``              clk_cfg  2.25 ns (functional), 3.0 ns (shift)
``rst_n``, ``rst_cfg_n``                     none     943 ps to the first synchronizer
                                                      stage, no hold check (functional)
============================================ ======== =================================

The table below compares a few arcs of the models with sign-off's timing of the same
ports at the sign-off loads (4 fF on ``score_data``). "Before" is the model that the
views step wrote with the driver, "now" the model without it. Sign-off gives a slack,
which we turn into the same arc at the pin with the mean insertion ``L`` from the clock
table, the uncertainties (30 ps setup, 8 ps hold) and the 5% derate on the reference
register: setup is ``943 - 30 - (1.05 L + budget) - slack``, hold
``0.95 L - 8 - slack``, clock-to-output ``943 + 1.05 L - budget - 30 - slack`` and the
shortest clock-to-output ``slack + 0.95 L + 8``. Values are in ps, the worst of rise and
fall, from the views of run full-pass-eco and its sign-off.

=============================== ====== ====== ===== ======== ======== =========
Arc                             Corner Before Now   Sign-off Sign-off Now minus
                                                    slack    at pin   sign-off
=============================== ====== ====== ===== ======== ======== =========
``frame_data[5]`` setup         SS     -148   -103  254      -46      -57
``frame_data[5]`` hold          SS     239    191   62       227      -36
``score_data[0]`` clock to out  SS     701    645   114      655      -11
``score_data[0]`` shortest      SS     698    642   153      458      184
``frame_data[5]`` setup         FF     -114   -100  402      -71      -29
``frame_data[5]`` hold          FF     166    152   6        172      -20
``score_data[0]`` clock to out  FF     397    378   260      387      -9
``score_data[0]`` shortest      FF     392    374   82       276      97
=============================== ====== ====== ===== ======== ======== =========

Without the driver every arc moved by the driver's delay into the clock root, 45 to
57 ps at SS and 14 to 19 ps at FF. The model now matches the netlist's own timing at
the pins without derates. We timed the same ports in OpenSTA on the final database with
the views' SPEF, from an ideal clock at the pin, and the input checks agree to 0.1 ps
and clock-to-output within 11 ps.

Three things set the model apart from sign-off, and the chip team must allow for them:

1. ``write_timing_model`` sets the derates aside, so the model has no OCV. Sign-off's
   5% derate on clock and data paths costs 14 to 32 ps at the pins in these arcs.
2. Sign-off drives each data input through a BUFx2, which adds about 11 ps to
   ``frame_data[5]`` at SS. The model leaves that to the chip's real driver.
3. The model holds one clock-to-output table per output, from the longest path. For
   hold into a neighbour the chip would therefore see ``score_data[0]`` 184 ps (SS) and
   97 ps (FF) later than the shortest path really is.

In these arcs the model is optimistic by up to 57 ps on inputs and up to 184 ps for hold
on outputs. Until the chip flow times the block flat with its netlist and SPEF, the ports
should be budgeted from the sign-off column, with the chip's own derates on its side.

Resets
------

Each domain has its own active-low reset pin, sampled by a two-flop synchronizer in its
domain, and every flop resets synchronously from the synchronizer's output. The reset
pins are asynchronous. The minimum lengths hold with both clocks running.

============== ======================= ================================================
Pin            Minimum length          What it does alone
============== ======================= ================================================
``rst_n``      16 ``clk`` cycles       Returns the engine to IDLE, the registers to
                                       their reset values and the port skids to empty.
                                       Every ready and valid output is low from the
                                       reset's first cycle, and a running utterance is
                                       abandoned. Memory contents are kept but not
                                       used before they are written again. A register
                                       access in flight completes as the interface
                                       document states.
``rst_cfg_n``  4 ``clk_cfg`` cycles    Clears the configuration side of the register
                                       bridge and holds ``cfg_ack`` low. The engine and
                                       the core registers are not affected, and an
                                       access that the core has already taken
                                       completes there.
============== ======================= ================================================

The core figure covers the synchronizer (two cycles), the target flops (one) and the
bridge, whose acknowledge and read data must stay still for three ``clk_cfg`` cycles
(15 ns) after a core reset. In shift mode ``scan_mode`` bypasses both synchronizers, so
the tester drives the resets in step with the clocks, with the 377 ps budget and hold
checked.

Register port
-------------

The register port is synchronous to ``clk_cfg`` (200 MHz) and uses a four-phase
handshake. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable, the block raises ``cfg_ack`` when the access is done (with
``cfg_rdata`` valid for a read), the requester drops ``cfg_req``, and the block drops
``cfg_ack``. The next request may follow once ``cfg_ack`` is low. An access takes about
nine ``clk_cfg`` cycles (45 ns), four from request to acknowledge and four or five
while the acknowledge settles. The request crosses into the core, and the acknowledge
back, through two-flop synchronizers, and the address and data registers hold still
while the other side samples them.

Scan
----

Every flop is a scan flop (SDFHx1) on one of nine chains. Each SDFHx1 passes its state
on from ``QN``, so a bit is inverted at every flop along a chain.
``shiprock_are_scan_chains.txt`` gives the order of each chain from its input.

=========================== ========== ======
Chain                       Clock      Flops
=========================== ========== ======
``scan_in[0]`` to ``[6]``   ``clk``    1,232 each
``scan_in[7]``              ``clk``    1,226
``scan_in[8]``              clk_cfg    79
=========================== ========== ======

``scan_out[n]`` ends chain ``n``. In shift mode ``scan_en`` and ``scan_mode`` are high,
both clocks run at 10 ns (100 MHz), ``scan_en`` also opens every clock gate, and the
scan ports, ``scan_en`` and ``scan_mode`` have 3.0 ns budgets against their domain's
clock. In functional use both test controls are held low. Sign-off of run
closure-5 met setup in shift mode at every corner (worst 216 ps at SS) and hold too
(worst 3.7 ps at FF). The project's own shift simulation passed all nine chains on the
routed netlist of run closure-5.

Power
-----

Standard-cell power at TT over one decoder step, on the routed netlist with its SPEF
(``make power``, run closure-5):

============================== ========= ============ ==================
Run                            Power     Of full load Limit
============================== ========= ============ ==================
Full load (``test=workload``)  21.19 mW  100%
Partial load (two of eight)    11.62 mW  54.8%        55%
Idle, clocks running           2.90 mW   13.7%        15%
============================== ========= ============ ==================

Both ratios are within their limits, with the parent gates (run closure-1, with the
clones on the register tree, had 59.7% and 21.2%). Sign-off's figure for the whole block
in the same workload is 65.5 mW at TT, with 43.9 mW of it in
the memories. The memories' power rests on typical-only views, so the block total is an
estimate.

DRC markers
-----------

Sign-off of run closure-5 ran the kit's deck on 103 of the die's 512 windows and
judged 0 violations. It left 46,331 markers in 15 rules that stock ASAP7 blocks break
too. The table gives the classes as counted in run full-pass-eco (45,430 markers in 16
rules):

=============== ======= =============== =======
Rule            Markers Rule            Markers
=============== ======= =============== =======
V4.M5.AUX.2     12,977  V1.S.4          915
V7.M8.AUX.2     6,440   V0.S.1          118
V2.M3.AUX.2     6,142   M1.S.6          77
V6.M7.AUX.2     5,274   M5.S.5          60
M1.S.2          4,949   M4.S.3          28
LIG.S.4-5       4,456   GATE.ACTIVE.S.4 22
V5.M6.AUX.2     3,012   M4.S.4          16
M4.S.5          940     LIG.LISD.S.7    4
=============== ======= =============== =======

The memories have no layout in the kit, so the deck saw them as their LEF pins only.

Open items
----------

Nothing is open in sign-off or in the project's own checks. Setup at SS is met by 6.20
ps and hold at FF by 3.72 ps, and the partial-load power ratio lies 0.16 points under its
limit, so small changes at the chip level (a heavier load on an output, a slower input
slew) can use these margins up. The comparison of the Liberty arcs with sign-off above
is from run full-pass-eco and has not been repeated on the closure runs.
