Tile placement
==============

The tile was placed twice. Both runs use the floorplan derived from the synthesized area at 58% (core 125.06 x 58.86 um, die 127.22 x 61.02 um), with every signal pin on the south edge and the partial pins at its east end.

tile-place-1 (commit a6b67c9)
-----------------------------

Placed timing missed by 15.7 ps. Every failing path ran from the aligner's A2 registers into the context registers of the accumulate stage, 33 to 37 cells deep:

.. code-block:: text

   setup WNS -15.7 ps, TNS -373.2 ps
   slack_ps depth startpoint endpoint
      -15.7    33 lanes[3].lane_unit.aligner.addend_keep[0] ... contexts[0].segments[3].upper_carry.carry[0]
      -11.7    35 lanes[2].lane_unit.aligner.addend_keep[1] ... contexts[0].segments[2].pair_carry[0]

That was within the 59 ps allowed at this stage, but the same stage also feeds the drain's segment sum, which was the next group of paths. The drain's sum of four 64-bit limb pairs and their small carries was rewritten as an explicit carry-save reduction with one final add, and the bias that keeps the small carries positive was folded into a constant operand.

tile-place-2 (commit b1ccfe4)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-place-1
     - tile-place-2
   * - Setup WNS (ps)
     - -15.7
     - -0.2
   * - Setup TNS (ps)
     - -373.2
     - -0.4
   * - Hold, ideal clocks (ps)
     - 11.3
     - 11.0
   * - Placed cells
     - 31,359
     - 29,542
   * - Cell area (um2)
     - 4,422
     - 4,270
   * - SLVT share
     - 13.9%
     - 10.3%
   * - Shift mode WNS (ps)
     - 
     - 5,677

The worst path is still the accumulate loop (A2 registers into ``pair_value`` and ``pair_carry``, 27 to 28 cells), which the architecture keeps in one cycle. The floorplan check passes (utilization 58.4%, pins, chains of 1,848 and 1,849 flops, layers up to M6), and ``signoff run --early`` on the scan-stitched database gives SIGNOFF PARTIAL with sdc, constrained, exceptions and taps passing.

Not checked yet: clock tree, hold with a real tree, routing.
