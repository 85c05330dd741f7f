Tile clock tree and routing
===========================

Run tile-route-1 took the placed tile (tile-place-2) through our own stages to GDS with the flow of commit 5a353be: the clock tree, global route, detailed route, fill, the final database with parasitics extracted by the platform's rules, and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree
     - setup +2.9 ps, hold +6.2 ps (placement parasitics, SS and FF loaded together), 1,670 hold buffers, insertion about 220 ps at SS
     - 85 s
   * - Global route, platform's flat 0.25 adjustment
     - no overflow, setup -0.7 ps after repair. M2 and M3 carried about 78% of the wire, M5 and M6 under 4%
     - 303 s
   * - Global route, adjustments M2 0.45, M3 0.35, M4 0.2, M5 0.1, M6 0.1
     - no overflow, M2 demand down from 89k to 72k, setup +0.1 ps and hold +9.8 ps after repair, 278 more hold buffers
     - 290 s
   * - Detailed route, M2 to M6
     - router markers 8,647, 947, 537, then 0
     - 26 min
   * - Fill, final database, GDS
     - 98,675 fillers, every cell matched in the GDS
     - under a minute

.. code-block:: text

   design fre_tile, mode func, SS corner, extracted parasitics
   setup WNS 13.8 ps, TNS 0.0 ps, 0 failing endpoints
   hold WNS 24.9 ps, TNS 0.0 ps, 0 failing endpoints
   clk insertion 191.7 to 230.9 ps, mean 210.3 ps, skew 39.2 ps over 3697 registers

At FF, hold is +6.5 ps and insertion 115 to 139 ps. The first whole sign-off run on this layout passed every check but ``record``, which had no recorded figures to compare with yet: slack in both modes at SS, TT and FF, clock slew 47 ps (limit 60), port skew 20.6 ps, routing with no marker, DRC with no marker beyond the stock classes, LVS, an IR drop of 0.24% against the 1.5% share, and 32,391 placed cells.

Two figures are below what the plan wants. The tile's insertion of 210 ps is over its 150 ps share of the 595 ps limit, because the tree builder puts two buffer levels behind each of the 55 clock gates and pads the ungated branch to match. With the top's planned 350 ps the sum is about 560 ps, still inside the limit, so the split between the levels is to be re-derived when the top's tree is built. Hold at FF is +6.5 ps, while hold inside a block can read 4 to 6 ps worse in flat timing, so the next run raises the hold margin from 10 to about 15 ps.

Not done in tile-route-1: the tile's LEF and Liberty views were still written from the placed database, so the top did not see this layout.

Second run (tile-route-2)
-------------------------

Run tile-route-2 repeated the stages from the clock tree on, from the same placed database, with the hold margin raised from 10 to 15 ps and the tile's views written from the routed layout. The flow is that of the commit that added this section.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-1
     - tile-route-2
   * - Setup at SS, extracted
     - +13.8 ps
     - +12.5 ps
   * - Hold at FF, extracted
     - +6.5 ps
     - +11.2 ps
   * - Clock insertion at SS
     - 191.7 to 230.9 ps
     - 191.7 to 231.4 ps
   * - Skew at SS
     - 39.2 ps
     - 39.6 ps
   * - Cell area
     - 4,588 um2
     - 4,693 um2
   * - Placed cells without taps and fillers
     - 32,391
     - 33,835
   * - Detailed route
     - 26 min, 0 markers
     - 31 min, 0 markers

The views for the top are now written from ``6_final.odb`` with its extracted SPEF, one corner in each session, and from the SDC without any driving cell. The clock pin of the routed view presents 9.5 fF, where the placed view's, with the port still driving every flop, presented 121 fF and made the top's tile branch look four times slower than it is. The SS view gives the tile's own insertion as 164.5 to 212.9 ps, without the port driver that the tile's own report counts.

A whole ``signoff run`` of ``fre_tile`` on this layout gave SIGNOFF PASS, and ``--record`` renewed the figures in ``signoff.csv``. The first run on it failed only ``record``, because the cell area had grown 2.3% with the wider hold margin.

.. code-block:: text

   SIGNOFF PASS fre_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Like tile-route-1, this layout was built stage by stage, not from a clean ``make signoff``.
