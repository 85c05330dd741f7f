Early branches, split leaves, and the tenth clean build
=======================================================

The skew through both levels
----------------------------

In top-route-9 the flat timing check measured the clock skew through both levels at 116.8 ps at SS against the specification's 100 ps (run record "Column drivers, a second hold repair, and the ninth clean build"). The latest registers are the tiles' own, at 512.6 ps, about 55 ps after the mean of the top's registers (457.4 ps), so no top register may arrive much more than 45 ps before that mean. A look at every leaf of the top's register tree on top-route-9's routed database, at SS with its extracted parasitics, gave the leaves by their registers' arrival against that mean:

.. list-table:: Early leaves of top-route-9's register tree at SS
   :header-rows: 1

   * - Leaf, fed by
     - Registers
     - From the top's mean
   * - ``clknet_leaf_1``, fed by ``clk_late_0``
     - 13 (column 1's select registers among them)
     - -61.5 to -49.3 ps
   * - 15 leaves fed by ``clk_late_2``
     - 300
     - -36.8 to -29.1 ps
   * - ``clknet_leaf_2``, fed by ``clk_late_4``
     - 20
     - -32.3 to -22.4 ps
   * - every other leaf
     - 2,846
     - -21.5 ps and later

``clk_late_0`` to ``clk_late_4`` are the clock stage's buffers for groups of late leaves (run record "Late leaves of the top's register tree"). The stage feeds each group from the branch net that its estimate, 30 ps for each repeater that the distance needs, ranks nearest to the target, and on the routed wires two of these groups came early instead. The ECO therefore now corrects the tree on the extracted wires, before it moves late port registers and repairs hold (commits 1b3e2f7 and 00ceb72):

- A subtree of the register tree whose registers all arrive more than ``ECO_EARLY_BRANCH_PS`` (25 ps) before the mean at SS, and which clocks nothing else (no SRAM, tile or output), gets a chain of ``BUFx4`` cells ahead of its top buffer, beside it. The first one's delay is measured, and the chain takes as many, at most four, as bring the subtree's mean nearest to the mean of all.
- A leaf with a register clock pin over ``ECO_LEAF_SPLIT_SLEW_PS`` (60 ps at SS, about 53 ps at TT) after the ECO's upsizing has its registers grouped by place along the band, a new group where they lie more than 20 um apart. The group nearest the leaf stays on it, and each other group gets a buffer of the leaf's own cell at its centre, fed from the leaf's input net.

Trials
------

Both trials ran the ECO and the final stage on a copy of top-route-9's detailed route (``5_2_route.odb``) in a worktree of their own, then ``signoff run --only slack,electrical,clocks`` and the flat timing check on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it ran
     - Result
   * - top-fix-8
     - the early-branch delay (commit 1b3e2f7), 8 threads
     - ``clk_late_0`` (20 registers, mean -47.7 ps after the ECO's upsizing of its leaf) and ``clk_late_2`` (300 registers, mean -33.7 ps) each took one ``BUFx4`` of 37.8 and 36.5 ps. No port register was early any more, and five late ones (+49.0 ps) moved to a timely leaf. One route, 0 markers. Flat timing passed: skew 89.2 ps at SS, 64.3 ps at FF. The top's clock check failed on clock-pin slew (below).
   * - top-fix-9
     - the split of spread leaves as well (commit 00ceb72), 6 threads
     - Leaf 1's three far groups and leaf 2's two took buffers of their own (below); ``clk_late_0`` then took two ``BUFx4`` (68.0 ps for a mean of -62.4 ps), ``clk_late_2`` one, and ``clk_reach_67``, above leaf 2 (mean -37.4 ps), one. One route, 0 markers. Slack, electrical and clocks pass, and flat timing passes.

Top-fix-8's sign-off checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 59 s
   PASS  electrical   13 of 13 items passed, 59 s
   FAIL  clocks       14 of 16 items passed, 291 s
           fail slew/func/TT: 62.793 ps (at most 60), u_feeder.g_column[0].select_q[0]$_DFF_P_/CLK; 3 of 3369 pins over
           fail slew/shift/TT: 62.793 ps (at most 60), u_feeder.g_column[0].select_q[0]$_DFF_P_/CLK; 3 of 3369 pins over
   figures: period_ns=1.176 setup_slack_ns=0.049952 hold_slack_ns=0.001608

In top-route-9 the ECO had moved seven early port registers off leaf 1, among them the six at its east end. With its branch delayed they stayed, and the leaf, a ``BUFx12f`` at x = 137 um, clocked 21 registers from x = 80 to 210 um: the ECO's upsizing had already met 80.1 ps at SS on it, and column 0's and column 4's select registers, at its west end, read 70.8 ps at SS and 62.8 ps at TT. In an analysis session on top-route-9's route the split gave that leaf three new buffers (3 registers at x = 80 to 83 um, 8 at 108 to 117 um, 6 at 208 to 210 um) and leaf 2, which spanned x = 3 to 120 um, two (9 registers at x = 3 to 9 um, 8 at 110 to 120 um).

Top-fix-9's sign-off checks and flat timing:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 56 s
   PASS  clocks       16 of 16 items passed, 313 s
   figures: period_ns=1.176 setup_slack_ns=0.048643 hold_slack_ns=0.001987
   FLAT PASS setup func_ss: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT BUDGET partial func SS: required 736.3 ps before the edge, budget 760.0 ps, PASS, worst g_tile[0].u_tile/part_valid, setup slack 237.8 ps against 227.1 ps in the tile alone
   FLAT PASS hold func_ff: WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 439.7 to 515.7 ps, skew 76.0 ps over 32755 registers, latest g_tile[3].u_tile/drain.summing[0]$_SDFF_PP0_/CLK, earliest u_feeder.g_column[5].write_data_q[51]$_DFF_P_/CLK
   FLAT PASS clock func_ff: insertion 274.8 to 331.5 ps, skew 56.7 ps over 32755 registers, latest u_merge.sum[270]$_DFF_P_/CLK, earliest u_feeder.g_column[5].write_data_q[51]$_DFF_P_/CLK
   FLAT PASS: all views, lanes, clock figures and port budgets within limits

The top's clock-pin slew at TT came to 36.3 ps (59.7 ps in top-route-9), its port skew to 39.3 ps and its skew to 70.2 ps. Hold is +2.0 ps at FF, against +10.1 ps in top-route-9: the later subtrees capture later, the ECO's hold repair before its route works on wire-load estimates for the new clock nets, and its route left 2.0 ps, above the 0 ps at which a second hold repair runs.

The tenth clean build
---------------------

Run top-route-10 is one uninterrupted ``make -k -j3 signoff`` of commit 00ceb72 in a clean clone, with ``build/`` pointing at an empty folder and 8 threads a stage, from 20:47 to 23:31 (164 minutes). A clean build of commit 1b3e2f7, started beside trial top-fix-8, was stopped after about 55 minutes, in the tile's route recheck, once that trial had shown the clock-pin slew miss. The make ends with exit 0:

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   check_floorplan: PASS utilization: 55.1% of 46259 um2 (target 54%, at most 62%)
   FLAT PASS setup func_ss: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS hold func_ff: WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT PASS clock func_ss: insertion 439.7 to 515.7 ps, skew 76.0 ps over 32755 registers, latest g_tile[3].u_tile/drain.summing[0]$_SDFF_PP0_/CLK, earliest u_feeder.g_column[5].write_data_q[51]$_DFF_P_/CLK
   FLAT PASS clock func_ff: insertion 274.8 to 331.5 ps, skew 56.7 ps over 32755 registers, latest u_merge.sum[270]$_DFF_P_/CLK, earliest u_feeder.g_column[5].write_data_q[51]$_DFF_P_/CLK
   FLAT PASS: all views, lanes, clock figures and port budgets within limits
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make -k -j3 signoff exit 0 at Sun Dec 27 23:31:46 UTC 2026, 164 min

Every own check passed, each negative test's planted fault failed its check, the hand-off views were built, and the engine's Liberty comparison passed. The tile is the same as in top-route-9, and the top repeated top-route-9 up to the ECO (the same global route: setup +5.3 ps, hold +14.3 ps) and trial top-fix-9 from there: the same ECO log, hold +2.0 ps on its one route, and the same flat timing figures. The top's record check passed against ``signoff.csv``: setup +48.6 ps against +53.5 ps recorded, hold +2.0 ps against -6.2 ps, both within 23.5 ps.

.. list-table:: top-route-9 (commit 5b5990d) against top-route-10 (commit 00ceb72)
   :header-rows: 1

   * - Class
     - top-route-9
     - top-route-10
   * - Tile sign-off
     - SIGNOFF PASS, setup +6.8 ps, hold +11.7 ps
     - SIGNOFF PASS, the same tile
   * - Top sign-off
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - Top setup at SS, hold at FF
     - +55.7 ps, +10.1 ps
     - +48.6 ps, +2.0 ps
   * - Top slew at SS
     - none over 320 ps (worst 301.4 ps at an SRAM address pin)
     - none over 320 ps (worst 304.1 ps at ``column_driver_46/A``)
   * - Top clock-pin slew at TT (limit 60 ps)
     - 59.7 ps on ``u_clk_reset_sync.q``
     - 36.3 ps on ``u_control.context_gap_q[0][0]``
   * - Top port skew at SS (limit 58.8 ps)
     - 41.5 ps
     - 39.3 ps
   * - Top skew at SS (sign-off's figure)
     - 109.9 ps
     - 70.2 ps
   * - Static drop, top
     - 1.08% VDD, 1.30% VSS
     - 1.08% VDD, 1.33% VSS
   * - Power, top with its tiles
     - 177.2 mW
     - 177.2 mW
   * - Top utilization (floorplan check)
     - 55.1% placed, passes
     - 55.1% placed, passes
   * - Die and aspect
     - 511.488 x 214.92 um, 109,929 um2, 2.38:1
     - the same
   * - Flat setup at SS, hold at FF
     - +6.8 ps, +10.1 ps
     - +6.8 ps, +2.0 ps
   * - Tile port budgets at SS (row data 650 ps, commands 600 ps, partials 760 ps)
     - row data 545.3 ps, commands 487.0 ps, partials 754.8 ps
     - row data 530.5 ps, commands 473.1 ps, partials 736.3 ps
   * - Skew through both levels (limit 100 ps)
     - 116.8 ps at SS (fails), 81.6 ps at FF
     - 76.0 ps at SS, 56.7 ps at FF
   * - Clock insertion through both levels (limit 595 ps)
     - 395.8 to 512.6 ps at SS
     - 439.7 to 515.7 ps at SS
   * - Lanes in the next cycle
     - all 32, setup 176.8 to 419.0 ps at SS, hold 57.1 to 156.2 ps at FF
     - all 32, setup 190.0 to 434.6 ps at SS, hold 56.5 to 166.2 ps at FF
   * - Placed cells, SLVT share
     - tile 29,734, top 18,774; 10.0%
     - the same (the ECO adds 9 clock buffers after placement; top 22,962 cells routed)

The earliest register through both levels is now a write-data register of column 5 (439.7 ps), behind that column's write gate, and the latest the tiles' own (515.7 ps).

Release runs
------------

After the ``make``, ``signoff run --release`` ran at each level in the same clone on top-route-10's databases, side by side, each with an output folder of its own (23:31 to 23:48):

.. code-block:: text

   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is taken from these databases. Nothing is open in ``signoff/pending``, whose last two rows, the skew through both levels and the clean build, were removed.

Not done, and weak points
-------------------------

- Hold at the top is +2.0 ps at FF (+10.1 ps in top-route-9). The ECO's first hold repair times the new clock nets on wire-load estimates, and its second repair runs only below 0 ps on the new route, so the margin that the repair takes (5 ps) is not what the route leaves.
- The worst slew at the top is 304.1 ps at the input of a column driver, against 320 ps.
- The early-branch delay is measured without the new nets' wires, so a subtree may land up to about 10 ps from the mean it aims at; the flat check judges the result.
