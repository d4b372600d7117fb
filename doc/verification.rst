SHIPROCK-ARE verification
=========================

The engine is checked against a bit-exact reference model written in Python
(``model/are_model.py``). The model and the testbench build the same port streams from
one stimulus hash, so a test case is described by a handful of numbers, the token words
and the expected score words. The case generator (``model/gen_cases.py``) picks the
requantization settings and the target tokens, runs the model and writes one case file
per case into ``tests/cases/``. The testbench reads a case file, programs the registers,
drives the frame, weight and token ports and compares every score word with the file.

Both scripts run from the repository root with the machine's Python 3 and numpy::

    python3 model/gen_cases.py
    python3 -m pytest -q tests

The first rewrites the case files and prints, for each case, its stream sizes and number
of score words and then the expected scores. It takes about a second, and the tests take
a few seconds. A case file that differs from what the generator writes now fails the
tests, so the files must be regenerated and committed together with any change to the
model or the generator.

Reference model
---------------

The model follows the rules of the SHIPROCK-ARE specification (section Arithmetic) and
the ports, word formats and registers of the SHIPROCK-ARE interface. An ``Engine``
holds the register file and takes its working copies at START, with FRAMES and VOCAB
clamped as the interface states. It then takes the ``8F`` frame beats and, for each
step, the step's weight beats and token words, and returns the score words of the
hypotheses whose token carried the last flag. The first step reads a zero state, and
each later step reads the hidden, cell and context values of the step before.

The weight stream is parsed by ``ROWS`` the way the sequencer unpacks it (bias beats,
then weight bytes with ``k`` outer and the row inner, padding rows at the end of each
block), so a layout error changes the scores. The scores themselves do not depend on
``ROWS``, and the tests check that 3, 4 and 5 rows give the same words. Bytes that the
interface declares ignored (padding rows and the spare bytes of bias beats) may carry
anything. Lanes of hypotheses that are not live get zero operands, as the array's
operand isolation gives them, and never reach a score word.

The model has no notion of cycles. It takes each stream as a complete array, so
back-pressure, stalls, resets and STEP_CYCLES are left to the testbench. For debugging a
mismatch, ``Engine.trace`` keeps every step's intermediate values per hypothesis: gate
pre-activations, cell and hidden values, query, scores, running maximum, exponents,
sums, reciprocals, attention weights, context, logits and the log-probability.

Two rules are worth knowing when the scorer is compared with the model. ``LOGT`` and
the log-probability are computed as exact integers, and ``LOGT`` reaches 34,060 at
``s = 2^28 - 1`` (ln 4096 is above 8), so the scorer must hold it in at least 17 signed
bits, one more than Q3.12 has. The saturation flag is set when the exact
sum lies outside the Q12.20 range, so a sum that lands exactly on ``-2^31`` does not set
it.

Stimulus
--------

Every stimulus byte comes from one 32-bit hash, computed modulo ``2^32`` in the same way
in Python and SystemVerilog::

    hash(seed, s, n, i):
        x = seed * 0x9E3779B1 + s * 0x85EBCA77 + n * 0xC2B2AE3D + i * 0x27D4EB2F
        x ^= x >> 15
        x *= 0x2C1B3C6D
        x ^= x >> 12
        x *= 0x297A2D39
        x ^= x >> 15
        return x

A stimulus byte is the low byte of the hash read as a signed INT8. The data map onto the
hash arguments as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Data
     - Hash arguments ``(seed, s, n, i)``
     - Value
   * - Element ``e`` of frame ``t``
     - ``(seed, 0, 0, 128 t + e)``
     - stimulus byte
   * - Weight ``W[row][k]`` of block ``b``
     - ``(seed, 1, 0, (b << 20) | (row << 9) | k)``
     - stimulus byte
   * - Bias of row ``row`` of block ``b``
     - ``(seed, 2, 0, (b << 20) | row)``
     - ``(hash & 0x3FFF) - 0x2000``, an INT32
   * - Element ``e`` of the embedding of hypothesis ``h`` in step ``n`` (from 0)
     - ``(seed, 3, n, 64 h + e)``
     - stimulus byte
   * - Target token of hypothesis ``h`` in step ``n``
     - ``(seed, 4, n, h)``
     - ``hash mod V``

