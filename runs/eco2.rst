ECO 2: requantizer shifts past the product
==========================================

The requantizer of releases 1.1 and 1.2 is wrong for shifts from 49 to 63. It carries
the partial products and the rounding constant in 49 bits. At ``S = 49`` the constant
``2^48`` lands on bit 48, the sign of the sum, so a product of 0 or more reads as
negative and the two arithmetic shifts give -1. From ``S = 50`` up the constant
``2^(S-1) - 1`` of a negative product no longer fits, ``round_below`` is all ones (-1),
and the shifts again give -1. Every shift up to 48 is right, and every phase shares the
unit.

Every result is due to be 0 for ``S >= 48``, since ``|a * M| < 2^47``. We mend the cause:
for every shift from 49 up the rounding constant is that of ``S = 48``
(``round_shift``), which keeps the sum in ``[0, 2^48)``, so that the coarse shift of 48
or 56 and the fine shift give 0. The constant of ``S = 48`` differs from the old
constants of the larger shifts in bits 47 and 48 alone, and in the carry-save tree those
bits reach only the sum bits 47 and 48 and the carry bit 48 of the first stage. The
shifts and the saturation are unchanged, and so are the step cycles.

ECO 2 puts the mend into ECO 1's routed database, the database of release 1.2, in the
way ECO 1 was put into release 1.1's: ``eco/eco2/rtl.patch`` on top of ECO 1's patches,
the cones of the three changed registers copied from the new synthesis, and only the new
and changed nets routed (``flow/eco.mk`` with ``eco/eco2/eco.mk``). ECO 1's spare cells
stay as they are.

RTL checks
----------

The locked testbench sends ``+test=rq_shift`` to a gapped run of
``tests/cases/rq_shift.hex``, which ``model/gen_cases.py`` writes from the reference
model: case small with RQ_QUERY at ``S = 49`` and RQ_VOCAB at ``S = 63``, both with
``M = 65,535``. Every logit is 0, so every word scores twice the step score of eleven
equal logits. Sign-off's bench check, run on ECO 1's sources with that run added
(``--only bench``), failed only there::

    fail run/test=rq_shift,seed=19: BENCH FAIL 6 errors, first: score word 0 is
    0x00000002ffb34c00, expected 0x00000002ffb35c00

On ECO 2's sources all thirteen runs passed (``signoff run signoff/shiprock_are_eco2.toml
--only bench``, 17 of 17 items). Sign-off's design check allows twelve runs, so the
partial-load run left ECO 2's list (doc/verification.rst, ECO 2 bench).

With the thirteen runs, ``--only lock,design,bench,mutants,coverage`` on ECO 2's sources
(run eco2-rtl) passed bench, coverage and mutants, and failed only design on the
thirteenth run. Mutants caught 27 of 30 in the first draw and every one of the control
draw. The survivors are the two of ECO 1 (``score_en_q`` and ``divisor[13]``, both
shown equivalent in doc/verification.rst) and one in the new line::

    survivor 5 (all): are_requant.sv:94: bit 0 of a constant inverted in
    'int'(round_shift) - 1', in the logic of u_requant.round_half

That mutant decodes bit 39 of the rounding constant from ``S = 39`` in place of 40. No
case shifts VOCAB by 39 or 40, and only VOCAB's results reach the score words unchanged.
The requantizer's own check (``make requant-unit``) runs every shift from 0 to 63 in all
five phases: 25,600 slots with no miss on ECO 2's sources, 2,766 misses from ``S = 49``
up on ECO 1's, and 272 misses, the first at ``S = 39``, with that mutant written into the RTL
(``tests/cases/requant_round_half_39.patch``).
