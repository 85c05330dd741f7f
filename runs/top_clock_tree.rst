Top clock tree
==============

The top's clock tree was worked out in trial runs of the clock tree stage on the placed top, judged from the tree's estimated latencies at SS before routing. The trials that decided the structure are below. Latencies are from the ``clk`` pin, midway between early and late, and a tile's registers count as the tile pin's arrival plus the tile's own insertion from its timing model.

Stock tree
----------

With the tree builder alone, the tiles sat on its macro tree with the 331 ps insertion of their placed timing model, and the SRAMs were hung on the nearest leaf of the register tree. The builder's latency balancing then added 241 delay buffers, the top's registers arrived at 1,029 to 1,345 ps, and the SRAMs at up to 1.6 ns. Hold repair ran out of buffers (RSZ-0060). With ``-no_insertion_delay`` the top's registers still spread from 374 to 1,048 ps. Neither comes near the 595 ps insertion limit, so the trunk and the tile branch became our own.

Trunk and tile branch
---------------------

Five ``BUFx12f`` buffers, about 70 um apart, carry the clock from the southwest corner to the centre in about 230 ps. The first tile branch, one buffer in each half driving four tile pins, put the tile pins at about 380 ps: a 310 um star of M5 wire at 19 ohm/um takes about 160 ps alone. The final branch has three levels and no wire over about 70 um, and reaches the tile pins at 366 to 406 ps.

The placed tile's timing model showed a 121 fF clock pin, because before its tree the port drove every flop. With that model the branch looked four times slower than it is. The routed tile's model shows 9.5 fF and an insertion of 164.5 to 212.9 ps, and every trial from then on used the routed model.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - SRAM arrival
     - Hold before repair
     - Hold buffers
   * - nearest register leaf, with a buffer
     - 100 to 170 ps after the registers
     - -148 ps, 3,959 endpoints
     - 6,190, then out of budget
   * - two or three levels above that leaf
     - 528 to 650 ps, hardly earlier, because the wire grows
     - -114 ps
     - not run
   * - the write gate's input net, pins directly
     - registers up to 1,448 ps, since the SRAM pins slowed the upper tree
     - -1,031 ps
     - not run
   * - a buffer between the column's SRAMs, fed from the write gate's input net
     - ahead of the write-data registers
     - -0.8 ps after repair
     - 176

The last is kept. The SRAMs take their write data from the registers behind their column's write gate, so clocking them from that gate's input puts them ahead of those registers by the gate's delay, and their inputs get the 50 ps of hold that the SRAM model asks for.

Clock gates
-----------

The tree builder does not balance a gated branch against the rest when it is given the nets to build, and a write gate with its own subtree adds about 80 ps. The 1,024 write-data registers arrived at 504 to 664 ps (mean 593 ps) against 490 to 580 ps for the rest. Each gate whose registers are more than 25 ps late now takes its clock from one buffer level higher, in up to four rounds, which brought the top's registers to 500 to 597 ps in the trial that measured it.

Column 3's write gate takes its enable from ``wr_valid``, whose input budget is 530 ps, and every lift takes its setup slack further down. Held back at -60 ps of enable slack, its registers stayed about 130 ps late. Hold repair on the write port then put ``HB4xp67`` cells on the write-data inputs, which delay 80 ps at FF but 340 ps at SS, and setup fell to -231 ps. Without the kit's hold cells the same repair took 9,591 buffers. The gate is therefore allowed down to -200 ps of enable slack at the tree stage, and the enable path is left to the timing repair after global route.

Branch balance
--------------

Before balancing, the top's registers averaged 491.5 ps and the tiles' 546.2 ps. Three delay buffers at the root of the register branch brought them to 539.8 and 544.6 ps.
