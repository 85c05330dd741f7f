Spare cells, the tree stage, and trial top-spare-1
==================================================

Release 1.3 is to add spare cell groups at both levels, an engine Liberty with the engine's own derates, the engine's views committed under ``views/``, and a top clock tree that meets the skew through both levels before routing (specification, sections "Spare cells" and "Clock tree"). This record gives the runs of the new flow so far. None of them is a clean build, and release 1.3 is not signed off: the open items are in ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it ran
     - Result
   * - clean build of commit cf3db78
     - ``make -k -j3 signoff`` in a clean clone, 8 threads a stage
     - stopped by hand in the tile's global route, after 14 minutes, to take in the negative tests of the spare items (commit 4a81bc8)
   * - clean build of commit 4a81bc8
     - the same
     - the tile's route recheck stopped after 21 minutes with DRT-1231, ``Pin lanes\[2\].lane_unit.aligner.addend_high\[10\]$_DFF_P_/SE does not have access point``; the make ended with exit 2 after 71 minutes
   * - trial top-spare-1
     - that clean clone resumed: the tile's route recheck again with the scripts of commits 2fe96d9 to 7dfc0f0, then ``make -k -j3 signoff``
     - tile to GDS and its sign-off run; the top through placement and the tree stage, then its global route failed with congestion (below)
   * - clean builds of commits 292ab6e and 7dfc0f0
     - ``make -k -j3 signoff`` in a clean clone
     - stopped by hand, the first because its recheck could not pass (its report path was not substituted), the second in the tile's recheck once the trial had shown the top's overflow. The second repeated the trial's tile exactly up to there: the same 297 marks on 122 nets, the same DRT-1231 on the same pin, and the second session with that pin's net ``net3327`` removed too

The route recheck
-----------------

The recheck removes the wires of every net that the detailed router's rule check marks and routes the level again while the other nets keep their wires. With the spare groups in, that new route stopped on a lane register's scan enable pin, whose net kept its wires. A new route in the same session, after the error, kept the stopped route's state: it stayed at 239 violations in every iteration. A second session that removed ``net3327``'s wires as well ended with 0 markers (``route_recheck: 0 markers after the new route``, 208 marks on 61 nets left in the check, which is not a pass or fail of its own). The recheck now writes the net of each such pin and stops, and the make runs up to three sessions (commit 7dfc0f0).

The tile
--------

Every register of the tile lies within 14.8 um of one of its 25 spare groups (375 cells, 48.5 um2, 1.13% of the tile's cell area, ``check_cells`` on the placed tile). Sign-off of the routed tile:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 302 s
           fail pins: 650 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_23_6/VDD, spare_23_6/VSS, spare_17_2/VDD, spare_17_2/VSS, spare_17_1/VDD and 645 more
   figures: ... cell_area_um2=4747.6 ... setup_slack_ns=0.013898 hold_slack_ns=0.011975 ...
   SIGNOFF FAIL fre_tile (not signed off): 26 passed; failed: grid, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, the logic checks (size, structure, equiv, rtl, crossings) among them, with no ``[[allow]]`` entry for the spares' constant outputs, and DRC and LVS. ``global_connect`` skips a cell under dont-touch, so the 325 held spares (every spare but the 50 flops) kept their ``VDD`` and ``VSS`` pins on no net. ``spares.tcl`` now connects them before it holds them (commit b82316c): on the trial's repaired tile its placement gives 375 spares, 325 held, and no supply pin on no net. The tile has not been routed and signed off with that change.

The top's tree stage
--------------------

The top has 41 spare groups (492 cells, 57.4 um2, 2.07% of the top's cell area, every register within 16.4 um of a group). The tree stage hung the four late-leaf buffers, and one of them went back to its first feed, which had measured nearest its target (``clk_late_1 back on clknet_2_1_0_clk_registers_net_regs, 12.8 ps from its target``). It then delayed 8 early subtrees of 20 registers each, 25.7 to 29.4 ps before the mean, by one ``BUFx4`` of 30.1 to 30.6 ps each. On the tree stage's netlist and placement estimates, with the routed tile linked in, the flat check gave:

.. code-block:: text

   FLAT NOTE clock func_ss: 441 spare flops (spare_*) left out, their clock tied low until a fix uses them, first g_tile[0].u_tile/spare_0_12/CLK
   FLAT PASS clock func_ss: insertion 487.5 to 571.9 ps, skew 84.4 ps over 32755 registers, latest g_tile[5].u_tile/drain.summing[0]$_SDFF_PP0_/CLK, earliest u_feeder.g_column[6].write_data_q[85]$_DFF_P_/CLK
   FLAT PASS clock func_ff: insertion 310.6 to 368.6 ps, skew 58.0 ps over 32755 registers, latest g_tile[5].u_tile/drain.summing[0]$_SDFF_PP0_/CLK, earliest u_feeder.g_column[6].write_data_q[85]$_DFF_P_/CLK

On top-route-10's tree the same estimates had given 102.2 ps at SS. The estimates read insertion about 50 to 80 ps later than the routed wires did in top-route-10, so the 571.9 ps here is not the routed figure.

The top's global route
----------------------

.. code-block:: text

   M2              563416         82010           14.56%             1 /  0 / 17
   M4              727169        109019           14.99%             2 /  0 / 20
   M6             1041119        154735           14.86%             3 /  0 / 111
   Total          5736366        732792           12.77%             6 /  0 / 148
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names 134 gcells: 123 at the north strip's east end and over tile 3 below it (x 480 to 500 um, y 200 to 215 um), where only M7 is free over the tile, and 11 at the strip's west end. The nets there are column 7's select register output, placement buffers, a hold buffer and one spare group's tie net. Top-route-10 routed with no overflow. To see whether the spares cause it, the 20 spare groups that stand in the north strip were removed from the trial's tree-stage database and the global route was run again on it: 136 overflow remained (M6 103, M4 21, M2 12). So the spares are not the main cause. The tree stage's new buffers and the hold repair after it on the changed tree are the other changes to the top before its global route; which of them crowds the strip's east end is not found yet.

Not done
--------

- No clean build of release 1.3, and no sign-off run of its top.
- The skew through both levels after global route, the top's hold margin on the final route's parasitics, and the ECO's tree steps on this tree are not measured.
- The engine's derated Liberty and its check were run on top-route-10's routed top (run record "Engine Liberty against its routed timing"), and ``views/`` holds release 1.2's views; both are renewed from release 1.3's clean build.
