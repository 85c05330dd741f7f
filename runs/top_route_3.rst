Outline, write port and clock of the third top
===============================================

Run top-route-3 is one ``make -k signoff`` in a clean clone of the repository, with ``build/`` linked to an empty folder, 8 threads for each flow stage and 6 for each sign-off run. It started at commit 3565853 at 23:48 and built the tile to its views in 44 minutes and the top through its detailed route by 01:15.

Two things break the claim of one uninterrupted build of one commit, and both are stated here:

- The ECO stage, tried first on a work build of the same flow, stopped at its placement check (DPL-0033): the stage set every locked cell back to PLACED after legalization, the tiles too, and the south tiles on the core's edge then failed the padding test. The fix (``eco.tcl``, commit 2d45600) was pulled into the clone at 01:00, while the top's detailed route ran and before any stage had read ``eco.tcl``. The other commits in between added a run record and changed one document, so the databases are those that a clean build of 2d45600 makes.
- The tile's ``signoff run`` failed on three routing markers, and ``make`` then held back the top's run, which depended on the tile's. The top's ``signoff run`` was started by hand in the same clone right after (02:08), on the same build. The Makefile now runs each level's sign-off whatever the other's verdict and judges both at the end.

The own checks and their negative tests ran inside the same ``make``, and one negative test was run again after its expectation was corrected (see below).

What changed against top-route-2
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of top-route-2 that it answers
   * - Channels of 2.16 um between the tiles, a 1.08 um edge and a 5.94 um north strip: die 517.644 x 218.16 um (112,929 um2, 2.37:1), derived in the specification, section "Outline from the frozen areas"
     - the new outline goal of 113,000 um2 (119,632 um2 before)
   * - The write-data registers and their eight column gates stand in the north strip beside their pins, and each tile's 128 write-data pins stand right above its SRAM pair
     - setup -17.3 ps and 252 slew misses on the write port: each port drove 60 to 150 um of wire across a north tile within its 530 ps budget
   * - The SRAMs are clocked 40 ps ahead of the registers' mean, from the register branch net whose arrival with its repeaters comes nearest to that (two measured passes)
     - the SRAMs were clocked from their write gate's input, which now stands in the strip
   * - Register leaves of at most 20 sinks over 40 um, and the ECO grows slow clock leaves from 50 ps at SS up to ``BUFx16f``
     - three clock pins at 63.5 ps of slew at TT, whose ``BUFx12f`` drivers could not grow
   * - The global router gets an empty M8 above the top's M7
     - with M7 as the top of its range, it gave M7 over the tiles no capacity, and the routes across the north tiles overflowed on M3 and M5 (105,525 overflow after three iterations, no convergence in 50); channels of 8 um had hidden this
   * - The tile's port budgets derived again from the flat timing of top-route-2 and the tile's own limits (row data 650 ps, partials 760 ps, scan)
     - row data at 577 ps against 550 ps, partials needed 708 ps before the edge against 500 ps, scan
   * - RTL: the void re-read (DR-11) and one size parameter (run record "RTL changes after the freeze")
     - a false ``early`` after a command under ``hold``; ``CONTEXTS`` on the instance missed the tiles

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tile, synthesis to views
     - routed with 0 markers in the detailed router's last pass, setup +12.7 ps at SS, hold +11.1 ps at FF; 29,734 placed and 33,936 routed cells; 44 minutes
   * - Top floorplan and placement
     - die 517.644 x 218.16 um (112,929 um2, 2.37:1), 50.8% of the core outside the tiles at synthesis, 51.9% placed; the north strip holds the 1,024 write-data registers, their 8 gates and the pin buffers
   * - Top clock tree
     - the SRAMs' buffers 424 to 474 ps after the port, within 32 ps of their target of 40 ps before the registers' mean; 3,455 hold buffers (3,006 in top-route-2)
   * - Top global route
     - no overflow after 3 congestion iterations, setup +17.5 ps, hold +15.0 ps
   * - Top detailed route
     - 0 markers, 34 minutes
   * - Top ECO
     - routed and extracted: setup +18.7 ps, hold +5.3 ps; 5 clock leaves up a size, 24 drivers grown, 98 buffers and 45 resized cells from ``repair_design``; new route with 0 markers
   * - Top final reports
     - setup +37.2 ps at SS, hold +5.4 ps at FF, 26 slew misses at SS and none at FF

Sign-off
--------

The tile's ``signoff run`` (inside ``make``) passed 26 checks and failed two. ``lock`` failed because the locked folder beside the clone was an older copy; with the copy brought up to date, ``--only lock`` passes. ``routing`` found three markers at one place:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 230 s
         fail rules/Lef58EolKeepOut/M2: 3 ... _16632_ and _16634_ at 95.247 19.548 um, ...
         fail rules/Lef58SpacingEndOfLine/M2: 1 ... _16632_ and _16634_ at 95.247 19.557 um
         fail rules/Metal_Spacing/M2: 1 ... _16632_ and _16634_ at 95.247 19.557 um

The detailed router's last pass reported no marker there. The tile was routed again because its port budgets changed, and the tile of top-route-2 had passed the same check. A scripted reroute of the two nets on the tile's database, as the top's ECO stage does, is the next step; it moves the tile's GDS and SPEF, so the top's GDS and sign-off follow.

