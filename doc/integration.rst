SHIPROCK-ARE integration notes
==============================

SHIPROCK-ARE is delivered as one hardened ASAP7 block with eight SRAM macros, a die of
316.332 x 159.840 um with its signal pins on the south and west edges and its supply
pins on M9. Release 1.3 is ECO 2 on release 1.2's routed database (Release 1.3 below):
the same outline, pins, pin order and placement, with the requantizer mended for shifts
from 49 to 63. Its hand-off comes from run release-1.3 (a clean clone through ``make
signoff`` at commit 872b8ab, ECO 2 ``SIGNOFF PASS``). Release 1.2 is ECO 1 on release
1.1's routed database (Release 1.2 below), with the ERR_INFO register and ID version 2;
its hand-off came from run release-1.2 (commit d3f054f). The other figures on this page
come from run release-1.1 (a clean checkout of commit c3cc25e through ``make signoff``,
which ended ``SIGNOFF PASS``), from the sign-off and the hand-off of that run, unless a
figure names another run; Release 1.2 and Release 1.3 below give where runs release-1.2
and release-1.3 differ. The
open items are listed at the end. Against release 1.0 the die is 0.162 um narrower,
since the floorplan sizes the core from the synthesized cell area, so every south pin
has moved (the west pins and the supply straps have not); ``doc/pins.csv`` of commit
c3cc25e gives release 1.1's places, and release 1.2's are byte-equal to them.
The ports, words, registers and ordering rules are in the interface
document (SHIPROCK-ARE interface).

Hand-off
--------

``make handoff RUN=<run>`` collects the hand-off from the last ECO's final database into
``build/handoff``: ECO 2's, ``build/eco2/flow/final.odb``, on main. Release 1.3's came
from it at commit 872b8ab, release 1.2's from ECO 1's at commit d3f054f, and release 1.1's from ``build/flow/final.odb`` at commit
c3cc25e. It runs after ``make signoff``, whose sign-off run of the same
database it reads, and never reruns a flow stage. It writes the SPEF, LEF, netlist and
``write_timing_model``'s model with the views step (``make -f flow/Makefile views``),
writes the pin list again from the database, and then writes and checks the hand-off
constraints and timing models (both described under Port timing below). It stops when
the database or the GDS is older than its sources, when sign-off's copy of the database
is not the final one, when the committed pin list differs from the one written from the
database, when the power summary of ``make power`` is missing or older than the final
netlist, and when either check fails. So on a new database we run ``make power`` (for
ECO 1, ``make own-eco1``) first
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

The die is 316.332 x 159.840 um and the core sits 2.16 um inside it. The eight macros
stand in one row along the north core edge, and all signal pins are on the south and
west edges. The LEF marks M1 to M9 as occupied over the block, so the chip routes
nothing across it, and M8 and M9 above the core belong to the block's supply mesh.

============ ====== ===== ============ =================================================
Edge         Pins   Layer Pitch        Contents, in order
============ ====== ===== ============ =================================================
South        362    M5    0.816 um     frame, weight, ``clk`` and ``rst_n``, token and
                                       score ports, west to east from x = 10.860 to
                                       305.436 um, each bus bit-ascending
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

   frame_valid,input,south,1,M5,10.860,0.048
   clk,input,south,261,M5,223.020,0.048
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

Sign-off of run release-1.1 measured a static drop of 1.41% (9.9 mV) on ``VDD`` and
1.04% (7.3 mV) on ``VSS``, fed ideally at all 15 straps of each net. It assumes the
63.7 mW of the sign-off workload at TT, about 91 mA at 0.70 V, with 43.9 mW of it in
the memories, from their Liberty views and the specification's 3.0 mW per 256x256 and
2.0 mW per 256x128 macro. That memory share rests on typical-only views and is an
estimate. Because the drops of the two levels add, the chip grid up to the M9 straps
may lose at most 1.5% on ``VDD`` and 1.9% on ``VSS`` to stay within the specification's
3% per rail.

Clocks
------

``clk`` (943 ps) and ``clk_cfg`` (5 ns) are asynchronous to each other. The table gives
the clock insertion from each clock pin in run release-1.1. The mean is over every register
clock pin, the memories and clock gates left out, as the views step prints it. The
models' ``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest and latest
registers. Sign-off measures the same mean with a BUFx2 driving the clock port, which
adds about 59 ps at SS.

============ ====== ================== =====================
Clock        Corner Mean from the pin  Sign-off mean, with
                                       the BUFx2 driver
