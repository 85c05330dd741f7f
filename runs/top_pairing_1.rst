The pairing limit laid out
==========================

The pairing fix (run record "RTL changes after the freeze") changes only the top's RTL. Run top-pairing-1 lays it out with the flow of release 1.3, and is the first run of that flow from an empty build folder.

The run
-------

A clean clone of commit adf2fc0, with ``build/`` on an empty folder and 8 threads a stage, ran ``make -j3 top-groute-final``: the tile from synthesis to GDS and its views, and the top from synthesis through its tree stage and global route. The clone then took commit 3081e16 (the fix, and documents) and ran ``make -k -j3 signoff``. The tile's inputs are the same at both commits, so make kept the tile and ran only its final reports, views and sign-off run; the top was built again from synthesis. The bench files were brought to commit 059232e before the top's sign-off run. This is one build of the design at the fix, but not one uninterrupted make of one commit from a clean clone, so it does not stand as release 1.3's clean build (``signoff/pending``).

The tile
--------

The tile is the flow's first from an empty folder since the spares' supply pins were connected at placement. Its 25 spare groups hold 375 cells (48.5 um2). The route recheck found 341 marks on 128 nets and its new route ended with 0 markers in one session, with no pin left without an access point. Its sign-off run failed only on the two pending rows that the run made stale:

