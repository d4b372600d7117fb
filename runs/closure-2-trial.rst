Trial closure-2
===============

Trial closure-2 tested the flow-only hold margins of ``flow/hold_margins.tcl`` (commit
ee40656) on the hold misses of run closure-1. It is not a clean-checkout run: it started
from the scan-ordered database of run closure-1 (``11_scan_order.odb``) and ran hold
repair, global route, detailed route (12 threads), extraction and the threshold-swap
ECO in a build folder of its own. Nothing else changed.

In the hold and global-route stages the frame and weight port inputs are repaired
against an input delay 20 ps earlier than the SDC's, and the memories' clock pins with
10 ps more hold uncertainty. The stage reports read the committed SDC again after
repair, so the figures below are against the committed constraints.

=================================== =============== ===============
Figure                              run closure-1   trial closure-2
=================================== =============== ===============
Hold buffers, hold stage            2,319           3,005
Hold buffers, global-route stage    266             348
Global route, setup / hold          +1.6 / -1.5     -0.4 / +4.5
Detailed route                      0 markers       0 markers
Extracted hold at FF, FF alone      -13.7           +0.75
Extracted hold at SS, SS alone      -8.4            +9.95
Extracted setup, both corners       +10.0           +8.7
=================================== =============== ===============

Times are in ps. The extracted figures come from one OpenROAD session a corner on the
ECO database with the flow's SPEF, reading the committed SDC, with ``scan_en`` left free
so that shift paths count too. On run closure-1 that session gave exactly sign-off's
hold at FF (-13.74 ps on ``frame_data[110]``). The worst hold at FF is now a register
path into the array's bias registers (+0.75 ps), and every frame input passes.

Not run on this trial: sign-off, the typical corner, the power runs and the own checks.
The margins are in the flow on main, so the next clean-checkout run takes them.
