Port registers on a timely leaf
===============================

Trial top-eco-port on a copy of top-route-5's routed top (``5_2_route.odb``), with the ECO stage of commit 7ab424d and one new step (``rehang_late_port_registers`` in ``eco.tcl``, settings ``ECO_PORT_SKEW_PS`` = 45 and ``ECO_PORT_SKEW_WINDOW_PS`` = 15 in the fre_top flow settings), the tile of top-route-5 and 8 threads. It is not a clean build.

The step
--------

Sign-off holds each register that times against a data port within 5% of the period (58.8 ps) of the mean clock arrival. The step measures every register's clock arrival at the slow corner with the same measure that the constraints use for the port budgets, finds the registers that a data port reaches or that reach a data output (clocks, resets, scan ports and ``scan_en`` left out), and moves each one more than 45 ps from the mean to the nearest leaf net of its own clock branch (the same port or gate above it through buffers) whose registers all lie within 15 ps of the mean. The hold repair and the new route of the ECO follow it.

Two earlier tries of the step stopped at their first minutes and were not routed: one on an odb lookup of escaped names, and one whose register set took in ``scan_en`` and so every scan flop (it would have moved 100 registers to one leaf).

Result
------

The step found 1,315 port registers and moved one:

.. code-block:: text

   eco: port register u_clk_reset_sync.q$_DFF_P_ +73.4 ps from the mean at SS, moved from clknet_leaf_103_clk_registers_net_regs to clknet_leaf_8_clk_registers_net_regs, 62.0 um away
   eco: 1 port registers moved to a timely leaf

The new route ended with 0 markers, and 6 drivers took their SLVT twin as in the build. ``signoff run --only clocks,slack,electrical,routing`` on the final database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 70 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 341 s

Port skew of ``clk`` 39.3 ps at SS, 33.0 ps at TT and 30.0 ps at FF (74.0, 65.5 and 60.3 ps in the build), worst ``u_control.allocate_failed``; clock-pin slew 59.7 ps at TT; setup +95.9 ps, hold +5.3 ps; worst slew 292.3 ps at SS.

The flat timing check on the same database (``checks/flat_timing.py``, 4 threads) still fails the clock skew at SS, 111.2 ps (insertion 433.8 to 545.0 ps, latest ``u_feeder.g_column[4].select_q[1]``), since the west leaves themselves are as late as before; setup +17.1 ps and hold +5.3 ps pass.

DRC, LVS, IR drop and the other checks were not run on this database.
