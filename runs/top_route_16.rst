The kit's rules over the whole die, and the sixteenth clean build
==================================================================

Two faults against the kit's design rules were in the layout without sign-off showing them:

- the top's ``clk`` pin was an M7 rectangle 0.064 um wide at (0.944 to 1.008, 0 to 0.4) um, and the kit's rule M7.W.3 forbids an M7 width that is an even integer multiple of the layer's minimum width (32 nm). Sign-off runs the kit's deck on windows of a large die (36 of them or a fifth of the die, drawn by ``--seed``), and the windows of its default draw did not reach the pin. The floorplan script of release 1.2 (commit 00ceb72) draws the same pin, so release 1.2's layout breaks M7.W.3 too;
- the kit's deck codes the spacing rules of M1 to M3 by edge length so that a gap between a short edge (36 nm or less) and a longer edge passes unless both edges are short: M1.S.2 to M3.S.2 (tip to side, 25 nm) and M1.S.5 to M3.S.5 (31 nm, one edge of 24 to 36 nm and the other under 24 nm) are missed. M8.S.2 and M9.S.2 are coded the same way. The router keeps 18 nm beside an edge longer than 25 nm, so every 90 x 34 nm M3 pad of a supply via stack (where an M5 strap crosses an M2 rail) could have a signal wire 18 to 24 nm beside its 34 nm sides.

What changed
------------

- commit a916ba4: ``clk`` is one M7 track wide, 0.032 x 0.4 um, like the other M7 pins;
- commit 6144528: our own deck ``checks/kit_rules.drc`` measures, on every shape of the die, the width rule of M4 to M7 (Mn.W.3) and the gaps at short edges of M1 to M3 (S.2 to S.5) and of M8 and M9 (S.2, S.3), with M1 judged only where it touches M1 drawn beyond the kit's cells and the vias onto their pins. Sign-off runs it at both levels through ``decks.own`` (items ``own/kit_rules/RULE``), on the whole GDS; ``make check-kit-rules`` runs it on four threads. Its 23 drawn cases (``tests/cases/kit_rules.txt``, ``make check-kit-rules-negative``, in CI) hold 13 faults, each found where it was drawn, and 10 clean shapes, with nothing found; the check fails on that layout (18 markers in 12 rules);
- commit ebba44c: after the grid is built, at both levels, each supply via stack's M3 pad is grown to a rectangle of at least 37 nm on each side (90 x 37 nm), so that no side is a short edge and the router's 18 nm is the kit's side-to-side rule M3.S.1 (5,256 pads in the tile, 11,463 in the top).

Before the build, the platform's stock ``gcd`` block was built twice with the stock flow on two threads, once as shipped and once with its grid's M3 pads grown by the same procedure: our deck found 8 M3.S.2 gaps beside the pads in the first and none in the second, and the kit's deck over the whole of each found the same rules but for 4 markers of the stock rule M4.S.5 in the second.

The build
---------

Run top-route-16 is ``make -k -j3 FLOW_THREADS=14 views`` in a clean clone of commit ebba44c, with ``build/`` on an empty folder, started at 14:55. A build of commit a916ba4, which held the pin alone, was stopped 20 minutes in, in the tile's global route, to take the pad change; it decided nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - tile synthesis, placement
     - 15:05
   * - tile tree stage
     - 15:10
   * - tile global route
     - 15:22
   * - tile detailed route (0 markers)
     - 16:09
   * - tile route recheck, fill, final database and GDS
     - 16:48
   * - tile views
     - 16:49
   * - top synthesis (against the placed tile's model)
     - 15:07
   * - top placement
     - 16:55
   * - top tree stage
     - 17:03
   * - top global route
     - failed at 17:19 with overflow (below)

The tile
--------

Sign-off ran on the tile's databases of this build at commit ebba44c, in an output folder of its own: SIGNOFF PASS with 27 checks passed and 7 not applicable (lock, frozen, macros, antenna, rebuilt, levels, faults); setup +14.4 ps at SS, hold +10.8 ps, port skew of ``clk`` 20.3 ps, clock-pin slew 42.8 ps, static drop 0.23%, and its record check within tolerance of every recorded figure. Its drc check passed our deck over the whole die (``own/kit_rules``, 20 rules, no marker) and the kit's deck on its windows.

The tile's detailed route (``5_2_route.odb``), streamed by hand with the flow's layer map, gave no marker of our deck. The same GDS with the 5,256 grown pads taken out gave 1,063 M3.S.2 markers, each a signal wire 18 to 24 nm beside a pad's 34 nm side. With the pads grown to 37 nm those sides are no longer short edges, and the same gaps meet the side-to-side rule M3.S.1 (18 nm).

The top
-------

The top's tree-stage database (``4_cts.odb``: pins, grid, placed cells and clock tree, with the routed tile's GDS merged, streamed by hand) gave no marker of our deck over the whole die, in 5 minutes on eight threads. Its ``clk`` pin is M7 at (0.960 to 0.992, 0 to 0.4) um.

The top's global route ended with overflow after its 30 congestion iterations (GRT-0116): 86 in all, 70 on M6, 12 on M2 and 4 on M4, with no overflow on M3, where the pads grew. Every overflowing cell of the global router's grid lies at the north strip's west end (x = 11 to 17 um, the strip from the tiles' top edge at y = 211.14 um to the core's top edge at 213.84 um) or just under it over tile 0, where the tile leaves no horizontal track (capacity 0), and two more at the strip's east end. The nets there are column 0's write-data pin buffers, registers and hold buffers in the strip, and three nets from the SRAM band to pin buffers in the strip. A trial on the same tree-stage database with 100 congestion iterations (top-groute-16, eight threads, 3,211 s) left 80, so the router does not converge there. At the tree stage the strip's cells (fill and taps left out) cover 91 to 99% of its rows in each 10 um from x = 10 to 50 um, and as much at its east end (x = 420 to 500 um), where only two cells overflowed. top-route-15's top, of the same flow but for the pin, the pads and the corrected early-branch step of commit b156842, routed globally with no overflow; which of these, or the run-to-run difference of the tile's views that the top's synthesis and placement read, crowded the strip's west end is not known. The top was not routed, so it has no GDS, views or sign-off run in this build.
