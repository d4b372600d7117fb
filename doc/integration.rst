SHIPROCK-ARE integration notes
==============================

SHIPROCK-ARE is delivered as one hardened ASAP7 block with eight SRAM macros, a die of
316.494 x 159.840 um with its signal pins on the south and west edges and its supply
pins on M9. The figures on this page come from run release-1.0 (a clean checkout of
commit e20ea60 through ``make signoff``, which ended ``SIGNOFF PASS``), from the
sign-off and the hand-off of that run, unless a figure names another run. The open items are listed
at the end. The repository has moved on since release 1.0 (see the README): its die is
0.162 um narrower and ``doc/pins.csv`` follows it, while the release-1.0 hand-off keeps
the pin list of commit e20ea60. The ports, words, registers and ordering rules are in the interface
document (SHIPROCK-ARE interface).

Hand-off
--------

``make handoff RUN=<run>`` collects the hand-off from ``build/flow/final.odb`` into
``build/handoff``. It runs after ``make signoff``, whose sign-off run of the same
database it reads, and never reruns a flow stage. It writes the SPEF, LEF, netlist and
``write_timing_model``'s model with the views step (``make -f flow/Makefile views``),
writes the pin list again from the database, and then writes and checks the hand-off
constraints and timing models (both described under Port timing below). It stops when
the database or the GDS is older than its sources, when sign-off's copy of the database
is not the final one, when the committed pin list differs from the one written from the
database, when the power summary of ``make power`` is missing or older than the final
netlist, and when either check fails. So on a new database we run ``make power`` first
and commit the new ``doc/pins.csv`` (``make -f flow/Makefile pin_table``) when the pins
have moved. The timing sessions run four at a time on three threads each and
take about 16 minutes on an otherwise idle machine.

==================================== ======================================================
File                                 Contents
==================================== ======================================================
``shiprock_are.gds``                 Layout with the standard cells merged in. The eight
                                     memories are empty cells named after their LEF macros,
                                     to be replaced by the memory views at the chip level.
``shiprock_are.lef``                 Abstract: outline, pins, and obstructions on M1 to M9
``shiprock_are_slow.lib``            Max timing model at SS (0.63 V, 100 C), functional
                                     mode: setup and hold arcs with sign-off's derates, the
                                     longest clock-to-output
``shiprock_are_slow_min.lib``        Min model at SS for ``read_liberty -min``: the same
                                     constraints, the shortest clock-to-output
``shiprock_are_fast.lib``,           The same two models at FF
``shiprock_are_fast_min.lib``
``shiprock_are.v``                   Netlist
``shiprock_are_slow.spef``           Extracted parasitics for SS
``shiprock_are_fast.spef``           Extracted parasitics for FF. One set of extraction
                                     rules serves both corners, so the two files differ
                                     only in their date line.
``shiprock_are_func_slow.sdc``,      Stand-alone constraints of the functional mode at SS,
``shiprock_are_func_typical.sdc``,   TT and FF: the project's SDC with the clock reference
``shiprock_are_func_fast.sdc``       of each port budget written in as numbers of that
                                     corner
``shiprock_are_shift_slow.sdc``,     The same for the scan shift mode
``shiprock_are_shift_typical.sdc``,
``shiprock_are_shift_fast.sdc``
``shiprock_are_pins.csv``            Pin list
``shiprock_are_scan_chains.txt``     Scan chains in shift order
``shiprock_are_power.json``          Standard-cell power of the full, partial and idle runs
``manifest.tsv``                     Run name, commit, number of uncommitted changes, and
                                     the size and SHA-256 of every file
==================================== ======================================================

``write_timing_model``'s own model is written in an OpenROAD session of its own for each
corner, because with both corners loaded the fast model took the slow clock-to-output.
That session reads the functional constraints without ``set_driving_cell``, since the
writer counts the clock port's driver into every arc. The hand-off models are that model
with its arcs replaced (Port timing below); the tool's model itself is not handed off.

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

