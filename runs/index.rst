Runs
====

One line for each run of the flow that decided something. Slack is setup at the SS corner with 5% OCV and the 35 ps uncertainty, from placement parasitics with ideal clocks, so hold is only indicative. Area is the standard-cell area without taps, and the core area of the level follows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - tile-synth-1
     - a6b67c9
     - fre_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 28,935
     - 3,953
     - Tile synthesis and the number of contexts
   * - tile-place-1
     - a6b67c9
     - fre_tile
     - placement
     - -15.7
     - -373.2
     - 11.3
     - 
     - 
     - 31,359
     - 4,422 in 7,312
     - Tile placement
   * - tile-place-2
     - b1ccfe4
     - fre_tile
     - placement
     - -0.2
     - -0.4
     - 11.0
     - 
     - 
     - 29,542
     - 4,270 in 7,361
     - Tile placement
   * - tile-route-1
     - 5a353be
     - fre_tile
     - GDS, whole sign-off run
     - 13.8
     - 0
     - 6.5 at FF
     - 0
     - 0
     - 32,391
     - 4,588
     - Tile clock tree and routing
   * - tile-route-2
     - 22ae7e3
     - fre_tile
     - GDS, whole sign-off run
     - 12.5
     - 0
     - 11.2 at FF
     - 0
     - 0
     - 33,835
     - 4,693
     - Tile clock tree and routing
   * - top-place-1
     - b1ccfe4 without the column select flops
     - fre_top
     - placement
     - 112.5
     - 0
     - 11.7
     - 
     - 
     - 18,750
     - 2,727 in 111,958
     - Top floorplan and placement
   * - top-place-2
     - b1ccfe4
     - fre_top
     - placement
     - 81.2
     - 0
     - 23.1
     - 
     - 
     - 18,658
     - 2,715 in 111,958
     - Top floorplan and placement
   * - top-groute-1
     - b1ccfe4
     - fre_top
     - global route
     - 
     - 
     - 
     - 34
     - 
     - 18,658
     - 
     - Top trial global route
   * - top-route-1
     - 7359c97
     - fre_top
     - GDS, whole sign-off run
     - -0.3
     - -0.3
     - -14.4 at FF
     - 0
     - 0
     - 18,648 placed, 21,765 routed
     - 
     - Top routing and sign-off
   * - top-route-2
     - 6ce815f
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels
     - -17.3
     - -44.6
     - 2.3 at FF
     - 0
     - 0
     - 19,034 placed, 22,587 routed
     - 
     - Second routed top and the clean build
   * - top-route-3
     - 2d45600
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels
     - tile 12.7, top 37.2
     - 0
     - tile 11.1, top 5.4 at FF
     - 0
     - tile 3 routing markers, top 0
     - tile 29,734 placed, 33,936 routed; top 19,733 placed, 23,904 routed
     - tile 4,699
     - Outline, write port and clock of the third top
   * - top-route-4
     - eff6071
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels
     - tile 12.3, top 20.0
     - 0
     - tile 11.1, top 10.8 at FF
     - 0
     - tile 0, top about 20,000 (patches lost after the ECO's extraction)
     - tile 29,734 placed, 33,936 routed; top 19,702 placed, 23,138 routed
     - tile 4,699
     - Route recheck, crossing drivers and the fourth clean build
   * - top-route-5
     - 7ab424d
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels
     - tile 12.3, top 67.9
     - 0
     - tile 11.1, top 5.8 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 19,729 placed, 22,937 routed
     - tile 4,699
     - Flat input budgets and the fifth clean build
   * - top-route-6
     - b9183f1
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels
     - tile 12.3, top 52.7
     - 0
     - tile 11.1, top 5.9 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 19,729 placed, 23,337 routed
     - tile 4,699
     - Late leaves and the sixth clean build
   * - top-route-7
     - 2cfd324
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels, SIGNOFF PASS at both
     - tile 12.3, top 52.9
     - 0
     - tile 11.1, top 5.1 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 19,729 placed, 23,311 routed
     - tile 4,699
     - Leaves beside their registers, and the seventh clean build
   * - top-route-8
     - da00846
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels, SIGNOFF PASS at fre_tile, SIGNOFF FAIL at fre_top (electrical, clocks, record)
     - tile 6.8, top 48.2
     - 0
     - tile 11.7, top 3.9 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 19,772 placed, 23,860 routed
     - tile 4,699
     - The eighth clean build, and what it showed
   * - top-route-9
     - 5b5990d
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels, SIGNOFF PASS at fre_tile and at fre_top; flat timing fails on skew (116.8 ps at SS)
     - tile 6.8, top 55.7
     - 0
     - tile 11.7, top 10.1 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 18,774 placed, 22,957 routed
     - tile 4,699
     - Column drivers, a second hold repair, and the ninth clean build
   * - top-route-10
     - 00ceb72
     - fre_tile and fre_top, clean clone
     - GDS, whole sign-off run at both levels, SIGNOFF PASS at fre_tile and at fre_top; every own check passes (flat skew 76.0 ps at SS)
     - tile 6.8, top 48.6
     - 0
     - tile 11.7, top 2.0 at FF
     - 0
     - 0 at both levels
     - tile 29,734 placed, 33,936 routed; top 18,774 placed, 22,962 routed
     - tile 4,699
     - Early branches, split leaves, and the tenth clean build
   * - top-spare-1
     - 4a81bc8, tile recheck of 7dfc0f0
     - fre_tile and fre_top, trial in a clean clone resumed
     - tile to GDS and sign-off run, SIGNOFF FAIL at fre_tile (grid, ir: spares' supply pins); top through the tree stage, global route failed with congestion
     - tile 13.9
     - 0
     - tile 12.0 at FF
     - top 148
     - 0 at the tile
     - tile 29,734 placed and 375 spares; top 18,745 placed and 492 spares
     - tile 4,748 (sign-off's cell area, spares in)
     - Spare cells, the tree stage, and trial top-spare-1
   * - top-pairing-1
     - adf2fc0, then 3081e16 for the top, 24c5ada for the top's ECO
     - fre_tile and fre_top, clean clone from an empty folder, the top rebuilt from synthesis after the fix and its ECO run again
     - GDS at both levels; SIGNOFF PASS at fre_tile and SIGNOFF PASS at fre_top with the views and configuration of a529d22; own checks on the same databases (flat skew 92.6 ps at SS)
     - tile 12.6, top 58.8
     - 0
     - tile 11.4, top 12.1 at FF
     - top 0
     - 0 at both levels
     - tile 375 spares; top 492 spares
     - tile 4,747 (sign-off's cell area, spares in)
     - The pairing limit laid out
   * - top-route-11
     - 24c5ada
     - fre_tile and fre_top, clean clone
     - tile to GDS and SIGNOFF PASS; top through global route, stopped in its detailed route; every database equal to top-pairing-1's
     - tile 12.6
     - 0
     - tile 11.4 at FF
     - 
     - 0 at the tile
     - 
     - tile 4,747 (sign-off's cell area, spares in)
     - The eleventh clean build, stopped in the top's detailed route
   * - top-route-12
     - 06388bb
     - fre_tile and fre_top, clean clone
     - tile to GDS and SIGNOFF PASS; top to GDS after two ECO routes, its sign-off run failing slew at SS (334.4 ps against 320) and rebuilt
     - tile 13.9
     - 0
     - tile 12.0 at FF
     - top 0
     - 0 at the tile
     - tile 375 spares; top 504 spares
     - tile 4,748 (sign-off's cell area, spares in)
     - The twelfth clean build, release 1.3
   * - top-route-13
     - 3502e0a
     - fre_tile and fre_top, top-route-12's clone and build folder, the top's ECO and later stages run again
     - tile SIGNOFF PASS and --release on top-route-12's tile; top to GDS after three ECO routes, no pin over 305 ps; build folder lost before the top's views were committed and its sign-off run
     - tile 13.9, top 51.2 (flow)
     - 0
     - top 9.4 (flow)
     - 
     - 0 at both levels (router)
     - 
     - 
     - The thirteenth build, release 1.3
   * - top-route-14
     - 3502e0a
     - fre_tile and fre_top, clean clone
     - lost with its build folder while the tile was in its route recheck; tile databases equal to top-pairing-1's through the detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - The thirteenth build, release 1.3
   * - top-route-15
     - 3502e0a
     - fre_tile and fre_top, clean clone, 14 threads a stage
     - GDS at both levels; tile SIGNOFF PASS and --release; views committed at 032a86e, top SIGNOFF FAIL on record only, normal and --release (figures better than recorded); flat skew 100.9 ps at SS against 100 ps
     - tile 13.9, top 51.2 (flow)
     - 0
     - tile 12.0 at FF, top 9.4 (flow)
     - top 0
     - 0 at both levels
     - tile 34,305 placed (sign-off count)
     - tile 4,748 (sign-off's cell area, spares in)
     - The fifteenth clean build, release 1.3
   * - top-route-16
     - ebba44c
     - fre_tile and fre_top, clean clone, 14 threads a stage
     - tile GDS and views, tile SIGNOFF PASS with our kit-rule deck over the whole die; top stopped at global route with overflow 86 (80 with 100 iterations in trial top-groute-16)
     - tile 14.4 (sign-off)
     - 0
     - tile 10.8 (sign-off)
     - top 86
     - tile 0, and no marker of our deck over the whole die
     - 
     - tile 4,748 (sign-off's cell area, spares in)
     - The kit's rules over the whole die, and the sixteenth clean build
   * - top-root-1
     - 1ff9d8f
     - fre_top trial from top-route-16's placed top and tile, 14 threads
     - global route with no overflow after 6 extra iterations (column 0's write gate above the register root)
     - 5.87 (global route, flow's terms)
     - 0
     - 5.20 (global route, flow's terms)
     - 0
     - 
     - 
     - 
     - The north strip's overflow, and a write gate above the register root
   * - top-root-2
     - 1ff9d8f with every late gate lifted again (not taken)
     - fre_top trial from top-route-17's placed top and tile, 8 threads
     - global route with no overflow after 6 extra iterations (2 in top-route-17); strip fill unchanged
     - 36.18 (global route, flow's terms)
     - 0
     - 6.41 (global route, flow's terms)
     - 0
     - 
     - 
     - 
     - The north strip's overflow, and a write gate above the register root
   * - top-route-17
     - 1ff9d8f
     - fre_tile and fre_top, clean clone, 14 threads a stage
     - both levels to GDS and views in 3 h 50 min; SIGNOFF PASS at both levels (the top at 38fcd73 with its views), every own check passes
     - tile 10.5, top 66.1 (sign-off); flat 13.5
     - 0
     - tile 10.7, top 12.9 (sign-off); flat 10.6
     - 0 (2 extra iterations)
     - 0, and no marker of our deck over either die
     - tile 29,734, top 18,650 placed
     - tile 4,746.8, top 3,317.2 (sign-off's cell area, spares in)
     - The seventeenth clean build

The flow scripts of the placement runs above are those committed in 3afbf20, except the trial global route, whose script came in the commit that added its record. The routed runs name their own commits. Slack of a routed run is from extracted parasitics with the clock tree built. The top's clock tree trials are in the record "Top clock tree" and have no rows here. The ECO trial on top-route-5's routed top is in the record "Port registers on a timely leaf", the tree and global route trial top-cts-late in the record "Late leaves of the top's register tree", and the routed trial top-leaf-reach in the record "Leaves beside their registers"; none has a row here. The trials of the outline at 54% (top-abut-1, which failed in its global route, and the routed top-abut-2 to top-abut-4) and the clean build of commit 8b277ba that was killed for memory are in the record "The top's outline at 54%"; the trials top-fix-1 to top-fix-4 after top-route-8 are in the record "The eighth clean build, and what it showed", top-fix-5 to top-fix-7 in the record "Column drivers, a second hold repair, and the ninth clean build", and top-fix-8 and top-fix-9, with the clean build of commit 1b3e2f7 that was stopped when top-fix-8 had shown its miss, in the record "Early branches, split leaves, and the tenth clean build". The build of commit a916ba4, stopped in the tile's global route for the pad change, and the stock gcd builds are in the record "The kit's rules over the whole die, and the sixteenth clean build". None has a row here.

Sign-off figures recorded by ``signoff run --record`` are in ``signoff.csv`` beside this page: those of the placement and slack checks of fre_top from top-route-5 (``--record --only placement,slack``, after its record check failed on better figures), the rest from the sign-off runs of top-route-3, within 2% of which top-route-4 and top-route-5 lay; top-route-6 and top-route-7 lay within 2% of every recorded figure. The top's placement, routing, power and slack figures were then renewed from trial top-abut-2 for the outline at 54% (``signoff run --record --only placement,routing,power,slack``, with the tile's sign-off run of top-route-7 beside it); trial top-abut-3's figures were recorded too and set back with the revert of its flow change. In top-route-8 every recorded figure but one lay within 2%: the top's setup slack, +48.2 ps against +86.6 ps from top-abut-2, failed the record check. The top's slack figures were renewed from trial top-fix-5 (``signoff run --record --only slack``), whose flow up to the ECO's first route top-route-9 repeated exactly, and top-route-9 and top-route-10 lay within 2% of every recorded figure. In top-route-15 the top's setup slack and wire length lay outside it on the better side, and the top's slack and routing figures were renewed from that build (``--record --only slack,routing``).

Run top-route-2 built the tile in a clean clone with the flow of commit 4f1d2b1, whose tile inputs equal those of tile-route-2, and the top there with the flow of commit 6ce815f; its record says how the top's half was resumed.

The engine's Liberty models were compared with the routed timing of top-route-2 and of top-route-3 by ``make check-liberty``, which has no row here (record "Engine Liberty against its routed timing").
