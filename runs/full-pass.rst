First full pass
===============

The flow of commit 7718c74 (RTL of a6ee6ca) ran from synthesis to GDS on 8 threads:
about 20 minutes to scan stitching, 2 to detailed placement, 11 for the clock tree and
hold repair (``runs/clock-tree.rst``), 10 for global route and its repair, and 81 for
detailed routing. ``make -f flow/Makefile views`` then wrote the SPEF and Liberty of
each corner, the LEF, the netlist and the SDC, and ``signoff run`` went through every
check in 31 minutes at 8 jobs. The database it judged is the routed one before the
ECO stage (``flow/eco.tcl``), which was added after this run.

Routing
-------

The router finished with no violation after its stubborn-tiles iteration:

::

   [INFO DRT-0199]   Number of violations = 23454.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2614.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 8.        (iteration 5)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)

Its first iteration took 24 minutes and 27 GB. Most early markers were M2
end-of-line keep-outs and shorts. Global route had left no overflow, with 35% of the M2
resources in use and 2% of M7. The congestion picture (``congestion.png``) shows wires
per gcell from the router's guides over the tracks left after the layer adjustments,
worst layer shown. The guides are a gcell wide, so the picture overstates use, and it
only shows where the wiring gathers: around the frame banks' pin edges, down the
channels between macro pairs and over the array and scorer.

The first fill stage stopped with ``[ERROR DPL-0050] No fillers found for LVTN``: each
threshold flavour has its own implant, so the fill list now has the fillers of all three.

Sign-off
--------

========================= ============================================================
Check                     Result
========================= ============================================================
lock, design, bench       pass (14 of 14 bench items)
coverage, mutants         pass (lines 99.7%, branches 98.0%, mutants 86.7% and 100% in control)
gatesim                   pass on the synthesized and the final netlist
size, equiv, rtl          pass (73,906 synthesized cells)
structure                 open: 15 constant outputs and 26 unread inputs, the zero and
                          ignored word bits, since listed under ``[[allow]]``