Sign-off of run release-1.0 measured a static drop of 1.37% (9.6 mV) on ``VDD`` and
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
the clock insertion from each clock pin in run release-1.0. The mean is over every register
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

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's SDC counts every budget above from the clock arrival at the register
nearest the mean arrival of its clock (``at_mean_arrival`` of the sign-off command's
``sdc.tcl``, which needs a timing session of the block). The hand-off SDC files stand
alone: ``flow/write_handoff_sdc.py`` takes that arrival from the final database at each
corner and shifts each input and output delay by it, the latest arrival for ``-max`` and
the earliest for ``-min``, which is how OpenSTA applies a ``-reference_pin``. Everything
else is the project's SDC as it stands, the BUFx2 driver on every input included, with
the clocks propagated. The numbers of run release-1.0, in ps:

============ ====== ====================================================== ======= ========
Clock        Corner Register                                               Latest  Earliest
============ ====== ====================================================== ======= ========
``clk``      SS     ``u_scorer.g_score[3].score_value[8]$_DFF_P_/CLK``     494.5   424.2
``clk_cfg``  SS     ``u_rst_cfg.stage1$_DFF_P_/CLK``                       114.5   98.7
``clk``      TT     ``u_drain.held_row_base[3]$_SDFF_PP0_/CLK``            359.5   310.6
``clk_cfg``  TT     ``acc_addr[4]$_DFFE_PP_/CLK``                          83.2    71.5
``clk``      FF     ``u_drain.g_column[2].column[0][9]$_SDFF_PP0_/CLK``    285.8   246.2
``clk_cfg``  FF     ``acc_addr[4]$_DFFE_PP_/CLK``                          65.4    56.5
============ ====== ====================================================== ======= ========

The shift mode uses the same numbers. Each corner finds its own register nearest the mean,
so the register differs between corners.