Block 0 holds the LSTM rows (0 to 511, ``K = 320``), block 1 the query rows (0 to 127,
``K = 128``) and block 2 the output rows (0 to ``V - 1``, ``K = 128``), each numbered
from 0 within its block. Weights and biases are the same in every step, while the
embeddings change from step to step. The embedding block carries all eight hypotheses,
live or not. The generator writes zero into padding rows and spare bias bytes. The token
hash is used only by the generator, and the testbench takes the tokens from the case
file.

Requantization settings
~~~~~~~~~~~~~~~~~~~~~~~

The generator sets each phase's multiplier ``M`` and shift ``S`` from the accumulators
of the first step. For every phase in turn it takes the accumulators of the live
hypotheses and the real rows, computes their standard deviation in integer arithmetic,
and chooses the largest ``S`` (at most 47) for which ``M = round(target x 2^S / std)``
fits in 16 bits. The requantized values then have about the standard deviation below,
which spreads them over their format with almost no saturation.

======== ============ =================================
Phase    Target std   Meaning
======== ============ =================================
LSTM     6,144        1.5 in Q3.12
QUERY    32           a quarter of the INT8 range
SCORE    512          2 nats in Q7.8
CONTEXT  32           a quarter of the INT8 range
VOCAB    512          2 nats in Q7.8
======== ============ =================================

Later steps add the old hidden and context values to the LSTM inputs, so their gate
values spread about a third wider. The saturate case sets VOCAB to ``M = 65535`` and
``S = 0``, so nearly every logit sits at an end of Q7.8.

Case files
----------

A case file ``tests/cases/NAME.hex`` is read with ``$readmemh``. Its first line is a
``//`` comment saying that it is generated, and it then holds exactly 784 lines of one
32-bit word each in hexadecimal, with no further comments. Unused words are zero.

=============================== ==================================================
Word                            Contents
=============================== ==================================================
0                               Format tag ``0x41524331``
1                               ``F``, frames (1 to 256)
2                               ``V``, vocabulary size (1 to 4,096)
3                               LIVE mask (bits 7:0)
4                               Seed
5                               ``N``, steps (1 to 32)
6 to 10                         RQ_LSTM, RQ_QUERY, RQ_SCORE, RQ_CONTEXT, RQ_VOCAB
                                as register values
11                              ``ROWS`` that the generator ran with
12                              ``E``, number of expected score words
13 to 15                        Zero
``16 + 8 n + h``                Token word of hypothesis ``h`` in step ``n``, or 0
                                when nothing is sent
``272 + 2 e``, ``273 + 2 e``    Low and high 32 bits of expected score word ``e``
=============================== ==================================================

A token word is the port's token word with bit 30 set to mark it as present. The
testbench clears bit 30 before sending it. A live hypothesis has a token word in every
step up to and including the one whose word carries the last flag. Token words for a
hypothesis that is not live appear only in cases that test TOKEN_ERROR. Score words are
listed in emission order, steps in order and hypotheses ascending within a step.

Word 11 records the array rows read from ``are_pkg``. The expected words do not depend
on it, but the stream that the testbench builds does.

Cases
-----

=========== ===== ====== ====== ===== ================== ====== ======================================
Case        F     V      LIVE   Steps Hypothesis ends    Score  Use
                                      at step            words
=========== ===== ====== ====== ===== ================== ====== ======================================
workload    256   4,096  0xFF   1     0                  8      Throughput figure and full-load power
short       64    512    0xFF   1     0                  8      Short-utterance throughput figure
partial     256   4,096  0x24   1     0                  2      Partial-load power, two live
one_live    5     37     0x08   2     1                  1      A single live hypothesis (3), dead
                                                                 slots as bubbles
staggered   7     37     0xFF   4     ``h mod 4``        8      Hypotheses ending in different steps,
                                                                 ``F`` and ``V`` not multiples of
                                                                 ``ROWS``, targets 0 and ``V - 1``
