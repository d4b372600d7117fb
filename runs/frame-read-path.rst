Frame-store read select
=======================

In CONTEXT every row reads one byte of one frame bank per cycle. The banks are read at
the edge of cycle c, and in cycle c + 1 each row's bank select (``row_bank``) and byte
select (``row_byte``) pick a byte out of the four 256-bit read words into the row's
capture register (``row_bytes``). Before the threshold-swap ECO this was the worst setup
path of the block: 11 of the 17 endpoints failing at SS in run full-pass were capture
registers, from -27.7 ps down to -2.2 ps.

The figures below come from ``14_detail_route.odb`` of run full-pass with
``14_detail_route.spef``, timed at SS in the ``func`` mode with the SDC read after the
SPEF, which gives sign-off's -27.7 ps. Positions are the lower-left corners of the cells,
in um.

Where the logic sits
--------------------

The read-data pins (``rd_out``) of each bank lie on its channel edge between y = 73.7 and
110.5 um. Banks 0 and 1 face the channel at x = 35.4 to 47.4 um, and banks 2 and 3 the
one at x = 113.9 to 125.9 um, 78 um further east.

================================= ========= =============== ===========
Registers                         Count     x               y
================================= ========= =============== ===========
Bank and byte selects             24        110.6 to 120.9  62.6 to 66.7
Capture (``row_bytes``)           32        121.1 to 140.6  61.6 to 67.0
================================= ========= =============== ===========

So the select registers and the capture registers both sit at the foot of the east
channel, while the first mux level of each bank sits by its read pins. Bit 1 of row 0's
bank select (``row_bank[1]``), for example, reaches 90 mux inputs between x = 38 and
57 um and y = 68 and 88 um, by the pins of banks 0 and 1. For a byte of bank 0 or 1 the
select travels about 76 um west, and the data comes about 100 um back east. The capture registers lean towards the MAC array, which
they feed with 570 ps to spare (worst path ``row_bytes[2]`` to
``u_array.g_column[0].g_lane[0].u_lane.row_booth[5]``, +569.8 ps).

Stages of the worst path
------------------------

``row_bank[0]`` to ``row_bytes[1]``, at SS:

=========================================================== ============ ==========
Stage                                                       Delay (ps)   Arrival
=========================================================== ============ ==========
Launch clock, ``u_seq.u_pipe.gclk_s3`` (three levels below  406.2        406.2
its gate)
Select register, clock to QN                                84.1         490.3
Select buffers ``place8180``, ``place8177``, ``place8176``  193.8        684.1
(fanouts 7, 26 and 55)
Wire west to the first mux level (slew 156 ps at the pin)   46.3         730.4
First mux level, OA211x2 at (37.9, 75.6)                    109.3        839.7
Six mux levels (OR3, AND3, OR3, AND3, OA21, OAI21)          272.1        1111.8
BUFx6f and wire east to the capture register                49.6         1161.4
Last mux level, OA21x2 at (139.8, 63.7)                     44.4         1205.8
=========================================================== ============ ==========

It is required at 1178.0 ps: the capture clock (``u_frame_store.gclk_capture``, two
levels below its gate) arrives at 1216.8 ps, and the 30 ps uncertainty, 16.6 ps of
clock reconvergence credit and 25.4 ps of setup time leave 1178.0 ps. The slack is
-27.7 ps.

The memory read itself is not the problem. The worst path from a bank
(``u_frame_store.g_bank[0].u_bank.u_ram/rd_out[248]`` to ``row_bytes[0]``) starts at a
clock of 353.1 ps, reads in 239.8 ps and has +99.7 ps of slack. That figure rests on
the typical-only memory view and is an estimate. The time goes instead to three things
on the select side:

- The select registers are clocked 132 ps after the capture registers (406.2 late against
  273.8 early). Only 16.6 ps of that comes back as reconvergence credit.
- The select fans out through a three-level buffer tree, 194 ps before the long wire.
- Bytes of banks 0 and 1 cross the 78 um between the channels twice, once as select and
  once as data. This path has 96 ps of wire delay in all.

What to change
--------------

These are ordered by the margin we expect, and none of them touches a constraint. None
has been tried in a flow run.

1. Clock. The capture registers have 570 ps to spare downstream, so their clock can
   come later. After the tree, a delay of about 60 ps at SS on each leaf net of
   ``u_frame_store.gclk_capture`` (``insert_buffer -load_pins``, one leaf at a time,
   ahead of setup repair) gives the select paths the same 60 ps. Their data inputs have
   +86.6 ps of hold at SS but only +30.2 ps at FF (from ``u_frame_store.read_valid[3]``),
   and their scan inputs 16.3 ps at FF, so the hold stage will have to pad those short
   paths once the delay is in. The other way round is to hang the 24 select
   registers on the first buffer below their gate (``clkbuf_0_u_seq.u_pipe.gclk_s3``,
   340 ps) instead of a third-level leaf (402 ps). The bank selects' own inputs have
   +257.7 ps of setup slack, so that move is safe for them. The byte selects' inputs
   were not read.
2. Placement. The select registers and the capture registers should sit midway
   between the two channels, at the foot of the abutment of banks 1 and 2
   (x = 70 to 92 um, y = 60 to 72 um). That halves the round trip for banks 0 and 1 and
   lengthens it for banks 2 and 3 to about the same, so every bank sees about 40 um of
   select wire and 40 um of data wire. A placement region with a group of the
   ``row_bank``, ``row_byte``, ``row_bytes`` and ``u_frame_store.read_valid`` registers,
   made after the scan swap and before global placement, would hold them there.
3. Drive. The select buffers should fan out by channel: one strong buffer (BUFx12f) per
   select bit and channel, each driving at most about 32 mux inputs, which should bring
   the 156 ps edge at the far inputs well down. Today ``row_bank[1]`` reaches 90 mux
   inputs from one BUFx10 through 1.6 kOhm of M2 and M3 wire (``fast-slew.rst``). A ``set_max_fanout 32`` in the flow sessions of the
   detail-placement and global-route stages, ahead of ``repair_design``, makes the
   repair split these nets. It belongs in the flow scripts, not in the SDC, where
   sign-off would hold every net of the block to it.

The threshold-swap ECO of run full-pass-eco moved 170 cells on failing paths one
flavour faster, and sign-off then passed every capture register (worst setup -2.1 ps,
on a scorer path). It bought that margin with SLVT cells, which the changes above
would leave for other paths.
