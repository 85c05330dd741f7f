Top floorplan and placement
===========================

The top is placed against the tile's abstract from tile-place-2: its LEF and a Liberty model written from the placed tile with ideal clocks. Top timing is therefore an estimate until the tile has a clock tree and is routed.

Floorplan
---------

The outline follows from the measured tile and the SRAM band. Across, four tiles of 127.22 um, three channels of 7.99 um and two edges of 3.02 um give 539.03 um. Down, two tiles of 61.02 um, the 88.02 um band and two edges of 3.24 um give 216.54 um. The die is 539.03 x 216.54 um, 2.49:1. Tiles are placed T0 and T1 R0, T2 and T3 MY, T4 and T5 MX, T6 and T7 R180, and the sixteen SRAMs stand upright in pairs, bank A mirrored and bank B upright, with their pin edges facing a 10 um feeder channel.

.. code-block:: text

   floorplan: cells and SRAMs 25004.8 um2, tiles 127.224 x 61.020 um, channels 7.992 um
   floorplan: die 539.028 x 216.540 um (2.489:1), 50.2% used outside the tiles, 54% would need 2.40 um channels

The specification's starting utilization of 54% at the top cannot be met together with the 5:2 outline, the 88 um band and tiles at 58%. The tiles came out 31% larger in area than the plan's 114 x 52 um, which stretches the die, while the band holds the same SRAMs and about the same logic. With channels of at most 12 um the top reaches 51.2% (cells, taps and SRAMs over the core less the tiles). Reaching 54% would need channels of 2.4 um, narrower than the two 2 um halos, or tiles at 66%, or an outline of about 2.15:1. Each breaks another target, so the floorplan check fails on utilization and the item is listed as pending.

top-place-1 and top-place-2
---------------------------

top-place-1 met timing with 112.5 ps to spare, but the tiles' ``row_data`` arrived about 770 ps after the clock against the tile's own budget of 550 ps. One pair of bank-select flops drove all 1,024 multiplexer bits across the band through six buffers. Each SRAM column now has its own kept pair of select flops beside its SRAMs (commit b1ccfe4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Setup WNS (ps)
     - 112.5
     - 81.2
   * - Setup TNS (ps)
     - 0
     - 0
   * - Hold, ideal clocks (ps)
     - 11.7
     - 23.1
   * - Worst ``row_data`` arrival at a tile pin (ps)
     - about 770
     - 640.6
   * - Placed cells
     - 18,750
     - 18,658
   * - SLVT share
     - 10.8%
     - 11.1%

``row_data`` still arrives 90 ps after the tile's own budget. The tile takes it straight into its input register with more than 400 ps to spare, so the budget is to be re-derived from flat timing at the clock-tree stage rather than met by more logic. ``signoff run --early`` on the top's synthesized netlist gives SIGNOFF PARTIAL with sdc, constrained and exceptions passing. The floorplan check passes every item but utilization: halos, 7.99 um channels, pin sides, the orientation of all 24 macros, 17 scan chains (198 or 199 top flops and one tile chain each, and 190 flops on the ``pclk`` chain) and layers up to M7 with supplies on M9.