crossings                 pass
placement, macros, grid   pass (76,662 placed cells, 57.1% utilization)
routing, antenna          pass (558 mm of wire, 808,510 vias; the kit has no antenna rules)
power                     pass, 64.1 mW in all, 43.9 mW of it in the macros (estimate)
ir                        pass, 1.87% (13.1 mV) over the M9 pins
drc                       pass, 0 violations; 45,430 markers in 16 rules that stock blocks break too
lvs                       pass (metal and vias traced to the cells' pins; asap7 has no LVS deck)
corners, parasitics       pass (one set of RC rules serves both corners)
slack                     open, see below
clocks                    open, see below
electrical                open: 35 pins at SS and 50 at FF over the 320 ps slew limit
sdc, constrained          pass
exceptions                pass
record                    open: no runs/signoff.csv yet
========================= ============================================================

Slack, worst per mode and corner (ns), with the two worst paths of each in
``full-pass-paths.txt``:

======= ======== ======== ========= ========
Mode    Corner   Setup    Hold      Failing
======= ======== ======== ========= ========
func    SS       -0.0277  -0.0113   17 setup, 3 hold
func    TT       +0.1453  -0.0017   3 hold
func    FF       +0.2116  -0.0159   45 hold
shift   SS       -1.6932  -0.0113   7,348 setup (reset bound), 5 outputs
shift   TT       -1.5868  -0.0017
shift   FF       -1.5275  -0.0159
======= ======== ======== ========= ========

::

   fail setup/func/SS: -0.027718 ns (at least 0), row_bank[0]$_SDFF_PP0_/QN to row_bytes[1]$_DFFE_PP_/D; 17 of 21664 endpoints miss
   fail hold/func/FF: -0.015938 ns (at least 0), frame_data[86] to u_frame_store.entry_high[86]$_DFF_P_/D; 45 of 21660 endpoints miss
   fail setup/shift/SS: -0.41705 ns (at least 0), rst_n to step_cycles[29]$_SDFFE_PP0P_/D; 7348 of 21662 endpoints miss
   fail output_setup/shift/SS: -1.6931 ns (at least 0), rst_cfg_n to cfg_ack; 5 of 95 endpoints miss

The functional setup miss is the frame-store read select, a known risk of the plan:
the bank select and byte-group select after the macro read feed the capture flop in the
same cycle. The hold misses at FF are frame-port inputs into the entry registers, whose
clock arrives later than the mean arrival that the port budgets count from. In shift mode the reset pins had kept the
functional bound of one core period, which no reset tree reaching every flop can meet
once ``scan_mode`` bypasses the synchronizers. The shift SDC now times them as clocked
inputs of the tester.

Clocks:

::

   fail port_skew/func/SS/clk: 0.14566 ns (at most 0.04715), u_frame_store.ready_q$_SDFFE_PP0P_/CLK at 0.223, mean 0.3687; 221 of 677 port registers over
   fail slew/func/TT: 191.54 ps (at most 60), u_frame_store.entry_high[72]$_DFF_P_/CLK; 138 of 9929 pins over

The port registers sit on three tree depths (ungated, behind one gate, behind two), so
many lie more than 5% of the period from the mean. The worst clock-pin slew is on a
leaf of the frame store's upper entry half (``gclk_high``), a BUFx12 that drives six
flops. Its wiring was not examined further in this pass.

The project's own checks on this database: the scan shift passed on all nine chains of
the routed netlist (with the chain list in clock-leaf order), clock gating is 96.7%,
SLVT 10.95% of 76,662 cells, and the outline 1.98:1. Power on the routed netlist with
the extracted SPEF, at TT, over one decoder step:

======== ========== ============ =========== ============ =======
Run      Internal   Switching    Leakage     Standard     Share
         (mW)       (mW)         (mW)        cells (mW)
======== ========== ============ =========== ============ =======
full     11.606     8.043        0.155       19.804       100%
partial  6.040      4.534        0.168       10.742       54.2%
idle     0.677      0.635        0.189       1.502        7.6%
======== ========== ============ =========== ============ =======

Both power targets hold (15% and 55%), the partial load with less than a point to spare.
The memories' power rests on their typical-only views and is an estimate.

Routed ECO
----------

The first ECO stage repaired slew, setup and hold on the routed database with
extracted parasitics (by its own count 4 buffers for slew, 151 resized cells for setup
to +5.4 ps, and 82 hold buffers to +5.1 ps), removed the wires of the 260 nets whose pins had changed or
moved, and routed again after ``global_route -start_incremental`` and
``-end_incremental``. The detailed router then treated the whole block as unrouted
against the wires still in place:

::

   [INFO UKN-0060] 260 nets routed again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 912890 violations.
       Completing 60% with 1478140 violations.

It was stopped there, 25 minutes in. A first try of the same stage had been killed for
memory (exit 137) while the sign-off run used the machine. A likely cause, not
checked, is that the incremental global route started from no routing data in the new
session, so that its guides no longer matched the wires. The ECO stage now swaps threshold flavours only. The LVT, RVT and SLVT versions
of a cell share outline and pins, so the routing stands. Setup and slew misses move
their cells one flavour faster per round:

::

   worst slack max -27.72
   [INFO UKN-0061] setup round 1: 170 cells one flavour faster
   [INFO UKN-0061] setup round 2: 0 cells one flavour faster
   [INFO UKN-0062] 2 slow drivers one flavour faster
   worst slack max -2.14

Hold cannot be mended by a swap to a faster flavour, so the hold misses wait for a routed
ECO that inserts buffers and routes only the nets it touches.

Run full-pass-eco
-----------------

The flow of commit 09bd674 took the same routed database through the threshold-swap ECO
(SPEF from its own extraction stage), fill, GDS and views, and ``signoff run --record``
went through every check in 28 minutes. 25 checks pass; antenna, levels, rebuilt,
frozen and faults do not apply. The record check failed only on a pending row left over
for it, since removed, and ``runs/signoff.csv`` holds this run's figures.

============================= ========================= ============================
Figure                        Run full-pass             Run full-pass-eco
============================= ========================= ============================
Setup at SS, func             -27.7 ps, 17 endpoints    -2.1 ps, 1 endpoint
Hold at SS / TT / FF          -11.3 / -1.7 / -15.9 ps   unchanged
Shift-mode setup at SS        -1,693 ps (reset bound)   +166 ps
Data slew over 320 ps         35 at SS, 50 at FF        0 at SS, 3 at TT, 47 at FF
LVS                           pass                      pass (failed once, see above)
SLVT share                    10.95%                    11.0%
Full-load standard cells, TT  19.80 mW                  19.81 mW
Partial / idle share          54.2% / 7.6%              54.3% / 7.6%
Block power in the workload   64.1 mW                   64.1 mW
IR drop                       1.87%                     1.87%
============================= ========================= ============================

The two worst paths of each mode, corner and check are in ``full-pass-eco-paths.txt``.
The clock checks did not move: port registers up to 146 ps from the mean arrival at SS,
and clock-pin slew up to 192 ps at TT. The LVS failure came from the first version of the
swap stage, which extracted parasitics in the session that wrote the database:

::

   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 272.454 61.173 um, ...

Once extraction moved to a stage that writes no database, LVS passed.
