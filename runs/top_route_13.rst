The thirteenth build, release 1.3
=================================

Run top-route-13 is ``make -k -j3 FLOW_THREADS=8 -o flow/fre_top/config.mk signoff`` at commit 3502e0a, in the clone and build folder of the clean build top-route-12 (commit 06388bb), started at 01:28. Between the two commits the flow changes only in the top's ECO (``eco.tcl`` and three ECO settings in the top's flow settings), so make kept the tile and the top through its detailed route, whose inputs are the same, and ran the top's ECO and every later stage again. The ``-o`` keeps make from counting the top's settings file, which changed only by the ECO settings, as new for the earlier stages. The tile's sign-off run and the own checks ran again too.

Cause
-----

Top-route-12's top failed slew at SS, 334.4 ps at ``column_driver_36/A`` against 320 ps. The ECO's repair_design had buffered the net from ``_19363_`` (an INVx3, 301.6 ps at that pin on the routed top) with a BUFx2, ``wire8586``, 127 um from the pin, on wire estimates. The first new route read 351.9 ps there, the swap after it gave the BUFx2 its SLVT twin, and the second new route left 334.4 ps, which no swap could mend. On top-route-12's final database, the same kind of BUFx2 from repair_design, 100 to 153 um from its loads, read 254 to 287 ps at three more column drivers and gates.

Fix
---

Commit 3502e0a makes two changes to the ECO:

- A buffer that the ECO's repair_design adds grows two sizes in its family when its net spans more than 90 um (``ECO_LONG_WIRE_UM``).
- After each new route, the ECO repairs and routes again where hold is under 10 ps or a pin stays over 305 ps after the SLVT swap with a driver that can grow; such drivers grow two sizes. It routes at most three times (``ECO_ROUTES``).

Both procedures were first run by hand on top-route-12's final database: they found ``wire8586`` alone over 305 ps and grew it to a BUFx4f.

The top's ECO
-------------

The ECO repeated top-route-12's up to its repair_design, then grew 57 of repair_design's 83 buffers (BUFx2 to BUFx4f, and BUFx3 to BUFx5), and inserted the same 170 hold cells for 187 endpoints (270 new or resized cells). The first new route of 25,808 nets ended with 0 markers:

.. code-block:: text

   eco: new route
   worst slack max 56.45
   worst slack min 5.67
   eco: 0 drivers of pins over 305 ps on the new wires, 0 took SLVT
   eco: route 2, 5.7 ps of hold slack and 0 drivers of pins over 305 ps

No pin was over 305 ps on the first new route (351.9 ps at ``column_driver_36/A`` in top-route-12). Hold was short by the same endpoint as in top-route-12 (``wd_in[110]`` of column 5's bank B SRAM), so the ECO inserted 15 hold cells for 18 endpoints and routed again.

The second new route ended with 0 markers, with setup +55.01 ps and hold +8.89 ps in the flow's terms. Two pins were over 305 ps on its wires, ``select_q[1]/SI`` (351.4 ps) and ``hold8772/Y`` (349.3 ps); the hold cell ``hold8772`` took its SLVT twin. Hold was still under 10 ps, so the ECO inserted 5 hold cells for 7 endpoints and routed a third time: setup +51.21 ps, hold +9.37 ps, and no pin over 305 ps.

The third new route ended with 0 markers. The setup step found no endpoint to mend, and the top's final report read no slew and no capacitance violation. The ECO took 14,593 s (4 hours 3 minutes).

Sign-off and own checks
-----------------------

The tile's sign-off run in the make, on top-route-12's tile database with the configuration of commit 3502e0a, gave SIGNOFF PASS with 28 checks passed, and ``signoff run --release`` on the same database, with its own output folder, gave SIGNOFF PASS.

The top's sign-off run was stopped as it started, since the committed views were top-pairing-1's and ``rebuilt`` would fail them; the plan was to commit this build's views first. The build folder was lost with the machine before that, so the views were not committed, the top's sign-off run did not take place, and the results of the own checks on the routed top were not read. This run therefore shows only that the ECO of commit 3502e0a ends with no pin over 305 ps and positive hold and setup in the flow's terms on top-route-12's routed top; it is no sign-off.

The clean build top-route-14 of commit 3502e0a, started from an empty folder beside this run, was lost with the same machine; by then its tile had reached its route recheck with databases equal to top-pairing-1's through the detailed route.
