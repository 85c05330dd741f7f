Flat input budgets and the fifth clean build
============================================

Run top-route-5 is one ``make -k -j3 signoff`` in a clean clone of commit 7ab424d, with ``build/`` linked to an empty folder, 8 threads for each flow stage, 6 for each sign-off run, 4 for the flat timing and contexts checks and 3 for the Liberty check. It started at 09:36 and ended at 13:16 (220 minutes) without being touched.

What changed against top-route-4
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of top-route-4 that it answers
   * - The ECO extracts its new route in a session of its own and only reads the SPEF (``eco_extract.tcl``, commit 9855580)
     - about 20,000 routing faults and 19,414 V1 enclosures at the top's sign-off: ``extract_parasitics`` had dropped the detailed router's patches before the database was written
   * - The top's flow (run without ``SIGNOFF_MODE``) closes the main clock's input ports against budgets 30 ps later than specified; sign-off, flat timing and the views keep the specified budgets (the fre_top constraints, commit 7ab424d)
     - flat setup -1.4 ps from ``cmd_valid`` to ``u_control.last_row_q[7]``: flat timing counts the budgets from the mean arrival over every register, the tiles' included, which lay 21.4 ps after the top's own mean, so a path with +20.0 ps at the top failed flat
   * - The prerequisite of ``check-scan-negative`` on the tile's stitched database (commit 9855580)
     - under ``-j3`` that negative test had started before its database existed

Before the build, the fre_top constraints were read with and without ``SIGNOFF_MODE`` on top-route-4's routed top: the flow's view put the ``cmd_valid`` path at -8.3 ps and ten endpoints within 10 ps, the sign-off view kept +20.0 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tile, synthesis to views
     - the same databases as top-route-4 (no tile input changed): detailed route with 0 markers, the route recheck, setup +12.3 ps at SS, hold +11.1 ps at FF, 29,734 placed and 33,936 routed cells
   * - Top placement and repair
     - setup +43.4 ps in the flow's view (30 ps inside the input budgets); 19,729 placed cells, 51.9% of the core outside the tiles
   * - Top clock tree
     - 1,978 hold buffers (2,020 in top-route-4); the repair after the tree left the column 3 write gate's enable at -2.7 ps in the flow's view
   * - Top global route
     - no overflow, setup +10.1 ps and hold +14.6 ps in the flow's view, after 666 hold buffers (850)
   * - Top detailed route
     - 0 markers (31 minutes); routed and extracted: setup +50.6 ps, hold +6.4 ps in the flow's view
   * - Top ECO
     - 2 clock leaves up a size, 36 drivers grown, a new route with 0 markers, 6 drivers over 305 ps on the new wires took their SLVT twin; setup +50.7 ps, hold +5.8 ps in the flow's view, no slew miss (34 minutes)

Sign-off
--------

The tile's ``signoff run`` inside the ``make`` passed, with the figures of top-route-4:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/fre_tile.toml --release`` on the same tile, after the ``make``, with its own output folder and 4 cores:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ``signoff run`` passed 28 checks, routing and DRC among them, and failed two:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 446 s
   FAIL  clocks       13 of 16 items passed, 506 s
         fail port_skew/func/SS/clk: 0.073954 ns (at most 0.0588), u_clk_reset_sync.q$_DFF_P_/CLK at 0.5451, mean 0.4712; 1 of 1282 port registers over
         fail port_skew/func/TT/clk: 0.065462 ns (at most 0.0588), u_clk_reset_sync.q$_DFF_P_/CLK at 0.4281, mean 0.3627; 1 of 1282 port registers over
         fail port_skew/func/FF/clk: 0.060312 ns (at most 0.0588), u_clk_reset_sync.q$_DFF_P_/CLK at 0.362, mean 0.3017; 1 of 1282 port registers over
   PASS  drc          3 of 3 items passed, 2188 s
   FAIL  record       15 of 17 items passed, 0 s
         fail cell_area_um2: 3235.1, recorded as 3312.2 (within 66.2)
         fail setup_slack_ns: 0.067876, recorded as 0.037191 (within 0.0235)
   SIGNOFF FAIL fre_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Its other figures: setup +67.9 ps at SS, hold +5.8 ps at FF, no slew or capacitance miss (worst 292.6 ps at SS), clock-pin slew 59.7 ps at TT (limit 60), static drop 1.48% on VDD and 1.40% on VSS (limit 1.5%), 177.3 mW.

