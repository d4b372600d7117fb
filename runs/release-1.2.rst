Run release-1.2
===============

Run release-1.2 is the ``make signoff`` of release 1.2: a fresh clone of commit d3f054f
(ECO 1's flow as in run eco1-trial-7, with the list of held nets to release first, and
the records of the rehearsal) beside the locked limits, so that sign-off's lock check
compared them, with ``build/`` linked to an empty folder under ``/var/cache`` and an
empty ``HOME``: the frozen flow at 12 threads, the ECO's stages at 8 and sign-off at
``-j 8``, as in run release-1.1. Apart from short reads and comparisons of its outputs,
nothing else ran on the machine during the run. ``signoff
run signoff/shiprock_are_eco1.toml --release --out build/signoff/release`` and ``make
handoff RUN=release-1.2`` followed on the same database, side by side.

========================================= ========== ====================================
Stage                                     Ended      Figures
========================================= ========== ====================================
Synthesis                                 00:11      73,780 cells in Yosys's count,
                                                     9,937 registers
Global place and stitching                00:23
Detailed place                            00:25
Clock tree                                00:39      setup -2.40 ps (placement estimates)
Scan order and hold                       00:45      2,117 hold cells, hold +8.52 ps,
                                                     setup -4.11 ps
Global route and repair                   01:04      setup -5.92 ps, hold +7.12 ps, 83
                                                     more hold cells
Detailed route                            01:34      0 markers, 30 min, 30.4 GB peak
Threshold-swap stage                      01:37      setup -9.81 to +16.59 ps, hold
                                                     -5.79 to +7.13 ps (flow's
                                                     extraction)
Fill, GDS, views                          01:44
``make own`` (beside sign-off)            02:10      every own check passed
Sign-off of ``shiprock_are``              02:17      ``SIGNOFF PASS``, 29 passed; record
                                                     23 of 23
ECO synthesis of the patched copy         02:20
Cone copy, repair, legal placement,       02:28      the patch's, repair's and spares'
spare cells                                          cells as in trial 7
Both checks of the start, the seven       02:30      183 and 220 markers of the router's
held nets released                                   checker, one for each gcell grid
Route                                     02:50      routed in attempt 1: 3 new markers
                                                     with the first grid, 5 with the
                                                     second, 0 with both
Swap stage                                02:52      entry -73.42 ps; 76 and 12 cells one
                                                     flavour faster, none slower; exit
                                                     +15.54 ps setup, +7.12 ps hold
                                                     (flow's extraction)
Fill, GDS, views                          02:58
``make own-eco1`` (beside sign-off)       03:26      every own check passed
Sign-off of ``shiprock_are_eco1``         03:36      ``SIGNOFF PASS``, 30 passed; record
                                                     23 of 23 against trial 7's figures
========================================= ========== ====================================

The run started at 00:08, and ``make signoff`` ended after 3 h 28 min (12,488 s), exit 0,
with a largest resident set of 41.2 GB in one process. The ECO's router, which holds the
whole design in its scratch block, reported a peak of 40.2 GB, and the frozen flow's
detailed route 30.4 GB. The rehearsal of ea5877f took 3 h 14 min, and run
release-1.1's ``make signoff``, without the ECO, 2 h 20 min.

Release 1.1 rebuilt
-------------------

The frozen flow printed run release-1.1's figures at every stage: the worst slacks after
the tree (-2.40 ps), hold repair (+8.52 ps hold, -4.11 ps setup) and global route (-5.92
ps setup, +7.12 ps hold), 2,117 and 83 hold cells, and the swap stage's entry (-9.81 ps
setup, -5.79 ps hold), rounds (1,091, 38 and 6 cells faster; 34 and 2 slower) and exit
(+16.59 ps setup, +7.13 ps hold). The rebuilt databases were then compared with run
release-1.1's, which are still on this machine:

- ``final.odb``, ``final.def``, the netlist ``final.v`` and the synthesis ``1_synth.v``
  are byte-equal to run release-1.1's.
- ``final.spef`` differs only in its ``*DATE`` line.
- ``final.gds`` has the same size and the same 15,467,902 records; read record by record
  with the dates of the library and its structures left out, they are equal.

