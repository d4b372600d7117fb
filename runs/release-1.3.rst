Run release-1.3
===============

Run release-1.3 is the ``make signoff`` of release 1.3, ECO 2 on release 1.2's
database: a fresh clone of main beside the locked limits, so that sign-off's lock check
compared them, with an empty ``build/`` and an empty ``HOME``, the frozen flow at 12
threads, the ECO stages at 8 and sign-off at ``-j 8``. It ran in steps in one clone:

1. Release 1.1 was built to its final database from commit 3f9c85a, as ``make signoff``
   builds a level that it does not sign off (``make -f flow/Makefile finish``). While it
   ran, the clone was fast-forwarded to 1c94eae and then to 9bc60c7. Those changes
   (``git diff --stat 3f9c85a 9bc60c7``) are ECO 2's timing stage and settings,
   ``flow/eco.mk``, documents and the record rows of ``shiprock_are_eco2``; none of them
   is an input of the frozen flow.
2. ECO 1 was built to its final database at 9bc60c7 (``make -f flow/eco.mk ECO=eco1
   final``).
3. ``make signoff`` at 9bc60c7, with no uncommitted change, found both levels built,
   built ECO 2 to its GDS and views, and signed it off: ``SIGNOFF PASS`` with every own
   check passing. It still ended with exit 2, since its rebuild check of ECO 1 read no
   line of ``runs/rebuild.sha256`` (a quoting fault of the Makefile, the level's name
   stood in single quotes). Commit 872b8ab mends it.
4. The clone was fast-forwarded to 872b8ab, which changes the Makefile alone, and ``make
   signoff`` ran again. Every stage was up to date; the rebuild checks of both levels
   passed, and ECO 2's sign-off and own checks ran again. ``signoff run
   signoff/shiprock_are_eco2.toml --release`` ran beside it on the same database. ``make
   handoff RUN=release-1.3`` was started at 00:58, 45 minutes into that sign-off, once its
   timing sessions at every mode and corner had been written (its slack and sdc checks
   had passed), to save time; it read those sessions and the power summary of the first
   run's own checks, whose figures the second run's repeat, and it ended after ``make
   signoff`` had.

The release is commit 872b8ab with that database. Other work shared the machine during
steps 1 and 2: the local CI run of 9bc60c7 during the frozen flow's detailed route, and
sign-offs of release 1.1 and ECO 1 in other folders, which a memory guard stopped when
less than 6 GB was left (below). The times are therefore longer than the machine needs.

========================================= ========== ====================================
Step                                      Ended      Figures
========================================= ========== ====================================
Release 1.1's frozen flow to its final    21:10      2 h 47 min from 18:24; detailed
database                                             route 52 min, 30.4 GB peak
ECO 1's stages to its final database      22:12      61 min; the seven held nets released,
                                                     routed in attempt 1 (3, 5 and 0 new
                                                     markers), swap stage exit +15.54 /
                                                     +7.12 ps, 40.6 GB router peak
First ``make signoff``: rebuild checks    22:12      release 1.1: both files OK; ECO 1:
                                                     no line read (the fault above)
ECO 2: synthesis, cone copy, repair,      22:29      205 cone cells, 2 repair buffers,
legal placement                                      largest move 11.1 um
ECO 2: route                              22:53      no held net released, routed in
                                                     attempt 1 (0, 2 and 0 new markers),
                                                     12.2 GB router peak
