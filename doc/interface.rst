SHIPROCK-ARE interface
======================

This document specifies what the neighbours of SHIPROCK-ARE see at its ports and
registers: the signals, the word formats, the register map, the order and padding of the
weight stream, and the outcome wherever two requests can meet on one address or
resource. The arithmetic that turns the streams into scores is in the SHIPROCK-ARE
specification.

Ports
-----

All data ports are valid/ready. A beat moves on a rising edge of ``clk`` at which both
valid and ready are high. Valid must not depend on ready, and a sender keeps valid and
data stable until the beat moves. Every ready and valid output of the block comes from a
flop ANDed with the inactive synchronized reset.

================== ==== ====== =========================================================
Signal             Dir  Width  Meaning
================== ==== ====== =========================================================
``clk``            in   1      Core clock, 943 ps or slower, and no slower than
                               ``clk_cfg``
``rst_n``          in   1      Core reset, active low, at least 16 ``clk`` cycles
``frame_valid``    in   1      Frame beat offered
``frame_ready``    out  1      Frame beat taken
``frame_data``     in   128    Frame beat
``weight_valid``   in   1      Weight beat offered
``weight_ready``   out  1      Weight beat taken
``weight_data``    in   128    Weight beat
``token_valid``    in   1      Token word offered
``token_ready``    out  1      Token word taken
``token_data``     in   32     Token word
``score_valid``    out  1      Score word offered
``score_ready``    in   1      Score word taken
``score_data``     out  64     Score word
``clk_cfg``        in   1      Configuration clock, 5 ns or faster but no faster
                               than ``clk``, asynchronous to ``clk``
``rst_cfg_n``      in   1      Configuration reset, active low, at least 4 ``clk_cfg``
                               cycles
``cfg_req``        in   1      Register request (four-phase)
``cfg_we``         in   1      Write when high, read when low
``cfg_addr``       in   12     Byte address
``cfg_wdata``      in   32     Write data
``cfg_ack``        out  1      Register acknowledge (four-phase)
``cfg_rdata``      out  32     Read data, valid while ``cfg_ack`` is high after a read
``scan_en``        in   1      Scan shift enable, also the clock gates' test enable
``scan_mode``      in   1      Test mode: bypasses the reset synchronizers
``scan_in``        in   9      Chain inputs, eight core chains then the configuration
                               chain
``scan_out``       out  9      Chain outputs, same order
================== ==== ====== =========================================================

In functional use ``scan_en`` and ``scan_mode`` are held low. The ``cfg_*`` signals are
synchronous to ``clk_cfg``, and all other data ports to ``clk``.

Pin order
~~~~~~~~~

The south edge holds, west to east: ``frame_valid``, ``frame_ready``,
``frame_data[0]`` to ``[127]``; ``weight_valid``, ``weight_ready``, ``weight_data[0]``
to ``[127]``; ``clk``, ``rst_n``; ``token_valid``, ``token_ready``, ``token_data[0]`` to
``[31]``; ``score_valid``, ``score_ready``, ``score_data[0]`` to ``[63]``. That is 362
pins. The west edge holds the ``cfg_*`` pins, ``clk_cfg``, ``rst_cfg_n`` and the
``scan_*`` pins. The committed pin list in ``flow/`` is the reference.

Word formats
------------

Frame beat
~~~~~~~~~~

An utterance's frames arrive as ``8F`` beats. Beat ``b`` carries bytes ``16q`` to
``16q + 15`` of frame ``t = b div 8`` with ``q = b mod 8``, element ``16q + i`` in bits
``8i+7:8i``.

Token word
~~~~~~~~~~

========= ===========================================================
Bits      Field
========= ===========================================================
11:0      Target token of this step (vocabulary row)
18:16     Hypothesis
31        Last: the hypothesis ends with this step
others    Ignored
========= ===========================================================

Score word
~~~~~~~~~~

========= ===========================================================
Bits      Field
========= ===========================================================
31:0      Score, signed Q12.20, the sum of the hypothesis' token
          log-probabilities
43:32     Token count, the number of steps scored (saturates at 4,095)
46:44     Hypothesis
48        Saturated: the score sum was clamped to a limit of the Q12.20
          range
49        Token range: some target token of the hypothesis was not below
          ``V``
47, 63:50 Zero
========= ===========================================================

Weight stream
-------------

The weight port carries one beat stream per step, with no gap or marker between steps.
With ``R`` array rows (``ROWS``, read from the ID register) and ``B = 1`` for ``R <= 4``
(``B = 2`` for ``R = 5``), a step's stream is:

1. Embedding block, 32 beats. Beat ``m`` carries elements ``2m`` and ``2m + 1`` of the
   eight hypotheses' token embeddings: element ``2m`` of hypothesis ``h`` in byte ``h``
   and element ``2m + 1`` in byte ``8 + h``. The system gathers the embedding of each
   hypothesis' previous token (the start token in the first step).
2. LSTM block: ``ceil(512 / R)`` groups.
3. Query block: ``ceil(128 / R)`` groups.
4. Output block: ``ceil(V / R)`` groups.

A group of rows ``R g`` to ``R g + R - 1`` with inner length ``K`` is ``B`` bias beats
followed by ``K R / 16`` weight beats. The bias of row ``R g + r`` is a little-endian
INT32 in bytes ``4r`` to ``4r + 3`` of the bias beats, and the other bias bytes are
ignored. The weight bytes run ``k`` outer and ``r`` inner: byte ``i`` of the group's
weight bytes (byte ``i mod 16`` of beat ``i div 16``) is ``W[R g + r][k]`` with
``k = i div R`` and ``r = i mod R``. Rows beyond the block's count (512, 128 or ``V``)
are padding: their bytes are ignored.

The columns of an LSTM row are ``k = 0`` to 63 for the embedding, 64 to 191 for the old
context and 192 to 319 for the old hidden vector. Gate row ``4j + g`` holds gate ``g``
(input, forget, cell candidate, output) of hidden unit ``j``. Query and output rows have
``K = 128`` over the new hidden vector.

At 4 rows and ``V = 4096`` a step's stream is 32 + 128 x 81 + 32 x 33 + 1,024 x 33 =
45,248 beats.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address that is not a multiple of 4
is unmapped. Reads of unmapped addresses return zero, and writes to them or to read-only
fields are ignored. Bits outside the listed fields read 0, and writes to them are
ignored.

======= ============== ==== ============= ===========================================
Address Name           Type Reset         Fields
======= ============== ==== ============= ===========================================
0x000   ID             RO   0x5241_0VRR   [31:16] 0x5241, [15:8] version ``V``
                                          (1 in release 1.1, 2 from release 1.2),
                                          [7:0] ``ROWS``
0x004   CONTROL        WO   0             [0] START (reads return 0)
0x008   STATUS         RO,  0             [0] BUSY, [1] LOADING, [2] TOKEN_ERROR
                       W1C                (sticky, write 1 to clear), [3]
                                          START_IGNORED (sticky, write 1 to clear)
0x00C   FRAMES         RW   256           [8:0] frame count
0x010   VOCAB          RW   4096          [12:0] vocabulary size
0x014   LIVE           RW   0xFF          [7:0] live-hypothesis mask
0x018   STEP           RO   0             [15:0] steps completed in the current or
                                          last utterance (0 from START)
0x01C   STEP_CYCLES    RO   0             [31:0] cycles of the last completed step
0x020   RQ_LSTM        RW   0x0000_0001   [15:0] multiplier, [21:16] shift
0x024   RQ_QUERY       RW   0x0000_0001   same
0x028   RQ_SCORE       RW   0x0000_0001   same
0x02C   RQ_CONTEXT     RW   0x0000_0001   same
0x030   RQ_VOCAB       RW   0x0000_0001   same
0x034   ERR_INFO       RO   0             [7:0] ERR_HYP, [8] ERR_DUP, [31:16]
                                          ERR_STEP (from release 1.2, see below)
======= ============== ==== ============= ===========================================

FRAMES is used as ``min(max(FRAMES, 1), 256)`` and VOCAB as ``min(max(VOCAB, 1),
4096)``. STEP_CYCLES counts core cycles from the first cycle of a step's EMB phase to
the last cycle of its EMIT phase, port stalls included.

Token errors
~~~~~~~~~~~~

A token word is discarded when its hypothesis is dead (not live in this utterance) or
already has its token for this step. STATUS.TOKEN_ERROR says that this happened, and
ERR_INFO, added in release 1.2, says where. Bit ``h`` of ERR_HYP is set when a word for
hypothesis ``h`` is discarded, and stays set. ERR_DUP and ERR_STEP describe the first
discarded word since ERR_INFO was last cleared: ERR_DUP is 1 when that word was a
second token for a live hypothesis and 0 when its hypothesis was dead, and ERR_STEP is
the value of STEP when the word was taken. Later discarded words only add their bits to
ERR_HYP.

A write with bit 2 set to STATUS clears TOKEN_ERROR and ERR_INFO together, and a core
reset clears both. START does not clear them, so the record of one utterance can be
read after the next one has started. For example, with LIVE = 0x0F, a token for
hypothesis 5 in the third step and then a second token for hypothesis 1 in the fourth
give ERR_HYP = 0x22, ERR_DUP = 0 and ERR_STEP = 2. In release 1.1 a read of 0x034
returns zero.