============ ====== ================== =====================
``clk``      SS     385 ps             444 ps
``clk``      FF     235 ps             255 ps
``clk_cfg``  SS     95 ps              115 ps
``clk_cfg``  FF     57 ps              65 ps
============ ====== ================== =====================

The port budgets count from the mean arrival at the block's registers. For chip-level
balancing, the clock must therefore reach the block's ``clk`` pin about 385 ps (SS) and
235 ps (FF) before it reaches the neighbours' flops on the frame, weight, token and score
ports, and ``clk_cfg`` about 95 ps and 57 ps before the register port's requester
(release 1.0: 402 and 247 ps on ``clk``). Every port register lies within 37 ps of the
mean at every corner (36.8, 23.1 and 15.5 ps at SS, TT and FF). Register skew on ``clk``
is 71.7 ps at SS and 42.8 ps at FF by the clock report on the routed extraction. The clock gates are cloned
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
the clocks propagated. The numbers of run release-1.1, in ps:

============ ====== ====================================================== ======= ========
Clock        Corner Register                                               Latest  Earliest
============ ====== ====================================================== ======= ========
``clk``      SS     ``q_data[38]$_DFF_P_/CLK``                             479.6   409.1
``clk_cfg``  SS     ``acc_wdata[21]$_DFFE_PP_/CLK``                        115.4   98.6
``clk``      TT     ``u_array.bias_held[39]$_SDFF_PP0_/CLK``               346.3   298.2
``clk_cfg``  TT     ``acc_wdata[21]$_DFFE_PP_/CLK``                        83.7    71.9
``clk``      FF     ``u_frame_store.beat_count[1]$_SDFFE_PP0P_/CLK``       271.6   237.7
``clk_cfg``  FF     ``acc_wdata[21]$_DFFE_PP_/CLK``                        65.7    56.8
============ ====== ====================================================== ======= ========

The shift mode uses the same numbers. Each corner finds its own register nearest the mean,
so the register differs between corners.

