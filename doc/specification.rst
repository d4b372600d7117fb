SHIPROCK-ARE specification
==========================

SHIPROCK-ARE is the second-pass attention rescoring engine of the on-device speech
recognition chip. After the first pass ends an utterance, the engine rescores up to
eight N-best hypotheses with a small attention decoder. The target tokens are
teacher-forced, so every live hypothesis advances one token per decoder step and one
pass over the decoder weights serves all eight. The block is one flat level on ASAP7,
closed at 943 ps at the SS corner (0.63 V, 100 C), with hold also met at FF.

The RTL that this document describes is frozen at commit 5aea327. It was first frozen
at a6ee6ca and reopened twice, for the lane broadcast gates of design review case 17 and
for the frame select gate of case 34, each with a measured power figure as its reason.
Release 1.0 keeps the RTL of 1eb1f10. A later change to the logic is made as an ECO on
the frozen design, so that the frozen RTL and scripts still rebuild its database.

Ports, word formats, the register map and the weight-stream order are in the
interface document (SHIPROCK-ARE interface). This document gives the decoder, its
arithmetic, the units and their pipelines, the memories, clocks and resets, and the
floorplan.

Decoder step
------------

The decoder has a hidden size of 128, encoder frames of 128 INT8 values, token
embeddings of 64 INT8 values and a vocabulary of up to 4,096 entries. An utterance has
``F`` frames (1 to 256) and a vocabulary of ``V`` entries (1 to 4,096), both set by
register. One step runs these phases in order.

======== ============================== ======= ============== ================== ========================
Phase    Array rows walk over           K       Row operand    Lane operand       Result
======== ============================== ======= ============== ================== ========================
EMB                                                                               64 x 8 embedding bytes
                                                                                  into the new state macro
LSTM     512 gate rows                  320     LSTM weights   embedding, old     new cell and hidden
                                                               context, old
                                                               hidden
QUERY    128 query rows                 128     query weights  new hidden         query vector
SCORE    frames, up to 4 per group      128     frame bytes    query              scores, running maximum
NORM                                                                              exponents, sums,
                                                                                  reciprocals
CONTEXT  128 context elements           F       frame bytes    attention weights  new context
VOCAB    V vocabulary rows              128     output weights new hidden         logits into the scorer
EMIT                                                                              score words of the
                                                                                  hypotheses that end
======== ============================== ======= ============== ================== ========================

A step cannot start before the previous step's context is written, so steps never
overlap. The first step of an utterance reads a zero state (hidden, cell and context).
Between two phases the sequencer waits until the drain, the requantizer, the unit
pipelines and every pending memory write are empty. This costs a few tens of cycles
per phase and removes every hazard between the phases.

Arithmetic
----------

All arithmetic is integer and bit-exact against the reference model (``model/``).
``RHAZ(x, s)`` divides a signed integer by ``2^s`` and rounds half away from zero:
``(x + 2^(s-1) - [x < 0]) >> s`` with an arithmetic shift for ``s >= 1``, and ``x`` for
``s = 0``. ``SAT_n(x)`` clamps to the signed ``n``-bit range. ``floor`` and ``round``
on real numbers below mean ``floor(x)`` and ``floor(x + 0.5)``.

Operands and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

Weights, frames, embeddings, hidden, context, query and attention weights are signed
INT8. A lane multiplies INT8 by INT8 and adds the 16-bit product into a 32-bit
accumulator, which wraps modulo ``2^32``. A row group starts from its rows' INT32
biases (zero in SCORE and CONTEXT).

Requantization
~~~~~~~~~~~~~~

Each phase that writes a result has a register ``RQ_<phase>`` with an unsigned 16-bit
multiplier ``M`` and a 6-bit shift ``S`` (0 to 63). The result of an accumulator
``a`` is ``SAT_w(RHAZ(a * M, S))``, where ``a * M`` is the exact 48-bit signed product
and the width ``w`` is fixed by the phase. Because ``|a * M| < 2^47``, every result is 0
for ``S >= 48``.

