The eighth clean build, and what it showed
==========================================

Run
---

Run top-route-8 is one uninterrupted ``make -k -j3 signoff`` of commit da00846 in a clean clone, with ``build/`` pointing at an empty folder and 8 threads a stage, from 07:04 to 10:49 (224 minutes). Beside it ran, with 6 threads, the detailed route, the ECO and the flat timing of trial top-abut-4 (until 08:59, run record "The top's outline at 54%"), and from 10:18 the trials below; the memory never ran short (a watchdog stood ready to stop the trials below 5 GB free). The make ends with exit 2 on two targets: the top's ``signoff run`` and our flat timing check.

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  electrical   7 of 13 items passed, 229 s
           fail slew/func/SS: 3 pins over; worst place6551/A 0.3374 ns (at most 0.32), _22000_/A 0.3352 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 542 s
           fail slew/func/TT: 70.063 ps (at most 60), u_control.row_mask[10]$_DFF_P_/CLK; 1 of 3369 pins over
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.048191, recorded as 0.086588 (within 0.0235)
   SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: PASS utilization: 55.3% of 46259 um2 (target 54%, at most 62%)
   FLAT FAIL setup func_ss: WNS -128.1 ps, TNS -128.1 ps, 1 failing endpoints
   FLAT BUDGET row_data func SS: arrival 562.7 ps, budget 650.0 ps, PASS, worst g_tile[0].u_tile/row_data[12], setup slack 352.6 ps against 312.1 ps in the tile alone
   FLAT BUDGET commands func SS: arrival 631.1 ps, budget 600.0 ps, FAIL, worst g_tile[7].u_tile/row_valid, setup slack 265.9 ps against 357.5 ps in the tile alone
   FLAT PASS hold func_ff: WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT FAIL: 2 failures
   make -k -j3 signoff exit 2 at Sun Dec 27 10:49:00 UTC 2026, 224 min

Every other own check passed, each negative test's planted fault failed its check, and the hand-off views were built.

By class
--------

.. list-table:: top-route-7 (release 1.0, commit 2cfd324) against top-route-8 (commit da00846)
   :header-rows: 1

   * - Class
     - top-route-7
     - top-route-8
   * - Top utilization (floorplan check)
     - 51.9% placed, fails 54%
     - 55.3% placed, passes
   * - Die and aspect
     - 517.644 x 218.16 um, 112,929 um2, 2.37:1
     - 511.488 x 214.92 um, 109,929 um2, 2.38:1
   * - Tile sign-off
     - SIGNOFF PASS, setup +12.3 ps, hold +11.1 ps
     - SIGNOFF PASS, setup +6.8 ps, hold +11.7 ps
   * - Top setup at SS, hold at FF
     - +52.9 ps, +5.1 ps
     - +48.2 ps, +3.9 ps
   * - Top slew at SS
     - worst 290.8 ps, passes
     - 3 pins over 320 ps (worst 337.4 ps), fails
   * - Top clock-pin slew at TT
     - 38.7 ps, passes
     - 70.1 ps on one command register, fails
   * - Top record (within 2% of ``signoff.csv``)
     - passes
     - setup +48.2 ps against +86.6 ps recorded from trial top-abut-2, fails
   * - Static drop, top
     - 1.37% VDD, 1.31% VSS
     - 0.80% VDD, 1.30% VSS
   * - Power, top with its tiles
     - 177.4 mW
     - 177.4 mW
   * - Flat setup at SS, hold at FF
     - +17.1 ps, +5.1 ps
     - -128.1 ps (``scan_in[14]`` into tile 7), +3.9 ps
   * - Tile 0's row data at its pins (budget 650 ps)
     - 480.1 ps
     - 562.7 ps (683.8 ps in trial top-abut-2)
   * - Row commands at the tiles' pins (budget 600 ps)
     - within the budget
     - 631.1 ps at tile 7's ``row_valid``, fails
   * - Skew through both levels (limit 100 ps)
     - 79.6 ps at SS, 55.7 ps at FF
     - 92.6 ps at SS, 62.9 ps at FF
   * - Lanes in the next cycle
     - all 32
     - all 32, setup 218.7 to 445.1 ps at SS, hold 39.4 to 174.0 ps at FF
   * - Placed cells, SLVT share
     - tile 29,734, top 19,729; 10.1%
     - tile 29,734, top 19,772; 10.0%