ECO 2: swap stage                         22:56      entry -104.61 ps; 91 data cells and 4
                                                     launching registers one flavour
                                                     faster; exit +18.16 / +7.12 ps
                                                     (flow's extraction)
Fill, GDS, views                          23:04
Sign-off and ``make own-eco2``            00:08      ``SIGNOFF PASS``, 30 passed, record
                                                     23 of 23; every own check passed;
                                                     ``make signoff`` exit 2 (1 h 56 min)
Second ``make signoff`` (872b8ab)         01:14      rebuild checks of release 1.1 and
                                                     ECO 1 OK; ECO 2 ``SIGNOFF PASS``, 30 passed,
                                                     record 23 of 23; every own check
                                                     passed; exit 0 (1 h 01 min)
``--release`` beside it                   01:26      ``SIGNOFF PASS``, 30 passed, record
                                                     23 of 23
``make handoff RUN=release-1.3``          01:26      started at 00:58 (27 min); SDC check
                                                     0 misses in both modes at SS, TT and
                                                     FF, model check all 2,948 arcs of
                                                     each corner; both fail on their bad
                                                     inputs
========================================= ========== ====================================

Rebuilt levels
--------------

The final DEF and netlist of release 1.1 and of ECO 1 are byte-equal to
``runs/rebuild.sha256``, the rebuild of run eco2-trial-1, whose figures at every stage
that the records give equal run release-1.2's (``runs/eco2.rst``). ECO 1's timing stage
now carries the launching-register rule, left off by ECO 1's settings, and printed ECO
1's figures: 76 and 12 cells faster, exit +15.54 / +7.12 ps.

Neither level was signed off again in this run. ``make signoff`` signs off the last
level by default (doc/design_review.rst, case 46). A sign-off of release 1.1 in the
working build folder, whose rebuild has the same checksums, and one of ECO 1 in the
clone were started beside steps 2 and 3; each was stopped by its memory guard, at 22:35
and 22:50, when the ECO stages' router checks (24 GB each) and the sign-off together
left 4 GB, after 15 checks of release 1.1 and 9 of ECO 1 had passed and none had failed. They were not run
again. Their last sign-offs are run release-1.2's.

ECO 2
-----

The stages repeated run eco2-trial-2 exactly: the final DEF and netlist are byte-equal
to that run's. ``signoff run signoff/shiprock_are_eco2.toml`` ended ``SIGNOFF PASS``
both times: 30 passed, lock among them (3 of 3), frozen with 0 changes to pins, pin
order, outline, placement and clock tree, equiv and rtl against ECO 2's patched sources,
and its record check 23 of 23 against run eco2-trial-2's rows of ``shiprock_are_eco2``
in ``runs/signoff.csv``; antenna, rebuilt, levels and faults were not applicable.
Of the 113 figures in the second run's ``report.json``, 112 equal run eco2-trial-2's;
the one that differs is the RTL simulation's time (37.93 s against 41.55 s).
``make own-eco2`` passed every own check both times, each also failing on its bad input:
nine chains shifting (1,236 flops on each of seven core chains, 1,231 on the eighth, 79
on the configuration chain), the four-state reset check, power, targets and the clock
report.

Release 1.2's bars on ECO 2's database:

============================================ ======================== =======================
Bar                                          Run release-1.2 (ECO 1)  Run release-1.3 (ECO 2)
============================================ ======================== =======================
Setup at SS, func, at least +15 ps           +15.55                   +18.16
Setup at TT / FF, func                       +158.82 / +207.51        +159.45 / +207.37
Setup at SS / TT / FF, shift                 +101.04 / +362.73 /      +100.95 / +362.73 /
                                             +512.77                  +512.78
Hold at SS / TT / FF, both modes, at least   +18.79 / +11.51 / +7.12  +18.79 / +11.51 / +7.12
+5 ps
Full-load standard-cell power, at most       19.626 mW                19.641 mW
19.80 mW
Partial load, at most 53.0% of full          52.4% (10.285 mW)        52.4% (10.291 mW)
Idle, at most 13.0% of full                  12.7% (2.498 mW)         12.7% (2.501 mW)
Register skew, at most 80 ps, SS / FF        72.1 / 47.9              72.2 / 47.5
(clock report)
Register skew (sign-off)                     68.26 ps                 68.26 ps
Port registers from the mean, at most 47     36.9 / 23.2 / 15.5       37.0 / 23.2 / 15.5
ps, SS / TT / FF
Clock-pin slew at TT, at most 60 ps          41.8                     41.9 (``u_regs.err_step[4]``)
Flops behind a clock gate, at least 90%      96.69% (9,632 of 9,962)  96.69% (9,632 of 9,962)
SLVT share, well under 35%                   10.14% (8,100 of 79,900) 10.27% (8,228 of 80,107)
Step cycles                                  197,240 / 67,192         197,240 / 67,192
Placed cells                                 79,900                   80,107 (207 new)
Standard-cell area                           11,217.1 um2             11,236.1 um2
Die                                          316.332 x 159.840 um     316.332 x 159.840 um
Wire length                                  582,608 um               586,022 um
Block power (estimate)                       63.72 mW                 63.73 mW
IR drop (estimate)                           1.41%                    1.41%
DRC / router markers                         0 / 0                    0 / 0
============================================ ======================== =======================

Slack, skew and slew are in ps. Every figure above is sign-off's except the standard-cell
power, the register skew by the clock report, the clock gating and the SLVT share, which
are the own checks'. The block power is sign-off's, in the workload at TT; 43.9 mW of it
is in the memories, whose typical-only views make it and the IR drop estimates.

Release sign-off
----------------

``signoff run signoff/shiprock_are_eco2.toml -j 6 --release --out
build/signoff/release_eco2`` ran beside the second ``make signoff`` and ended ``SIGNOFF
PASS`` at 01:26: 30 passed, lock, frozen, equiv, rtl and record (23 of 23) among them, and
antenna, rebuilt, levels and faults not applicable. ``signoff/pending`` holds only the
project's own row for the size target, which names no sign-off check.

Hand-off
--------

``make handoff RUN=release-1.3`` built the hand-off of ECO 2's database in 27 minutes
(manifest: run release-1.3, commit 872b8ab, uncommitted changes 0; 18 files: GDS, LEF,
netlist, SPEF, max and min models at SS and FF, stand-alone SDC for both modes at SS, TT
and FF, the pin list, the scan chains and the power figures). The pin list written from
ECO 2's database is byte-equal to ``doc/pins.csv``, which the target checks before it
copies anything. The checks read:

::

   handoff_func_SS.sdc.tsv: 1668 port paths, largest slack difference 0.001 ps (tolerance 1.0 ps), 0 misses: PASS
   handoff_shift_SS.sdc.tsv: 1672 port paths, largest slack difference 0.002 ps (tolerance 1.0 ps), 0 misses: PASS
   HANDOFF SDC PASS
   bad_noref_func_SS.sdc.tsv: 1668 port paths, largest slack difference 476.075 ps (tolerance 1.0 ps), 1668 misses: FAIL
   bad_cfg_func_SS.sdc.tsv: 1668 port paths, largest slack difference 5.000 ps (tolerance 1.0 ps), 286 misses: FAIL
   port slacks held to sign-off's report: 779 agree (largest difference 0.001 ps), 55 whose worst endpoint sign-off lists from another start
   2948 arcs compared, tolerance 2.0 ps
   MODELS PASS

The TT and FF lines of the SDC check read the same (largest difference 0.001 and 0.002
ps, 0 misses), the FF model check passed with 781 port slacks agreeing, and each bad
model edit failed with exactly its three misses at each corner.
``write_timing_model``'s own model was optimistic at SS by up to 43.64 ps on input setup
(``frame_data[119]``), 31.12 ps on input hold, 34.45 ps on the longest and 332.11 ps on
the shortest clock-to-output (``weight_ready``), against 42.84, 31.12, 34.36 and 331.36
ps in release 1.2; the hand-off carries the project's models, not that one
(doc/integration.rst).

The hand-off SDC's clock references on ``clk`` are 476.1 / 413.7 ps (latest / earliest)
at SS, 347.8 / 297.4 at TT and 273.9 / 235.9 at FF, and the views' mean ``clk`` insertion
from the pin is 385.4 ps at SS and 235.5 ps at FF (doc/integration.rst, Release 1.3).
