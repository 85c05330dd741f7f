The top's outline at 54%
========================

Cause
-----

The specification's starting utilization of the top is 54%: the top's cells and SRAMs, 24,988 um2 at synthesis, over the core less the tile footprints. The locked die goal of 113,000 um2 was derived from the same 54% with 3 um edges. The outline of top-route-3 to top-route-7 met the die goal with a 1.08 um edge, but its core outside the tiles was 49,239 um2, and the top filled 50.8% of it at synthesis and 51.9% placed (``check_floorplan: FAIL utilization: 51.9% of 49239 um2``). Three floorplans had missed 54% (51.2%, 48.5%, 51.9%).

The core outside the tiles is the band, the north strip and the channels over the four tile widths. The band alone, 88.02 um over 4 x 127.224 um, is 44,793 um2 of the 46,274 um2 that 54% allows, so the 2.16 um channels (791 um2) and the 5.94 um strip above the tiles' 2 um halo (3,062 um2) had to shrink to about 1,480 um2 together. The strip's cells took 538 um2 at placement and 857 um2 after the route in top-route-7, so ten rows (1,375 um2) hold them, and the tiles' north edge, which has no pins, needs no halo.

Change (commit 52a67de)
-----------------------

- The tiles abut, with two sites between neighbours so that each tile's pins can sit on the M5 tracks (``TOP_CHANNEL = 0.108``; the gaps come out at 0.07 to 0.12 um).
- The north strip is ten rows, 2.7 um, right above the north tiles (``TOP_NORTH_STRIP = 2.7``, ``TILE_NORTH_HALO = 0``). The floorplan takes the strip's rows out before ``cut_rows``, which knows one halo for every edge, and puts them back whole; ``tapcell`` cuts no rows again (``TAPCELL_HALO = 0``). Every other tile edge and every SRAM edge keeps its 2 um halo, and the floorplan check holds the north edge to its own halo.
- The M6 pair of the strip follows the strip: the M6 offset is now computed so that one pair stands in the strip's middle.
- CI's floorplan check on the top judges utilization again, with a third planted fault: a 2 um halo on the north tiles' north edge, which the strip's cells then break.