one_frame   1     9      0x5A   2     1                  4      Single frame, attention weight
                                                                 saturated at 127
saturate    1     4      0x03   10    9                  2      Score saturation and the token-range
                                                                 flag
small       3     11     0xFF   2     1                  8      Cheap case for reset and
                                                                 back-pressure runs
rescale     2     37     0xFF   2     1                  8      Rescales whose exact product reaches
                                                                 the score words
rq_shift    3     11     0xFF   2     1                  8      Case small with RQ_QUERY at S 49 and
                                                                 RQ_VOCAB at S 63 (M 65,535), where
                                                                 every logit is 0
=========== ===== ====== ====== ===== ================== ====== ======================================

In the saturate case hypothesis 0 takes a target whose logit is -32,768 while the
maximum is 32,767 in every step, so each step adds about -256.0 to its score. The sum
crosses -2,048 in step 7 and stays at ``-2^31`` with the saturation flag set. After the
ten steps a plain 32-bit sum would have wrapped to about +1,533. Hypothesis 1 takes
token 4, which is not below ``V``, in step 4, and its word carries the token-range flag.
The generator searches the seed from ``0x5A700000`` upwards until hypothesis 0 has
logits at both ends of Q7.8 in every step.

The rescale case is there for the scorer's rescale product ``s EXPT``, which goes
through a tree of 3:2 compressors. An error of one carry in the upper partial products
moves the new sum by 16, and ``logt`` keeps only nine bits of a sum of at least 65,535,
so in the other cases such an error almost never reaches a score word. The generator
searches the seed from ``0x5C000000`` upwards until at least two rescales have a one in
partial-product row 12 and a zero in row 14 at bit 19, so that the first compressor of
rows 12 to 14 takes its carry into bit 20 from rows 12 and 13 alone, and the score
changes when that carry is wrong. None of the other cases has such a rescale.

Model tests
-----------

``tests/test_model.py`` checks every arithmetic function at its edges (rounding ties of
both signs, the sigmoid breakpoints, the tanh clamp, the exponent table boundary, the
reciprocal, the attention-weight and score saturation, ``LOGT``), the word formats, the
registers and the clamping of FRAMES and VOCAB. It checks the stream length (45,248
beats at 4 rows and ``V = 4096``) and the position of sample weights, biases, embedding
bytes and padding at 3, 4 and 5 rows against the formulas of the interface document.
Every case with a small vocabulary is run at 3, 4 and 5 rows, and three cases are also
recomputed by plain per-hypothesis loops that take the weights from the hash instead of
the stream. The rescale case is checked for its two rescales, and five cases for exponent
sums of at least 65,535 for every live hypothesis and zero for every dead one. A last
test regenerates all case files into a temporary folder and compares them with the
committed ones.

Testbench runs
--------------

The testbench runs are listed below.

The testbench (``tb/shiprock_are_tb.sv``, with the stimulus functions in
``tb/are_stimulus_pkg.sv``) is written from the interface and the specification alone.
It drives ``clk`` at the period given by ``+period_ns`` and ``clk_cfg`` at 5 ns with a
phase taken from ``+seed``, reads ``ROWS`` from the ID register and builds the frame
and weight streams for that row count. Bytes that the interface declares ignored carry
junk from a hash space of their own (``+pad=zero`` sends zeros instead), so a layout
error in the padding changes the scores. Each port has its own process, so valid and
ready gaps are drawn per port and per run. Every score word is compared bit-exact with
the case file, in order.

Every run also checks the following, from the first reset on:

* No ready or valid output is high while the synchronized core reset acts or in its
  first cycle after, which at the pins is the rising edges two and three cycles after
  ``rst_n`` is sampled low. No beat moves then.
* A score word once offered stays valid and unchanged until it is taken.
* ``cfg_ack`` rises only while ``cfg_req`` is high, falls only after ``cfg_req`` has
  fallen (a core reset may cut it short), is low in a configuration reset, and
  ``cfg_rdata`` holds while a read is acknowledged.