``signoff run signoff/shiprock_are.toml`` ended ``SIGNOFF PASS``: 29 passed, lock among
them (3 of 3 items), and frozen, antenna, rebuilt, levels and faults not applicable. Its
record check passed 23 of 23 against run release-1.1's rows in ``runs/signoff.csv``. Of
the 108 figures in its ``report.json``, 107 equal run release-1.1's; the one that
differs is the RTL simulation's time (22.97 s against 21.51 s). So the rebuild's placed
cells (78,747), slack at every corner and mode (setup +16.59 / +162.07 / +210.27 ps at SS
/ TT / FF in func, hold +18.31 / +11.51 / +7.13 ps), register skew (68.3 ps), mean clock
arrival (444 / 322 / 255 ps), port registers in func (36.8 / 23.1 / 15.5 ps from the
mean), clock-pin slew (38.4 ps at TT), power (63.69 mW), wire length (569,041 um), outline (316.332 x 159.840 um) and IR drop (1.41%) are run release-1.1's.
``make own`` beside it passed every own check, each also failing on its bad input, with
run release-1.1's figures: standard-cell power 19.601 mW at full load, 10.273 mW partial
(52.4%), 2.492 mW idle (12.7%); register skew 71.7 ps at SS and 42.8 ps at FF by the
clock report; 9,607 of 9,937 registers behind a clock gate; SLVT 7,967 of 78,747 cells.

ECO 1
-----

The ECO's stages ran on the rebuilt database. Their lists of patched cells and nets,
repair cells and nets, spare nets, nets to route and scan chains are equal, file for
file, to those of run eco1-trial-7 in this machine's working build. The route stage
released the seven held nets of ``eco/eco1/route_release.txt`` and routed in its first
attempt (17 minutes from the release to the extraction). The final DEF and the netlist
are byte-equal to trial 7's, and the GDS has the same records, dates aside. The two
final databases differ in 593,304 bytes, which were not traced; the DEF written from
each is the same.

``signoff run signoff/shiprock_are_eco1.toml`` ended ``SIGNOFF PASS``: 30 passed, lock
among them, and antenna, rebuilt, levels and faults not applicable. Frozen passed with 0
changes to pins, pin order, outline, placement and the clock tree (its except list
allows 140 changes to the clock tree, for the new registers, their clock gate and the
spare flops), and equiv and rtl compared the patched design. The record check passed 23
of 23 against run eco1-trial-7's rows of ``shiprock_are_eco1`` in ``runs/signoff.csv``.
Of its 113 figures, 112 equal trial 7's; the one that differs is the RTL simulation's
time (26.61 s against 25.79 s). ``make own-eco1`` passed every own check, each also
failing on its bad input: nine chains shifting (1,236 flops on each of seven core chains,
1,231 on the eighth, 79 on the configuration chain), the four-state reset check, power,
targets and the clock report.

Release 1.1's bars on the ECO's database, against run release-1.1:

============================================ ==================== =========================
Bar                                          Run release-1.1      Run release-1.2 (ECO 1)
============================================ ==================== =========================
Setup at SS, func, at least +15 ps           +16.59               +15.55
Setup at TT / FF, func                       +162.07 / +210.27    +158.82 / +207.51
Setup at SS / TT / FF, shift                 +234.67 / +452.18 /  +101.04 / +362.73 /
                                             +572.35              +512.77
Hold at SS / TT / FF, both modes, at least   +18.31 / +11.51 /    +18.79 / +11.51 / +7.12
+5 ps                                        +7.13
Full-load standard-cell power, at most       19.601 mW            19.626 mW
19.80 mW
Partial load, at most 53.0% of full          52.4% (10.273 mW)    52.4% (10.285 mW)
Idle, at most 13.0% of full                  12.7% (2.492 mW)     12.7% (2.498 mW)
Register skew, at most 80 ps, SS / FF        71.7 / 42.8          72.1 / 47.9
(clock report)
Register skew (sign-off)                     68.26 ps             68.26 ps
Port registers from the mean, at most 47     36.8 / 23.1 / 15.5   36.9 / 23.2 / 15.5
ps, SS / TT / FF
Clock-pin slew at TT, at most 60 ps          38.4                 41.8 (``u_regs.err_step[4]``)
Flops behind a clock gate, at least 90%      96.68% (9,607 of     96.69% (9,632 of 9,962)
                                             9,937)
