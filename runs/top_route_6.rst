Late leaves and the sixth clean build
=====================================

Run top-route-6 is one ``make -k -j3 signoff`` in a clean clone of commit b9183f1, with ``build/`` linked to an empty folder, 8 threads for each flow stage, 6 for each sign-off run, 4 for the flat timing and contexts checks and 3 for the Liberty check. It started at 15:14 and ended at 18:40 (206 minutes) without being touched. The make ended with two failed targets: the top's sign-off run and the floorplan check (utilization, pending).

What changed against top-route-5
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of top-route-5 that it answers
   * - The ECO moves a port register more than 45 ps from the mean clock arrival to a timely leaf of its branch (commit cc2edf1, run record "Port registers on a timely leaf")
     - port skew of ``clk`` 74.0 ps at SS against 58.8 ps on ``u_clk_reset_sync.q``
   * - The top's clock plan gives the register branch's late leaves buffers of their own, fed from an earlier net of the branch (``hang_late_leaves``), and the repair after the tree runs in a session of its own that reads the constraints from the final tree (commit b9183f1, run record "Late leaves of the top's register tree")
     - flat clock skew 109.5 ps at SS against 100 ps: the status counters' eight leaves hung on one repeater at the end of 90 to 130 um of wire, 64 to 75 ps after the mean

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tile, synthesis to views
     - the same databases as top-route-5 (no tile input changed): detailed route with 0 markers, the route recheck, setup +12.3 ps at SS, hold +11.1 ps at FF, 29,734 placed and 33,936 routed cells
   * - Top placement and repair
     - the same as top-route-5: 19,729 placed cells, 51.9% of the core outside the tiles
   * - Top clock tree
     - nine late leaves on three new buffers (``clk_late_0`` to ``clk_late_2``) with seven repeaters, the repeater ``wire7569`` removed, register spread at the tree stage 61.5 ps (133.7); the same lines as trial top-cts-late
   * - Top repair after the tree
     - 2,843 hold buffers (1,978 in top-route-5, whose repair counted the write port's inputs 37 ps late); setup +9.2 ps, hold +13.1 ps in the flow's view
   * - Top global route
     - no overflow, 191 hold buffers (666), setup +1.3 ps and hold +14.4 ps in the flow's view
   * - Top detailed route
     - 0 markers (32 minutes)
   * - Top ECO
     - 4 clock leaves up a size, no port register over 45 ps (50 of column 2's write registers at +45.0 to +45.9 ps, none over), 41 driver sizes changed, a new route with 0 markers, 5 drivers over 305 ps on the new wires took their SLVT twin; setup +29.7 ps, hold +5.9 ps in the flow's view (37 minutes)

Sign-off
--------

The tile's ``signoff run`` inside the ``make``:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/fre_tile.toml --release`` on the same tile, after the ``make``, with its own output folder and 4 cores:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ``signoff run`` passed 29 checks, the record among them, and failed one:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 458 s
   FAIL  clocks       14 of 16 items passed, 475 s
         fail slew/func/TT: 63.879 ps (at most 60), u_apb_regs.snapshot_q[45]$_SDFF_PN0_/CLK; 13 of 3369 pins over
         fail slew/shift/TT: 63.879 ps (at most 60), u_apb_regs.snapshot_q[45]$_SDFF_PN0_/CLK; 13 of 3369 pins over
   PASS  ir           2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

Its other figures: setup +52.7 ps at SS (``cmd_last`` to ``u_control.open_drained``), hold +5.9 ps at FF, port skew of ``clk`` 45.6 ps at SS, 36.4 ps at TT and 31.0 ps at FF (``u_feeder.g_column[2].write_data_q``), no slew or capacitance miss (worst 285.9 ps at SS), static drop 1.38% on VDD and 1.32% on VSS, 177.4 mW, cell area 3,277.9 um2, 23,337 routed cells.

Clock-pin slew
--------------

The 13 pins over 60 ps at TT are registers of the APB snapshot (``u_apb_regs.snapshot_q``). Both status snapshot gates' trees stand their leaves in the 10 um channel between column 0's SRAMs (x = 31.9 um), while the registers lie west of bank A (x = 4 to 9 um): the leaf ``clkbuf_4_5__f_u_apb_regs.snapshot_clk`` drives 16 clock pins 45 um away across the SRAM. Nine leaves of the top stood more than 15 um from their registers' centre after the tree (measured on this build's ``4_1_tree.odb``), seven of them in that channel. The ECO took that leaf to BUFx16f (63.2 ps at a pin at SS before), which was not enough. In top-route-5 the same leaf gave 59.7 ps at TT, within the limit by 0.3 ps, and 58.4 ps at SS before the ECO against 63.2 ps here. The leaf, its place and its 16 registers' places are the same in both builds (read from both routed databases), so the difference lies in the route of its net, and a limit met by 0.3 ps was no margin.

Own checks
----------

All ran inside the same ``make``:

.. code-block:: text

   FOURSTATE PASS
   CONTEXTS PASS: 24 runs at CONTEXTS 1 and 3
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   check_cells: PASS cells all levels: 257,601 placed against about 243,000 (+6.0%, allowed 10%)
   check_cells: PASS SLVT all levels: 29,755 of 294,825 cells (10.1%, at most 25%)
   check_floorplan: FAIL utilization: 51.9% of 49239 um2 (target 54%, at most 62%)
   LIBERTY PASS: every group at SS and FF within 10 ps
   FLAT PASS setup func_ss: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 436.5 to 517.5 ps, skew 81.0 ps over 32755 registers, latest u_feeder.g_column[2].write_data_q[5]$_DFF_P_/CLK, earliest u_status.flags_q[2]$_SDFF_PN0_/CLK
   FLAT PASS clock func_ff: insertion 273.8 to 331.1 ps, skew 57.3 ps over 32755 registers
   FLAT PASS: all views, lanes, clock figures and port budgets within limits

Flat timing passes in every view: clock skew 81.0 ps at SS (109.5 in top-route-5) and 57.3 ps at FF, every lane reached in the next cycle, every tile port budget group within its budget. Every negative test ran in the same ``make``, after its database, and each planted fault failed its check. The floorplan check fails only on utilization, which stays pending after three floorplans.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-5
     - top-route-6
   * - Top port skew of ``clk`` at SS
     - 74.0 ps (fail)
     - 45.6 ps
   * - Flat clock skew at SS / FF
     - 109.5 ps (fail) / 85.4 ps
     - 81.0 ps / 57.3 ps
   * - Top clock-pin slew at TT
     - 59.7 ps
     - 63.9 ps (fail, 13 pins)
   * - Top setup at SS / hold at FF
     - +67.9 ps / +5.8 ps
     - +52.7 ps / +5.9 ps
   * - Flat setup / hold
     - +17.1 ps / +5.8 ps
     - +17.1 ps / +5.9 ps
   * - Top slew at SS, worst
     - 292.6 ps
     - 285.9 ps
   * - Top static drop, VDD / VSS
     - 1.48% / 1.40%
     - 1.38% / 1.32%
   * - Top routing, DRC, LVS
     - pass
     - pass
   * - Top record
     - fail (better figures, renewed)
     - pass
   * - Tile
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top utilization
     - 51.9%
     - 51.9%

Die 517.644 x 218.16 um (112,929 um2, 2.37:1), tile 127.224 x 61.02 um (7,763 um2), as in top-route-5.

Open after this build
---------------------

- Clock-pin slew at TT on the snapshot registers (``fre_top:clocks``): the leaves far from their registers (record "Leaves beside their registers").
- Top utilization, 51.9% against 54% (``top_utilization``).
- A clean build that signs off both levels (``clean_build``).
