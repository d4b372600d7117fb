Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and who worked concrete cases through it by hand. A second reading of the plan
and the requirements added cases 13 to 16. Nothing was run in either review. Case 17
comes from the power figures of run full-pass-eco. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that covers it.
Bench runs are named as in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With one live hypothesis the drain skipped dead slots, so the logits of
       hypothesis 0 reached the scorer on consecutive cycles and a log-sum-exp loop of
       two or more stages read a stale maximum and sum.
     - serious
     - The drain issues fixed (row, hypothesis) slots and dead slots pass as gated
       bubbles, so a hypothesis recurs at most every 8 cycles.
     - Bench runs one_live and partial, scores bit-exact against the model
   * - 2
     - NORM rewrote score words once per live hypothesis, so with one live hypothesis
       the single-port old-state macro needed a read and a write in one cycle.
     - moderate
     - NORM takes one word per 8 slots (one read and one write in 8 cycles), and the
       write wins a conflict.
     - Bench runs one_live and partial, and the state store's assertion that no macro
       sees two accesses in a cycle
   * - 3
     - An embedding block in hypothesis order put 16 elements of one hypothesis in a
       beat, but a state word holds two elements of all eight hypotheses and the kit
       macros have no byte mask.
     - moderate
     - Beat m of the embedding block carries elements 2m and 2m + 1 of hypotheses 0 to 7,
       one beat per state word.
     - Bench run workload, with distinct embeddings per hypothesis and step
   * - 4
     - At 3 rows a CONTEXT group crossed a 32-byte word and a SCORE group needed two
       addresses in one bank, and at 5 rows SCORE put frames 0 and 4 in bank 0.
     - serious
     - SCORE groups hold at most four consecutive frames with an address per bank,
       CONTEXT groups never cross a word, and one row idles in SCORE at 5 rows.
     - Model tests at 3, 4 and 5 rows, and the bench at the chosen 4 rows
   * - 5
     - A macro read plus a rounded 16 x 16 product and saturation came to about 1.1 ns
       against 0.913 ns.
     - serious
     - The exponent word is read at least two cycles ahead and each multiplier is cut
       after its compressor tree.
     - Placed timing at SS, worst paths in the placement run record
   * - 6
     - 32 lanes of about 49 um2 fill a 40 x 40 um region at 100% before sizing and
       buffering.
     - moderate
     - The array region is about 55 x 55 um, allowed under the state store.
     - Placement run record (placed slack). Open: the array's own density and its
       broadcast path slack are not reported yet
   * - 7
     - The cell figure in the limits is twice the planned size, so the size check passes
       a netlist of up to 156,000 cells.
     - moderate
     - No change. The figure is a ceiling for the synthesized netlist, and the 52,000-cell
       target is held by the placed-cell count and the choice of rows.
     - Placed-cell count in every run record
   * - 8
     - Both M6 and M8 are horizontal, so with nothing on M7 the M6 straps reach the M9
       pins only where they happen to overlap.
     - moderate
     - Sparse M7 straps join M6 to M8, with via cut pitches that the kit's rules allow.
     - Sign-off grid and IR checks of run full-pass: the grid is in one piece and the
       static drop is 1.87% over the M9 pins
   * - 9
     - On the first reset edge the enable flops closed every gate, so registers behind
       them kept their power-up value.
     - serious
     - Every gate enable is forced open while its domain's synchronized reset is
       asserted, and the minimum reset length counts the synchronizer, the enable flop
       and the target flop.
     - Four-state reset check on the synthesized netlist, bench run resets from a random
       start, and sign-off gatesim of run full-pass from three random starts and from all
       ones, on the synthesized and the routed netlist
   * - 10
     - A core reset after the core raised the acknowledge, but before the configuration
       side saw it, cleared the read-data register while the requester captured it.
     - serious
     - The core-side read-data register has no reset and loads only on a core read.
     - Bench run resets, core reset in each cycle of a register read
   * - 11
     - Writing VOCAB from 4,096 to 512 during VOCAB ended the phase early, so output
       weights were taken as the next step's embeddings.
     - moderate
     - VOCAB, FRAMES, LIVE and the RQ registers are copied at START, and writes while
       busy take effect at the next utterance.
     - Bench run registers, writes of each register during a step
   * - 12
     - A ready flop with a synchronous reset was still high at the edge where the skid
       was cleared, so the neighbour counted a dropped beat.
     - moderate
     - Each ready output is its flop ANDed with the inactive synchronized reset.
     - Bench run resets, reset of each domain in mid-traffic on every port
   * - 13
     - The per-hypothesis Q12.20 sum had no overflow rule. At -8.3 per token a poor
       hypothesis wrapped from -2046 to about +2041 after 247 tokens and ranked first.
     - serious
     - The sum saturates at the Q12.20 limits and sets a flag in the score word, which
       stays set for the utterance.
     - Bench run saturate (about -256 per step, crosses -2048), model test that a
       wrapping sum would turn positive
   * - 14
     - With the forcing passed through the enable flop, every gate stayed open for one
       edge after reset, so VOCAB, FRAMES and LIVE loaded the bridge's held write data.
     - serious
     - Gate-enable flops reset to closed, and the synchronized reset is ORed into each
       enable after its flop, so the forcing ends with the reset.
     - Bench run resets, core reset after a configuration write of other data, then the
       registers read back their reset values
   * - 15
     - The forced-open gates clocked the bridge's read-data register during a core reset,
       so an acknowledged read of 4,096 completed with VOCAB's reset value.
     - serious
     - The read-data register's gate opens only on a core read and is closed during a
       core reset.
     - Bench run resets, core reset in each cycle of a register read
   * - 16
     - A configuration reset cleared the address, write flag and write data while the
       synchronized request still let the core sample them, so the core could write a
       wrong register with a torn address.
     - moderate
     - The payload registers have no reset and load only when a new request starts with
       the handshake idle. Only the request and control flops reset.
     - Bench run resets, configuration reset in each cycle of a register write, with the
       core register checked afterwards
   * - 17
     - In run full-pass-eco partial load (two of eight hypotheses live) drew 54.3% of
       full load against the limit of 55%, with 0.7 points of margin. The array's lane
       broadcast gates opened on ``op_valid`` alone, so the operand registers of the
       six dead hypotheses were clocked in every array cycle while holding zero.
     - moderate
     - Each lane broadcast gate also needs its hypothesis live in the copied LIVE mask.
       It opens once more after the hypothesis ends, to load zero, and then stays
       closed, so a dead lane keeps zero operands and its registers take no clock edges.
     - Power runs full, partial and idle on the next routed database
