The fifteenth clean build, release 1.3
======================================

Run top-route-15 is ``make -k -j3 FLOW_THREADS=14 signoff`` in a clean clone of commit 3502e0a, with ``build/`` on an empty folder, started at 15:22. Commit 3502e0a holds the ECO that grows the buffers of its slew repair on long nets and routes the top up to three times (run record "The thirteenth build, release 1.3"), with the views and sign-off configuration of commit a529d22. Each stage ran on fourteen threads, where earlier clean builds took eight, since most of the build runs one stage at a time on a machine of fifteen cores; the thread count is pinned on the command line so that the run repeats.

What it built
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - tile synthesis, placement
     - 15:33
   * - tile tree stage
     - 15:37
   * - tile global route
     - 15:46
   * - tile detailed route (0 markers)
     - 16:22
   * - tile route recheck (two sessions), fill and final database
     - 17:13
   * - tile views
     - 17:14
   * - tile sign-off run
     - SIGNOFF PASS, 17:34
   * - top synthesis (against the placed tile's model)
     - 15:35
   * - top placement
     - 17:20
   * - top tree stage
     - 17:26
   * - top global route (no overflow)
     - 17:33
   * - top detailed route (0 markers)
     - 18:09
   * - top ECO with three new routes
     - 19:57 (6,506 s)
   * - top final database and GDS
     - 19:59
   * - top views (the engine's Liberty with its port arcs)
     - 20:30

From the tile's synthesis to the top's views the build took 5 hours 8 minutes, against about seven hours on eight threads in top-route-12.

Against the earlier builds
--------------------------

The tile repeats top-route-12's tile: its tree stage's mirroring step mirrored 12,539 instances (HPWL 117,741.3 um), its route recheck found 297 marks on 122 nets, its new route stopped on the same pin without an access point (DRT-1231 on the scan enable of ``lanes[2].lane_unit.aligner.addend_high[10]``), and the second session ended with 0 markers. Its sign-off figures equal top-route-12's (below). The detailed router gave the same result on fourteen threads as on eight.

The top's ECO repeats top-route-13's, which ran the same ECO on top-route-12's routed top: the same 20 port registers moved to a nearer leaf, 57 of repair_design's buffers grew for their long nets, 270 new or resized cells, a first new route with 0 markers, setup +56.45 ps and hold +5.67 ps in the flow's terms and no pin over 305 ps; a second route after a hold repair (16 new or resized cells) with hold +8.89 ps, where one driver of a pin over 305 ps took its SLVT twin; and a third (5 new or resized cells) with 0 markers, setup +51.21 ps, hold +9.37 ps and no pin over 305 ps. The setup step found no endpoint to mend. The top's final report reads no slew and no capacitance violation at SS, setup +89.3 ps and hold +29.2 ps at SS, and hold +9.4 ps at FF in the functional mode.

Sign-off
--------

The tile's sign-off run in the make (commit 3502e0a) gave SIGNOFF PASS with 27 checks passed and 7 not applicable (lock, frozen, macros, antenna, rebuilt, levels, faults): setup +13.9 ps at SS, hold +12.0 ps at FF, port skew of ``clk`` 20.2 ps, clock-pin slew 42.7 ps, static drop 0.23%.

The views of this build were then committed (commit 032a86e): the LEF is the same as top-pairing-1's, and the Liberty models and the SDC differ. Sign-off then ran at that commit on this build's databases, each run with its own output folder, the normal run and the ``--release`` run side by side at each level:

- The first two runs of the top at that commit, started side by side with the make's own top sign-off run, ran the machine out of memory: the normal run's process was killed (exit 137) after its first 16 checks had passed. The make's top sign-off run at commit 3502e0a, which would fail ``rebuilt`` in any case since the committed views were then top-pairing-1's, was stopped to free memory, and the normal run was started again.
- While these ran, a ``make check-cells-negative`` in the clone of the views commit, whose files were all newer than the build, began to rebuild the tile in the same build folder and rewrote its stages from synthesis to the tree stage before it was stopped. The tile's routed database, GDS, netlist, parasitics and views were not touched. Its synthesized netlist, which sign-off reads, was written again by the same synthesis in the build's own clone and came out byte-identical to the one that the make's tile sign-off run recorded (SHA-256 31f4f8f9...), and both tile runs were started again on it. The tile's placement and tree-stage databases in the folder are those of the stopped rebuild; no check reads them.

Results, on this build's databases with the sign-off configuration and committed views of commit 032a86e (the tile's runs ended with the clone at 9bbbca8, whose change touches no sign-off input):

.. code-block:: text

   fre_tile            SIGNOFF PASS fre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   fre_tile --release  SIGNOFF PASS fre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   fre_top --release   FAIL  record       15 of 17 items passed
                               fail setup_slack_ns: 0.089258, recorded as 0.053531 (within 0.0235)
                               fail wire_length_um: 3.9935e+05, recorded as 4.0836e+05 (within 8.17e+03)
                       SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults

The top's ``--release`` run passed every other check, ``rebuilt`` and DRC (6,604 s) among them: setup +89.3 ps at SS, hold +9.4 ps at FF, worst slew 296.2 ps at SS at ``column_driver_36/A`` against 320 ps (334.4 ps in top-route-12), port skew 43.5 ps, clock-pin slew 46.2 ps at TT, static drop 1.39%. Its ``record`` check failed because two figures are better than the recorded ones by more than its tolerance: setup slack +89.3 ps against +53.5 ps, and wire length 399,353 um against 408,360 um. The top's normal run at the same commit ended the same way: ``SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: record``. The recorded figures of the top's slack and routing groups were then renewed from this build by ``signoff run --record --only slack,routing`` (setup slack +89.3 ps, hold slack +9.4 ps, wire length 399,353 um, ``runs/signoff.csv``); no sign-off run has yet run after that renewal.

Own checks
----------

The make ran every own check on this build's databases. Passed: the four-state reset simulation; the bench at one and three contexts; scan shift through the tile's two chains and the top's 17 chains (190 to 2,048 flops); the floorplan of both placed levels (the top at 55.2% of its free area); the cells and the SLVT share (tile 10.2%, top 9.8%, all levels 10.1%); the engine's Liberty against its routed timing at SS and FF (every group within 10 ps); the tree-skew check, 82.2 ps at SS on the tree stage's estimates and 75.4 ps after global route; and in the flat timing check, setup (+15.2 ps at SS), hold (+9.4 ps at FF), every lane's next-cycle paths and every tile port budget.

Failed: the flat timing check's clock skew through both levels at SS, in both modes:

.. code-block:: text

   FLAT FAIL clock func_ss: insertion 428.3 to 529.2 ps, skew 100.9 ps over 32758 registers,
     latest g_tile[5].u_tile/drain.summing[0]$_SDFF_PP0_/CLK,
     earliest u_feeder.g_column[6].write_data_q[55]$_DFF_P_/CLK; skew over 100 ps
   FLAT PASS clock func_ff: insertion 268.6 to 337.5 ps, skew 68.9 ps over 32758 registers

The target is at most 100 ps. The earliest registers are column 6's 128 write-data registers, 428.3 to 432 ps at SS (mean 429.8 ps), about 41 ps before the mean of the top's registers (471.2 ps); they were the earliest at the tree stage and after global route too. A probe of the top's clock arrivals read them 1 ps earlier on the first detailed route than after the ECO, so the ECO's routes did not make them early.

Cause: the step that delays early subtrees, at the tree stage on estimates and in the ECO on the extracted wires (``delay_early_branches``), passed over them for two reasons. Their subtree's top buffer hangs under the column's write clock gate, and the procedure skipped a buffer whose parent's registers were all early too, on the assumption that the parent would be the root; a clock gate is never a root, so the subtree was dropped without a line in the log. And one of the subtree's leaves carries a dummy load of the tree builder (``clkload71``, an inverter with an open output), which the procedure counted as a sink that is not a register, so it would have left the subtree as it was in any case. The same dummy load kept a column-5 subtree as it was at the tree stage (``clkload67``). The procedure is corrected in commit b156842: it walks the candidates from the root down, takes a buffer as a root unless a buffer above it already is one, and does not count a load whose output drives nothing. Run on the first detailed route of this build (the ECO's input, without the ECO's earlier steps), the old procedure delayed no subtree and the corrected one delays column 6's write-data subtree (128 registers, -42.4 to -38.6 ps, mean -40.4 ps) by one BUFx4, 31.3 ps. To judge it before a build, the top's tree stage and global route were run again with the corrected procedure on this build's placed top (trial top-tree-15, six threads a stage, in a folder of its own): the tree stage delayed column 6's write-data subtree (mean -37.9 ps on its estimates) by 31.3 ps and the column-5 leaf that ``clkload67`` had kept, besides the three column-5 subtrees it delayed before, and the tree-skew check read 74.0 ps at SS on the tree stage's estimates, against 82.2 ps in this build, with column 5's write-data registers now the earliest. No routed build has yet run with it.

The negative tests ran in the make, and each planted fault failed its check as required, except ``check-cells-negative``: its SLVT planting stopped with ODB-0368 on the tile's first spare cell, which is under dont_touch, before it could plant its fault. The planting now leaves dont_touch cells as they are (commit 9bbbca8); run on this build's databases, it swapped 116,010 cells and kept 325, and the check failed as planted (``check_cells: FAIL SLVT fre_tile: 33,930 of 33,930 cells``), as did the two other cases of that test.

The make ended with two targets failed: ``check-flat`` (the skew above) and ``signoff-top``, whose run at commit 3502e0a was stopped to free memory (below).