======== ======= ======================================================
Phase    ``w``   Result format
======== ======= ======================================================
LSTM     16      gate pre-activation, Q3.12 (value = code / 4096)
QUERY    8       INT8 query element
SCORE    16      attention score, Q7.8 (value = code / 256)
CONTEXT  8       INT8 context element
VOCAB    16      logit, Q7.8
======== ======= ======================================================

LSTM cell
~~~~~~~~~

Gate row ``n = 4j + g`` belongs to hidden unit ``j`` (0 to 127) and gate ``g`` in the
order input (0), forget (1), cell candidate (2) and output (3). The cell unit uses the
PLAN piecewise-linear sigmoid in Q1.14 (16,384 is 1.0). For a Q3.12 input ``x`` with
``a = min(|x|, 32767)``:

============================ ===============================
Range of ``a``               ``SIG(x)`` for ``x >= 0``
============================ ===============================
``a >= 20480``               ``16384``
``9728 <= a < 20480``        ``(a >> 3) + 13824``
``4096 <= a < 9728``         ``(a >> 1) + 10240``
``a < 4096``                 ``a + 8192``
============================ ===============================

For ``x < 0``, ``SIG(x) = 16384 - SIG(|x|)`` computed with the same ``a``. The
hyperbolic tangent is ``TANH(x) = 2 * SIG2(x) - 16384``, where ``SIG2`` is ``SIG``
evaluated with ``a = min(2|x|, 20480)`` (the 17-bit doubled input is clamped before
the table, so nothing overflows). Both give Q1.14 results, ``SIG`` in 0 to 16,384 and
``TANH`` in -16,384 to 16,384.

With gate pre-activations ``zi, zf, zg, zo`` and the old cell ``c`` (Q3.12):

* ``i = SIG(zi)``, ``f = SIG(zf)``, ``g = TANH(zg)``, ``o = SIG(zo)``
* ``c' = SAT_16(RHAZ(4 * f * c + i * g, 16))`` (Q3.12)
* ``h' = SAT_8(RHAZ(o * TANH(c'), 21))`` (INT8, 1.0 maps to 128 and saturates at 127)

Attention
~~~~~~~~~

The exponent table has 256 entries, ``T[i] = min(65535, round(65536 * exp(-i / 32)))``.
For a non-negative Q7.8 difference ``d``, ``EXPT(d) = T[(d + 4) >> 3]`` when
``(d + 4) >> 3 <= 255`` and 0 otherwise, so the table covers 8 nats in steps of 1/32.

For each live hypothesis ``h`` the normalizer keeps the running maximum ``m_h`` of the
scores of frames ``t < F`` (reset to -32,768 at the start of SCORE). In NORM it
replaces each score ``s`` by ``e = EXPT(m_h - s)`` and sums ``S_h`` over the frames.
Normalization multiplies by a rounded reciprocal of the sum instead of dividing, as in
Kanev and Pavlova, "Optimized linear spatial filters implemented in FPGA", Section II,
Method 2:

* ``r_h = floor((2^31 + floor(S_h / 2)) / S_h)``, and 0 when ``S_h = 0``. Because the
  maximum frame contributes 65,535, ``S_h >= 65535`` for a live hypothesis and
  ``r_h <= 32769`` fits 16 bits unsigned.
* The attention weight of frame ``t`` is ``A = min(127, (e * r_h + 2^23) >> 24)``, an
  INT8 in 0 to 127 with 128 meaning 1.0.

Scorer
~~~~~~

For each live hypothesis the scorer runs an online log-sum-exp over the logits of the
rows ``v < V`` in vocabulary order, starting each step from ``m = -32768``, ``s = 0``
and target logit ``z_t = -32768``. For each logit ``z``:

* if ``z > m``: ``s = floor(s * EXPT(z - m) / 65536) + 65535`` and ``m = z``
* otherwise: ``s = s + EXPT(m - z)``
* if ``v`` equals the hypothesis' target token: ``z_t = z``