Trial top-abut-1 (commit 52a67de, from top-route-7's synthesized and scan-swapped top and its tile)
---------------------------------------------------------------------------------------------------

.. code-block:: text

   floorplan: die 511.488 x 214.920 um, 109929 um2 (2.380:1), 54.1% used outside the tiles, 54% would need 0.28 um channels
   check_floorplan: PASS utilization: 55.2% of 46259 um2 (target 54%, at most 62%)
   check_floorplan: PASS keep-outs: 0 cells inside the 2 um halos (0 um on the north tiles' north edge) []
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   global_route.tcl: 3219.94 s, 2103480 KB

Placement met every floorplan target, with setup at +39.0 ps after repair (top-route-7: +43.4 ps). The global route needed 19 extra iterations to clear its overflow (4 in top-route-7) and left hold at -37.2 ps on 194 endpoints, the write registers' scan inputs among them; 139 hold buffers followed, and the incremental route after them failed on congestion after 54 minutes. Its congestion report lists 155 horizontal overflows, every one in the strip (y = 210.9 to 214.3 um), around the packed write-data pins of tiles 0 and 6: each tile's 128 pins stood two M7 tracks apart, 16.3 um for 128 bits, and their buffers and registers, about 24 um of row at full density, spread up to 30 um sideways along ten rows, every one of them wired back to its pin.

Change (commit ee328a7)
-----------------------

Each tile's 128 write-data pins are now placed one by one, evenly over its SRAM pair's 43.4 um, every five or six M7 tracks in bit order, so that each bit's buffer and register stand under its pin.

Trial top-abut-2 (commit ee328a7, same start)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-abut-1
     - top-abut-2
   * - Placement, utilization outside the tiles
     - 55.2%
     - 55.3%
   * - Setup after placement repair
     - +39.0 ps
     - +39.9 ps
   * - Setup / hold after the tree's repair
     - +0.7 / +12.7 ps
     - +12.0 / +12.6 ps
   * - Global route
     - 19 extra iterations, 477,507 um
     - 10 extra iterations, 459,138 um, no overflow
   * - Hold before repair on the global routes
     - -37.2 ps, 194 endpoints
     - -21.4 ps
   * - Hold buffers on the global routes
     - 139
     - 9
   * - Global route stage
     - failed (GRT-0232) after 3,220 s
     - 320 s, setup +15.7 ps, hold +8.1 ps

The trial continued through the detailed route (0 markers), the ECO (one clock leaf upsized, 39 driver sizes changed, a new route with 0 markers) and the final stages, with 8 threads for each stage as in a clean build.

Sign-off and flat timing of top-abut-2
--------------------------------------

The top's whole ``signoff run`` on the trial's databases, in the worktree beside no locked files (so the lock check had nothing to compare), with the tile databases of top-route-7, whose inputs are unchanged:

.. code-block:: text

   SIGNOFF PASS fre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures: setup +86.6 ps at SS (``cmd_first`` to ``u_control.row_valid``), hold +4.8 ps at FF (a column 7 write register into its SRAM's ``wd_in[60]``), clock-pin slew 35.5 ps at TT, port skew of ``clk`` 31.6 ps at SS, 25.1 ps at TT and 21.2 ps at FF, worst slew 282.7 ps at SS, static drop 0.74% on VDD and 1.13% on VSS, 177.3 mW, cell area 3,314.5 um2, 23,840 placed cells, wire length 408,365 um. The recorded figures in ``signoff.csv`` for the top's placement, routing, power and slack checks come from this trial (``signoff run --record --only placement,routing,power,slack``, with the tile's sign-off run of top-route-7 beside it, so that the power counts each tile with its own run).

Flat timing (``make check-flat``) on the same databases:

.. code-block:: text

   FLAT PASS setup func_ss: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT BUDGET row_data func SS: arrival 683.8 ps, budget 650.0 ps, FAIL, worst g_tile[0].u_tile/row_data[11], setup slack 217.8 ps against 310.0 ps in the tile alone
   FLAT BUDGET commands func SS: arrival 568.9 ps, budget 600.0 ps, PASS, worst g_tile[7].u_tile/row_valid, setup slack 324.0 ps against 358.3 ps in the tile alone
   FLAT PASS hold func_ff: WNS 4.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 436.8 to 515.2 ps, skew 78.4 ps over 32755 registers
   FLAT PASS clock func_ff: insertion 272.7 to 328.8 ps, skew 56.1 ps over 32755 registers
   FLAT FAIL: 1 failures

Every lane is reached in the next cycle (setup 167.1 to 448.0 ps at SS, hold 57.3 to 164.7 ps at FF). Only tile 0's row data is late: 112 of its 128 row data pins have less than 400 ps of slack in the top's own view, and every other tile's pins have 434 ps or more. The worst path starts at column 0's bank select register ``select_q[1]``, whose output inverter stood at x = 210 um, near the feeder control at the centre, 170 um from column 0's multiplexer at x = 37 um: the select net then took four repair buffers, with fanouts of 97 and 32, and the AO22 multiplexer drove its 80 um wire across the band at 260 ps of slew. In top-route-7 that inverter stood at x = 137 um, the net took two buffers, and the budget held with 170 ps to spare. The cause is that the top's flow never sees the tile's budgets: the tile's timing view asks at a row data pin only for the tile's own path, which left 281.7 ps of slack on this one.

Change (commit 4bd7f8b)
-----------------------

The flow (run without ``SIGNOFF_MODE``) bounds every path into a tile's row data pins by a delay from its launching clock pin: the 650 ps budget, less the 30 ps input margin, less 66 ps because STA adds the view's setup at the pin (-66 to +17 ps at SS) to such a bound. The clock plan puts the top's registers and the tiles' registers at the same mean arrival, so the bound stands for the budget. Sign-off, the views and flat timing do not see it. The row commands arrived within 31 ps of their 600 ps budget and are not bound.

Trial top-abut-3 (commit 4bd7f8b, from top-abut-2's power grid, 6 threads a stage)
----------------------------------------------------------------------------------

The bound did what it was for, and the placement that followed broke three other things:

.. code-block:: text

   FLAT BUDGET row_data func SS: arrival 469.9 ps, budget 650.0 ps, PASS, worst g_tile[0].u_tile/row_data[26], setup slack 435.0 ps against 312.4 ps in the tile alone
   FLAT FAIL setup func_ss: WNS -5.1 ps, TNS -5.1 ps, 1 failing endpoints
   FLAT BUDGET partial func FF: held 2.1 ps after the edge, budget 0.0 ps, FAIL, worst g_tile[5].u_tile/part_data[63], hold slack 72.4 ps against 74.3 ps in the tile alone
   FAIL  clocks       14 of 16 items passed, 355 s
   check_floorplan: PASS utilization: 55.3% of 46259 um2 (target 54%, at most 62%)

- The command register ``u_control.row_mask[15]`` was placed in the north strip (y = 211.14 um), beside the command pins, and the tree builder hung it on ``clknet_3_7_0_clk_registers_net_regs``, an upper net of the register tree driven from the band at y = 118.8 um with sixteen leaf buffers: its clock pin reads 114.8 ps of slew at TT against 60 ps.
- Flat setup misses by 5.1 ps on the functional-mode path from ``scan_in[15]`` (its 470.4 ps budget) across the die into tile 7's scan chain, which had 16.1 ps in the tile alone.
- The partials of tile 5 are held 2.1 ps after the clock edge against the top's budget of 0.
- The other sign-off checks run on it passed: placement, slack (setup +57.9 ps, hold +4.9 ps), electrical, power (177.4 mW), routing and IR (1.05% on VDD, 1.11% on VSS); flat hold +4.9 ps, skew 70.7 ps at SS, every lane in the next cycle (setup 168.0 to 373.2 ps).

The flow change was reverted (commit 9ed8e59), so the current flow is that of top-abut-2 with its one miss. A bound that holds the command registers out of the strip, or a placement region that keeps each column's bank select registers beside their multiplexers, is the next attempt at tile 0's row data.

Change (commit da00846)
-----------------------

The bound of 4bd7f8b comes back, but only in the stages that size and buffer: the placement repair, the repair after the tree, the global route's repair and the ECO (``flow/scripts/tile_bounds.tcl``, with ``TILE_ROW_DATA_BOUND = 554`` and ``TILE_ROW_DATA_PINS`` in the top's settings). Global placement does not read it, so the top is placed as in top-abut-2, and the repairs mend the row data paths where they stand.

Trial top-abut-4 (commit da00846, from top-abut-2's scan-stitched placement and the tile of top-route-7)
-------------------------------------------------------------------------------------------------------

The trial ran the repair, the tree, the global route and its repair with 8 threads a stage, and the detailed route, the ECO and the final stage with 6.

.. code-block:: text

   [INFO RSZ-0094] Found 127 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -137.622 |   -97637.6 |    -9402.0 |    127 | g_tile\[0\].u_tile/row_data[20]
       final |       0 |      75 |        0 |      0 |     0 |    +0.0% |    6.951 |   -97500.0 |        0.0 |      0 | g_tile\[0\].u_tile/row_data[20]
   [INFO RSZ-0051] Resized 75 instances: 36 up, 0 up match, 0 down, 39 VT
   FLAT BUDGET row_data func SS: arrival 508.3 ps, budget 650.0 ps, PASS, worst g_tile[0].u_tile/row_data[11], setup slack 407.8 ps against 310.0 ps in the tile alone
   FLAT PASS setup func_ss: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 424.7 to 510.1 ps, skew 85.4 ps over 32755 registers
   FLAT PASS clock func_ff: insertion 265.0 to 324.8 ps, skew 59.8 ps over 32755 registers
   FLAT PASS: all views, lanes, clock figures and port budgets within limits
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.176 setup_slack_ns=0.081721 hold_slack_ns=0.004111

The first four lines are the placement repair's. On the global routes, tile 0's row data lay 24.4 ps inside the bound and the closest tile (tile 2) 16.4 ps. The placement repair met the bound by sizing alone: column 0's bank select path keeps its register at the centre, and its buffers and multiplexers grew. Tile 0's row data now arrives at 508.3 ps against 650 ps (683.8 ps in top-abut-2), every group's budget holds at SS and FF, and every lane is reached in the next cycle (setup 179.1 to 454.0 ps at SS, hold 57.2 to 160.7 ps at FF). The global route's hold repair left -9.3 ps after its incremental route (117 hold buffers; top-abut-2 needed 9), which the ECO mended with 3 hold buffers on the extracted routes. The skew through both levels is 85.4 ps at SS against 100 ps (78.4 ps in top-abut-2). The top's slack, electrical and clock checks of ``signoff run`` pass on the trial's databases (setup +81.7 ps, hold +4.1 ps); the rest of the sign-off ran in the clean build of the same commit.

The clean build that did not finish
-----------------------------------

A clean build of commit 8b277ba (``make -k -j3 signoff`` in a clean clone) started at 04:01 and stopped at 05:23 with the tile's route recheck killed for memory (exit 137): that stage peaks at 28 GB, and two detailed routes of the top ran beside it, one of them the trial top-abut-3 and one a rebuild of top-abut-2 that was stopped. It decided nothing about the design; it shows that a clean build must run alone on this machine. Its flat timing would have missed tile 0's row data budget as top-abut-2 did, since it ran the same flow.