SLVT share, well under 35%                   10.12% (7,967 of     10.14% (8,100 of 79,900)
                                             78,747)
Step cycles                                  197,240 / 67,192     197,240 / 67,192
Placed cells                                 78,747               79,900 (412 new, 741
                                                                  spares)
Standard-cell area                           11,080.1 um2         11,217.1 um2
Die                                          316.332 x 159.840 um 316.332 x 159.840 um
Wire length                                  569,041 um           582,608 um
Block power (estimate)                       63.69 mW             63.72 mW
IR drop (estimate)                           1.41%                1.41%
DRC / router markers                         0 / 0                0 / 0
============================================ ==================== =========================

Slack, skew and slew are in ps. Every figure above is sign-off's except the standard-cell power, the
register skew by the clock report, the clock gating and the SLVT share, which are the own
checks'. The block power is sign-off's, in the workload at TT; 43.9 mW of it is in the
memories, whose typical-only views make it and the IR drop estimates. Setup in shift
fell to +101.04 ps at SS, on ``acc_addr[2]`` into ``u_bridge.core_rdata[21]``, one of the
changed registers (core read data bits 9:0 and 31:16), as in trial 7.
The pin list that the hand-off writes from the ECO's database is byte-equal to
``doc/pins.csv``.

Release sign-off
----------------

``signoff run signoff/shiprock_are_eco1.toml --release -j 8 --out build/signoff/release``
started once ``make signoff`` had ended (03:37) and ran beside the hand-off. It ended
``SIGNOFF PASS`` at 04:19 (42.6 minutes): 30 passed, lock, frozen, equiv, rtl and record
(23 of 23) among them, and antenna, rebuilt, levels and faults not applicable.
``signoff/pending`` is empty, so the release bars had nothing to hold open. Its figures
equal those of the ``make signoff`` run of the same database but for the RTL
simulation's time.

Hand-off
--------

``make handoff RUN=release-1.2`` built the hand-off of the ECO's database in 18 minutes,
beside ``--release`` (manifest: run release-1.2, commit d3f054f, uncommitted changes 0;
18 files: GDS, LEF, netlist, SPEF, max and min models at SS and FF, stand-alone SDC for
both modes at SS, TT and FF, the pin list, the scan chains and the power figures). The
pin list written from the ECO's database is byte-equal to ``doc/pins.csv``, which the
target checks before it copies anything. The checks read:

::

   handoff_func_SS.sdc.tsv: 1668 port paths, largest slack difference 0.001 ps (tolerance 1.0 ps), 0 misses: PASS
   handoff_shift_SS.sdc.tsv: 1672 port paths, largest slack difference 0.002 ps (tolerance 1.0 ps), 0 misses: PASS
   HANDOFF SDC PASS
   bad_noref_func_SS.sdc.tsv: 1668 port paths, largest slack difference 478.163 ps (tolerance 1.0 ps), 1668 misses: FAIL
   bad_cfg_func_SS.sdc.tsv: 1668 port paths, largest slack difference 5.000 ps (tolerance 1.0 ps), 286 misses: FAIL
   port slacks held to sign-off's report: 779 agree (largest difference 0.001 ps), 55 whose worst endpoint sign-off lists from another start
   2948 arcs compared, tolerance 2.0 ps
   MODELS PASS
   miss: cfg_addr[0] hold fall (min model): 37.58 ps against 40.58 ps at the pins, optimistic by 3.00 ps

The TT and FF lines of the SDC check read the same (largest difference 0.001 ps, 0
misses), the FF model check passed with 781 port slacks agreeing, and each bad model
edit failed with exactly its three misses at each corner. ``write_timing_model``'s own
model was optimistic at SS by up to 42.84 ps on input setup (``frame_data[119]``), 31.12
ps on input hold, 34.36 ps on the longest and 331.36 ps on the shortest clock-to-output
(``weight_ready``), against 42.5, 31.1, 34.0 and 323.9 ps in release 1.1; the hand-off
carries the project's models, not that one (doc/integration.rst).