``s`` stays below ``2^28``. The log table is ``LN[i] = round(4096 * ln(1 + i / 256))``.
For ``s >= 1`` with its leading one at bit ``p``, ``f = floor(s * 256 / 2^p) - 256``
and ``LOGT(s) = 2839 * (p - 16) + LN[f]`` (Q12, 2839 being ln 2 in Q12). ``LOGT(0) = 0``.
Its range is -8 to 34,060, so it needs 17 signed bits. At the end of VOCAB the token's log-probability in Q12.20 is

``lp = (z_t - m) * 4096 - LOGT(s) * 256``

and the hypothesis' score becomes ``SAT_32(score + lp)``. When the sum is clamped to a limit, the
score word's saturation flag is set and stays set for the rest of the utterance. A
target token that is not below ``V`` leaves ``z_t`` at -32,768 and sets the word's
token-range flag. The score and the token count (which saturates at 4,095) start at
zero with each utterance.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Job
   * - ``shiprock_are``
     - Ports, reset synchronizers, unit instances
   * - ``are_pkg``
     - ``ROWS``, sizes, phase codes, register map
   * - ``are_seq``
     - Utterance and step control, phase program, address generators, operand
       unpacking and selection, token table, score emission, gate and isolation enables
   * - ``are_mac_array``, ``are_mac_lane``
     - ``ROWS`` x 8 lanes, INT8 x INT8 into INT32
   * - ``are_drain``
     - Accumulator capture and the fixed slot sequence
   * - ``are_requant``
     - Multiplier, shift, rounding and saturation, and the packing of the INT8 results
       of QUERY and CONTEXT into state words
   * - ``are_lstm_cell``
     - Sigmoid, tanh, cell update, hidden output
   * - ``are_normalizer``
     - Running maximum, exponent pass, sums, reciprocal, attention weights
   * - ``are_scorer``
     - Online log-sum-exp, target pick, score sums
   * - ``are_frame_store``
     - Frame port skid, frame writes, bank and byte select
   * - ``are_weight_buffer``
     - Weight port skid, 512-word FIFO over two macros
   * - ``are_state_store``
     - Ping-pong macros, read and write arbitration
   * - ``are_regs``, ``are_cfg_bridge``
     - Register file in the core domain, request and acknowledge bridge from the
       configuration clock
   * - ``are_sram_256x256``, ``are_sram_256x128``, ``are_clock_gate``, ``are_sync``,
       ``are_reset_sync``
     - Wrappers of the kit macros, the ICG cell and the synchronizer flops

``ROWS`` is 4. The reference model and the stream layout are defined for 3, 4 and 5
rows, so the choice can move after synthesis without a change of format.

MAC array
~~~~~~~~~

Lane ``(r, h)`` sits in row ``r`` and hypothesis column ``h``. Each cycle the sequencer
presents ``ROWS`` row bytes, eight lane bytes, the row and hypothesis enables and the
group control (valid, first, last). The array has three stages:

1. Broadcast registers, one per row and one per hypothesis. The row register holds
   the radix-4 Booth digit selects of its weight byte and the hypothesis register holds
   the activation and its negation, so a lane only selects and adds partial products.
   A disabled row or hypothesis loads zero, so the multipliers of a dead or idle lane
   see zero operands (operand isolation).
2. The 8 x 8 product register of each lane.
3. The accumulator: ``acc = (first ? bias : acc) + product``. The clear and the
   isolation select sit inside this one-cycle loop, which is the array's hardest path.

Three cycles after the last operands of a group the accumulators hold the group's sums
(``group_done``), and the drain copies them in that cycle while the next group's first
product may already be added to its bias.

Each hypothesis has three fine clock gates of its own, for its broadcast register and
for the product and accumulator registers of its column. They open only while the
hypothesis is live and the array has operands, so the lanes of a dead hypothesis take
no clock edges. The broadcast gate opens once more, in the first operand cycle after
its hypothesis has ended or was left out of LIVE, so that the register loads zero. A
flop beside the register (``operand_live``) records whether its last load was live
and closes the gate after that. Every enable is formed from sequencer flops
(``op_valid`` and the live mask) and flops of the array, with at most two gates before
the reset term, to keep the enable paths short at 943 ps.

Drain and requantizer
~~~~~~~~~~~~~~~~~~~~~