``make handoff`` times every port of the final database (``flow/port_timing.tcl``, with
the libraries and parasitics of sign-off's own run of that mode and corner) once with the
project's SDC and once with the hand-off SDC, in both modes at SS, TT and FF.
``flow/check_handoff_sdc.py`` holds the setup and hold slack of every port and edge to
within 1 ps, not only the worst port: the ``cfg_*`` and ``scan_in[8]`` ports, whose
2.25 ns budgets never set the worst slack, are held like the rest. In run release-1.1 all 1,668 port paths of the
functional mode and 1,672 of the shift mode agreed at every corner, to within 0.002 ps.
The check must also fail on two bad copies of the functional SDC at SS, which
``make handoff`` writes and times too. With the reference left out every one of the 1,668
paths missed, by up to 479.6 ps, and with only ``clk_cfg``'s number 5 ps off, 286 paths
missed by 5.0 ps, all of them on ``cfg_*``, ``scan_in[8]``, ``scan_out[8]`` and
``rst_cfg_n``.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` sets the derates aside, and it holds one clock-to-output table per
output, from the longest path. Read against sign-off, its model of run release-1.1 was
optimistic by up to 42 ps on input setup, 31 ps on input hold,
34 ps on the longest clock-to-output and 324 ps on the shortest (the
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
BUFx2 (6 to 9 ps on ``frame_data[5]`` at SS, and 58 to 65 ps on ``clk`` in run release-1.0), so the port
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
and one shortest clock-to-output arc, each 3 ps optimistic), and exactly there. In run release-1.1, 774 port slacks equalled sign-off's
at each corner (to 0.001 ps), and 60 ports had no row to compare, because sign-off lists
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
``frame_*``, ``weight_*``   Input setup               0.0      +42.5 (``frame_data[119]``)  0.0      +34.7 (``frame_data[66]``)
                            Input hold                0.0      +31.1 (``frame_data[66]``)   0.0      +5.6 (``frame_data[66]``)
                            Longest clock to output   0.0      +34.0 (``weight_ready``)     0.0      +10.0 (``weight_ready``)
                            Shortest clock to output  0.0      +323.9 (``weight_ready``)    0.0      +265.9 (``weight_ready``)
``token_*``, ``score_*``    Input setup               0.0      +35.0 (``token_valid``)      0.0      +31.5 (``token_valid``)
                            Input hold                0.0      +24.7 (``token_data[8]``)    0.0      +0.9 (``token_data[8]``)
                            Longest clock to output   0.0      +24.3 (``score_valid``)      0.0      +3.0 (``score_valid``)
                            Shortest clock to output  0.0      +250.4 (``score_valid``)     0.0      +186.5 (``score_valid``)
``cfg_*``                   Input setup               0.0      +21.9 (``cfg_req``)          0.0      +13.2 (``cfg_req``)
                            Input hold                0.0      +17.7 (``cfg_wdata[5]``)     0.0      +7.0 (``cfg_wdata[5]``)
                            Longest clock to output   0.0      +11.9 (``cfg_ack``)          0.0      +3.9 (``cfg_ack``)
                            Shortest clock to output  0.0      +78.4 (``cfg_ack``)          0.0      +38.0 (``cfg_ack``)
``scan_*[7:0]``             Input setup               0.0      +33.3 (``scan_in[1]``)       0.0      +32.1 (``scan_in[7]``)
                            Input hold                0.0      +24.4 (``scan_in[1]``)       0.0      +2.7 (``scan_in[7]``)
                            Longest clock to output   0.0      +29.4 (``scan_out[7]``)      0.0      +4.9 (``scan_out[7]``)
                            Shortest clock to output  0.0      +80.2 (``scan_out[3]``)      0.0      +56.7 (``scan_out[7]``)
``scan_*[8]``               Input setup               0.0      +8.3 (``scan_in[8]``)        0.0      +6.1 (``scan_in[8]``)
                            Input hold                0.0      +17.4 (``scan_in[8]``)       0.0      +6.9 (``scan_in[8]``)
                            Longest clock to output   0.0      +9.0 (``scan_out[8]``)       0.0      +2.9 (``scan_out[8]``)
                            Shortest clock to output  0.0      +26.8 (``scan_out[8]``)      0.0      +15.0 (``scan_out[8]``)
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
                                       their reset values, and the port skids and the
                                       weight FIFO to empty.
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

The specification derives the core figure from the synchronizer, the target flops and
the register bridge, and gives the order of the two resets at power-up (SHIPROCK-ARE
specification, Reset lengths). In shift mode ``scan_mode`` bypasses both synchronizers,
so the tester drives the resets in step with the clocks, with the 377 ps budget and hold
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
release-1.1 met setup in shift mode at every corner (worst 235 ps at SS) and hold too
(worst 7.1 ps at FF). The project's own shift simulation passed all nine chains on the
routed netlist of run release-1.1.

Power
-----

Standard-cell power at TT over one decoder step, on the routed netlist with its SPEF
(``make power``, run release-1.1; release 1.0 in brackets):

============================== ========= ============ ==================
Run                            Power     Of full load Limit
============================== ========= ============ ==================
Full load (``test=workload``)  19.60 mW  100%
                               (21.19)
Partial load (two of eight)    10.27 mW  52.4%        55%
                               (11.62)   (54.8%)
Idle, clocks running           2.49 mW   12.7%        15%
                               (2.90)    (13.7%)
============================== ========= ============ ==================

Both ratios are within their limits, with the parent gates (run closure-1, with the
clones on the register tree, had 59.7% and 21.2%). Sign-off's figure for the whole block
in the same workload is 63.7 mW at TT, with 43.9 mW of it in
the memories. The memories' power rests on typical-only views, so the block total is an
estimate.

The clock cells draw 5.60, 3.41 and 1.92 mW of the three runs (28.6%, 33.2% and 77.0%),
against 6.39, 3.98 and 2.33 mW in release 1.0. By class:

======================================== ====== ======== ========= ========
Class                                    Cells  Full mW  Partial   Idle
======================================== ====== ======== ========= ========
Root, H-tree and leaf buffers            56     0.949    0.949     0.949
Leaf delays                              113    0.160    0.160     0.160
Pads at memory and direct-gate pins      77     0.249    0.249     0.249
Match buffers and their pads             126    0.344    0.344     0.344
Parent gates                             302    0.466    0.288     0.171
Gates without clones, direct gates       77     0.064    0.064     0.039
Pads below parents and gates             873    1.332    0.520     0.001
Clone gates                              1,064  2.039    0.839     0.005
All clock cells                          2,688  5.603    3.413     1.919
======================================== ====== ======== ========= ========

The first four classes sit above the gates and toggle in every cycle (1.70 mW, 2.11 mW
in release 1.0). The block holds 2,198 hold cells (2,196 ``HB4xp67`` delay cells), against
4,632 ``BUFx2`` in release 1.0.

DRC markers
-----------

Sign-off of run release-1.1 ran the kit's deck on 103 of the die's 512 windows and
judged 0 violations. It left 45,793 markers in 16 rules that stock ASAP7 blocks break
too, and does not judge them. By rule:

=============== ======= =============== =======
Rule            Markers Rule            Markers
=============== ======= =============== =======
V4.M5.AUX.2     13,119  M4.S.5          1,192
V7.M8.AUX.2     6,374   V1.S.4          928
V2.M3.AUX.2     6,157   V0.S.1          616
V6.M7.AUX.2     5,017   M1.S.6          117
M1.S.2          4,969   M5.S.5          34
LIG.S.4-5       4,515   M4.S.3          17
V5.M6.AUX.2     2,724   M4.S.4          7
                        GATE.ACTIVE.S.4 6
                        M1.S.4-5        1
=============== ======= =============== =======

The memories have no layout in the kit, so the deck saw them as their LEF pins only.

Release 1.2
-----------

Release 1.2 (run release-1.2, commit d3f054f) is ECO 1 on release 1.1's routed database.
For the chip:

- ID[15:8], the version, reads 2, so ID reads 0x5241_02RR. ERR_INFO at 0x034 is new
  (read-only, reset 0); the interface document gives its fields and how it meets a clear,
  a reset and a read (SHIPROCK-ARE interface, Registers). Every other register, port,
  word format, score and cycle count is as in release 1.1.
- Outline, pins and pin order are release 1.1's: sign-off's frozen check found 0 changes,
  and the pin list written from the ECO's database is byte-equal to ``doc/pins.csv``. No
  start cell moved. The block holds 741 spare cells in 57 groups for a later metal-only
  change (``runs/eco1.rst``, Spare cells), their inputs tied and outputs open.
- The hand-off SDC and models are written and checked as above. In run release-1.2 all
  1,668 functional and 1,672 shift port paths agreed with the project's SDC to within
  0.002 ps at every corner, the bad copies failed (1,668 misses by up to 478.2 ps with
  the reference left out, 286 misses by 5.0 ps with ``clk_cfg``'s number off), 779 and
  781 port slacks equalled sign-off's at SS and FF, all 2,948 arcs of each corner
  passed, and the bad model edits failed with exactly three misses at each corner.

- The requantizer is wrong for shifts from 49 to 63 in every phase, in release 1.2 as
  in release 1.1. At ``S = 49`` a product of 0 or more gives -1 in place of 0, and from
  50 up a negative product does. Every result is due to be 0 for ``S >= 48``
  (SHIPROCK-ARE specification, Requantization), and ``S = 48`` gives it, so software
  that writes an ``RQ_<phase>`` register must write a shift of at most 48.

Where run release-1.2's figures differ from run release-1.1's above:

========================================= ========================== ==========================
Figure                                    Run release-1.1            Run release-1.2
========================================= ========================== ==========================
Hand-off SDC reference, ``clk``, latest / 479.6 / 409.1, 346.3 /     478.2 / 411.4, 346.6 /
earliest at SS, TT, FF (ps)               298.2, 271.6 / 237.7       298.5, 273.4 / 236.2
Hand-off SDC reference, ``clk_cfg`` (ps)  115.4 / 98.6, 83.7 / 71.9, 115.5 / 98.7, 83.7 / 71.9,
                                          65.7 / 56.8                65.8 / 56.8
Mean ``clk`` insertion from the pin, SS / 385.0 / 235.3 ps           385.3 / 235.4 ps
FF
Sign-off mean ``clk`` arrival, SS / TT /  444 / 322 / 255 ps         445 / 323 / 255 ps
FF
Port registers from the mean, SS / TT /   36.8 / 23.1 / 15.5 ps      36.9 / 23.2 / 15.5 ps
FF
Register skew on ``clk`` by the clock     71.7 / 42.8 ps             72.1 / 47.9 ps
report, SS / FF
Tool model's optimism at SS, input setup  42.5 / 31.1 / 34.0 /       42.8 / 31.1 / 34.4 /
/ hold / longest / shortest               323.9 ps                   331.4 ps
Standard-cell power, full / partial /     19.60 / 10.27 / 2.49 mW    19.63 / 10.29 / 2.50 mW
idle
Block power in sign-off's workload        63.7 mW                    63.7 mW
(estimate)
Static IR drop, VDD / VSS (estimate)      1.41% / 1.04%              1.41% / 1.04%
========================================= ========================== ==========================

The clock budgets to the block's pins (385 ps at SS and 235 ps at FF on ``clk``, 95 and
57 ps on ``clk_cfg``) therefore hold for release 1.2 to within 0.3 ps.

Release 1.3
-----------

Release 1.3 (run release-1.3, commit 872b8ab) is ECO 2 on release 1.2's routed database.
For the chip:

- Every ``RQ_<phase>`` shift from 0 to 63 now gives the specification's result
  (SHIPROCK-ARE specification, Requantization): 0 for every shift from 48 up. Software
  for release 1.3 may write any shift; for releases 1.1 and 1.2 it must write at most 48
  (Release 1.2 above).
- ID reads 0x5241_02RR as in release 1.2: ECO 2 leaves the version at 2, so software
  cannot tell release 1.3 from release 1.2 by ID. Every register, port, word format, score
  and cycle count is as in release 1.2.
- Outline, pins and pin order are release 1.1's: sign-off's frozen check found 0 changes
  to them, to the placement of every start cell and to the clock tree. ECO 2 adds 207
  cells and keeps ECO 1's 741 spare cells where they were. Four registers of release
  1.1's worst paths (``frames[0]``, ``u_scorer.vocab[4]``, ``group_tag[18]`` and
  ``group_tag[16]``) are now SLVT.
- The hand-off SDC and models are written and checked as above. In run release-1.3 all
  1,668 functional and 1,672 shift port paths agreed with the project's SDC to within
  0.002 ps at every corner, the bad copies failed (1,668 misses by up to 476.1 ps with
  the reference left out, 286 misses by 5.0 ps with ``clk_cfg``'s number off), 779 and
  781 port slacks equalled sign-off's at SS and FF, all 2,948 arcs of each corner
  passed, and the bad model edits failed with exactly three misses at each corner.

Where run release-1.3's figures differ from run release-1.2's:

========================================= ========================== ==========================
Figure                                    Run release-1.2            Run release-1.3
========================================= ========================== ==========================
Hand-off SDC reference, ``clk``, latest / 478.2 / 411.4, 346.6 /     476.1 / 413.7, 347.8 /
earliest at SS, TT, FF (ps)               298.5, 273.4 / 236.2       297.4, 273.9 / 235.9
Hand-off SDC reference, ``clk_cfg`` (ps)  115.5 / 98.7, 83.7 / 71.9, the same
                                          65.8 / 56.8
Mean ``clk`` insertion from the pin, SS / 385.3 / 235.4 ps           385.4 / 235.5 ps
FF
Port registers from the mean, SS / TT /   36.9 / 23.2 / 15.5 ps      37.0 / 23.2 / 15.5 ps
FF
Register skew on ``clk`` by the clock     72.1 / 47.9 ps             72.2 / 47.5 ps
report, SS / FF
Tool model's optimism at SS, input setup  42.8 / 31.1 / 34.4 /       43.6 / 31.1 / 34.5 /
/ hold / longest / shortest               331.4 ps                   332.1 ps
Standard-cell power, full / partial /     19.63 / 10.29 / 2.50 mW    19.64 / 10.29 / 2.50 mW
idle
========================================= ========================== ==========================

The clock budgets to the block's pins (385 ps at SS and 235 ps at FF on ``clk``, 95 and
57 ps on ``clk_cfg``) therefore hold for release 1.3 to within 0.5 ps.

Open items
----------

Nothing is open in the sign-off of release 1.3 or in its own checks; release 1.1 and
ECO 1 were rebuilt and not signed off again in run release-1.3. The block misses its size
target of about 52,000 placed cells (80,107 placed in release 1.3, ``signoff/pending``).
In release 1.3 setup at SS is met by 18.16 ps and hold at FF by 7.12 ps (15.55 and 7.12
ps in release 1.2), and the partial-load power ratio lies 2.6 points under its limit.
Port registers lie up to 37.0 ps from the mean clock arrival at SS against the 47 ps that the budgets allow for. The flow repeated between two clean checkouts (runs closure-6
and release-1.1 printed the same figures at every stage before the swap stage, and
release-1.1 the same as closure-7 from there through sign-off); release 1.0's runs had
spread by 1.6 ps in setup and 0.34 ps in hold (``runs/release-1.0.rst``, Repeatability).
The memories' timing and power rest on typical-only views and are estimates.
