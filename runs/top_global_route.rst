Top trial global route
======================

Run top-groute-1 routed the placed top (top-place-2, commit b1ccfe4) globally on M2 to M7 with the platform's 0.25 layer adjustment, to see whether the eight tiles' segment buses and the command wiring fit across the SRAM band (review finding DR-6). The route is a trial and is not carried on. Over the tiles only M7 is free for the top, and over the SRAMs only M5 to M7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              990297        156154           15.77%             1 /  0 / 10
   M3             1177692        218818           18.58%             0 /  1 /  7
   M4              905565        139635           15.42%             1 /  0 /  8
   M5             1112838        180180           16.19%             0 /  1 /  3
   M6              981060        232495           23.70%             1 /  0 /  6
   M7              932764         35741            3.83%             0 /  0 /  0
   Total          6100216        963023           15.79%             3 /  2 / 34
   [INFO GRT-0018] Total wirelength: 603252 um

The band
--------

M6 is the only east-west layer over an upright SRAM. Across every vertical cut of the band, M6 is 37% to 62% used, the fullest cut being just east of the merge root at the centre. The map below shows the fullest of 3 x 3 gcells on M6. The tiles are red because the tile abstract blocks M6 there, and the red horizontal lines in the band are the M6 power straps. The band itself stays below capacity, so the five-segment partials and the mirrored east tiles answer DR-6, and finding DR-6 is closed by this run.

.. figure:: top_global_route_m6.png

   Fullest M6 use of 3 x 3 gcells after global route, run top-groute-1 (commit b1ccfe4). It shows that run's trial floorplan, not the current one.

The overflow
------------

The 34 overflowing gcells, each by one track, lie in two places, and neither is in the band:

- 23 along the north edge above tile T2 (x 340 to 360 um, y 212 to 215 um). They carry ``wr_data`` of columns 2 and 6. Those 256 pins share about 97 um of edge with the command pins beside them, and the nets jog east and west in the 3 um strip between the die edge and the tile, because below it only vertical M7 is free over the tile.
- 11 at x 400 to 410 um, y 153 um, the mouth of the feeder channel of column 3 where ``wr_data`` of column 7 meets the band.

Both are for the next floorplan: spread each column's ``wr_data`` pins over the whole width of its tile, with the command pins moved into the channel between T1 and T2, and keep a soft placement blockage over the feeder channel mouths so that the placer leaves room for the nets that enter there. The layer usage is low everywhere else, so detailed routing is not expected to be limited by the band.

Not done: detailed routing, and a second trial with those two changes.
