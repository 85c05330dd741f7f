Column drivers, a second hold repair, and the ninth clean build
===============================================================

Trials after top-route-8
------------------------

Trial top-fix-2 had left one miss of the top's sign-off open: with the slew limit on every pin, ``row_valid`` reached the east tiles 7 and 3 at 420.9 and 352.5 ps at SS (run record "The eighth clean build, and what it showed"). The net's last repeater, a BUFx2 that the ECO had put in, stood in the north strip at (385.8, 211.1) um and drove both tiles' pins, one 61 um below it at the north tile's south edge and one 149 um below across the band. Its Steiner point lay over tile 3, and the nearest free row there is the strip. Each column of tiles, a north and a south tile, has its input pins at one x across the band, with a channel of rows between its two SRAMs right there (x = 426.2 to 432.1 um for tiles 3 and 7). So the placement repair now starts by giving each broadcast tile input (``row_valid``, ``row_first``, ``row_last``, ``row_mask``, ``row_context``, ``hold``, ``rst``) a buffer of its own in every column it reaches, at the band site nearest to the middle of that column's pins (commit 30113ab).

The trials below start from trial top-fix-4's global placement, which has every change of commit 99a2208 and no register but the write port's in the strip, and from top-route-8's synthesized top and routed tile. Each ran in a worktree of its own: top-fix-5 before the clean build below, and top-fix-6 and top-fix-7 beside it from 15:08.

