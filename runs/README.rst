Runs
====

One row per flow run that decided something. Slack is worst setup slack at SS in the
``func`` mode, from ``flow/report_timing.tcl`` with placement-estimated parasitics and
ideal clocks, 5% derates and 30 ps uncertainty. Cells are standard cells (taps, fill and
macros aside). Commits are those of the RTL and flow that the run used.

=============== ========== ============= ========= ========= ====== ======== ===== ========== =============
Run             Commit     Stage reached WNS (ps)  TNS (ns)  Hold   Overflow DRC   Cells      Std. cell area
=============== ========== ============= ========= ========= ====== ======== ===== ========== =============
first-synthesis 07bcbf5    global place  not read  not read  n/a    n/a      n/a   84,155     10,652 um2
                                                                                   (synth)
first-placement a6ee6ca    detail place  +1.93     0.00      not    n/a      n/a   71,340     9,435 um2
                                                             read                  (placed),  (synth, LEF)
                                                                                   73,914
                                                                                   (synth)
=============== ========== ============= ========= ========= ====== ======== ===== ========== =============

Records: ``first-placement.rst``. The picture ``placement.png`` is drawn from the
detail-placed database of run first-placement by ``flow/draw_layout.py``.
