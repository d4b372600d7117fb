Design review
=============

The plan was reviewed before design work against the requirements and the plan alone,
with concrete cases worked through it by hand. A second reading of the plan
and the requirements added cases 13 to 16. Nothing was run in either review. Cases 17
to 26 come from a reading of runs full-pass and full-pass-eco, case 27 from run
closure-1, cases 28 and 29 from run closure-2, case 30 from run closure-3, case 31 from run
closure-4, cases 32 and 33 from the hand-off and run release-1.0, cases 34 to 36 from
the power and hold studies on release-1.0 (``runs/release-1.1-trials.rst``), case 37
from run closure-6, cases 39 to 42 from a reading of the ECO 1 plan against the
sign-off command's ECO rules and run records, and cases 43 to 46 from the requantizer
fault of releases 1.1 and 1.2 and the ECO 2 plan. The RTL change
of case 34 was read against the specification and checked by a side-by-side simulation
before it was taken. Each row gives the failing case, its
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
     - The size check passes a synthesized netlist of up to 1.5 times the planned
       52,000 cells (78,000).
     - moderate
     - No change. The check is a ceiling for the synthesized netlist, and the 52,000-cell
       target is held by the placed-cell count against it, which misses it
       (``signoff/pending``).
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
   * - 18
     - The clock gates of synthesis drove up to 248 flops each through a subtree of
       their own, so gated flops hung a level below the gates and the ungated flops.
       Register skew was 260 ps at SS, port registers spread up to 146 ps around the
       mean arrival against 47 ps, and one gated leaf had 192 ps edges at TT.
     - serious
     - Gates cloned by location, at most 16 flops within 24 um each, on one register
       tree per clock with matched ungated flops and balanced leaves (Clock tree in the
       specification). Skew budget 80 ps at SS in the clock report.
     - Run clock-plan (62 ps at global route), sign-off clocks on run closure-1
   * - 19
     - Setup and hold margins were 0 and 10 ps, and global route and extraction then
       took 28 ps of setup and 16 ps of hold at FF. The port budgets were also set from
       the mean clock arrival before any parasitics existed.
     - moderate
     - The constraints are read again once parasitics exist, global route repairs inside
       its incremental route to a setup margin of 10 ps, and hold is repaired there at
       both corners (``runs/margins.rst``).
     - Run clock-plan, sign-off slack on run closure-1
   * - 20
     - The routed ECO could only swap threshold flavours, so the last hold misses on
       port inputs could not be repaired after routing.
     - moderate
     - A routed ECO stage that inserts and sizes buffers and routes only the nets it
       touched.
     - ``runs/eco-buffer.rst``
   * - 21
     - The frame-store read select missed setup by 28 ps before the threshold swap. Its
       select registers were clocked 132 ps after the capture registers, three buffer
       levels below their gate.
     - moderate
     - The new tree puts every register within 62 ps, and the select and capture
       registers one gate below their leaves (``runs/frame-read-path.rst``).
     - Sign-off slack on run closure-1
   * - 22
     - Two nets of 73 and 90 loads (a bank-select bit and a reset branch) had 1.6 kohm of
       M2 and M3 wire and broke the 320 ps slew limit at FF, where pin capacitance is
       higher, while global-route estimates showed 242 to 272 ps.
     - moderate
     - The flow holds every net to a fanout of 32 and repairs slew with a 20 ps margin at
       global route (``runs/fast-slew.rst``).
     - Sign-off electrical on run closure-1
   * - 23
     - The array rows were kept at 4 for the bench's run time, not for a design reason.
     - minor
     - Measured at 3 and 4 rows through placement: 3 rows save 6,415 cells but raise
       partial load to 55.1% of full load, so 4 rows stay (``runs/rows.rst``).
     - Run rows
   * - 24
     - Four mutants survived: the score gate's enable held open, one carry of the
       scorer's rescale multiplier, a stuck step end and a stuck bit of a zero test.
     - minor
     - A rescale case and STEP_CYCLES reads catch two. The other two cannot change any
       output, as the verification document shows.
     - Sign-off mutants
   * - 25
     - ``make signoff`` had never run end to end in one go from a clean checkout.
     - moderate
     - Run from a clean clone with the build folder under ``/var/cache``, nothing else
       using the memory of detailed routing.
     - Run closure-1
   * - 26
     - The south-west quarter of the core was nearly empty while the array and scorer
       packed densely.
     - minor
     - No change: the frame entry registers sit beside the banks' write pins in the
       channels, as the data flow wants, and routing used 17.5% of its resources with
       no overflow (``runs/placement-density.rst``).
     - Run full-pass
   * - 27
     - With the clock gates cloned (case 18), the register tree drives the clock pins of
       1,188 ``ICGx4`` gates, which switch in every cycle. In run closure-1 idle power
       rose to 21.2% of full load and partial load to 59.7%, against 15% and 55%. At
       idle the tree's buffers drew 2.4 mW, the gates 0.7 mW and the match and delay
       buffers 0.6 mW.
     - serious
     - Parent gates of the same enable ahead of the clones, and delay padding below the
       gates (commit c48792d, ``runs/clock-plan.rst``, Parent gates). Routed, in run
       closure-2: idle 13.7% and partial 54.8% of full load, register skew 78.7 ps by
       sign-off and 79.3 ps by the clock report.
     - Run closure-2, power runs full, partial and idle
   * - 28
     - In run closure-2 the frame-port inputs still missed hold at FF by up to 7.0 ps,
       though the flow repaired them with a 20 ps margin. From global route to extraction
       the register clock arrivals fell by 43 ps on average at FF, those of the frame
       store's entry registers (whose gate keeps its clones on the tree, with its delay
       in cells) by only 15 to 29 ps, so the entry registers came out later against the
       mean arrival that times the port: hold fell by up to 43 ps on the frame inputs,
       12 ps on the weight inputs. The hold stage had also stopped at its 5% buffer limit.
     - serious
     - The frame port is repaired with a 45 ps margin and the weight port with 20 ps in
       the flow only, the hold stage may add up to 10% buffers, and the threshold swap
       works to a 5 ps setup margin (``runs/closure-2.rst``, Hold trials after the run).
       Run closure-3 met hold at every corner in both modes, +3.0 ps at FF.
     - Run closure-3 (sign-off slack)
   * - 29
     - In run closure-2 ``rst_cfg_n`` missed hold in the shift mode by 1.6 and 5.5 ps
       at SS and TT. The shift SDC times the reset ports for hold; the flow times only
       the functional mode, whose SDC leaves them out of hold, so nothing repaired them.
     - moderate
     - The flow's hold margins give the reset ports the shift mode's hold requirement, in
       the hold and global-route stages only. Run closure-3 met shift-mode hold at
       every corner (+4.3, +7.1 and +3.0 ps).
     - Run closure-3 (sign-off slack)
   * - 30
     - In run closure-3 the clock report read 80.6 ps of register skew on ``clk``
       against the plan's 80 ps. The tolerances of the clone, depth and leaf steps add
       up (74.6 ps at the tree), and later legalizing lengthened a long level-2 tree
       net by another 6.5 ps at the late end.
     - moderate
     - A delay buffer at the clock input of every clone or buffer whose registers arrive
       more than 64 ps before the latest register (``runs/closure-3.rst``, Why the skew
       grew): 62.9 ps at the tree on run closure-3's placement. Routed, in run
       closure-4: 67.6 ps by the clock report and 68.7 ps by sign-off.
     - Run closure-4 (clock report)
   * - 31
     - In run closure-4 one scan input missed hold at FF by 0.91 ps in both modes. It is
       wired straight from ``QN`` of the flop before it on the chain, so no cell lies
       between them, and the global-route stage had left it at +0.44 ps.
     - moderate
     - The threshold-swap stage moves one cell of every path under 3 ps of hold one
       flavour slower, the driver with the most setup slack (at least 40 ps), the
       launching flop included. On run closure-4's routed database it swapped 4 cells:
       sign-off hold +3.39 ps, setup +6.21 ps (``runs/closure-4.rst``). Run closure-5,
       from a clean checkout: hold +4.29 ps at SS and +3.72 ps at FF, ``SIGNOFF PASS``.
     - Run closure-5 (sign-off slack)
   * - 32
     - The hand-off timing was not what a chip team could use. The SDC files sourced the
       sign-off command's ``sdc.tcl`` for their clock reference, and
       ``write_timing_model``'s models left out the derates and gave each output only its
       longest path. Against sign-off they were optimistic by up to 42 ps on input
       setup and 234 ps on the shortest clock-to-output at SS in run release-1.0.
     - serious
     - Stand-alone SDC files per mode and corner with the reference as numbers, and a max
       and a min model per corner from sign-off's port timing, derates in and drivers out
       (doc/integration.rst, Port timing).
     - ``make handoff``: the hand-off SDC and model checks, and their bad inputs
   * - 33
     - The flow does not repeat from run to run. The last ``optimize_mirroring`` of the
       clock-tree and hold stages mirrors a slightly different set of cells in each run,
       from the same input, and every later stage inherits the difference. Sign-off's
       setup at SS spread over 1.6 ps and hold at FF over 0.34 ps in four runs.
     - minor
     - None in release 1.0: the margins exceed the spread, and the threshold swap closes
       what each route leaves. Mirroring in a fresh session repeated in eight of eight
       trials and is left to the next release.
     - Run release-1.0 (``runs/release-1.0.rst``, Repeatability); from release 1.1 the
       mirroring runs in a session of its own (``flow/mirror.tcl``)
   * - 34
     - Partial-load power stayed 0.16 points under its limit because the frame store's
       byte select is the K count: its flops reloaded in every phase and switched the
       byte multiplexers, 6,623 cells drawing 0.82 mW in the full and the partial run
       alike, while frame bytes are captured in only 16,384 of 192,512 array cycles.
     - moderate
     - The bank and byte selects get a gate of their own, open while a framed item
       enters stage 3. The phase changes only at a barrier with the pipeline empty, so
       every captured byte sees the same select as before.
     - Every bench run on the RTL and both netlists; sign-off equivalence; run
       closure-6 (``tests/power``)
   * - 35
     - The balance pads above the gates were ``BUFx2`` and ``BUFx4`` buffers. With the
       leaf delays they toggled in every cycle and drew 1.04 mW of release-1.0's 2.90 mW
       at idle, and most of the pads below the gates draw at full load.
     - moderate
     - A pad that drives one clock input is the longest delay cell (``HB1xp67`` to
       ``HB4xp67``) that fits its gap, at a third of a buffer's internal energy for two
       to three times its delay.
     - Run closure-6 (clock power by class, register skew by the clock report and
       sign-off)
   * - 36
     - Hold repair added 4,632 ``BUFx2`` cells. The frame and weight ports carried 1,290
       of them and every buffered port ended more than 20 ps above its hold limit,
       because their flow margins (45 and 20 ps) dated from run closure-2.
     - minor
     - Port margins of 35 and 13 ps from release-1.0's measured shift, and the RVT delay
       cells allowed in hold repair.
     - Run closure-6 (hold cells, sign-off hold at every corner)
   * - 37
     - In run closure-6 the swap stage ended at -10.06 ps setup. The worst path, from an
       ungated group into the weight buffer's head registers, had only SLVT cells left,
       and its launch clock had come out 29 ps later at its leaf than in release-1.0.
     - serious
     - The swap stage also swaps clock cells above the launching or capturing register,
       kept only where the endpoint gains and neither worst slack falls below its
       margin: +14.78 ps setup, +7.07 ps hold. Open: register skew rose to 97.1 ps at
       SS by the clock report against the plan's 80 ps (``signoff/pending``), and the
       cause, a leaf that routing moves after the tree was balanced, is not yet fixed.
     - Run closure-6 (sign-off slack, clock report)
   * - 38
     - The clock swaps of case 37 never moved a launch clock: the stage walked up the
       tree from the path's startpoint, a register's data output, and found no clock
       cell. Only capture clocks moved, and the head registers became the latest of the
       block. The tree itself left 80.96 ps of register skew at the stage's entry, and the
       clock report read the routed database with placement estimates, which put each
       group 50 to 79 ps late against the extraction.
     - serious
     - The launch side starts from the launching register's clock pin. Before the clock
       swaps, the registers outside a 72 ps window move in by one flavour on a clock
       cell, and the clock swaps keep the skew within 72 ps. The clock report reads the
       final database's extraction at SS and FF.
     - Run closure-7 (``runs/closure-7.rst``; sign-off slack, clock report at SS and FF)
   * - 39
     - Spare cells and sign-off: an ``[[allow]]`` entry for the tied spares matches no
       finding and fails the structure check, and a spare flop with an open clock pin
       fails the constrained check.
     - serious
     - The spares' inputs and the flops' clock pins are tied low through tie cells, and
       the configuration has no entry for them.
     - Structure and constrained checks of ``shiprock_are_eco1`` on the ECO's database
   * - 40
     - ``[frozen]`` clock_tree: the spare flops count as added sinks, and any clock-cell
       swap of a rerun swap stage changes a master of the tree.
     - serious
     - Only the new registers, their clock gate and the spare flops are listed under
       ``except``, and the ECO's swap stage swaps data cells alone.
     - Frozen check of ``shiprock_are_eco1``
   * - 41
     - The ECO's start: no copy of release 1.1's database is committed, nor may be, so
       the ECO starts from a rebuild that must equal run release-1.1.
     - serious
     - ``make signoff`` rebuilds release 1.1 and signs it off with its record check
       before the ECO; ``runs/eco1.rst`` compares the rebuild with run release-1.1.
     - Record check of ``shiprock_are``, ``runs/eco1.rst``; in run release-1.2 the
       rebuild's final database was byte-equal to run release-1.1's and 107 of its 108
       sign-off figures equal (``runs/eco1.rst``, Release run)
   * - 42
     - Routing: the incremental route of ``runs/eco-buffer.rst`` never came clean, and a
       full reroute can take more than the 1.6 ps of setup and 2.1 ps of hold that
       release 1.1 has over its bars.
     - serious
     - Only the new and changed nets are routed, in a scratch block where every other
       net is held: as obstructions within 3 um of the new nets' guides (the clock
       nets' grown by two tracks from M3 up, so that new wires add no coupling to
       the tree) and as special wiring elsewhere. Their wires are copied into the
       patched database, and held nets that the router or its checker marks are
       released into the next attempt; a checker marker counts only where two
       gcell grids, 1 um apart, both give it, since the checker marks its own tile
       edges. The held nets that trial 7's loop released are released before the
       first attempt, which then routes as trial 7's closing attempt did.
     - Route trials in ``runs/eco1.rst``, ``tests/test_eco1_markers.py``, and the bars
       of the clean-checkout run release-1.2 (routed in attempt 1, setup +15.55 ps and
       hold +7.12 ps by sign-off, ``runs/release-1.2.rst``)
   * - 43
     - The requantizer carries the rounding constant in the tree's 49 bits, so at
       ``S = 49`` the constant lands on the sign bit and from ``S = 50`` up a negative
       product's constant does not fit: results of -1 where 0 is due, in every phase.
     - serious
     - ECO 2: for every shift from 49 up the constant is that of ``S = 48``, which keeps
       the sum in ``[0, 2^48)``; only the first stage's sum bits 47 and 48 and carry
       bit 48 change.
     - Bench run rq_shift (fails without the mend), ``make requant-unit``
   * - 44
     - Only VOCAB's results reach the score words unchanged: a -1 of an earlier phase is
       rounded away by the next phase, and a phase at ``S >= 48`` gives 0 whatever its
       input, so one case shows one VOCAB shift alone.
     - moderate
     - The requantizer is also checked alone, at every shift from 0 to 63 in all five
       phases, against the arithmetic rule.
     - ``make requant-unit``, which fails on ECO 1's sources and on the surviving
       mutant of the new line (``runs/eco2.rst``)
   * - 45
     - Sign-off allows twelve bench runs, and ECO 1's list has twelve.
     - moderate
     - The partial-load run leaves ECO 2's list for run rq_shift. It stays in the own
       power check, which runs it on the routed netlist and requires ``BENCH PASS``.
     - ``tests/power`` in ``make own-eco2``
   * - 46
     - A third level makes one ``make signoff`` of every level longer than a working
       session on a slow machine, and ECO 2 must start from the released database of
       ECO 1, itself on the released database of release 1.1.
     - moderate
     - ``make signoff`` builds the lower levels to their final databases only and
       checks their final DEF and netlist byte-equal to a recorded run
       (``runs/rebuild.sha256``); ``SIGNED`` also signs them off.
     - The rebuild check of ``make signoff``
   * - 47
     - An ECO's new wiring beside a held clock net slows that net: ECO 2 raised the
       extracted capacitance of one clock leaf by 0.25 fF, and the worst path below it,
       whose data cells are all SLVT, lost 0.8 ps against the +15 ps bar.
     - minor
     - ECO 2's timing stage moves the launching register of each setup miss under the
       swap margin one flavour faster, and undoes it where hold from the register, or
       hold and setup at its inputs, falls under the margins.
     - ``runs/eco2.rst`` (Run eco2-trial-2): four registers to SLVT, setup +18.16 ps
       and hold +7.12 ps by sign-off, frozen clock tree unchanged
