Data slew at FF
===============

Sign-off of run full-pass-eco found 47 input pins at FF and 3 at TT over the 320 ps slew
limit, and none at SS. The worst is ``_102239_/B`` at 336.6 ps (FF), which reads
320.3 ps at TT. At SS the worst pin is ``_114105_/B`` at 318.6 ps, just inside. One
would expect the opposite order, since cells switch faster at FF.

The limit that binds is Liberty's: every input pin of the kit's cells has a
``max_transition`` of 320 ps (``default_max_transition : 320``), the same in the SS, TT
and FF libraries. ``constraints/func.sdc`` sets no maximum transition of its own.

The nets
--------

All 47 pins are loads of two nets. The figures are from ``15_eco.odb`` with sign-off's
parasitics of that run (``parasitics/SS.spef`` and ``FF.spef``), one corner per session.

=================================== ================================ ===============================
                                    ``net8163``                      ``net8344``
=================================== ================================ ===============================
Function                            frame-store bank select, bit 1   branch of the core's
                                    of row 0 (``row_bank[1]``)       synchronous reset
                                                                     (``u_rst_core.stage2``)
Driver                              ``place8163``, BUFx10, SLVT      ``place8344``, BUFx10, SLVT
                                    since the ECO                    since the ECO
Loads                               90: 45 NAND2x1 B, 45 OA211x2 A2  73: 71 NOR2x1 B, OR4x1, BUFx3
Load area (um)                      x 38 to 57, y 68 to 88           x 216 to 238, y 59 to 66
Wire                                about 85 um, 69 um of it on      about 96 um, 91 um of it on
                                    M2 and M3, 15.8 fF               M2 and M3, 16.7 fF
Pin capacitance, SS and FF          63.5 and 74.6 fF                 not read
Slew at the driver, SS and FF       82.7 and 21.5 ps                 97.7 and 24.7 ps
Worst slew at a load, SS and FF     317.4 and 336.6 ps               318.6 and 330.4 ps
Pins over 320 ps at FF              27                               20
=================================== ================================ ===============================

The wire lengths and layers are read from the routed wire of each net and are
approximate.

Cause
-----

On these nets the slew at the far loads is set by the wire, not by the driver. The
delay calculator's reduced model of ``net8163`` at FF puts 1.6 kOhm of wire between the
BUFx10 and 76.1 fF of the load (1.5 kOhm and 66.7 fF at SS), so the driver sees an
effective load of only 20 fF and switches in 21.5 ps, while the far loads charge
through the wire. From SS to FF the wire keeps its resistance and capacitance, since
the kit has one set of extraction rules for every corner. The inputs' capacitance grows
by 15 to 17% (NAND2x1 B from 0.92 to 1.08 fF, OA211x2 A2 from 0.48 to 0.57 fF, NOR2x1 B
from 0.96 to 1.10 fF), and that larger charge behind the same resistance outweighs the
faster driver edge.

The flow did not see these pins. Both estimates put them well under the limit (worst
load of each net, before the ECO):

===================================== ============= ============= ============= =============
View                                  ``net8163``   ``net8163``   ``net8344``   ``net8344``
                                      SS            FF            SS            FF
===================================== ============= ============= ============= =============
Placement estimates                   170.5         153.4         171.5         145.7
Global-route estimates                271.5         242.5         233.3         219.9
Extracted (sign-off, after the ECO)   317.4         336.6         318.6         330.4
===================================== ============= ============= ============= =============

So ``repair_design`` in the global-route stage, with both corners loaded, found no
slew to repair, and the slew step of the ECO stage moved both drivers to SLVT, which
cannot help while the driver's own edge is a small part of the slew at the loads. Note that the
global-route estimate still puts FF below SS, so the order only flips with the
extracted wire.

Repair
------

The cure is fewer loads behind each stretch of resistive wire:

- In the flow sessions of the detail-placement and global-route stages, set
  ``set_max_fanout 32 [current_design]`` ahead of ``repair_design``. The repair then
  splits both nets into buffered groups of about 30 loads, which cuts the capacitance
  behind each wire to a third. This belongs in the stage scripts, not in the SDC, where
  sign-off would hold every net of the block to it. It also serves the frame-store read
  select (``frame-read-path.rst``).
- In the global-route stage, which loads both corners, give ``repair_design`` a slew
  margin (``-slew_margin 20``), because the global-route estimate read 15% low at SS and
  28% low at FF on these nets.
- Slew misses left on the routed database need buffers, not a faster flavour. They
  belong in the routed buffer ECO that the hold misses already need, with both corners'
  extracted parasitics read (``read_spef -corner``), rather than in the swap stage.

Not checked
-----------

None of these changes has been run. The pin capacitance of ``net8344``'s loads was not
read from the delay calculator, only from the Liberty tables of its main load (NOR2x1
B). The same sessions give a worst slew of 302.5 ps at FF and 299.5 ps at SS on
``_102239_/B`` with OpenSTA's Arnoldi delay calculator, against 336.6 and 317.4 ps with
the default that sign-off uses, so the size of the miss depends on the delay
calculator for nets like these. The TT corner was not timed here.
