Late leaves of the top's register tree
======================================

Trial top-cts-late: the top's clock tree and global route with the flow of commit b9183f1, started from top-route-5's placed top (``3_place.odb``) and tile, with 4 threads for the tree stages and 6 for the global route. It is not a clean build. Register clock arrivals are at SS, with placement parasitics and the clock wires estimated on M5, from ``::clock_arrival::latencies`` over the top's 3,179 registers.

Cause
-----

In top-route-5 the flat clock skew was 109.5 ps at SS against 100 ps, and both ends were top registers (436.0 and 545.5 ps). The latest were the status counters (``u_status.count_q``) and the reset synchronizer at the band's west end: eight leaves of the register branch, at x = 4 to 120 um, hung on one repeater (``wire7569``, BUFx16f) at x = 131 um, which the clock net repair had added after the tree builder balanced the branch. Its net carried 90 to 130 um of wire to the far leaves, whose inputs switched 30 to 60 ps after the repeater's output. The same leaves at the tree stage of top-route-5:

.. code-block:: text

   registers 3179 mean 521.4 min 485.1 max 618.8
     611.1  19 clknet_leaf_103  (37,108) <- wire7569 (131,118)
     610.5  20 clknet_leaf_1    (10,116) <- wire7569
     609.0  20 clknet_leaf_0    (10,109) <- wire7569
     604.8  20 clknet_leaf_3    (4,126)  <- wire7569
     602.8  20 clknet_leaf_4    (32,130) <- wire7569
     602.5  20 clknet_leaf_2    (32,122) <- wire7569
     580.8  20 clknet_leaf_5    (81,124) <- wire7569
     560.2  20 clknet_leaf_6    (120,118) <- wire7569

Change
------

After the clock gates are lifted and the SRAMs hung, a new step of the top's clock plan (``hang_late_leaves``) takes each leaf of the register branch whose registers arrive more than ``CLOCK_LEAF_LATE_PS`` = 30 ps after the registers' mean, groups those leaves by the net that feeds them and by place (no group wider than 70 um), and gives each group a buffer of its own at its centre. The buffer is fed from the register branch's net whose driver's arrival, with one repeater every 70 um of distance, brings the leaves' inputs nearest to their present arrival less their lateness; a repeater and the buffer count 30 ps each at first, and the choice is made again with each group's own error. A repeater left without loads is removed.

The trial found that the hold repair after the tree counted the write port's inputs from the wrong place. The constraints take the port budgets from the register that lies nearest the mean when they are read, and the tree stage read them before lifting the gates, hanging the SRAMs and balancing the branches. In top-route-5's flow that register (``u_status.flags_q[2]``, one of the late leaves) ended 37.4 ps after the final mean (561.1 against 523.7 ps), so the repair there counted the inputs 37 ps late and left hold to the global route stage; with the new step it ended 11.7 ps before the mean (523.5 against 535.2 ps). The top's repair after the tree therefore now runs in a session of its own (``cts_repair.tcl``), which reads the constraints from the final tree. The tile, which has no clock plan, runs the same repair in the tree's session as before.

Result
------

.. code-block:: text

   fre_top_clock: clk_late_0 at (21, 119) um for 6 leaves, leaf inputs 538.3 ps, target 450.5 ps
   fre_top_clock: clk_late_1 at (101, 121) um for 2 leaves, leaf inputs 512.1 ps, target 460.0 ps
   fre_top_clock: clk_late_2 at (399, 98) um for 1 leaves, leaf inputs 488.2 ps, target 447.9 ps
   fre_top_clock: wire7569 drives nothing now and goes
   fre_top_clock: pass 2, clk_late_0 fed by clknet_0_clk_registers_net, leaf inputs at 463.2 ps, target 450.5 ps
   fre_top_clock: pass 2, clk_late_1 fed by clknet_1_1_0_clk_registers_net, leaf inputs at 461.4 ps, target 460.0 ps
   fre_top_clock: pass 2, clk_late_2 fed by clknet_1_1_0_clk_registers_net, leaf inputs at 453.4 ps, target 447.9 ps

The three buffers took seven repeaters between them. At the tree stage the registers' arrivals lie within 500.9 to 562.4 ps (mean 533.0 ps), a spread of 61.5 ps against 133.7 ps in top-route-5. The west leaves now arrive 7 to 17 ps before the mean; the latest registers are those behind column 6's write gate (+29 ps) and the earliest those behind the status snapshot gate (-32 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-cts-late
   * - Register spread at the tree stage, SS
     - 133.7 ps
     - 61.5 ps
   * - Hold buffers at the tree stage
     - 1,978
     - 2,843 (3,075 with the constraints read before the plan's steps)
   * - Hold buffers at global route
     - 666
     - 191
   * - Global route overflow
     - 0
     - 0
   * - Setup after global route, SS
     - +10.1 ps
     - +1.3 ps
   * - Hold after global route
     - +14.6 ps
     - +14.4 ps

The trial was not routed in detail; the next clean build carries the change. Flat timing was not run on it, since the tiles' registers and the routed parasitics are needed for that check.
