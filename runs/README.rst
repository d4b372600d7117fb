Runs
====

One row per flow run that decided something. Slack is worst setup slack at SS in the
``func`` mode, from ``flow/report_timing.tcl`` with placement-estimated parasitics and
ideal clocks, 5% derates and 30 ps uncertainty. Cells are standard cells (taps, fill and
macros aside). Commits are those of the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Standard-cell area
   * - first-synthesis
     - 07bcbf5
     - global place
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 84,155 synthesized
     - 10,652 um2
   * - first-placement
     - a6ee6ca
     - detail place
     - +1.93
     - 0.00
     - not read
     - n/a
     - n/a
     - 73,914 synthesized, 71,340 placed
     - 9,435 um2 (synthesized)
   * - first-cts
     - a6ee6ca
     - clock tree, failed in legalisation
     - -127.1
     - -55.6
     - +10.0 after 10,110 hold buffers
     - n/a
     - n/a
     - not written
     - not written

Records: ``first-placement.rst``, ``first-cts-attempt.rst``. The picture ``placement.png`` is drawn from the
detail-placed database of run first-placement by ``flow/draw_layout.py``.