The record failed because the top got better: less cell area and 30.7 ps more setup slack, both from the input margin. ``signoff run signoff/fre_top.toml --only placement,slack --record`` on this build's top renewed those two checks' figures in ``runs/signoff.csv`` (cell area 3,235.11 um2, setup +67.9 ps, hold +5.8 ps).

Port skew
---------

The late register is the reset synchronizer's output stage. The register tree's west leaves (``clkbuf_leaf_0`` to ``clkbuf_leaf_5`` and ``clkbuf_leaf_103``, between x = 3 and 81 um) hang on one buffer at x = 131 um, so their inputs come after 90 to 130 um of clock wire, with up to 107 ps of slew at SS; every register on them arrives 64 to 75 ps after the mean. In top-route-4 ``u_clk_reset_sync.q`` hung on ``clkbuf_leaf_103`` at x = 79 um, beside it, and its leaf arrived in time. In this build the tree builder put that leaf at x = 37 um with another set of sinks, 45 um from the register, and the register arrived 74 ps late. Upsizing the leaf to ``BUFx12f`` or ``BUFx16f`` took 1.3 ps off (sta on this build's top), since the delay lies in the wire before it.

The same west leaves are the latest registers of the flat clock check (below), so they are one cause with two symptoms.

Own checks
----------

All ran inside the same ``make``:

.. code-block:: text

   FOURSTATE PASS
   CONTEXTS PASS: 24 runs at CONTEXTS 1 and 3
   SCAN PASS: 2 chains of 1848 to 1849 flops in fre_tile
   SCAN PASS: 17 chains of 190 to 2048 flops in fre_top
   check_cells: PASS cells all levels: 257,601 placed against about 243,000 (+6.0%, allowed 10%)
   check_cells: PASS SLVT all levels: 29,763 of 294,425 cells (10.1%, at most 25%)
   check_floorplan: FAIL utilization: 51.9% of 49239 um2 (target 54%, at most 62%)
   LIBERTY PASS: every group at SS and FF within 10 ps
   FLAT PASS setup func_ss: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT FAIL clock func_ss: insertion 436.0 to 545.5 ps, skew 109.5 ps over 32755 registers, latest u_feeder.g_column[4].select_q[1]$_DFF_P_/CLK, earliest u_feeder.g_column[0].write_data_q[50]$_DFF_P_/CLK; skew over 100 ps
   FLAT PASS clock func_ff: insertion 277.0 to 362.4 ps, skew 85.4 ps over 32755 registers
   FLAT FAIL: 2 failures

The two flat failures are the clock skew at SS in the func and shift views (the same tree). The flat setup miss of top-route-4 is gone (+17.1 ps). Every lane is reached in the next cycle (setup 263.5 to 450.9 ps at SS, hold 47.3 to 192.2 ps at FF), and every tile port budget group passes at SS and FF (row data at 505.3 ps against 650 ps). Every negative test ran in the same ``make``, after its database, and each planted fault failed its check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-4
     - top-route-5
   * - Top routing and DRC at sign-off
     - fail: about 20,000 routing faults, 19,414 V1 enclosures (patches lost)
     - pass
   * - Flat setup at SS / hold at FF
     - -1.4 ps at one endpoint / +10.8 ps
     - +17.1 / +5.8 ps
   * - Flat insertion / skew at SS
     - 513.7 / 77.8 ps
     - 545.5 / 109.5 ps (over 100)
   * - Top port skew at SS (clk)
     - 33.2 ps
     - 74.0 ps (over 58.8)
   * - Top setup at SS / hold at FF
     - +20.0 / +10.8 ps
     - +67.9 / +5.8 ps
   * - Top slew misses at SS
     - 0 (worst 287.6 ps)
     - 0 (worst 292.6 ps)
   * - Top clock-pin slew at TT
     - 50.7 ps
     - 59.7 ps
   * - Top static IR drop, VDD / VSS
     - 1.19% / 1.35%
     - 1.48% / 1.40%
   * - Tile
     - SIGNOFF PASS
     - SIGNOFF PASS, and with ``--release``
   * - Placed cells, tile / top / all levels
     - 29,734 / 19,702 / 257,574
     - 29,734 / 19,729 / 257,601
   * - Make
     - uninterrupted, one negative test before its database
     - uninterrupted, 220 minutes, every negative test after its database

Not run or left open
--------------------

- ``signoff run --release`` at the top, since the top is not signed off.
- A build that answers the late west leaves. An ECO step that moves a port register far from the mean to a timely leaf of its branch passed the clocks check on a copy of this build's routed top, and left the flat clock skew at 111.2 ps (run record "Port registers on a timely leaf").
