Run release-1.0
===============

Run release-1.0 is the ``make signoff`` of release 1.0: a fresh clone of commit e20ea60
(run closure-5's flow, with the stand-alone hand-off SDC and the checked timing models
added to ``make handoff``) with ``build/`` linked to an empty folder under
``/var/cache``, at 12 flow threads and an empty ``HOME``. Nothing else used the machine's
memory during detailed routing. ``make handoff RUN=release-1.0`` and ``signoff run
--release`` followed on the same database, side by side. No flow stage changed since run
closure-5, so this run also measures how well a run repeats.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   09:09      73,928 cells, 9,937 registers
Global place and stitching  09:22
Detailed place              09:24
Clock tree                  09:34      setup -0.08 ps (placement)
Scan order and hold         09:40      4,399 hold buffers, hold +2.3 ps, setup
                                       -3.2 ps (placement estimates)
Global route and repair     09:53      setup -6.2 ps, hold +0.44 ps, 229 more
                                       hold buffers, no overflow
Detailed route              10:21      0 markers, 24 min, 30.5 GB peak
Threshold-swap ECO          10:23      23 cells one flavour faster, 3 flops one
                                       flavour slower: setup -7.77 to +7.70 ps,
                                       hold -0.29 to +3.40 ps (flow's extraction)
Fill, GDS, views            10:30
Sign-off                    11:09      39 minutes at ``-j 8``
Own checks                  11:34      all pass
=========================== ========== =========================================

The run started at 09:07, and ``make signoff`` ended after 2 h 27 min (8,836 s), exit 0.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS`` (29 passed, 5 not applicable), with record
passing against run closure-5's figures in ``runs/signoff.csv``. ``signoff run --release
--out build/signoff/release`` on the same database, run beside the hand-off, also ended
``SIGNOFF PASS`` (29 passed, 5 not applicable) in about 38 minutes. Nothing is on either pending
list, so the release bars had nothing to hold open.

========================== ====================== ======================
Figure                     run closure-5          run release-1.0
========================== ====================== ======================
Setup SS / TT / FF, func   +6.20 / +168 / +226    +7.70 / +167 / +225
Setup SS / TT / FF, shift  +216 / +436 / +559     +215 / +435 / +558
Hold SS / TT / FF, func    +4.29 / +8.47 / +3.72  +4.03 / +9.16 / +3.40
Hold SS / TT / FF, shift   +4.29 / +8.47 / +3.72  +4.03 / +9.16 / +3.40
Port registers from mean   31.7 / 24.8 / 25.9     31.8 / 24.9 / 25.4
Register skew (sign-off)   68.7 ps                67.9 ps
Mean clock arrival         459 / 335 / 266        459 / 335 / 266
Clock-pin slew at TT       50.3 ps                49.3 ps
Placed cells               80,716                 80,716
Standard-cell area         11,171 um2             11,171 um2
IR drop VDD / VSS          1.37% / 1.06%          1.37% / 1.06%
Block power (estimate)     65.5 mW                65.5 mW
DRC / router markers       0 / 0                  0 / 0
Stock DRC markers          46,331                 46,342
========================== ====================== ======================

Times are in ps, at SS / TT / FF where three are given. The block power is sign-off's,
in the workload at TT; 43.9 mW of it is in the memories, whose typical-only views make it
an estimate.

The worst paths: setup at SS ``row_booth[7]`` of column 0, lane 2, into ``product[15]``
of column 1, lane 2 (+7.70 ps); hold at FF ``u_seq.rq_w[23]`` into the scan input of
``row_bank[7]`` (+3.40 ps), a chain link from ``QN`` with no cell between, and at SS
``scan_in[1]`` into the scan input of ``product[8]`` of column 4, lane 1 (+4.03 ps).

Own checks
----------

Every own check passed, each also failing on its bad input: scan shift through all nine
chains (1,233 flops on each of seven core chains, 1,227 on the eighth, 79 on the
configuration chain), the four-state reset check, the targets (96.7% of registers behind
a clock gate, 9,607 of 9,937; SLVT 9.65%, 7,790 of 80,716 cells) and power, on the routed
netlist with the SS SPEF and TT libraries:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.869     9.166    0.150    21.185  30.2%    23.876
   partial  +test=partial      197239    100.0%     6.292     5.164    0.162    11.618  34.3%    23.876
   idle     +test=idle         195212    100.0%     1.579     1.135    0.183     2.896  80.4%    23.852
   idle / full      13.7%  limit 15%  PASS
   partial / full   54.8%  limit 55%  PASS

The ratios are 13.67% idle and 54.84% partial, as in run closure-5. The clock report read
67.6 ps of register skew on ``clk`` at SS and 54.4 ps at FF (36.0 and 20.0 ps on
``clk_cfg``), against the plan's 80 ps.

Hand-off
--------

``make handoff RUN=release-1.0`` at commit e20ea60 passed both hand-off checks and then
stopped at the copy step: make had deleted the written SDC files as intermediates of the
port timing once their timing was read. Commit a24850c keeps them, and ``make handoff
RUN=release-1.0`` at that commit built the hand-off from the same database
(manifest: commit a24850c, uncommitted changes 0, 18 files) in 20 minutes, beside
the detailed-route repeat below. The checks read:

::

   handoff_func_SS.sdc.tsv: 1668 port paths, largest slack difference 0.001 ps (tolerance 1.0 ps), 0 misses: PASS
   handoff_shift_SS.sdc.tsv: 1672 port paths, largest slack difference 0.002 ps (tolerance 1.0 ps), 0 misses: PASS
   HANDOFF SDC PASS
   bad_noref_func_SS.sdc.tsv: 1668 port paths, largest slack difference 494.541 ps (tolerance 1.0 ps), 1668 misses: FAIL
   bad_cfg_func_SS.sdc.tsv: 1668 port paths, largest slack difference 5.000 ps (tolerance 1.0 ps), 286 misses: FAIL
   port slacks held to sign-off's report: 783 agree (largest difference 0.001 ps), 51 whose worst endpoint sign-off lists from another start
   2948 arcs compared, tolerance 2.0 ps
   MODELS PASS
   miss: frame_data[5] setup rise (max model): -88.04 ps against -85.04 ps at the pins, optimistic by 3.00 ps

The TT and FF lines of the SDC check and the FF model check read the same. Against the
same port timing, ``write_timing_model``'s own model was optimistic by up to 42.2 ps on
input setup (``frame_data[124]``), 25.1 ps on input hold, 30.8 ps on the longest and
233.9 ps on the shortest clock-to-output (``score_data[46]``) at SS; doc/integration.rst
gives the table by port group.

Repeatability
-------------

Runs closure-4, closure-5 and release-1.0 share every flow stage up to ``final.odb``
(closure-4 lacked only the hold swap, which acts after the figures below). A fourth
clean-checkout run, of commit 6de1abc at 12 flow threads, ended ``SIGNOFF PASS`` with
the figures in the last column; its databases were not kept. The digests
are the first hex digits of each stage's database.

========================== ============= ============= ============= =============
Stage or figure            closure-4     closure-5     release-1.0   6de1abc
========================== ============= ============= ============= =============
Detailed place             afb1c807      afb1c807      afb1c807      not kept
Clock-gate clones          cbc80157      cbc80157      cbc80157      not kept
Clock tree                 4d3c85f6      5d80c764      5d80c764      not kept
Hold repair                04a902ce      d16ca598      f887b2f3      not kept
Global route: setup, hold  -6.16, +0.44  -6.16, +0.44  -6.16, +0.44  not kept
ECO entry: setup, hold     -2.10, -0.91  -2.10, -0.94  -7.77, -0.29  -6.83, -0.30
Sign-off setup SS          +6.21         +6.20         +7.70         +7.83
Sign-off hold SS           +3.4          +4.29         +4.03         +3.36
Sign-off hold TT           +7.6          +8.47         +9.16         +9.20
Sign-off hold FF           -0.91         +3.72         +3.40         +3.38
Register skew (sign-off)   68.7          68.7          67.9          68.0
========================== ============= ============= ============= =============

Slack is in ps; the ECO entry is the threshold-swap stage's first report, on the flow's
extraction, before any swap, so the closure-4 and closure-5 figures were read at the same
point. Closure-4 had no hold swap, so its sign-off hold at FF is the miss it was recorded
for.

Every stage through the clock-gate clones repeats bit for bit. The clock tree and the
hold stages do not. Their logs agree line for line up to the last ``optimize_mirroring``
of the stage, which mirrored 23,115 cells in closure-4 and 23,114 in closure-5 and
release-1.0 at the clock tree, and 25,696, 25,698 and, in a rerun of the hold stage on
release-1.0's input, 25,697 at hold. Closure-4's and closure-5's clock-tree databases
differ in the orientation of exactly one cell (``clkpad_33310348``, R180 against MX).

We narrowed it down on release-1.0's scan-order database, with the unchanged hold script
run twice at 12 threads and the database written at three points. After the repair and
after the legalization the two runs were bit-equal; after ``optimize_mirroring`` they
were not (25,696 and 25,697 cells). The same legal database, read afresh and mirrored
alone, gave 25,698 cells and one digest in eight runs, at 12 threads and at one. So the
mirroring depends on the state that the session's earlier repair leaves in memory, not
on its input, and each later stage inherits the difference. Global route then happened
to report the same worst slack in all three runs, but the detailed routes, and the slack
at the ECO, differ by up to 5.7 ps of setup and 0.65 ps of hold.

The route itself repeats. Detailed route rerun on release-1.0's global-route database at
the pinned 12 threads, while the hand-off's timing sessions shared the machine, wrote a
database bit-equal to the run's (digest 16c89586, 28 minutes, 30.9 GB peak). The rest of
the spread therefore enters at the mirroring alone. We did not rerun global route on
equal inputs.

The flow therefore does not repeat from run to run, and release 1.0 keeps it as run and
records the spread. Over the four runs, sign-off's setup at SS lies between +6.20 and
+7.83 ps and hold at FF between +3.38 and +3.72 ps once the threshold swap has run: a
spread of 1.6 ps in setup and 0.34 ps in hold, against release 1.0's margins of 7.70 and
3.40 ps. The threshold swap closes what the route leaves open, since every run entered it
with setup and hold misses of 7.8 ps or less and left it met. Mirroring in a session of
its own, which repeated in every trial above, is left to the next release, since it
changes the flow's stages.