* No frame beat is taken before START or beyond ``8F``, no token word outside BUSY or
  before the last frame beat, and no weight beat beyond the stream. At the end of an
  utterance every beat and token has been taken, BUSY and LOADING are low, STEP equals
  the number of steps and STEP_CYCLES is not zero.
* A watchdog ends a run that stops making progress, with the counts of beats, tokens
  and score words reached.

The gapped runs (one_live, staggered, one_frame, saturate and rescale) also read STEP,
STEP_CYCLES and STEP again every 100 to 1,500 core cycles while the utterance runs.
Where both STEP reads agree, STEP_CYCLES must read 0 until the first step has ended and
must then keep its value for as long as STEP does, because it holds the last completed
step. A run with fewer samples than twice its number of steps fails.

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL`` with the number of errors and
the first one. The throughput runs print ``FIGURE step_cycles`` and
``FIGURE short_step_cycles`` from STEP_CYCLES, and ``FIGURE array_rows`` comes from the
ID register. The power runs print ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``. For workload and partial the window runs from the last frame
beat to the last score word, so it covers the decoder step. The idle window has the
workload's length.

.. list-table::
   :header-rows: 1
   :widths: 12 26 50 12

   * - Run
     - Plusargs
     - What it checks
     - Core cycles
   * - workload
     - ``+test=workload``
     - Case workload with every port at full rate. Scores, step cycles, the full-load
       power window
     - 200,000
   * - short
     - ``+test=short``
     - Case short at full rate. Scores and step cycles
     - 70,000
   * - partial
     - ``+test=partial``
     - Case partial (two live) at full rate, with FRAMES and VOCAB written as 0x1FF and
       0x1FFF so that the block clamps them to 256 and 4,096. Scores, the partial-load
       power window
     - 200,000
   * - idle
     - ``+test=idle``
     - Registers programmed as for workload and no START, ports idle for the length of
       a workload step. ``frame_ready``, ``token_ready`` and ``score_valid`` stay low,
       STATUS and STEP stay zero. The idle power window
     - 197,000
   * - one_live
     - ``+test=one_live +seed=11``
     - Case one_live with random gaps and pauses on all four ports, and a frame beat
       offered after the last one that must not be taken
     - 100,000
   * - staggered
     - ``+test=staggered +seed=12``
     - Case staggered with gaps. In step 1 a second token for a live hypothesis (with
       another target) and a token for a hypothesis that ended in step 0 are sent before
       the step's last live token. TOKEN_ERROR is set, cleared by a write of 1, and the
       scores do not change
     - 196,000
   * - one_frame
     - ``+test=one_frame +seed=13``
     - Case one_frame with gaps, FRAMES written as 0 (used as 1), and a duplicate token
       and a token for a hypothesis that was never live in step 0
     - 98,000
   * - saturate
     - ``+test=saturate +seed=14``
     - Case saturate (ten steps) with gaps and FRAMES written as 0. The saturation and
       token-range flags
     - 472,000
   * - rescale
     - ``+test=rescale +seed=17``
     - Case rescale with gaps
     - 96,000
   * - registers
     - ``+test=registers +seed=15``
     - Reset values, unmapped and read-only addresses, field widths, write-1-to-clear,
       START with LIVE zero and START while busy (START_IGNORED), at least 512 weight
       beats taken before START, BUSY and LOADING while the frame port is held. During
       case small, writes to VOCAB, FRAMES, LIVE and the RQ registers with values that
       would change the utterance are read back at once and leave the scores as they
       are. A second utterance of case small then starts from the registers as
       programmed again and gives the same scores
     - 206,000
   * - resets
     - ``+test=resets +seed=16 +verilator+rand+reset+2 +verilator+seed+16``
     - Both resets at their minimum lengths from a random start. A core reset after
       writes of other data (registers read their reset values) with a read in the first
       cycle after it. A core reset at each of 64 core cycles around a read and around a
       write of VOCAB, and a configuration reset at each of 10 cycles around a write and
       a read of FRAMES (every other one with the request held through it), each
       followed by a read in its first cycle after and a check of every register
       against the outcomes that the SHIPROCK-ARE interface gives (section Where
       requests meet). A core reset alone while frames load,
       both resets together while a token and weights wait and a read is in flight, a
       core reset while a score word waits with ``score_ready`` low. After each, the
       senders offer the next utterance's beats in the first cycle after the reset. A
       last utterance of case small with three configuration resets during it gives the
       expected scores and leaves the core registers unchanged
     - 220,000