The drain holds ``ROWS`` x 8 accumulators and issues them in fixed slots, row by row
with the hypothesis inner, one slot a cycle, the first two cycles after the capture. A slot of a dead hypothesis or of a padded
row (beyond 512, 128, ``F`` or ``V``) passes as a gated bubble: it keeps its place and
tag but is not valid. A hypothesis therefore reaches each shared pipeline at most once
every 8 cycles, so the per-hypothesis loops in the normalizer and scorer can be up to
8 stages deep and still see their own last update. The next ``group_done`` must not
come before the drain has issued its last slot. Every phase but CONTEXT has ``K >= 128
>= ROWS x 8``, and in CONTEXT with ``F < ROWS x 8`` the sequencer holds the array until
the drain has room.

The requantizer takes one slot a cycle in a fixed-latency pipeline, with the 32 x 16
product cut after its partial-product tree. The rounding constant enters that tree as one
more term, in the tree's 49 bits. For every shift from 49 up it is the constant of
``S = 48``, which keeps the sum between 0 and ``2^48`` so that the shifts give 0, since
``2^(S-1)`` itself would not fit. In QUERY and CONTEXT it packs the INT8
results of rows ``2m`` and ``2m + 1`` into state word ``192 + m`` and requests the write
when the slot of row ``2m + 1`` and hypothesis 7 passes.

LSTM cell unit
~~~~~~~~~~~~~~

Gate results arrive in slot order. The unit applies ``SIG`` or ``TANH`` on arrival and
keeps ``i``, ``f`` and ``g`` for each hypothesis. The output gate of hypothesis ``h``
starts the cell update with the old cell value of unit ``j``, which the sequencer reads
from the old state macro (word ``64 + j``) into one of two holding registers (selected
by ``j`` mod 2) at cycle 65 of the group that contains row ``4j + 3``, and at cycle 67
for a second such row at 5 rows. The unit packs ``c'`` into word ``64 + j`` of the new
macro and ``h'`` into byte ``8 (j mod 2) + h`` of word ``j / 2``.

Attention normalizer
~~~~~~~~~~~~~~~~~~~~

In SCORE the normalizer updates ``m_h`` from each valid score slot and packs the eight
16-bit scores of frame ``t`` into word ``t`` of the old state macro, which the LSTM phase
no longer needs. NORM then makes three passes. The first reads one score word per 8
cycles, turns the eight scores into exponents in a shared pipeline, adds them into
``S_h`` and writes the exponent word back in place, so the macro sees one read and one
write in 8 cycles (the write wins a conflict). A serial divider then forms the eight
reciprocals (34 cycles each). The third pass reads each exponent word again, forms the
eight attention weights with one shared 16 x 16 multiplier, cut after its compressor
tree, and writes them back in place, again one read and one write in 8 cycles. In
CONTEXT the sequencer reads attention word ``t`` every cycle and the normalizer
registers its eight weights and presents them two cycles after the read data, so the
read is issued three cycles ahead of the array cycle that uses them. A first version
formed the weights in CONTEXT with eight multipliers, which cost about 13,000 cells.

Scorer
~~~~~~

The scorer takes one logit slot a cycle. Its per-hypothesis registers (``m``, ``s``,
``z_t``, score, count, flags) are updated at most once every 8 cycles. At the end of
VOCAB it finalizes the eight hypotheses one after another through ``LOGT`` and the
saturating add, and in EMIT the sequencer sends the score word of each hypothesis whose
token carried the last flag, in hypothesis order.

Sequencer
~~~~~~~~~

The sequencer runs the utterance (IDLE, LOAD, then steps of EMB to EMIT) and, within a
phase, walks row groups and the inner index ``k``. It unpacks the weight stream (bias
words and ``ROWS`` bytes a cycle), fetches lane operands from the state store one word
per two cycles (a word holds two elements of all eight hypotheses), drives the frame
store's per-bank addresses and per-row bank and byte selects, and presents aligned
operands to the array. A stall (weight FIFO empty, drain full, missing token, score
port busy) freezes the array by closing its clock gates. The sequencer also copies the
configuration registers at START, counts step cycles and keeps the token table.

