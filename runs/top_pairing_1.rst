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

Not done
--------

The top's full sign-off run and the own checks were not run on this build before the ECO was run again with the setup step, so the skew through both levels on the routed wires and the top's sign-off verdict are not known for its first ECO. No ``--release`` run was made.