ECO 1 bench
-----------

ECO 1 (ERR_INFO, ID version 2) has its own copy of the bench, made by
``eco/eco1/bench.patch`` under ``build/eco1/src`` and named in ``eco/eco1/design.json``.
It keeps the eleven runs above and their checks, with the ID check moved to version 2,
and adds a twelfth run.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Run
     - Plusargs
     - What it checks
   * - err_info
     - ``+test=err_info +seed=18``
     - Case staggered with LIVE = 0xEE, so that hypotheses 0 and 4 are never live and
       the others end in steps 1 to 3. Tokens for dead hypotheses of both kinds and
       second tokens, on every hypothesis and in steps 0 to 3, are checked against a
       model of ERR_INFO at every read, with TOKEN_ERROR set exactly when ERR_HYP is
       not zero. Writes that must not clear (STATUS with bit 2 clear, writes to
       ERR_INFO, START while busy and an accepted START), a configuration reset alone,
       and a core reset that clears the record. A pair of discarded words is swept
       cycle by cycle across a clearing STATUS write, and a read of ERR_INFO and of
       STATUS across a discarded word. Each sweep must show the outcome of a word
       discarded in the clearing cycle, and every read must return one whole value

ERR_STEP reaches only 0 to 3 here, so a stuck bit of ERR_STEP above bit 1 is not
caught. On run eco1-functions (``signoff run signoff/shiprock_are_eco1.toml --only
lock,design,bench,mutants,coverage``) all twelve runs passed in 22.3 s of simulation,
mutants caught 28 of 30 (two survivors outside the new logic, in the normalizer and the
score port) and 20 of 20 in control logic, and coverage reached 99.69% of lines and
97.99% of branches. None of the drawn mutants fell in the new logic.

ECO 2 bench
-----------