.. list-table::
   :header-rows: 1

   * - Trial
     - From
     - What it ran
     - Result
   * - top-fix-5
     - top-fix-4's placement (scan-stitched)
     - the column drivers; placement repair to GDS, 8 threads a stage to the global route and 6 after
     - 74 column drivers for 60 nets, one of which the setup repair later replaced by its own buffer in the same channel. After the global route (15 extra iterations, no overflow, setup +5.3 ps, hold +14.3 ps) no tile pin of a command, ``hold`` or ``rst`` read over 76 ps. Routed with 0 markers; after the ECO the top passes its slew and clock checks, and misses hold by 6.2 ps at FF (below).
   * - top-fix-6
     - top-fix-5's detailed route
     - the ECO with its second hold repair (commit 5b5990d), 8 threads
     - The first route left the same -6.2 ps, the second hold repair added 4 hold buffers, and the second route was running when the watchdog stopped the trial at 16:08, as the clean build's tile route recheck took its 28 GB. The clean build below ran the same ECO to its end.
   * - top-fix-7
     - top-fix-4's placement (scan-stitched)
     - the column drivers and bounds on the partials' paths (commit d751a32), 6 threads a stage to the global route and 5 after
     - Global route: 15 extra iterations, no overflow, setup +1.5 ps, hold +15.0 ps, every partial group within its bound. After the ECO (one route, hold +1.0 ps), flat timing measured the partials at 771.7 ps (tile 0's ``part_data[47]``), worse than without the bounds, and the electrical check found one column driver's input at 323.5 ps. Reverted (below).

Top-fix-5's sign-off checks of slack, electrical and clocks on its routed top:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 122 s
           fail pending/*: nothing fails under the pending row fre_top:electrical: remove the row
   FAIL  slack        34 of 36 items passed, 122 s
           fail hold/func/FF: -0.006211 ns (at least 0), u_feeder.g_column[1].write_data_q[64]$_DFF_P_/QN to u_clk_reset_sync.q$_DFF_P_/SI; 1 of 10077 endpoints miss, by 0.006211 ns in all
           fail hold/shift/FF: -0.006211 ns (at least 0), u_feeder.g_column[1].write_data_q[64]$_DFF_P_/QN to u_clk_reset_sync.q$_DFF_P_/SI; 1 of 10077 endpoints miss, by 0.006211 ns in all
   FAIL  clocks       16 of 17 items passed, 416 s
           fail pending/*: nothing fails under the pending row fre_top:clocks: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.053531 hold_slack_ns=-0.006211

Slew and clock-pin slew pass: the electrical and clock checks fail only on their pending rows, which had nothing left under them and were removed. Setup is +53.5 ps at SS.

The hold miss is the ECO's. It moved the port register ``u_clk_reset_sync.q`` (53.4 ps early at SS) to a timely leaf 55.8 um away, and then repaired hold with its new clock connection timed on wire-load estimates, since the routed parasitics hold no wire for it (EST-0027). After the ECO's new route that clock arrived about 15 ps later than the hold repair had seen, and the scan path into the register from a write-data register missed hold by 6.2 ps at FF (5 ps of margin before the route, 9.3 ps of slack). The ECO now times the new route on its own extracted parasitics, and where an endpoint is short of hold there it repairs hold once more, with a 10 ps margin, and routes the level again (commit 5b5990d). The record's slack figures were renewed from top-fix-5 (``signoff run --record --only slack``), setup +53.5 ps and hold -6.2 ps as that trial measured them, and the top's other recorded figures lay within 2% of it.

Flat timing of top-fix-5:

.. code-block:: text

   FLAT PASS setup func_ss: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT BUDGET row_data func SS: arrival 542.8 ps, budget 650.0 ps, PASS, worst g_tile[0].u_tile/row_data[22], setup slack 383.7 ps against 306.8 ps in the tile alone
   FLAT BUDGET commands func SS: arrival 485.1 ps, budget 600.0 ps, PASS, worst g_tile[0].u_tile/hold, setup slack 179.2 ps against 79.5 ps in the tile alone
   FLAT BUDGET partial func SS: required 760.1 ps before the edge, budget 760.0 ps, FAIL, worst g_tile[0].u_tile/part_first, setup slack 153.0 ps against 165.6 ps in the tile alone

The column drivers brought the commands from 549.7 ps (top-fix-2) to 485.1 ps. The partials' budget, 562.2 ps at tile 0's ``part_first`` in top-route-8, is missed by 0.1 ps: the net from tile 0, at the west end, to the merge registers at the centre runs through two BUFx2 repeaters that drive 19.2 and 6.3 fF, and the top alone sees 165.7 ps of slack there, because the tile's view gives the partials' own clock-to-output time rather than the 416 ps that their budget allows. As the row data and commands before, the partials now have bounds in the top's repairs (``TILE_OUTPUT_BOUNDS``), set from this run's flat figures so that each group keeps 30 ps against its budget; the bounds count from the tile's clock pin with clock latencies in, because the budget counts from the tile's registers.

Trial top-fix-7 tried such bounds (commit d751a32), and they did not hold the partials within their budget:

.. code-block:: text

   FLAT BUDGET partial func SS: required 771.7 ps before the edge, budget 760.0 ps, FAIL, worst g_tile[0].u_tile/part_data[47], setup slack 211.4 ps against 221.5 ps in the tile alone
   FAIL  electrical   11 of 13 items passed, 89 s
           fail slew/func/SS: 1 pins over; worst column_driver_46/A 0.3235 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 89 s
   PASS  clocks       16 of 16 items passed, 510 s
   figures: period_ns=1.176 setup_slack_ns=0.053448 hold_slack_ns=0.00099

The bounds had been set from top-fix-5's worst pins, but they move the placement, and with it the worst pin: ``part_first`` and ``part_valid`` came to 39.1 and 37.2 ps inside their bounds after the detailed route, while ``part_data[47]``, 30 ps inside its budget in top-fix-5, ended 11.7 ps over it. A bound per group set from one run is therefore not enough, and the bounds were reverted (commit dbf9413). A bound derived pin by pin from the tile's own output times, or the merge's capture registers placed nearer the west tiles, are the next attempts.

The ninth clean build
---------------------

Run top-route-9 is one uninterrupted ``make -k -j3 signoff`` of commit 5b5990d in a clean clone, with ``build/`` pointing at an empty folder and 8 threads a stage, from 15:08 to 18:44 (216 minutes). Trials top-fix-6 and top-fix-7 ran beside it until the watchdog stopped them at 16:08, and top-fix-7 again from 16:35. The make ends with exit 2 on one target, our flat timing check:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        36 of 36 items passed, 62 s
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: PASS utilization: 55.1% of 46259 um2 (target 54%, at most 62%)
   FLAT PASS setup func_ss: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT BUDGET partial func SS: required 754.8 ps before the edge, budget 760.0 ps, PASS, worst g_tile[0].u_tile/part_first, setup slack 159.7 ps against 165.6 ps in the tile alone
   FLAT PASS hold func_ff: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT FAIL clock func_ss: insertion 395.8 to 512.6 ps, skew 116.8 ps over 32755 registers, latest g_tile[3].u_tile/drain.summing[0]$_SDFF_PP0_/CLK, earliest u_feeder.g_column[1].select_q[1]$_DFF_P_/CLK; skew over 100 ps
   FLAT PASS clock func_ff: insertion 247.0 to 328.6 ps, skew 81.6 ps over 32755 registers, latest u_merge.sum[270]$_DFF_P_/CLK, earliest u_feeder.g_column[1].select_q[1]$_DFF_P_/CLK
   FLAT FAIL: 2 failures
   make -k -j3 signoff exit 2 at Sun Dec 27 18:44:16 UTC 2026, 216 min

The two flat failures are the same skew in the ``func`` and ``shift`` modes. Every other own check passed, each negative test's planted fault failed its check, and the hand-off views were built. The ECO ran its second hold repair: the first route left -6.2 ps, as in top-fix-5, and after 4 hold buffers and the second route the ECO read +10.1 ps. Up to the ECO's first route the clean build repeated top-fix-5 exactly (the same repair, global route and routed timing), so that trial's figures carried over to it.

.. list-table:: top-route-8 (commit da00846) against top-route-9 (commit 5b5990d)
   :header-rows: 1

   * - Class
     - top-route-8
     - top-route-9
   * - Tile sign-off
     - SIGNOFF PASS, setup +6.8 ps, hold +11.7 ps
     - SIGNOFF PASS, setup +6.8 ps, hold +11.7 ps (the same tile)
   * - Top sign-off
     - SIGNOFF FAIL (electrical, clocks, record)
     - SIGNOFF PASS, 30 checks passed
   * - Top setup at SS, hold at FF
     - +48.2 ps, +3.9 ps
     - +55.7 ps, +10.1 ps
   * - Top slew at SS
     - 3 pins over 320 ps (worst 337.4 ps), and no limit at the tiles' pins
     - none over 320 ps at any pin, tiles' pins included (worst 301.4 ps at an SRAM address pin)
   * - Top clock-pin slew at TT
     - 70.1 ps on one command register, fails
     - 59.7 ps on ``u_clk_reset_sync.q`` (limit 60 ps)
   * - Top port skew at SS
     - 32.5 ps
     - 41.5 ps (limit 58.8 ps)
   * - Top record (within 2% of ``signoff.csv``)
     - setup +48.2 ps against +86.6 ps, fails
     - passes (slack figures renewed from trial top-fix-5)
   * - Static drop, top
     - 0.80% VDD, 1.30% VSS
     - 1.08% VDD, 1.30% VSS
   * - Power, top with its tiles
     - 177.4 mW
     - 177.2 mW
   * - Top utilization (floorplan check)
     - 55.3% placed, passes
     - 55.1% placed, passes
   * - Die and aspect
     - 511.488 x 214.92 um, 109,929 um2, 2.38:1
     - the same
   * - Flat setup at SS, hold at FF
     - -128.1 ps (``scan_in[14]`` into tile 7), +3.9 ps
     - +6.8 ps, +10.1 ps
   * - Tile port budgets at SS (row data 650 ps, commands 600 ps, partials 760 ps)
     - row data 562.7 ps, commands 631.1 ps (fails), partials 699.2 ps
     - row data 545.3 ps, commands 487.0 ps, partials 754.8 ps
   * - Skew through both levels (limit 100 ps)
     - 92.6 ps at SS, 62.9 ps at FF
     - 116.8 ps at SS (fails), 81.6 ps at FF
   * - Clock insertion through both levels (limit 595 ps)
     - 418.9 to 511.5 ps at SS
     - 395.8 to 512.6 ps at SS
   * - Lanes in the next cycle
     - all 32, setup 218.7 to 445.1 ps at SS, hold 39.4 to 174.0 ps at FF
     - all 32, setup 176.8 to 419.0 ps at SS, hold 57.1 to 156.2 ps at FF
   * - Placed cells, SLVT share
     - tile 29,734, top 19,772; 10.0%
     - tile 29,734, top 18,774; 10.0%

The skew
--------

The latest registers are the tiles' own, at 512.6 ps, as in top-route-8. The earliest are column 1's bank select registers, at 395.8 ps, 23 ps earlier than the earliest register of top-route-8. They hang on the register tree's leaf ``clknet_leaf_1_clk_registers_net_regs``, whose registers arrive about 48 ps before the top's mean at SS. The ECO moved that leaf's port registers to timely leaves (``u_control.allocate_failed`` and others, -48.3 ps from the mean), which holds the top's port skew, but it moves port registers only, and the select registers stayed. The tree builder's leaves change with the placement, which the column drivers changed. The next attempt is to move every register of such an early leaf, or to delay the leaf itself, in the ECO, judged by flat timing on a routed trial. Top-fix-5 and top-fix-7 show the same skew (115.8 and 119.2 ps).

Release runs
------------

After the ``make``, ``signoff run --release`` ran at each level in the same clone on top-route-9's databases, each with an output folder of its own (18:45 to 19:19):

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is taken from these databases, with the skew through both levels open.

Not done, and weak points
-------------------------

- Flat skew at SS is 116.8 ps against 100 ps (``flat_timing`` in ``signoff/pending``), so the design is not signed off, though both levels give SIGNOFF PASS.
- The top's clock-pin slew at TT is 59.7 ps against 60 ps on ``u_clk_reset_sync.q``, the port register that the ECO moved 55.8 um to a timely leaf.
- The partials reach their budget within 5.2 ps (754.8 ps against 760 ps at tile 0's ``part_first``); bounds on them in the repairs made it worse in top-fix-7 and were reverted.
- Top-fix-6 did not finish, so the second hold repair was first seen to its end in the clean build itself.
