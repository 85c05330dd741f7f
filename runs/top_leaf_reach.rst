Leaves beside their registers
=============================

Trial top-leaf-reach: the top from its placed database to the final database with the flow of the commit that adds this record, started from top-route-6's placed top (``3_place.odb``) and tile, with 8 threads for every stage. It is not a clean build.

Cause
-----

In top-route-6 the top failed sign-off's clock-pin slew at TT: 63.9 ps against 60 ps on 13 APB snapshot registers (run record "Late leaves and the sixth clean build"). The leaves of both status snapshot gates stood in the 10 um channel between column 0's SRAMs (x = 31.9 um), while their registers lay west of bank A, 26 to 47 um away. Nine leaves of the top stood more than 15 um from the centre of their registers after the tree (top-route-6's ``4_1_tree.odb``), seven of them in that channel.

Change
------

The top's clock plan begins with a new step (``pull_far_leaves``): a leaf, a buffer that drives only registers' clock pins, that stands more than ``CLOCK_LEAF_REACH`` = 15 um from the centre of its registers moves to that centre, and the legalizer places it there or nearby, before the gates are lifted and the late leaves are hung. Its input wire grows by as much as its output wire shrinks, but that wire has one load.

Result
------

The step moved ten leaves, eight of them the snapshot trees'. After legalization one leaf of the top stood more than 15 um from its registers' centre (``clkbuf_leaf_102_clk_registers_net_regs``, 17.6 um), against nine before. The tree stage, the repair after it and the global route gave the same figures as top-route-6 to within 1 ps (global route: no overflow, setup +0.7 ps, hold +12.4 ps in the flow's view, 190 hold buffers); the detailed route ended with 0 markers; the ECO found no clock pin over its 50 ps at SS but the column 6 gate's input, upsized no leaf (four in top-route-6), moved no port register, and routed with 0 markers.

``signoff run signoff/fre_top.toml --only clocks,slack,electrical,routing`` on the final database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 78 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 352 s

Clock-pin slew at TT 38.7 ps (63.9 ps in top-route-6), worst ``u_status.count_q[96]``; port skew of ``clk`` 38.0 ps at SS (45.6); setup +52.9 ps at SS (+52.7), hold +5.1 ps at FF (+5.9); worst slew 290.8 ps at SS; wire length 422,503 um (422,935).

DRC, LVS, IR drop, the other sign-off checks and our own checks, flat timing among them, were not run on this database. The next clean build carries the change.