The top's ``signoff run`` passed 25 checks, DRC, LVS, routing, equivalence with the netlist and the RTL, IR drop, the crossings and the goals among them, and its figures are setup +37.2 ps at SS, hold +5.4 ps at FF, port skew 36.1 ps, clock-pin slew 58.5 ps at TT, static drop 1.28% on VDD and 1.14% on VSS, and 177.4 mW. It failed ``slack`` and ``clocks`` only because their pending rows no longer had a miss under them (removed), ``levels`` because the tile's run failed, and ``record`` because the figures moved from top-route-2 (renewed with ``--record``). ``electrical`` is open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 128 s
         fail slew/func/SS: 26 pins over; worst _18699_/A 0.3795 ns (at most 0.32), _19541_/Y 0.3793 ns (at most 0.32)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL fre_top (not signed off): 25 passed; failed: slack, clocks, levels, record; open: electrical

Own checks
----------

All ran inside the same ``make``:

.. code-block:: text

   FOURSTATE PASS
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   FLAT PASS: all views, lanes, clock figures and port budgets within limits
   check_cells: PASS cells all levels: 257,605 placed against about 243,000 (+6.0%, allowed 10%)
   check_cells: PASS SLVT all levels: 29,772 of 295,392 cells (10.1%, at most 25%)
   check_floorplan: FAIL utilization: 51.9% of 49239 um2 (target 54%, at most 62%)
   CONTEXTS PASS: 24 runs at CONTEXTS 1 and 3
   LIBERTY PASS: every group at SS and FF within 10 ps

The tile's floorplan check passes (58.6% of 7,361 um2). The top's utilization stays under its target for the reason given in the specification, section "Outline from the frozen areas", and stays open in ``signoff/pending``.

``make checks-negative`` then ran in the same ``make``. Every planted fault failed its check: an unreset result valid (``FOURSTATE FAIL: res_valid is x``), a crossed, a short and a missing scan chain, an all-SLVT tile and a netlist without the top, a cut ``hold`` and slowed clock and hold nets in flat timing, the context pointer wrapping after context 1 (3 of 24 runs fail) and a Liberty arc made 50 ps optimistic (``LIBERTY FAIL hold SS ... difference -50.0 ps``). The flat test's own expectation did not hold on the new layout, since the slowed hold net now feeds tiles 6 and 7 and the later arrival was tile 7's, and the command budget of its planted SDC (400 ps) lay above the new arrival of 399.7 ps. Both were corrected (the expected tile may be 6 or 7, the planted budget is 300 ps), and ``make check-flat-negative`` then passed on the same build:

.. code-block:: text

   FLAT BUDGET commands func SS: arrival 705035.3 ps, budget 600.0 ps, FAIL, worst g_tile[7].u_tile/hold, ...
   FLAT FAIL budget row_data func_ss: no -max delay in the tile SDC
   FLAT BUDGET commands func SS: arrival 399.7 ps, budget 300.0 ps, FAIL, worst g_tile[3].u_tile/rst, ...

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-2
     - top-route-3
   * - Die (goal at most 113,000 um2)
     - 539.03 x 221.94 um, 119,632 um2, 2.43:1
     - 517.644 x 218.16 um, 112,929 um2, 2.37:1
   * - Top utilization, placed (target 54%)
     - 48.5%
     - 51.9%
   * - Top setup at SS
     - -17.3 ps on 3 write-port inputs
     - +37.2 ps
   * - Top hold at FF
     - +2.3 ps
     - +5.4 ps
   * - Top slew misses at SS / TT / FF
     - 252 (worst 501 ps) / 156 / 119
     - 26 (worst 379.5 ps) / 0 / 0
   * - Top clock-pin slew at TT (at most 60 ps)
     - 63.5 ps, 3 pins over
     - 58.5 ps, none over
   * - Top port skew at SS (at most 58.8 ps)
     - 26.5 ps
     - 36.1 ps
   * - Top static IR drop (at most 1.5%)
     - 1.17%
     - 1.28% (VDD), 1.14% (VSS)
   * - Flat setup at SS / hold at FF
     - -27.4 ps / +2.3 ps
     - +12.2 ps / +5.4 ps
   * - Flat insertion / skew at SS (at most 595 / 100 ps)
     - 529.0 / 59.9 ps
     - 515.8 / 87.5 ps
   * - Lanes reached in the next cycle
     - 32 of 32
     - 32 of 32, setup 260.9 to 468.0 ps, hold 33.2 to 142.5 ps
   * - Row data at the tile pins (budget 550, now 650 ps)
     - 576.9 ps
     - 489.5 ps
   * - Partials required before the edge (budget 500, now 760 ps)
     - 707.8 ps
     - 693.6 ps
   * - Tile setup at SS / hold at FF
     - +12.5 / +11.2 ps
     - +12.7 / +11.1 ps
   * - Tile routing markers at sign-off
     - 0
     - 3 at one place
   * - Placed cells, tile / top / all levels
     - 29,542 / 19,034 / 255,370
     - 29,734 / 19,733 / 257,605

The skew through both levels rose from 59.9 to 87.5 ps, still under its limit: the write-data registers now hang from the strip's gates, whose clock comes across a tile from the register branch through repeaters.

Not run or left open
--------------------

- ``signoff run --release``, since items are open.
- A tile ECO for the three routing markers.
- The 26 slew misses: the ECO grows buffers only, and 13 of the misses sit on write-data registers (``SDFHx1``) that drive a tile crossing together with the next register's scan input. Growing those registers, or a buffer for the crossing, is the next step.