Memories
--------

===================== ========================= ===============================================================
Store                 Macros                    Word layout and use
===================== ========================= ===============================================================
Frame store           4 x ``fakeram7_256x256``  Frame ``t`` in bank ``t mod 4``, 32-byte word ``w`` (elements
                                                ``32w`` to ``32w + 31``, element ``e`` in bits ``8e+7:8e`` of its
                                                word) at address ``4 (t div 4) + w``. Written from the frame port,
                                                two beats a word
Weight buffer         2 x ``fakeram_256x128``   512-word FIFO of stream beats, words ``0-255`` in macro 0 and
                                                ``256-511`` in macro 1. The reader has priority when both
                                                pointers fall in one macro
State store           2 x ``fakeram_256x128``   Ping-pong, one old and one new macro per step, see below
===================== ========================= ===============================================================

A state word of INT8 elements holds elements ``2m`` and ``2m + 1`` of all eight
hypotheses, element ``2m`` of hypothesis ``h`` in byte ``h`` and element ``2m + 1`` in
byte ``8 + h`` (byte ``b`` is bits ``8b+7:8b``). A word of 16-bit values holds one value
per hypothesis, hypothesis ``h`` in bits ``16h+15:16h``.

============ ================================= =======================================
Words        New macro during the step         Old macro during the step
============ ================================= =======================================
0-63         new hidden (LSTM writes)          old hidden (LSTM reads), then scores
64-191       new cell (LSTM writes)            old cell (LSTM reads), then scores
192-255      embedding (EMB), query (QUERY),   old context (LSTM reads), then scores
             new context (CONTEXT)
0 to F-1                                       scores (SCORE), exponents, then
                                               attention weights (NORM)
============ ================================= =======================================

At the end of a step the macros swap roles. In the first step of an utterance every
read of the old macro in LSTM returns zero.

Per phase, the accesses are:

======== ============================================= =============================================
Phase    New macro                                     Old macro
======== ============================================= =============================================
EMB      32 writes                                     none
LSTM     embedding reads (every other cycle, k < 64),  context and hidden reads (every other cycle,
         cell and hidden writes                        k >= 64), cell reads at group cycles 65, 67
QUERY    hidden reads (every other cycle), query       none
         writes
SCORE    query reads (every other cycle)               score writes
NORM     none                                          one read and one write per 8 cycles,
                                                       in two passes
CONTEXT  context writes                                attention-word reads every cycle
VOCAB    hidden reads (every other cycle)              none
======== ============================================= =============================================

A macro never sees a read and a write in one cycle. Reads keep their slots and a write
waits for a free cycle of its macro, except in NORM, where the write wins. Read data of
a kit macro is valid only in the cycle after a read with ``ce_in`` high (the kit model
returns X otherwise), so every capture is enabled only in that cycle.

In SCORE, row ``r`` of group ``g`` is frame ``4g + r`` (at 3 rows, ``3g + r``), so the
rows read four different banks, each at its own address ``4 (t div 4) + k div 32`` with
byte ``k mod 32``. In CONTEXT all rows read frame ``t = k`` from bank ``t mod 4``, and
row ``r`` takes element ``c = c0 + r`` of the group's first element ``c0``. A CONTEXT
group never crosses a 32-byte word, so at 3 or 5 rows the last group of each word is
short. At 5 rows one row idles in SCORE. These rules keep one read per bank per cycle at
every ``ROWS`` from 3 to 5.

Throughput
----------

The array cycles of a step are the weight count over the rows. At 4 rows, 256 frames
and 4,096 entries: 128 x 320 (LSTM) + 32 x 128 (QUERY) + 64 x 128 (SCORE) + 32 x 256
(CONTEXT) + 1,024 x 128 (VOCAB) = 192,512 cycles. NORM adds 16 cycles a frame and about
280 for the reciprocals, EMB 32, and the six phase barriers and EMIT a few tens each,
for about 197,300 in all against the limit of 200,000. At 64 frames and 512 entries
the array needs 65,536 cycles and the step about 67,200 against 73,500. The bias words
are read in the weight reader's spare cycles and cost nothing.

