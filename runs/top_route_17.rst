The seventeenth clean build
===========================

Run top-route-17 is ``make -k -j3 FLOW_THREADS=14 views`` in a clean clone of commit 1ff9d8f, with ``build/`` on an empty folder, started at 21:09. Commit 1ff9d8f holds release 1.3's RTL with the pairing fix, the ``clk`` pin one M7 track wide, the supply pads grown on M3, our deck of the kit's rules over the whole die, the early-branch correction of commit b156842 and the lift of a write gate still late on the register root (run record "The north strip's overflow, and a write gate above the register root"). Each stage ran on fourteen threads.

What it built
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - tile synthesis, placement
     - 21:19
   * - tile tree stage
     - 21:24
   * - tile global route
     - 21:36
   * - tile detailed route (0 markers)
     - 22:20
   * - tile route recheck (333 marks on 122 nets before, 202 on 58 after; 0 markers), fill, final database and GDS
     - 22:56
   * - tile views
     - 22:57
   * - top floorplan and grid (against the routed tile's views)
     - 22:57
   * - top placement
     - 23:03
   * - top tree stage, repair after it
     - 23:09
   * - top global route (no overflow after 2 extra iterations)
     - 23:16
   * - top detailed route (0 markers)
     - 00:05
   * - top ECO with one new route (0 markers)
     - 00:48
   * - top final database and GDS
     - 00:49
   * - top views (the engine's Liberty with its port arcs)
     - 00:59

From the tile's synthesis to the top's views the build took 3 hours 50 minutes, against 5 hours 8 minutes in top-route-15, whose ECO routed three times.

The tile
--------

The tile's route recheck found 333 marks on 122 nets after the detailed route and 202 on 58 after its first session; its second session ended with 0 markers. Sign-off ran on the tile's databases of this build at commit 1ff9d8f, in an output folder of its own, with the locked limits compared (``lock`` passed): SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen, macros, antenna, rebuilt, levels, faults); setup +10.5 ps at SS, hold +10.7 ps, 29,508 synthesized cells, cell area 4,746.8 um2, wire length 145,660 um, and its record check within tolerance of every recorded figure. Its drc check passed our deck over the whole die (``own/kit_rules``, 20 rules) and the kit's deck on its windows.

The top
-------

The tree stage's late-gate step moved no gate (``0 gates above the root``): in this tree no write gate ended on the root late. Five write gates ended 25 to 43 ps after the registers' mean below the root. The repair after the tree met hold from -95.2 ps (TNS -71,177 ps). The strip's cells covered 46%, 91% and 66% of its rows in the 20 um bins from x = 0 to 60 um and 96% and 94% from x = 460 to 500 um (run record "The north strip's overflow, and a write gate above the register root"). The global route converged after 2 extra iterations with no overflow, 443,751 um, setup +7.60 ps and hold +12.87 ps after its repair in the flow's terms, in which the main clock's inputs carry a margin of 30 ps.

The detailed route ended with 0 markers in 46 minutes. The ECO upsized three clock drivers, split one leaf (two new leaf buffers for 18 spread registers), grew 27 drivers for 33 load pins over 290 ps and 53 of repair_design's buffers for their long nets (226 new or resized cells), and routed once: 0 markers, setup +27.35 ps and hold +13.13 ps in the flow's terms, one driver of a pin over 305 ps on the new wires took its SLVT twin, and no pin over 305 ps was left; the setup step found no endpoint under 0 ps. Two clock drivers that the ECO could not grow (``max_length5376`` and ``max_length5375``, BUFx16f) read 109.6 and 56.7 ps at a pin at SS before it.

Sign-off
--------

The top's sign-off run ran on this build's databases in a clean clone of commit 38fcd73, which holds the views of this build (so that the ``rebuilt`` check compares them with the views built from the layout), in an output folder of its own, with the locked limits compared: ``SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, faults``, in about 68 minutes on six cores, DRC (the kit's deck on its windows and our deck over the whole die) and the mutants the longest. Setup +66.1 ps at SS (``cmd_first`` to ``u_control.seed_push``), hold +12.9 ps at FF (``wr_data[895]`` to ``u_feeder.g_column[6].write_data_q[127]``), worst slew 306.5 ps at SS (``u_control.row_mask[1]/SE``) against 320 ps, port skew of ``clk`` 40.9 ps at SS against 58.8 ps, clock-pin slew 42.2 ps at TT against 60 ps, static drop 0.83% on VDD and 1.34% on VSS, 0 routing violations, shorts or opens, wire length 403,090 um, and its record check within tolerance of every recorded figure (17 items). Its drc check passed our deck over the whole die (``own/kit_rules``, 20 rules) and the kit's deck on its windows of the default draw.

The tile's run is given above. ``signoff run --release`` has not run on this build at either level.

Own checks
----------

``make`` of the own checks in the build's clone, on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset simulation
     - pass, 419 ``clk`` and 96 ``pclk`` edges
   * - bench at one and three contexts
     - pass, 24 runs
   * - scan shift
     - pass, the tile's 2 chains (1,848 and 1,849 flops) and the top's 17 (190 to 2,048 flops)
   * - floorplan of both placed levels
     - pass; tile 59.3% of its core, top 55.2% of its free area, die 511.488 x 214.92 um
   * - cells, spares, SLVT share
     - pass; tile 29,734 placed cells, top 18,650, all levels 256,522; spares tile 1.13%, top 2.14% of the level's cells; SLVT tile 10.2%, top 9.6%, all levels 10.1%
   * - the engine's Liberty against its routed timing
     - pass, every group at SS and FF within 10 ps
   * - tree skew through both levels (estimates)
     - pass, 70.3 ps at SS at the tree stage and 67.8 ps after global route
   * - our deck of the kit's rules over the whole die
     - pass, no marker in 20 rules at either level
   * - flat timing through both levels
     - pass; setup +13.5 ps at SS, hold +10.6 ps at FF, shift mode +628.4 ps and +10.6 ps; all 32 lanes (setup 260.6 to 535.0 ps, hold 53.0 to 152.9 ps); clock insertion 449.4 to 521.2 ps and skew 71.8 ps at SS, 51.4 ps at FF; every tile port budget (row data 519.1 ps against 650 ps, commands 403.9 ps against 600 ps, partials 727.9 ps against 760 ps)

The own checks' negative tests (``make checks-negative``) were started on the same databases after them. By the end of this record the four-state, scan shift, cells and spares, flat timing and context-count checks had each failed on their planted faults as they must; the Liberty, tree-skew, bench and kit-rule negatives had not finished, and are not counted here (the kit-rule deck's drawn cases run in CI).

Not run on this build: ``signoff run --release`` at either level, and the top's drc check with another draw of windows (``--only drc --seed 12``), which was started and stopped before its windows ran.

Against the earlier builds
--------------------------

The top's ECO routed once here, where top-route-15's routed three times, and the build took 3 hours 50 minutes against 5 hours 8 minutes. The clock skew through both levels is 71.8 ps at SS against 100.9 ps in top-route-15: column 6's write-data registers, 41 ps early there, are 10 to 13 ps early here at the tree stage after the early-branch correction of commit b156842. The top's setup slack at sign-off is +66.1 ps (+89.3 ps in top-route-15) and its wire length 403,090 um (399,353 um), both within the record check's tolerance of the figures recorded from top-route-15.
