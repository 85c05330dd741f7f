The top's outline at 54%
========================

Cause
-----

The specification's starting utilization of the top is 54%: the top's cells and SRAMs, 24,988 um2 at synthesis, over the core less the tile footprints. The locked die goal of 113,000 um2 was derived from the same 54% with 3 um edges. The outline of top-route-3 to top-route-7 met the die goal with a 1.08 um edge, but its core outside the tiles was 49,239 um2, and the top filled 50.8% of it at synthesis and 51.9% placed (``check_floorplan: FAIL utilization: 51.9% of 49239 um2``). Three floorplans had missed 54% (51.2%, 48.5%, 51.9%).

The core outside the tiles is the band, the north strip and the channels over the four tile widths. The band alone, 88.02 um over 4 x 127.224 um, is 44,793 um2 of the 46,274 um2 that 54% allows, so the 2.16 um channels (791 um2) and the 5.94 um strip above the tiles' 2 um halo (3,062 um2) had to shrink to about 1,480 um2 together. The strip's cells took 538 um2 at placement and 857 um2 after the route in top-route-7, so ten rows (1,375 um2) hold them, and the tiles' north edge, which has no pins, needs no halo.

Change (commit 52a67de)
-----------------------

- The tiles abut, with two sites between neighbours so that each tile's pins can sit on the M5 tracks (``TOP_CHANNEL = 0.108``; the gaps come out at 0.07 to 0.12 um).
- The north strip is ten rows, 2.7 um, right above the north tiles (``TOP_NORTH_STRIP = 2.7``, ``TILE_NORTH_HALO = 0``). The floorplan takes the strip's rows out before ``cut_rows``, which knows one halo for every edge, and puts them back whole; ``tapcell`` cuts no rows again (``TAPCELL_HALO = 0``). Every other tile edge and every SRAM edge keeps its 2 um halo, and the floorplan check holds the north edge to its own halo.
- The M6 pair of the strip follows the strip: the M6 offset is now computed so that one pair stands in the strip's middle.
- CI's floorplan check on the top judges utilization again, with a third planted fault: a 2 um halo on the north tiles' north edge, which the strip's cells then break.

Trial top-abut-1 (commit 52a67de, from top-route-7's synthesized and scan-swapped top and its tile)
---------------------------------------------------------------------------------------------------

.. code-block:: text

   floorplan: die 511.488 x 214.920 um, 109929 um2 (2.380:1), 54.1% used outside the tiles, 54% would need 0.28 um channels
   check_floorplan: PASS utilization: 55.2% of 46259 um2 (target 54%, at most 62%)
   check_floorplan: PASS keep-outs: 0 cells inside the 2 um halos (0 um on the north tiles' north edge) []
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   global_route.tcl: 3219.94 s, 2103480 KB

Placement met every floorplan target, with setup at +39.0 ps after repair (top-route-7: +43.4 ps). The global route needed 19 extra iterations to clear its overflow (4 in top-route-7) and left hold at -37.2 ps on 194 endpoints, the write registers' scan inputs among them; 139 hold buffers followed, and the incremental route after them failed on congestion after 54 minutes. Its congestion report lists 155 horizontal overflows, every one in the strip (y = 210.9 to 214.3 um), around the packed write-data pins of tiles 0 and 6: each tile's 128 pins stood two M7 tracks apart, 16.3 um for 128 bits, and their buffers and registers, about 24 um of row at full density, spread up to 30 um sideways along ten rows, every one of them wired back to its pin.

Change (commit ee328a7)
-----------------------

Each tile's 128 write-data pins are now placed one by one, evenly over its SRAM pair's 43.4 um, every five or six M7 tracks in bit order, so that each bit's buffer and register stand under its pin.

Trial top-abut-2 (commit ee328a7, same start)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-abut-1
     - top-abut-2
   * - Placement, utilization outside the tiles
     - 55.2%
     - 55.3%
   * - Setup after placement repair
     - +39.0 ps
     - +39.9 ps
   * - Setup / hold after the tree's repair
     - +0.7 / +12.7 ps
     - +12.0 / +12.6 ps
   * - Global route
     - 19 extra iterations, 477,507 um
     - 10 extra iterations, 459,138 um, no overflow
   * - Hold before repair on the global routes
     - -37.2 ps, 194 endpoints
     - -21.4 ps
   * - Hold buffers on the global routes
     - 139
     - 9
   * - Global route stage
     - failed (GRT-0232) after 3,220 s
     - 320 s, setup +15.7 ps, hold +8.1 ps

The trial continued through the detailed route, the ECO and the final stages with the committed flow; run top-route-8, the clean build of the same flow, has its own record.