ECO 2 (the requantizer's rounding constant for shifts from 49 up) has its copy of the
bench under ``build/eco2/src``, with ECO 1's patches, named in ``eco/eco2/design.json``.
Sign-off allows twelve runs, so the partial-load run leaves its list for the run rq_shift
and stays in the own power check, which runs it on the routed netlist and requires
``BENCH PASS`` there (``tests/power``). The RTL and the synthesized netlist no longer run it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Run
     - Plusargs
     - What it checks
   * - rq_shift
     - ``+test=rq_shift +seed=19``
     - Case rq_shift with gaps. Every result of QUERY and VOCAB is 0, so each score
       word carries twice the step score of eleven equal logits. Without the mend the
       run fails with six of its eight words wrong, the first 0x00000002ffb34c00 against
       0x00000002ffb35c00

Only VOCAB's results reach the score words unchanged. A result of -1 in place of 0 in an
earlier phase moves the next phase's accumulators by less than its shift rounds away,
and a phase at ``S >= 48`` gives 0 whatever its input, so the run shows the fault of
VOCAB at ``S = 63`` and not that of QUERY at 49. The requantizer's own check covers
every shift and phase.

Requantizer check
-----------------

``make requant-unit`` (``tests/requant``) runs the requantizer alone in Icarus Verilog
with a stand-in model of the clock-gating cell. For every shift from 0 to 63 it sends 400
slots, with the accumulator and multiplier at their extremes and at random, across the
five phases, and compares each result with ``SAT_w(RHAZ(a * M, S))`` three cycles later.
It must pass on ECO 2's sources (25,600 slots, no miss) and fail on two bad inputs:
ECO 1's sources, without the mend (2,766 misses, first at ``S = 49``), and ECO 2's with
``tests/cases/requant_round_half_39.patch``, which decodes bit 39 of the rounding
constant from ``S = 39`` in place of 40. That is the one survivor of sign-off's mutants in
the new line: no case shifts VOCAB by 39 or 40, so no score word shows it.

Mutants and coverage
--------------------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and each must make some run fail. Four of the first draw survived the ten runs
of run full-pass. Two of them are now caught, and the other two change no output under
any input, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - ``are_seq_ports``: ``score_en_q`` held at 1
     - Equivalent. The score skid's gate opens on ``score_en_q``, ``emit_go`` or reset,
       and ``score_en_q`` is the registered form of "emission running or a word queued"
       in the cycle before. So whenever the gate is closed the emission is idle, the
       queue is empty and ``score_valid`` is low, and every flop behind the gate would
       load the value it already holds: nothing is pushed or popped, so the index,
       pointers and queue words hold, and the count and valid bit stay zero. Keeping
       the gate open costs clock power in idle and shows at no port.
   * - ``are_scorer``: one bit of the rescale compressor tree inverted (row 13 into
       the carry of rows 12 to 14, bit 19)
     - Caught by run rescale, whose case was searched for this carry as described
       under Cases.
   * - ``are_normalizer``: ``divisor[13]`` stuck at 0 in ``divisor == 0``
     - Equivalent. The compare then also holds for a sum of exactly 8,192. The frame at
       a live hypothesis' maximum has index ``(m - s + 4) >> 3 = 0`` and adds
       ``EXPT(0) = 65,535``, so a live sum is at least 65,535. A dead hypothesis has its
       score slots stored as zero and its maximum at -32,768, so every index falls
       outside the table and its sum is 0. The largest sum, 256 x 65,535, is below
       2^24, so the sum never wraps, and no input gives 8,192.
   * - ``are_seq``: ``step_end`` held at 1 in the STEP_CYCLES logic
     - Caught by every gapped run. STEP_CYCLES then follows the cycle counter while a
       step runs, and the reads of STEP_CYCLES during the utterance see it move.

The specification gives no exact cycle count for a step, so the bench still bounds
STEP_CYCLES from the throughput rule instead of comparing it with a number.

``signoff run --only coverage`` holds the runs to the 90% line and branch bars. In run
full-pass the figures were 99.7% of lines, 98.0% of branches, and 86.7% of the mutants
(100% in control logic). With the eleven runs of commit 3bc1032 (``signoff run --only
lock,design,bench,mutants,coverage``) the mutants check caught 28 of 30 (93.3%) and 20
of 20 in control logic, the two survivors being the equivalent ones above, and coverage
was 99.7% of lines and 98.0% of branches.

Netlist checks
--------------

Three checks of the project's own run on the gate-level netlist. Each has a committed
bad input on which it must fail, and ``make own`` runs both.

================================= ================================ ==============================================
Check                             What it does                     Bad input
================================= ================================ ==============================================
``tests/xcheck``                  Four-state Icarus run of the     ``tests/cases/xcheck_bad_top.v``, a top whose
                                  synthesized netlist, no control  reset leaves an output unknown
                                  output unknown after reset
``tests/scan``                    Shift through all nine chains of ``tests/cases/scan_cut_chain.txt``, the scan
                                  the routed netlist in Icarus,    input of one flop of chain 3 tied low
                                  each pattern back after exactly
                                  the chain's length, no X
``tests/power``                   The workload, partial and idle   ``tests/cases/power_idle_as_full.txt``, the
                                  runs on the routed netlist in    full-load run in the idle role
                                  Verilator, power over one step
                                  with the extracted SPEF at TT
================================= ================================ ==============================================

The shift simulation has no delays and its flop model updates after every flop has
sampled, so it shows the chains' connectivity and inversion and leaves shift hold to
timing. It checks each chain's length and inversion, not the order of its flops. The
power runs take their activity from a replay of the recorded ports, because Verilator
fails with an internal error when the bench itself is built with tracing. The replay is
checked against the recording at every output change.