Register access
~~~~~~~~~~~~~~~

An access is a four-phase handshake. The requester raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable, the block raises ``cfg_ack`` when the access is
done (``cfg_rdata`` valid with it for a read), the requester drops ``cfg_req``, and the
block drops ``cfg_ack``. The requester may raise the next request once it sees
``cfg_ack`` low. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are stable while ``cfg_req``
is high and free while it is low. An access takes about nine ``clk_cfg`` cycles (45 ns):
about four from ``cfg_req`` to ``cfg_ack``, and four or five more before the next
request is taken, while the acknowledge settles after ``cfg_req`` falls. ``clk_cfg`` may
stop while ``cfg_req`` and ``cfg_ack`` are low.

Operation
---------

An utterance starts with a write of 1 to CONTROL.START while STATUS.BUSY is low and LIVE
is not zero. The block then copies FRAMES, VOCAB, LIVE and the RQ registers into working
copies, raises BUSY and LOADING, and takes exactly ``8F`` frame beats. LOADING then
falls and the steps begin. Each step takes its weight beats as the phases need them,
takes one token word for each live hypothesis, and ends by sending one score word for
each live hypothesis whose token carried the last flag. Those hypotheses are dead from
the next step on. When no hypothesis is live, BUSY falls.

A typical sequence for one utterance with ``n`` steps is: program the registers, write
START, stream ``8F`` frame beats, stream ``n`` step streams on the weight port, and
send each step's token words, while taking score words as they come.

Where requests meet
-------------------

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
Write to FRAMES, VOCAB, LIVE or an RQ register   Stored at once, read back at once, used from
while BUSY                                       the next START. The running utterance keeps
                                                 its working copies.
START while BUSY, or with LIVE = 0               Ignored, STATUS.START_IGNORED set
Frame beat offered outside LOADING               Not taken (``frame_ready`` low)
Weight beats offered ahead of need               Taken while the 512-beat FIFO has room, also
                                                 before START and across step boundaries
Token word for a live hypothesis that has no     Taken and used for this step
token yet in this step
Token word for a dead hypothesis, or for one     Taken and discarded, STATUS.TOKEN_ERROR set,
that already has this step's token               ERR_HYP bit set, ERR_DUP and ERR_STEP
                                                 recorded if ERR_INFO was clear
Token word discarded in the core cycle of a      The word is recorded as the first since the
STATUS write that clears TOKEN_ERROR             clear: TOKEN_ERROR is set and ERR_INFO holds
                                                 that word's ERR_HYP bit, kind and step alone
STATUS write with bit 2 clear, a write to        No effect on TOKEN_ERROR or ERR_INFO
ERR_INFO, or START
Read of ERR_INFO or STATUS in the core cycle in  The read returns the value from before or
which a token word is discarded                  after that word, with every field of the one
                                                 register from the same cycle
Token words when every live hypothesis has its   Not taken (``token_ready`` low) until the
token for this step                              next step begins. Tokens are taken only while
                                                 BUSY and LOADING is low
Missing token when VOCAB is due                  The step waits before VOCAB
Score port held (``score_ready`` low)            EMIT waits, the next step does not start,
                                                 and the weight FIFO fills and back-pressures
Weight port empty                                The step waits where it needs the next beat
Register access during a core reset              The request waits and is carried out after
                                                 the reset ends. A read whose acknowledge the
                                                 configuration side had already seen
                                                 completes with the value read before the
                                                 reset. A write acknowledged before a core
                                                 reset has no effect beyond the reset, which
                                                 restores the reset value. An access whose
                                                 ``cfg_ack`` rises while ``rst_n`` is low was
                                                 carried out before the reset, and one whose
                                                 ``cfg_ack`` rises after ``rst_n`` rises was
                                                 carried out after it
Register access during a configuration reset     ``cfg_req`` is low while ``rst_cfg_n`` is low,
                                                 and ``cfg_ack`` is low during the reset. An
                                                 access that the core had already taken
                                                 completes in the core. The requester cannot
                                                 tell whether an access cut by a configuration
                                                 reset was carried out, and a repeated access
                                                 is carried out again (a repeated START sets
                                                 START_IGNORED, and a repeated clear acts
                                                 twice)
Core reset                                       Returns the port skids and the weight FIFO
                                                 to empty. TOKEN_ERROR and ERR_INFO read 0
                                                 after it. No token word is taken during it,
                                                 so nothing is recorded then
Configuration reset alone                        TOKEN_ERROR and ERR_INFO keep their values
Core reset during a transfer                     The beat in flight is not taken, the port's
                                                 ready and valid go low from the reset's first
                                                 cycle, and the utterance is abandoned
================================================ ==============================================
