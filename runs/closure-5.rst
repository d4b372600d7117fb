Run closure-5
=============

Run closure-5 is the fifth ``make signoff`` from a clean checkout, run in one go: a fresh
clone of commit 7089e79 (run closure-4's flow with the hold swap of the threshold-swap
stage, ``runs/closure-4.rst``) with ``build/`` linked to an empty folder under
``/var/cache``, at 12 flow threads and an empty ``HOME``, followed by ``make handoff
RUN=closure-5``. Run closure-4's sign-off and own checks shared the machine during its
placement, clock tree and detailed route.

=========================== ========== =========================================
Stage                       Ended      Figures
=========================== ========== =========================================
Synthesis                   01:42      73,928 cells, 9,937 registers
Global place and stitching  01:58
Detailed place              02:01
Clock tree                  02:14      225 clone pads, 885 sink pads, 155 leaf
                                       delays, 52 group delays; setup -0.08 ps
                                       (placement)
Scan order and hold         02:21      4,399 hold buffers, hold +2.3 ps, setup
                                       -3.2 ps (placement estimates)
Global route and repair     02:36      setup -6.2 ps, hold +0.44 ps, no overflow
Detailed route              03:05      0 markers, 25 min, 30.8 GB peak
Threshold-swap ECO          03:06      20 cells one flavour faster, 4 flops one
                                       flavour slower: setup -2.1 to +6.21 ps,
                                       hold -0.94 to +3.72 ps (flow's extraction)
Fill, GDS, views            03:14
Sign-off                    03:54      about 40 minutes at ``-j 8``
Own checks                  04:16      all pass
=========================== ========== =========================================

The run started at 01:39, and ``make signoff`` ended after 2 h 37 min (9,430 s), exit 0.
``make handoff RUN=closure-5`` then built the hand-off (manifest: commit 7089e79,
uncommitted changes 0).

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS`` (29 passed, 5 not applicable), with record passing
against run closure-2's figures in ``runs/signoff.csv``. A second ``signoff run --record -j 8``
on the same database, from a second clone of the same commit whose build folder is that
of the run, ended ``SIGNOFF PASS`` (28 passed; record not compared while it writes) and
wrote ``runs/signoff.csv`` from this run. It ran beside the own checks.

========================== ==================== ====================
Figure                     run closure-4        run closure-5
========================== ==================== ====================
Setup SS / TT / FF, func   +6.21 / +168 / +225  +6.20 / +168 / +226
Setup SS / TT / FF, shift  +216 / +436 / +559   +216 / +436 / +559
Hold SS / TT / FF, func    +3.4 / +7.6 / -0.91  +4.3 / +8.5 / +3.7
Hold SS / TT / FF, shift   +3.4 / +7.6 / -0.91  +4.3 / +8.5 / +3.7
Port registers from mean   31.6 / 24.8 / 25.8   31.7 / 24.8 / 25.9
Register skew (sign-off)   68.7 ps              68.7 ps
Mean clock arrival         459 / 335 / 266      459 / 335 / 266
Clock-pin slew at TT       50.3 ps              50.3 ps
Placed cells               80,716               80,716
Standard-cell area         11,171 um2           11,171 um2
IR drop VDD / VSS          1.37% / 1.06%        1.37% / 1.06%
Block power (estimate)     65.5 mW              65.5 mW
DRC / router markers       0 / 0                0 / 0
========================== ==================== ====================

Times are in ps, at SS / TT / FF where three are given; port registers are those of the
``func`` mode against its 47 ps bar. The block power is sign-off's, in the workload at TT;
43.9 mW of it is in the memories, whose typical-only views make it an estimate. The
mean clock arrival of ``clk_cfg`` is 114 / 83 / 65 ps.

The worst paths: setup at SS ``u_array.g_column[0].g_lane[0].u_lane.row_booth[11]`` into
``product[15]`` of the same lane (+6.20 ps); hold at FF ``u_lstm.p6_low[19]`` into the scan
input of ``u_norm.g_total[1].value[23]`` (+3.72 ps), and at SS ``scan_in[1]`` into the scan
input of ``u_array.g_column[4].g_lane[1].u_lane.product[8]`` (+4.29 ps).

The hold swap moved four flops from LVT to RVT, among them ``product[8]`` of column 5,
lane 1, whose ``QN`` feeds the scan input that run closure-4 missed. The detailed route
differed slightly from closure-4's (hold before the swap -0.94 against -0.91 ps), so the
swapped database is not bit-equal to the trial on closure-4's.

Own checks
----------

Every own check passed, each also failing on its bad input: scan shift through all nine
chains (1,233 flops on each of seven core chains, 1,227 on the eighth, 79 on the
configuration chain), the four-state reset check, the targets (96.7% of registers behind
a clock gate, 9,607 of 9,937; SLVT 9.65%, 7,793 of 80,716 cells; die 316.49 x 159.84 um)
and power, on the routed netlist with the SS SPEF and TT libraries:

::

   run      plusargs           cycles annotated  internal switching  leakage  cells mW  clock macros mW
   full     +test=workload     197241    100.0%    11.869     9.166    0.150    21.185  30.2%    23.876
   partial  +test=partial      197239    100.0%     6.292     5.163    0.162    11.617  34.3%    23.876
   idle     +test=idle         195212    100.0%     1.579     1.135    0.183     2.897  80.4%    23.852
   idle / full      13.7%  limit 15%  PASS
   partial / full   54.8%  limit 55%  PASS

The clock report now reads both corners (placement-estimated parasitics):

::

   corner  clock    sinks       count       min      mean       max      skew
   SS      clk      registers    9858     530.6     563.2     598.2      67.6
   SS      clk      macros          8     538.1     542.0     548.6      10.4
   SS      clk_cfg  registers      79     126.7     143.0     162.7      36.0
   FF      clk      registers    9858     292.5     319.9     346.9      54.4
   FF      clk      macros          8     310.2     316.1     321.4      11.2
   FF      clk_cfg  registers      79      69.1      78.0      89.1      20.0

Every register skew is within the plan's 80 ps. The report has no TT corner; sign-off's
mean arrival at TT is in the table above. The ratios are 13.67% idle and 54.84% partial,
so partial load keeps 0.16 points of margin. The power figures equal run closure-4's to
the last digit: the four swapped flops changed no annotated power.

Not run on this database: a ``signoff run --release``, which cannot be combined with
``--record``, and the routed buffer ECO (``runs/eco-buffer.rst``), which is not part of
``make signoff``.
