Route recheck, crossing drivers and the fourth clean build
==========================================================

Run top-route-4 is one ``make -k -j3 signoff`` in a clean clone of commit eff6071, with ``build/`` linked to an empty folder, 8 threads for each flow stage, 6 for each sign-off run, 4 for the flat timing and contexts checks and 3 for the Liberty check. It started at 05:03 and was not touched until it ended (times below). ``-j3`` lets the top's synthesis, the own function checks and the tile's sign-off run beside the flow; every tool's thread count is fixed, so the databases do not depend on it.

What changed against top-route-3
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of top-route-3 that it answers
   * - A stage after the tile's detailed route (``route_recheck.tcl``): the detailed router's rule check over the whole tile, the wires of every net that it marks removed, and the tile routed again on its guides, which must end with no markers
     - 3 routing markers at one place (M2 end-of-line and spacing between ``_16632_`` and ``_16634_``) that sign-off's routing check found and the detailed router's last pass did not
   * - At the top's repair after placement, every standard cell that drives a net spanning more than 60 um takes at least three times the unit drive of its family (``CROSSING_SPAN_UM``, ``CROSSING_DRIVE``): 1,150 cells, the write-data registers from ``SDFHx1`` to ``SDFHx3``
     - 26 slew misses at SS after the ECO, 13 of them on write-data registers that drive a north tile's crossing, and the rest on inverters and buffers of long nets
   * - The ECO grows slow drivers of every family, not only buffers, and after its new route gives a driver still over 305 ps its SLVT twin, where its output has 15 ps of hold slack
     - the ECO's new route moves each crossing net's detour, so its first measure does not hold after it

Trials on top-route-3's routed top
----------------------------------

Two ECO trials ran on a copy of top-route-3's routed top (``5_2_route.odb``) before the build, with 8 and 6 threads:

- the ECO growing every family (not only buffers) from 290 ps: 175 drivers grew and the repair found 3 slew faults, but after the new route 73 pins were over 320 ps, none of them the 26 of top-route-3; the nets over the limit had 1.4 to 2.4 times their span of wire, and one write-data net read 170 ps at its load before the ECO and 407 ps after it;
- growing from 260 ps and giving slow drivers their SLVT twin after the new route: 96 pins over 320 ps before the swap and 68 after it.

The cause is the driver, not the repair: an ``SDFHx1`` drove 40.7 fF across a north tile at 459 ps at its output and 525 ps at its load. With the drivers sized for the crossing before routing (placement and repair of that trial top: 1,151 cells, the same legalization displacement as before, setup +43.8 ps at placement), the drive no longer hangs on the detour.

The tile's route recheck was tried on a copy of top-route-3's routed tile with 8 threads: 366 marks on 146 nets before, no markers after the new route, and ``signoff run --only routing`` and ``--only slack,electrical,clocks`` passed on it. The clean build's tile repeated these counts exactly.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tile, synthesis to views
     - detailed route with 0 markers (35 minutes), then the route recheck: 366 marks on 146 nets, their wires removed, a new route with 0 markers (28 minutes), 222 marks on 62 nets left in the check, which sign-off's routing check does not count; setup +12.3 ps at SS, hold +11.1 ps at FF; 29,734 placed and 33,936 routed cells; views at 06:30
   * - Top placement and repair
     - 1,150 drivers of nets over 60 um grown to three times the unit drive; repair then buffered 20 nets (33 in top-route-3); 19,702 placed cells, 51.9% of the core outside the tiles
   * - Top clock tree
     - 2,020 hold buffers (3,455 in top-route-3)
   * - Top global route
     - no overflow, setup +1.3 ps, hold +14.9 ps after 850 hold buffers
   * - Top detailed route
     - 0 markers, 37 minutes; routed and extracted: setup +25.7 ps, hold +6.4 ps, 15 pins over 320 ps at SS (331 load pins over 290 ps in top-route-3)
   * - Top ECO
     - 1 clock leaf up a size, 42 drivers grown, then a new route with 0 markers; 5 drivers over 305 ps on the new wires took their SLVT twin; setup +26.1 ps, hold +7.9 ps, no slew miss (38 minutes)
   * - Top final reports
     - setup +20.0 ps at SS, hold +10.8 ps at FF, no slew or capacitance miss at either corner

Sign-off
--------

The tile's ``signoff run`` inside the ``make``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 344 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +12.3 ps at SS, hold +11.1 ps at FF, clock-pin slew 44.6 ps at TT, port skew 19.7 ps at SS, static drop 0.23%.

The top's ``signoff run`` passed 28 checks, among them slack (setup +20.0 ps at SS on ``cmd_valid`` to ``u_control.last_row_q[7]``, hold +10.8 ps at FF), electrical (no slew miss, worst 287.6 ps at SS), clocks (clock-pin slew 50.7 ps at TT, port skew 33.2 ps at SS), IR (1.19% on VDD, 1.35% on VSS), LVS, equivalence with the netlist and the RTL, levels and the record (17 of 17 within 2%). It failed routing and DRC:

.. code-block:: text

   FAIL  routing      5 of 19 items passed, 483 s
         fail rules/Min_Area/M2: 14960 in .../violations.txt: _00001_ at 138.753 130.527 um, ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 6 items passed, 2649 s
         fail rule/V1.M2.EN.2: 19414 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL fre_top (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults

The ECO's detailed route had ended with 0 markers. The new SLVT step of the ECO extracted the new route in the same session before it wrote ``5_3_eco.odb`` and ``6_1_fill.odb``, and ``extract_parasitics`` had dropped the router's patches from the wires in memory. The extraction now runs in a session of its own on the written database (``eco_extract.tcl``, commit 9855580), and the ECO only reads its SPEF. After the build, the ECO stage of 9855580 was run again on a copy of this build's routed top (``5_2_route.odb``, 8 threads): the same 5 drivers took their SLVT twin, setup +26.1 ps and hold +7.9 ps as before, and ``signoff run --only routing`` on its final database passed (6 of 6 items, no marker). DRC and the other checks were not run on it, and it is not a clean build.

Own checks
----------

All ran inside the same ``make``:

.. code-block:: text

   FOURSTATE PASS
   CONTEXTS PASS: 24 runs at CONTEXTS 1 and 3
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   check_cells: PASS cells all levels: 257,574 placed against about 243,000 (+6.0%, allowed 10%)
   check_cells: PASS SLVT all levels: 29,761 of 294,626 cells (10.1%, at most 25%)
   check_floorplan: FAIL utilization: 51.9% of 49239 um2 (target 54%, at most 62%)
   LIBERTY PASS: every group at SS and FF within 10 ps
   FLAT FAIL setup func_ss: WNS -1.4 ps, TNS -1.4 ps, 1 failing endpoints
   FLAT PASS hold func_ff: WNS 10.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 435.9 to 513.7 ps, skew 77.8 ps over 32755 registers

The flat miss is the path from ``cmd_valid`` to ``u_control.last_row_q[7]``, whose input budget the flat check counts from the tiles' register clock (522 ps) while the top's own SDC counts it from the top's; it runs through an RVT inverter of 107 ps (``_19517_``). Every lane is reached in the next cycle (setup 200.3 to 464.7 ps, hold 37.0 to 147.5 ps) and every port budget group passes (row data 474.1 ps against 650 ps).

The negative tests ran in the same ``make`` and each planted fault failed its check, except that ``check-scan-negative`` started at the beginning of the ``make``, before the tile's stitched database existed, and stopped there (``ORD-0007``): its target lacked that prerequisite, which ``-j3`` exposed. It was run after the ``make`` in the same clone and passed (chain 0 crossed: 36 of 64 pattern bits wrong; chain 1 one flop short; no chain list). The prerequisite is added in commit 9855580.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-3
     - top-route-4
   * - Tile routing markers at sign-off
     - 3 at one place
     - none; tile SIGNOFF PASS
   * - Top slew misses at SS / TT / FF
     - 26 (worst 379.5 ps) / 0 / 0
     - 0 (worst 287.6 ps) / 0 / 0
   * - Top routing and DRC at sign-off
     - pass
     - fail: patches lost after the ECO's extraction (fixed in the flow, not rebuilt)
   * - Top setup at SS / hold at FF
     - +37.2 / +5.4 ps
     - +20.0 / +10.8 ps
   * - Top clock-pin slew at TT / port skew at SS
     - 58.5 / 36.1 ps
     - 50.7 / 33.2 ps
   * - Top static IR drop, VDD / VSS
     - 1.28% / 1.14%
     - 1.19% / 1.35%
   * - Flat setup at SS / hold at FF
     - +12.2 / +5.4 ps
     - -1.4 ps at one endpoint / +10.8 ps
   * - Flat insertion / skew at SS
     - 515.8 / 87.5 ps
     - 513.7 / 77.8 ps
   * - Tile setup / hold
     - +12.7 / +11.1 ps
     - +12.3 / +11.1 ps
   * - Top hold buffers (tree / global route)
     - 3,455 / 68
     - 2,020 / 850
   * - Placed cells, tile / top / all levels
     - 29,734 / 19,733 / 257,605
     - 29,734 / 19,702 / 257,574
   * - Make
     - advanced once, top sign-off by hand
     - one uninterrupted ``make -k -j3 signoff`` of eff6071, 237 minutes

Not run or left open
--------------------

- A build of the top with the ECO's extraction in its own session, and a sign-off run on it.
- ``signoff run --release``, since the top is not signed off.
- The flat setup miss of 1.4 ps; the RVT inverter on the path could take its SLVT twin on the routed top, which moves no wire.