The row data bound of commit da00846 did what it was for in a clean build too: tile 0's row data arrives 121 ps earlier than in top-abut-2 and within its budget. The top-route-8 build is not the trial's: the clean build synthesizes, places and routes both levels anew, and its top differed from top-abut-4 from the global route on.

Causes
------

Slew at a tile's pins. The tile's timing view carries no max_transition, and the top's constraints set none, so neither the flow's repairs nor sign-off judged the slew at a tile's input pin. With the limit set on the whole top, the routed top of top-route-8 reads five tile pins over 320 ps, the worst ``g_tile[7].u_tile/scan_in[0]`` at 1,060 ps: ``scan_in[14]`` enters on the west edge, and its BUFx24 drove the 450 um to tile 7's pin without a repeater (351 ps of wire). The first cell behind the pin inside the tile then takes far longer than the view, whose tables end well below that slew, says, and flat timing misses setup by 128.1 ps there while the top alone reads +51.4 ps on the same path. Trial top-abut-4 has five tile pins over 320 ps too (worst 439.2 ps at tile 6's ``scan_in[1]``), which flat timing happened to absorb.

Row commands. Only the row data was bound in the repairs. The command register ``u_control.row_valid`` drives all eight tiles, and in top-route-8 its tree reached tile 7 at 631.1 ps (565.1 ps in top-abut-4).

Slew on the ECO's new wires. After the ECO's new route, two nets read over 320 ps at SS: a hold cell HB4xp67 (the largest of its family, so the ECO could not grow it) drove an 89 um crossing net from the north strip down to the band, and a BUFx24 drove 135 um from tile 7's partial flags to the merge. The ECO grows drivers whose loads read over 290 ps before its route and repairs to the 320 ps limit, so a net that the new route lengthens can land over the limit with no driver left to grow.

A command register in the strip. Global placement left ``u_control.row_mask[10]`` at y = 209.2 um, over a north tile by the command pins; legalization took it up into the north strip, and the tree builder hung its clock pin on an upper net of the register tree whose driver stands 91 um away in the band (70.1 ps at TT). Trial top-abut-3 showed the same with ``row_mask[15]``; there it had been taken for an effect of the bound in global placement, but top-route-8 ran global placement without any bound.

The record. The recorded setup slack of the top (+86.6 ps) came from trial top-abut-2; top-route-8's +48.2 ps lies outside 2% of the period from it.

Changes after top-route-8
-------------------------

Each miss is fixed at its cause, in the flow and the top's constraints; the tile is unchanged.

- Slew at every pin. The top's constraints set the kit cells' limit of 320 ps on the whole level (``set_max_transition 320 [current_design]``), so that the placement repair, the repairs after the tree and the global route, the ECO and sign-off's electrical check all judge the tiles' pins too. On top-route-8's routed top this limit reads five tile pins over, the worst at 1,060 ps. Global placement alone reads the cells' limits only (next section).
- Bounds on the row commands. The repairs' bound (``flow/scripts/tile_bounds.tcl``) now takes a list of pin groups and bounds, ``TILE_INPUT_BOUNDS`` in the top's settings. A bound is the tile's budget, less the flow's 30 ps input margin, plus the least setup that the tile's view asks at those pins, since STA adds that setup to a bound: -59 ps at row data, -58 at ``row_mask``, -55 at ``row_first`` and ``row_last``, -50 at ``row_valid``, -34 at ``row_context``, +56 at ``rst`` and +213 at ``hold``, whose pin feeds about 60 clock gate enables. A first version that took -66 ps for every group asked ``hold`` to arrive about 280 ps earlier than its budget, and the placement repair could not meet it (-29.2 ps left at tile 7's ``hold`` after sizing).
- The ECO's electrical repair. ``repair_design`` in the ECO now buffers every net whose slew comes within 20% of the limit (``ECO_REPAIR_SLEW_MARGIN = 20``, 256 ps), so that the new route's detours have room; before, it repaired to the limit itself.
- Registers out of the strip. After global placement, every register and clock gate but the write port's that stands above the band moves down to the band's top row at the same x, and the legalizer places it there. The strip then holds only the write port's registers, gates and buffers, whose clock comes from the write gates' trees.