.. code-block:: text

   FAIL  grid         7 of 8 items passed, 126 s
           fail pending/*: nothing fails under the pending row fre_tile:grid: remove the row
   FAIL  ir           2 of 3 items passed, 949 s
           fail pending/*: nothing fails under the pending row fre_tile:ir: remove the row
   figures: ... cell_area_um2=4746.8 ... setup_slack_ns=0.012644 hold_slack_ns=0.011433 ...
   SIGNOFF FAIL fre_tile (not signed off): 26 passed; failed: grid, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every item of both checks passed, and the rows are removed. Static drop is 0.23%, the clock-pin slew 43.3 ps, the port skew 20.0 ps.

The top
-------

The top's 41 spare groups hold 492 cells (57.4 um2). Its global route ended with no overflow:

.. code-block:: text

   Total          5736220        697838           12.17%             0 /  0 /  0

Trial top-spare-1 had overflowed by 148 at the ends of the north strip. That trial was a clean build resumed with later scripts, and its tile and top came from different commits; from an empty folder the overflow did not recur, and its cause in the trial is not known. After the global route, setup read +1.45 ps and hold -2.87 ps (TNS -9.54 ps) on its estimates, before the routed repairs.

The skew through both levels, from ``checks/flat_timing.py --clock-only`` with the routed tile linked in (the check that ``make check-tree-skew`` runs), on the tree stage's placement estimates and on the global routes:

.. code-block:: text

   4_cts    FLAT PASS clock func_ss: insertion 504.3 to 573.2 ps, skew 68.9 ps over 32758 registers
   4_cts    FLAT PASS clock func_ff: insertion 325.1 to 373.5 ps, skew 48.4 ps over 32758 registers
   5_1_grt  FLAT PASS clock func_ss: insertion 479.3 to 560.4 ps, skew 81.1 ps over 32758 registers
   5_1_grt  FLAT PASS clock func_ff: insertion 299.5 to 362.6 ps, skew 63.1 ps over 32758 registers

So the tree meets the 100 ps at SS before routing with 19 ps to spare after global route, and 441 spare flops are left out of it (their clock is tied low until a fix uses one). The latest registers after global route are write-data registers of the north strip, the earliest the APB snapshot registers.

The ECO's tree steps, kept as a safety net, changed little on this tree: three clock drivers upsized for clock-pin slew, no leaf buffer for spread registers, no early subtree delayed (15 early subtrees, 14 of them on the APB snapshot clock, were left because they also clock other loads), and no port register moved. Its slew repair then changed 16 driver sizes, and its repairs gave 369 new or resized cells before its new route.

The top's ECO route
-------------------

The ECO's hold repair, on the routed wires at SS and FF together, inserted 115 hold cells for 371 endpoints (worst -16.3 ps, TNS -919.9 ps); setup read +23.4 ps before it and +27.4 ps after the setup repair, both in the flow's terms, in which the main clock's inputs carry a margin of 30 ps. The new detailed route of all 26,235 signal and clock nets took 68 minutes on 8 threads and ended with 0 markers. On the new wires:

.. code-block:: text

   eco: new route
   worst slack max -30.44
   tns max -289.51
   worst slack min 13.99
   eco: 1 drivers of pins over 305 ps on the new wires, 1 took SLVT
   eco: 14.0 ps of hold slack on the new route

The final stage, GDS and the top's views followed. The final reports of the flow, with one corner loaded, read setup -1.0 ps (4 endpoints, TNS -3.0 ps) and hold +38.2 ps at SS, and setup +262.1 ps and hold +12.1 ps at FF, with no slew or capacitance miss. Sign-off's timing groups (``signoff run --only timing``) agree on setup:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 270 s
           fail setup/func/SS: -0.000956 ns (at least 0), wr_valid to u_feeder.fill_bank_q$_SDFFE_PN0P_/D; 4 of 10090 endpoints miss, by 0.002967 ns in all

Every hold item, every electrical item and the parasitics passed there. The failing paths run from ``wr_valid`` through ``input1137``, the hold cell ``hold9324`` (HB4xp67, RVT, 153.9 ps) that the ECO's hold repair had put on the port's stem for the SRAMs' write-data hold, and the write port's decode to ``u_feeder.fill_bank_q`` and three ``u_feeder.length`` registers. The hold repair timed that cell on wire-load estimates (EST-0027); on the new wires it drives a 90 ps slew into a net that the new route took on a longer detour, and the path lost 58 ps.

The setup step on the new route
-------------------------------

The ECO now ends with a setup step (commit 24c5ada, on for the top only with ``ECO_ROUTED_SETUP_PS = 0``): each endpoint under the target on the new route has the cells of its worst path, largest delay first, take their SLVT twins, which have the layout and pins of the LVT and RVT cells, so that no wire moves; registers and clock cells keep theirs, and a swap that leaves the cell's output under 15 ps of hold slack at either corner is undone. On this run's routed database (``5_3_eco.odb`` with the new route's parasitics, both corners loaded, in a session of its own) the step changed one cell:

.. code-block:: text

   eco: setup round 1, 15 endpoints under 0.0 ps
   eco: hold9324 (HB4xp67_ASAP7_75t_R, 149.2 ps) took SLVT for u_feeder.fill_bank_q$_SDFFE_PN0P_/D, now 33.0 ps
   eco: setup round 2, 0 endpoints under 0.0 ps
   eco: 1 cells took SLVT for setup
   worst slack max 29.32
   worst slack min 13.99

The ECO again, with the setup step
----------------------------------

The clone then took commit 24c5ada and ran the top's ECO again on the same detailed route (``make -o flow/fre_top/config.mk views``, which kept the top's earlier stages, whose inputs had changed only by the new variable). It repeated the first ECO exactly up to the new step, the same 369 cells and the same new route with -30.44 ps, 0 markers, 80 minutes in all, and the step then made the one swap of the trial above:

.. code-block:: text

   eco: after the ECO
   worst slack max 29.32
   tns max 0.00
   worst slack min 13.99

The final stage, GDS and views followed. Those views are the ones committed in ``views/`` (commit a529d22).

Sign-off
--------

The tile's sign-off run, with the pending rows of commit 884af47 (none for the tile):

.. code-block:: text

   figures: bench_elements_per_kcycle=32000 bench_latency_cycles=16 synth_cells=29508 die_area_um2=7763.2 core_area_um2=7361.3 cell_area_um2=4746.8 wire_length_um=1.4563e+05 power_mw=5.8986 period_ns=1.176 setup_slack_ns=0.012644 hold_slack_ns=0.011433 timed_endpoints=15028 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first sign-off run after the new ECO, with release 1.2's views still committed, was stopped during its DRC: every other check it had ended passed, and ``rebuilt`` was open on its pending row. With this build's views committed (commit a529d22) the top's whole run gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 3248 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_elements_per_kcycle=32000 bench_latency_cycles=16 synth_cells=16449 die_area_um2=1.0993e+05 core_area_um2=1.0836e+05 cell_area_um2=3339.1 wire_length_um=4.0633e+05 power_mw=177.18 period_ns=1.176 setup_slack_ns=0.058811 hold_slack_ns=0.012116 timed_endpoints=20372 exceptions=10 excepted_endpoints=612 max_delays_ns=1.176
   SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, faults

Its other items: port skew of ``clk`` 31.8 ps at SS (``u_control.row_mask[30]``), clock-pin slew 45.1 ps at TT, worst slew 314.5 ps at SS (``_23399_/B``, against 320 ps), static drop 0.74% on VDD and 1.39% on VSS, 177.2 mW, setup +58.8 ps at SS, hold +12.1 ps at FF.

Own checks
----------

``make own-checks`` ran in the same clone on the same databases and ended with exit 0:

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   FLAT PASS setup func_ss: WNS 17.0 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 11.4 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 434.6 to 527.2 ps, skew 92.6 ps over 32758 registers
   FLAT PASS clock func_ff: insertion 275.4 to 343.1 ps, skew 67.7 ps over 32758 registers
   FLAT PASS: all views, lanes, clock figures and port budgets within limits
   FLAT PASS: clock insertion and skew at func SS and FF within limits      (tree stage and global route)
   check_cells: PASS cells all levels: 256,534 placed against about 243,000 (+5.6%, allowed 10%)
   check_cells: PASS spares fre_top: 41 groups, 492 cells, 57.4 um2 (2.09% of the level's cells, 0.5% to 2.5%), every register within 16.3 um of a group's centre (at most 20)
   check_cells: PASS SLVT all levels: 29,799 of 294,625 cells (10.1%, at most 25%)
   check_floorplan: PASS      (both levels)
   LIBERTY PASS result SS: ... worst clock_to_output res_data[5] fall against clk: Liberty 699.6 ps, routed with derates 705.0 ps (without 671.4 ps), difference -5.4 ps (tolerance 10)
   LIBERTY PASS result FF: ... worst clock_to_output res_data[5] fall against clk: Liberty 431.5 ps, routed with derates 438.5 ps (without 417.6 ps), difference -7.0 ps (tolerance 10)
   LIBERTY PASS: every group at SS and FF within 10 ps

On the routed wires the latest registers are the tiles' drain registers and the earliest, as at the tree stage, the APB status snapshot registers; the skew grew from 81.1 ps after global route to 92.6 ps. ``make check-contexts`` was up to date in this clone from an earlier run and was not run again; it passed in top-route-11 on the same RTL and bench.

The negative tests (``make checks-negative``) were not run on this build; those of the four-state check, the bench's void re-read, the contexts and the scan shift failed as planted in the clean build top-route-11.

Not done
--------

The top's first ECO had no whole sign-off run and no own checks. No ``--release`` run was made, since this run is not a clean build (``signoff/pending``).

Picture
-------

``doc/fre_top_routed_pairing.png`` is the routed and filled top of this run, drawn by ``scripts/layout_picture.py`` with the arguments of ``make picture-routed``: four tiles north and four south of the SRAM band, as in release 1.2.
