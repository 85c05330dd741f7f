Leaves beside their registers, and the seventh clean build
==========================================================

Run top-route-7 is one ``make -k -j3 signoff`` in a clean clone of commit 2cfd324, with ``build/`` linked to an empty folder, 8 threads for each flow stage, 6 for each sign-off run, 4 for the flat timing and contexts checks and 3 for the Liberty check. It started at 20:43 and ended at 23:56 (193 minutes) without being touched. The make ended with one failed target, the floorplan check, on the top's utilization (pending). Both levels' ``signoff run`` gave SIGNOFF PASS.

What changed against top-route-6
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of top-route-6 that it answers
   * - The top's clock plan begins by moving each leaf that stands more than 15 um from the centre of its registers to that centre (``pull_far_leaves``, commit 80d309a, run record "Leaves beside their registers")
     - clock-pin slew at TT 63.9 ps against 60 ps on 13 APB snapshot registers, whose leaves stood across an SRAM from them
   * - The floorplan check also holds the die to its area goal, and CI runs it on the top as well (commit 2cfd324)
     - none; no input of the flow changed

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tile, synthesis to views
     - the same databases as top-route-6 (no tile input changed): detailed route with 0 markers, the route recheck, setup +12.3 ps at SS, hold +11.1 ps at FF, 29,734 placed and 33,936 routed cells
   * - Top placement and repair
     - the same as top-route-6: 19,729 placed cells, 51.9% of the core outside the tiles
   * - Top clock tree
     - ten leaves moved to their registers' centre (eight of the snapshot trees', 15.6 to 47.4 um away before), then the same late-leaf buffers as top-route-6 (``clk_late_0`` to ``clk_late_2``, nine leaves)
   * - Top repair after the tree
     - 2,816 hold buffers (2,843 in top-route-6)
   * - Top global route
     - no overflow, 190 hold buffers (191), setup +0.7 ps and hold +12.4 ps in the flow's view
   * - Top detailed route
     - 0 markers (32 minutes)
   * - Top ECO
     - no clock leaf upsized (four in top-route-6), no port register over 45 ps, 38 driver sizes changed, a new route with 0 markers, 5 drivers over 305 ps on the new wires took their SLVT twin; setup +52.9 ps, hold +26.4 ps at SS in the flow's view (31 minutes)

These are the figures of trial top-leaf-reach, which ran the same flow from top-route-6's placed top.

Sign-off
--------

The tile's ``signoff run`` inside the ``make``:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ``signoff run`` inside the ``make``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  grid         7 of 7 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  bench        16 of 16 items passed, 335 s
   PASS  power        4 of 4 items passed, 381 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  routing      6 of 6 items passed, 451 s
   PASS  macros       11 of 11 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 549 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  exceptions   3 of 3 items passed, 549 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +52.9 ps at SS (``cmd_last`` to ``u_control.open_drained``), hold +5.1 ps at FF (``u_round.magnitude_q[4]`` to a write register's scan input), clock-pin slew at TT 38.7 ps (``u_status.count_q[96]``, 0 of 3,369 pins over 60 ps), port skew of ``clk`` 38.0 ps at SS, 30.8 ps at TT and 27.9 ps at FF (``u_feeder.g_column[2].write_data_q[5]`` at SS), worst slew 290.8 ps at SS, static drop 1.37% on VDD and 1.31% on VSS, 177.4 mW, cell area 3,274.8 um2, 23,311 routed cells, wire length 422,503 um, die 517.644 x 218.16 um (112,929 um2, 2.37:1).

``signoff run --release`` on both levels' databases of this build, after the ``make``, each with its own output folder (6 cores for the top, 4 for the tile, side by side):

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

All ran inside the same ``make``:

.. code-block:: text

   FOURSTATE PASS
   CONTEXTS PASS: 24 runs at CONTEXTS 1 and 3
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   check_cells: PASS cells all levels: 257,601 placed against about 243,000 (+6.0%, allowed 10%)
   check_cells: PASS SLVT all levels: 29,757 of 294,799 cells (10.1%, at most 25%)
   check_floorplan: PASS die area: 517.644 x 218.160 um, 112929 um2 (at most 113000), aspect 2.37:1
   check_floorplan: FAIL utilization: 51.9% of 49239 um2 (target 54%, at most 62%)
   LIBERTY PASS: every group at SS and FF within 10 ps
   FLAT PASS setup func_ss: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 5.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 442.9 to 522.5 ps, skew 79.6 ps over 32755 registers
   FLAT PASS clock func_ff: insertion 280.2 to 335.9 ps, skew 55.7 ps over 32755 registers
   FLAT PASS: all views, lanes, clock figures and port budgets within limits

Every lane is reached in the next cycle (setup 226.2 to 440.5 ps at SS, hold 49.6 to 198.6 ps at FF), and every tile port budget group holds in the routed top: row data arrives at 480.1 ps against 650 ps at SS. Every negative test ran in the same ``make``, after its database, and each planted fault failed its check. The floorplan check passes every item of both levels but the top's utilization, which stays pending after three floorplans.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-6
     - top-route-7
   * - Top clock-pin slew at TT
     - 63.9 ps (fail, 13 pins)
     - 38.7 ps
   * - Top port skew of ``clk`` at SS
     - 45.6 ps
     - 38.0 ps
   * - Flat clock skew at SS / FF
     - 81.0 ps / 57.3 ps
     - 79.6 ps / 55.7 ps
   * - Flat clock insertion at SS
     - 436.5 to 517.5 ps
     - 442.9 to 522.5 ps
   * - Top setup at SS / hold at FF
     - +52.7 ps / +5.9 ps
     - +52.9 ps / +5.1 ps
   * - Flat setup / hold
     - +17.1 ps / +5.9 ps
     - +17.1 ps / +5.1 ps
   * - Top slew at SS, worst
     - 285.9 ps
     - 290.8 ps
   * - Top static drop, VDD / VSS
     - 1.38% / 1.32%
     - 1.37% / 1.31%
   * - Top routing, DRC, LVS
     - pass
     - pass
   * - Top sign-off
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top utilization
     - 51.9%
     - 51.9%

Open after this build
---------------------

- Top utilization, 51.9% against 54% (``top_utilization``): three floorplans missed it, and the outline goal, the SRAM band, the 58% tiles and the north strip leave no more room to take out.