The weight port delivers 16 bytes a cycle against ``ROWS`` consumed, so after EMB the
FIFO stays full and the port is back-pressured.

Clocks and resets
-----------------

============== =========== ============================ ===========
Clock          Port        func                         shift
============== =========== ============================ ===========
Core           ``clk``     0.943 ns                     10 ns
Configuration  ``clk_cfg`` 5.0 ns, asynchronous to clk  10 ns
============== =========== ============================ ===========

Only ``are_cfg_bridge`` spans both clocks. Each domain has its own active-low reset pin
(``rst_n``, ``rst_cfg_n``), sampled by a two-flop synchronizer in its domain. Every flop
resets synchronously from the synchronized reset, because no ASAP7 scan flop has an
asynchronous reset, and the logic is in reset from the cycle in which the synchronized
reset is asserted. While ``scan_mode`` is high the synchronizers are bypassed.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``rst_cfg_n`` for at least 4
``clk_cfg`` cycles, with both clocks running. The synchronizer and the target flops need
three of the 16 cycles, and the bridge sets the figure. A core reset clears the core's
acknowledge in its first cycle, so an acknowledge that the core raised just before its
reset lasts only one to three cycles. The configuration side drops its request at most
two ``clk_cfg`` cycles (10 ns) after it samples the cut acknowledge, and the core
samples the request again only 16 cycles (15.1 ns) after its reset acts, so a sampled
access is not carried out twice. An acknowledge that is not sampled leaves the request
up, and the access is carried out again after the reset. A configuration reset
restarts the configuration side's acknowledge synchronizer, whose first real sample
comes four ``clk_cfg`` cycles after the reset acts at the shortest reset, and the core
can raise the acknowledge of an access that it took just before that reset up to two
``clk`` cycles after the reset acts. The reset lengths and the bridge therefore allow
``clk`` at 943 ps or slower and ``clk_cfg`` at 5 ns or faster, with the ``clk_cfg``
period at least the ``clk`` period.

At power-up ``rst_n`` and ``rst_cfg_n`` are low together, each for at least its minimum
length, and either may rise first. The bridge's payload registers have no reset, so a
core that left reset before the configuration side had ever been reset could take a
random access.

Clock gates in reset
~~~~~~~~~~~~~~~~~~~~

Gate-enable flops reset to closed, and the synchronized reset is ORed into each gate's
enable after its flop, so every gated flop sees edges during reset and the forcing ends
in the same cycle as the reset. The one exception is the core-side read-data register of
the bridge, whose gate opens only on a core read and is closed during a core reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset returns the engine to IDLE, the registers to their reset values, the port
skids and the weight FIFO to empty and every ready and valid output to low from the
first cycle of the reset. An utterance in progress is abandoned and the system starts
again with START. Memory contents are not cleared and are not used before they are
written again. A register access in flight completes as the interface document states.

A configuration reset clears the configuration side of the bridge and drops
``cfg_ack``. The engine and the core registers are not affected. An access that the
core has already taken completes in the core. The bridge's address, write flag and
write data registers have no reset and load only when a new request starts with the
handshake idle, so the core never samples a payload that changes under it.

Clock gating and operand isolation
----------------------------------

