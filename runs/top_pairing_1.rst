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

Not done
--------

The top's ECO route, its final stage and GDS, its sign-off run and the own checks had not ended when this record was written, so the top's routed slack, its hold margin on the final parasitics, the skew through both levels on the routed wires and the top's sign-off verdict are not known for this run. No ``--release`` run was made.