``make handoff`` times every port of the final database (``flow/port_timing.tcl``, with
the libraries and parasitics of sign-off's own run of that mode and corner) once with the
project's SDC and once with the hand-off SDC, in both modes at SS, TT and FF.
``flow/check_handoff_sdc.py`` holds the setup and hold slack of every port and edge to
within 1 ps, not only the worst port: the ``cfg_*`` and ``scan_in[8]`` ports, whose
2.25 ns budgets never set the worst slack, are held like the rest. In run release-1.0 all 1,668 port paths of the
functional mode and 1,672 of the shift mode agreed at every corner, to within 0.002 ps.
The check must also fail on two bad copies of the functional SDC at SS, which
``make handoff`` writes and times too. With the reference left out every one of the 1,668
paths missed, by up to 494.5 ps, and with only ``clk_cfg``'s number 5 ps off, 286 paths
missed by 5.0 ps, all of them on ``cfg_*``, ``scan_in[8]``, ``scan_out[8]`` and
``rst_cfg_n``.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` sets the derates aside, and it holds one clock-to-output table per
output, from the longest path. Read against sign-off, its model of run release-1.0 was
optimistic by up to 42 ps on input setup, 25 ps on input hold,
31 ps on the longest clock-to-output and 234 ps on the shortest (the
table below), so a chip timed with it would miss setup at the inputs and hold at the
neighbours of the outputs. The hand-off therefore carries two models per corner, written
by ``flow/write_models.py`` from the tool's model and the port timing of the final
database with the project's SDC (functional mode):

- the max model (``shiprock_are_slow.lib``, ``shiprock_are_fast.lib``): setup and hold
  arcs with sign-off's derates, and each clock-to-output table moved onto the longest
  path at the port's sign-off load;
- the min model (``shiprock_are_slow_min.lib``, ``shiprock_are_fast_min.lib``, for
  ``read_liberty -min``): the same constraints, and the tables moved onto the shortest
  path.

Every arc is at the block's pins. Sign-off drives each data input and the clock through a
BUFx2 (6 to 9 ps on ``frame_data[5]`` at SS, and 58 to 65 ps on ``clk``), so the port
timing takes that driver's delay out of its figure rather than putting the driver into
the model, which the chip would count twice: an input arc runs from the pin, and a clock
insertion from the clock pin. A table is read at the SDC load plus the model pin's own
capacitance, which a chip's timing adds to the net, and keeps the tool's slope over the
load, since the longest and the shortest path of an output end in the same output buffer.

``flow/check_models.py``, part of ``make handoff``, first holds the port timing to
sign-off's own report: every output's worst setup and hold slack, and every input's worst
path whose endpoint sign-off lists from that input, must equal sign-off's slack to
0.1 ps. It then holds every arc of both models, per port and edge, to the arc at the pins,
and fails on any that is optimistic by more than 2 ps: a setup or hold constraint or a
longest delay that is smaller, or a shortest delay that is larger. It must also fail on
three committed bad edits (``tests/cases/models_optimistic.json``: one setup, one hold
and one shortest clock-to-output arc, each 3 ps optimistic), and exactly there. In run release-1.0, 783 port slacks equalled sign-off's
at each corner (to 0.001 ps), and 51 ports had no row to compare, because sign-off lists
their worst endpoint from another start. All 2,948 arcs of each corner passed, and the
bad edits failed with exactly three misses at each corner.

The table gives the largest optimism per port group and arc, in ps, of the hand-off
models and of ``write_timing_model``'s own model, with the tool model's worst port. A
negative figure would be pessimistic. "Models" is the max model for setup, hold and the
longest delay and the min model for the shortest delay.

=========================== ========================= ======== ============================ ======== ============================
Ports                       Arc                       SS                                    FF
                                                      Models   Tool model                   Models   Tool model
=========================== ========================= ======== ============================ ======== ============================
``frame_*``, ``weight_*``   Input setup               0.0      +42.2 (``frame_data[124]``)  0.0      +36.7 (``frame_valid``)
                            Input hold                0.0      +25.1 (``frame_data[74]``)   0.0      +2.0 (``frame_data[74]``)
                            Longest clock to output   0.0      +30.8 (``frame_ready``)      0.0      +5.3 (``weight_ready``)
                            Shortest clock to output  0.0      +190.6 (``weight_ready``)    0.0      +135.0 (``weight_ready``)
``token_*``, ``score_*``    Input setup               0.0      +41.1 (``score_ready``)      0.0      +34.7 (``score_ready``)
                            Input hold                0.0      +22.6 (``score_ready``)      0.0      +0.5 (``score_ready``)
                            Longest clock to output   0.0      +22.3 (``score_data[29]``)   0.0      0.0  (``score_data[29]``)
                            Shortest clock to output  0.0      +233.9 (``score_data[46]``)  0.0      +146.5 (``score_data[30]``)
``cfg_*``                   Input setup               0.0      +21.3 (``cfg_req``)          0.0      +12.4 (``cfg_req``)
                            Input hold                0.0      +13.7 (``cfg_req``)          0.0      +5.8 (``cfg_req``)
                            Longest clock to output   0.0      +15.1 (``cfg_ack``)          0.0      +5.9 (``cfg_ack``)
                            Shortest clock to output  0.0      +149.9 (``cfg_ack``)         0.0      +78.0 (``cfg_ack``)
``scan_*[7:0]``             Input setup               0.0      +36.3 (``scan_in[6]``)       0.0      +34.0 (``scan_in[6]``)
                            Input hold                0.0      +23.3 (``scan_in[6]``)       0.0      +1.9 (``scan_in[6]``)
                            Longest clock to output   0.0      +24.3 (``scan_out[6]``)      0.0      +1.6 (``scan_out[6]``)
                            Shortest clock to output  0.0      +82.3 (``scan_out[6]``)      0.0      +57.5 (``scan_out[6]``)
``scan_*[8]``               Input setup               0.0      +8.3 (``scan_in[8]``)        0.0      +5.9 (``scan_in[8]``)
                            Input hold                0.0      +15.2 (``scan_in[8]``)       0.0      +6.2 (``scan_in[8]``)
                            Longest clock to output   0.0      +9.3 (``scan_out[8]``)       0.0      +3.3 (``scan_out[8]``)
                            Shortest clock to output  0.0      +30.4 (``scan_out[8]``)      0.0      +16.8 (``scan_out[8]``)
=========================== ========================= ======== ============================ ======== ============================

Every entry of the hand-off models lies on sign-off's figure, since the models are written
from the same timing; the check guards the writing, the table lookup and sign-off's
agreement. What the models do not cover:

1. The constraints are scalar, for the input slew of sign-off's BUFx2 driver. A slower
   driver at the chip slows the first gate inside the block.
2. ``rst_n`` and ``rst_cfg_n`` keep the tool's setup arcs. The SDC bounds them with
   ``set_max_delay`` and no clocked check (Resets below), so there is no sign-off arc to
   hold them to.
3. The ``min_clock_tree_path`` and ``max_clock_tree_path`` groups are the tool's, without
   derates. OpenSTA does not add them to the arcs: with the closure-5 models in a small
   wrapper, it read the clock-to-output and hold arcs at the pin as written.
4. The models are of the functional mode. Shift-mode ports are timed from the shift SDC
   with the netlist and SPEF.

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
``scan_in[0]`` to ``[6]``   ``clk``    1,233 each
``scan_in[7]``              ``clk``    1,227
``scan_in[8]``              clk_cfg    79
=========================== ========== ======

``scan_out[n]`` ends chain ``n``. In shift mode ``scan_en`` and ``scan_mode`` are high,
both clocks run at 10 ns (100 MHz), ``scan_en`` also opens every clock gate, and the
scan ports, ``scan_en`` and ``scan_mode`` have 3.0 ns budgets against their domain's
clock. In functional use both test controls are held low. Sign-off of run
release-1.0 met setup in shift mode at every corner (worst 215 ps at SS) and hold too
(worst 3.4 ps at FF). The project's own shift simulation passed all nine chains on the
routed netlist of run release-1.0.

Power
-----

Standard-cell power at TT over one decoder step, on the routed netlist with its SPEF
(``make power``, run release-1.0):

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

Sign-off of run release-1.0 ran the kit's deck on 103 of the die's 512 windows and
judged 0 violations. It left 46,342 markers in 15 rules that stock ASAP7 blocks break
too, and does not judge them. By rule:

=============== ======= =============== =======
Rule            Markers Rule            Markers
=============== ======= =============== =======
V4.M5.AUX.2     13,165  M4.S.5          1,381
V7.M8.AUX.2     6,167   V1.S.4          882
V2.M3.AUX.2     6,167   V0.S.1          683
V6.M7.AUX.2     5,059   M1.S.6          107
M1.S.2          4,936   M5.S.5          102
LIG.S.4-5       4,461   GATE.ACTIVE.S.4 25
V5.M6.AUX.2     3,185   M4.S.3          14
                        M4.S.4          8
=============== ======= =============== =======

The memories have no layout in the kit, so the deck saw them as their LEF pins only.

Open items
----------

Nothing is open in sign-off or in the project's own checks. Setup at SS is met by 7.70
ps and hold at FF by 3.40 ps, and the partial-load power ratio lies 0.16 points under its
limit, so small changes at the chip level (a heavier load on an output, a slower input
slew) can use these margins up. The flow does not repeat exactly from run to run, because
the cell mirroring after the clock tree and hold repair varies (``runs/release-1.0.rst``,
Repeatability). Over four clean-checkout runs of the same flow, sign-off's setup at SS
spread over 1.6 ps and hold at FF over 0.34 ps.
