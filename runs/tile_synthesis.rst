Tile synthesis and the number of contexts
=========================================

The first synthesis of ``fre_tile`` ran at full size with ``CONTEXTS`` = 2, through ORFS with the slow-corner libraries, an empty adder map and LVT, RVT and SLVT cells (commit a6b67c9).

.. code-block:: text

       28935 3.95E+03 cells
        3697 1.08E+03   DFFHQNx1_ASAP7_75t_L
          55   15.236   ICGx2_ASAP7_75t_L
    Chip area for module '\fre_tile': 3953.410740

The plan asks for the ``CONTEXTS`` value, between 1 and 3, that comes nearest 28,000 placed cells a tile. A context is 338 flops a lane, 1,352 a tile, and with its limb adders, select logic and drain read port it costs about 4,500 cells. One context would give about 24,000 cells and three about 33,500, against about 29,000 for two, so two stays. Two contexts are also what the throughput needs: with one, 256-row vectors run at 31,508 elements per 1,000 cycles, below the specification's 31,765.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Tile cells (synthesis)
     - Note
   * - 1
     - about 24,000 (estimate)
     - misses the throughput goal
   * - 2
     - 28,935 (measured)
     - chosen
   * - 3
     - about 33,500 (estimate)
     - 

After scan swap, repair and taps the placed tile has 29,542 cells (tile-place-2), so the engine holds 8 x 29,542 + 18,658 = 254,994 placed cells against the planned 243,000, 5% over. Only the two-context figure was synthesized. The other two rows are estimates from the measured cost of one context and were not run.