Every clock gate is an ``are_clock_gate`` (the kit's ICG cell), whose test enable is
``scan_en``. Gating has two levels. Coarse gates near the root stop each unit while it
has no work. Fine gates stop each register group, each hypothesis column of the array
and every per-hypothesis register in the drain, cell unit, normalizer and scorer. Gate
enables come from flops loaded one cycle early, duplicated so that each drives a short
net. The port skid registers sit behind gates opened by valid and ready, so idle ports
draw no clock power. The frame store's bank and byte selects have a gate of their own,
open while a framed item enters stage 3, because the byte select follows the K count in
every phase and would otherwise switch the frame store's byte multiplexers all step. At
least 90% of the flops sit behind a gate.

Operand isolation holds the multiplier inputs of a dead or idle lane at zero. A
disabled row or a dead hypothesis loads zero into its broadcast register. The register
of a dead hypothesis then keeps that zero with its gate closed, and a disabled row
reloads its zero in every operand cycle. Without operands every broadcast gate is
closed, so the nets across the array stay still. For example, with hypotheses 0 and 1
live, the broadcast, product and accumulator registers of columns 2 to 7 take no clock
edges after the first operand cycle of the utterance.

Test
----

Every flop is a scan flop, on eight core chains and one configuration chain, swapped
and stitched by the flow's own OpenDB script. No chain ends on a synchronizer's first
stage. ``scan_in`` and ``scan_out`` exist in the RTL, with ``scan_out`` tied low until
the chains are stitched. Once the clock tree is built, the flow reorders each chain leaf
by leaf of the tree, keeping its flops, its ports and its last flop, so that neighbours
on a chain share a clock arrival. In shift mode both clocks run at 10 ns, and the tester
drives both resets in step with them, since ``scan_mode`` bypasses the synchronizers.

Clock tree
----------

The core clock reaches about 9,900 flops and the eight macros, and the configuration
clock 79 flops. Almost every flop sits behind a clock gate, so the tree is planned around
the gates rather than the flops. The plan below is built by ``flow/clock_gates.py`` and
``flow/cts.tcl``, which find gates, flops and memories by query.

Synthesis gives each enable one gate, and a gate then clocks up to 248 flops spread over
90 um. With a subtree below every gate, gated flops hung one level below the ungated flops
and the gates, and register skew reached 283 ps. Instead, each gate is cloned by location
before the tree is built. The flops of a gate are split into compact groups, and every
group gets its own copy of the gate (same enable and test enable) at its centre, so each
gated net is one short leaf without buffers.

A clone's clock pin toggles in every cycle whether its enable is on or not. With the
1,188 clones as the sinks of the register tree, the tree's buffers and the gates' clock
pins drew 3.7 mW at idle (run closure-1, design review case 27). The clones of each gate
are therefore grouped again, and each group hangs on a parent gate of the same enable at
its centre. The parents, the gates that need no clone, the ungated flops and the
memories' clock pins are the sinks of one register tree per clock, and a stopped unit
stops its clones' clock pins and the delay buffers below them too. Two gates whose
enables cannot afford a parent's earlier clock keep their clones on the tree.

=============================== ===================================================
Item                            Plan
=============================== ===================================================
Gate clones                     at most 16 flops and 24 um (half perimeter) each,
                                ``ICGx4`` in LVT, at the centre of their flops
Parent gates                    at most 6 clones within 50 um each, ``ICGx5`` in
                                LVT, at the centre of their clones; none for the
                                frame store's gate (enable from ``frame_valid``)
                                and the weight buffer's head gate
Register tree                   H-tree from the clock port, ``BUFx12`` root,
                                ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT
Leaves                          at most 20 sinks within 40 um
Delays                          at a single clock pin, the longest delay cell
                                (``HB4xp67`` to ``HB1xp67`` in LVT) that fits the
                                gap, or ``BUFx2`` for a gap under 31 ps
Clones of a parent              a delay ahead of each clone more than 10 ps
                                earlier than its parent's latest
Depth below the tree            every sink padded below itself, a ``BUFx4`` that
                                drives its loads and delays above it, to within
                                6 ps of the deepest sink (a parent with its
                                clones); the two gates without parents take
                                theirs at the pin, and the memories at the pin
                                from a ``BUFx4``
Ungated flops                   one ``BUFx4`` ahead of each leaf's ungated flops,
                                then padded as above
Leaf balance                    a delay ahead of each leaf that is more than
                                10 ps early, in up to four rounds
Early register groups           a ``BUFx2`` delay at the clock input of each clone
                                or buffer whose registers arrive more than 64 ps
                                before the latest register, in up to two rounds
Memories                        up to 40 ps ahead of the registers (leaf
                                balance counts them 40 ps late)
Swap stage                      first the registers outside a 72 ps window
                                around the middle of the spread move in, one
                                clock cell one flavour faster or slower; then a
                                clock cell above the launching or capturing
                                register of a setup or hold miss that no data
                                cell can close, one flavour faster or slower,
                                kept only where neither worst slack falls below
                                its margin and the skew stays within 72 ps
Layers                          M4 to M7, sized for M5 wire
Insertion delay, core clock     478 ps at SS and 273 ps at FF, mean register
                                arrival on the routed extraction (444 and 255 ps
                                by sign-off, run release-1.1)
Register skew, core clock       at most 80 ps at SS and at FF, on the routed
                                database's extraction
Port registers                  within 47 ps (5% of the period) of the mean
                                arrival at every corner
Clock-pin slew                  at most 60 ps at TT
=============================== ===================================================

The memories sit up to 40 ps ahead of the registers. Their read paths, which are the tightest
in the frame store, gain that time, and their input paths lose it, which they can
afford. A parent gate is clocked a parent, a clone and their delays (about 150 ps at SS)
before its flops, so its enable path loses that time; the frame store's gate, whose
enable comes from ``frame_valid`` through two gates, and the weight buffer's head gate
missed setup with parents and keep their clones on the register tree, taking their delay
at the clock pin. Every gate enable is a timed path of its own: the enables of the port
skid gates come from the valid and ready pins through one level of logic, and the reset
synchronizer drives the enable of every gate (see Clock gates in reset), through a
buffer tree that repair builds.

Clock power
-----------

The clock cells draw about a third of the block's standard-cell power at full load and most
of it at idle. The cells above the gates toggle in every cycle, whatever the load, so they
set the idle power and weigh on the partial-load ratio. By class, at TT on the routed
netlist of run release-1.1 (``runs/release-1.1.rst``; run closure-7's netlist gave the
same figures):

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

Release 1.0 drew 6.393, 3.984 and 2.330 mW in its 2,904 clock cells
(``runs/closure-6.rst``, Clock power by class). The clock cells are 28.6% of the
standard-cell power at full load, 33.2% at partial load and 77.0% at idle.

Size
----

The plan is about 52,000 placed cells. Release 1.3 places 80,107 standard cells (release
1.2's 79,900, with 73,546 synthesized, and ECO 2's 207), counting the clock tree, parent
gates, delay padding, repair and hold buffers and 741 spare cells. That is 54% over the plan, and the miss stands in
``signoff/pending``. The array, frame store, scorer, cell unit and normalizer are each
far larger than planned. Three rows would save about 6,400 cells but raise partial-load
power to 55.1% of full load, so four rows stay (run rows). The table splits the 80,716
placed cells (11,171 um2) of run closure-5 by unit. It comes from ``flow/unit_cells.py``
on the final database of that run, which counts each buffer with the unit of most of its
loads and finds one cell fewer than sign-off:

==================== ======== ==========
Unit                 Cells    Area (um2)
==================== ======== ==========
``u_array``          20,503   2,882
``u_frame_store``    9,932    1,004
``u_scorer``         9,581    1,326
``u_lstm``           8,625    1,318
``u_norm``           8,287    1,229
``u_seq``            7,330    1,089
``u_drain``          5,601    843
``u_requant``        4,234    622
``u_weight_buffer``  3,629    506
``u_state_store``    1,693    159
``u_regs``           735      112
``u_bridge``         525      77
Top and resets       40       5
Total                80,715   11,171
==================== ======== ==========

Floorplan
---------

The core is about 300 x 150 um. Its area is the synthesized standard-cell area plus the
16,790 um2 of macros over a starting utilization of 54% (macros counted). The eight
macros stand in one row flush with the north core edge. Kit macro pins are all on one
vertical side, so the macros face each other in pairs across a channel and abut back to
back between pairs: frame banks 0 and 1, 2 and 3, the weight buffer and the state store,
the left one of each pair mirrored (MY). Channels are about 12 um wide beside the frame
banks and 10 um beside the others. The MAC array sits under the weight buffer, between
the frame select and the state store, in a region of about 55 x 55 um, so its broadcast
nets stay within about 55 um. The south edge holds the frame, weight, clock and reset,
token and score pins in that order, the west edge the register, configuration clock
and test pins. Signals route on M1 to M7, and M8 and M9 carry the supply mesh, whose M9
straps are the block's supply pins.