Trials of the changes
---------------------

Each trial starts from top-route-8's own databases (its synthesized top and its routed tile), in a worktree of its own, with 8 threads a stage unless said.

.. list-table::
   :header-rows: 1

   * - Trial
     - From
     - What it ran
     - Result
   * - top-fix-1
     - top-route-8's power grid
     - the slew limit in every stage, the command bounds, the first move of registers (to the band's top row at the same x)
     - Global placement came out different from top-route-8's (its trial buffering at the tiles' pins changed), and the first global route needed 29 extra iterations, dropped the register tree's non-default rule and started again; stopped.
   * - top-fix-2
     - top-route-8's placement (scan-stitched)
     - the slew limit from the placement repair on, the command bounds, the ECO's slew margin; no move
     - Placement repair met every bound (+2.0 ps). Global route: 6 extra iterations, setup -37.2 ps before its repair and -3.9 ps after (column 3's write gate enable, a path that the ECO has mended in every routed top), every bound met by 14.4 ps or more, hold +4.3 ps. Then the detailed route, the ECO and flat timing (below).
   * - top-fix-3
     - top-route-8's power grid
     - as top-fix-2, with global placement blind to the level's slew limit, and the first move of registers
     - Global route: 10 extra iterations, setup -0.5 ps, hold +15.0 ps; the detailed route was stopped for the next trial. 23 registers moved, but ``u_control.row_mask[15]`` was again legalized into the strip: the band's top row at its x lies over an SRAM and holds no sites, and the strip was the nearest free row.
   * - top-fix-4
     - top-route-8's power grid
     - as top-fix-3, with each register moved to the nearest point of a row in the band
     - 20 registers moved, and after placement no register but the write port's stands in the strip. Placement repair met every bound (+2.6 ps). Global route: 13 extra iterations, no overflow, every bound met, setup +6.4 ps, hold +15.0 ps after 46 hold buffers. Then the detailed route and the ECO, 7 threads a stage (below).

Routed trials
-------------

Top-fix-2 ran its detailed route and ECO with 8 threads a stage (the ECO's electrical repair found 89 nets within 20% of the limit or over it and inserted 78 buffers in 79 nets), then flat timing and the top's slack, electrical and clock checks of ``signoff run``:

.. code-block:: text

   FLAT PASS setup func_ss: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT BUDGET row_data func SS: arrival 572.7 ps, budget 650.0 ps, PASS, worst g_tile[0].u_tile/row_data[24], setup slack 348.5 ps against 315.2 ps in the tile alone
   FLAT BUDGET commands func SS: arrival 549.7 ps, budget 600.0 ps, PASS, worst g_tile[7].u_tile/row_valid, setup slack 324.2 ps against 357.5 ps in the tile alone
   FLAT BUDGET scan_inputs func SS: arrival 756.8 ps, budget 940.8 ps, PASS, worst g_tile[7].u_tile/scan_in[1], setup slack 138.3 ps against 17.9 ps in the tile alone
   FLAT PASS hold func_ff: WNS 4.4 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL  electrical   7 of 13 items passed, 162 s
           fail slew/func/SS: 2 pins over; worst g_tile[7].u_tile/row_valid 0.4209 ns (at most 0.32), g_tile[3].u_tile/row_valid 0.3525 ns (at most 0.32)

Three of the four misses are gone there: flat setup is +6.8 ps (the scan net into tile 7 now has repeaters, and its pin 138.3 ps of slack), the row commands arrive at 549.7 ps against 600 ps, and no standard cell's pin is over the slew limit after the ECO. The limit at the tiles' pins now shows what was hidden before: ``row_valid`` reaches the two east tiles over the SRAM band, where the ECO finds no row for a repeater near the pins, at 420.9 ps (tile 7) and 352.5 ps (tile 3) at SS. That is the next fix: a driver of its own for each east tile's command pins, in the band rows beside the pins. Top-fix-2 started from top-route-8's placement, so its command register ``row_mask[10]`` still stands in the strip, and its clock check says nothing about the fourth fix. Top-fix-4, which has that fix, was still in its detailed route when this record was written.
