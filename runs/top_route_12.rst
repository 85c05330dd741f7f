The twelfth clean build, release 1.3
====================================

Run top-route-12 is ``make -k -j3 FLOW_THREADS=8 signoff`` in a clean clone of commit 06388bb, with ``build/`` on an empty folder, started at 15:29. Commit 06388bb holds the flow of top-route-11 and top-pairing-1 (the ECO's setup step of commit 24c5ada), the pairing fix, and the top's views and sign-off configuration of commit a529d22.

What it built
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - tile synthesis, placement
     - 15:40
   * - tile tree stage
     - 15:45
   * - tile global route
     - 16:00
   * - tile detailed route (0 markers)
     - 17:04
   * - tile route recheck (two sessions), fill and final database
     - 18:40
   * - tile views
     - 18:41
   * - tile sign-off run
     - SIGNOFF PASS, by 19:13
   * - top synthesis (against the placed tile's model)
     - 15:42
   * - top placement
     - 18:47
   * - top tree stage
     - 18:56
   * - top global route (no overflow)
     - 19:07
   * - top detailed route (0 violations)
     - 20:13
   * - top ECO with its new route
     - 22:26, after a second hold repair and new route
   * - top final database, GDS and views
     - 22:34 (views)
   * - top sign-off run
     - stopped in its DRC check, with two checks failed
   * - own checks on the routed top and their negative tests
     - not run

Against top-pairing-1
---------------------

The tile's databases equal those of top-pairing-1 and top-route-11, to the byte, up to its placed database (``3_place.odb``). Its tree stage then differed: the log is the same line for line up to the detailed placer's mirroring step after the hold repair, which mirrored 12,539 instances here and 12,538 there (HPWL 117,741.3 um against 117,741.1 um), and the three databases differ in three bytes. The same stage, run again by hand on this build's placed database with the same script, settings and 8 threads in a folder of its own, wrote top-pairing-1's database again, to the byte. So the mirroring step is not repeatable from run to run on this machine; the flow is repeatable up to it, and every later stage of this build follows from its own tree stage.

From there the tile differs a little: its route recheck found 297 marks on 122 nets (341 on 128 in top-pairing-1), its new route stopped once on a pin without an access point (DRT-1231 on the scan enable of ``lanes[2].lane_unit.aligner.addend_high[10]``), and the second session, which also removed that net's wires, ended with 0 markers. Its LEF is the same as top-pairing-1's; its Liberty models differ by small amounts. The top, placed and routed against them, took 42 spare groups (58.8 um2) against 41, and its ECO moved 20 port registers of ``u_control`` to a nearer leaf, where top-pairing-1's moved none.

The skew through both levels before routing, from ``make check-tree-skew``:

.. code-block:: text

   4_cts    FLAT PASS clock func_ss: insertion 489.5 to 571.7 ps, skew 82.2 ps over 32758 registers
   4_cts    FLAT PASS clock func_ff: insertion 311.8 to 368.5 ps, skew 56.7 ps over 32758 registers
   5_1_grt  FLAT PASS clock func_ss: insertion 476.8 to 552.2 ps, skew 75.4 ps over 32758 registers
   5_1_grt  FLAT PASS clock func_ff: insertion 296.7 to 353.2 ps, skew 56.5 ps over 32758 registers

The top's ECO
-------------

The ECO read the routed top at setup +50.6 ps and hold +1.8 ps in the flow's terms (in which the main clock's inputs carry a margin of 30 ps). Its tree steps upsized two clock drivers and moved 20 port registers of ``u_control`` (``row_mask`` and ``seed_port_q``), 45 to 47 ps later than the mean at SS, to a neighbouring leaf 12 to 18 um away; its slew repair changed 10 driver sizes, and its first hold repair inserted 170 hold cells for 187 endpoints (270 new or resized cells in all). The new route of 25,808 nets ended with 0 markers, and read:

.. code-block:: text

   eco: new route
   worst slack max 58.88
   worst slack min 4.06
   eco: 1 drivers of pins over 305 ps on the new wires, 1 took SLVT
   eco: 4.1 ps of hold slack on the new route, second hold repair

Under 10 ps of hold on the new route, the ECO repairs hold a second time and routes the level again: 22 hold cells for 28 endpoints, and a new route of 26,182 nets, with 0 markers. top-pairing-1 had left 14.0 ps after its first new route and routed once. After the second route the ECO read setup +58.7 ps and hold +9.5 ps; two drivers had pins over 305 ps on the new wires and only one of them could take an SLVT twin, and the setup step found no endpoint under 0 ps.


Sign-off
--------

The tile's sign-off run in the make:

.. code-block:: text

   figures: bench_elements_per_kcycle=32000 bench_latency_cycles=16 synth_cells=29508 die_area_um2=7763.2 core_area_um2=7361.3 cell_area_um2=4747.6 wire_length_um=1.4565e+05 power_mw=5.8972 period_ns=1.176 setup_slack_ns=0.013892 hold_slack_ns=0.011975 timed_endpoints=15028 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its other items: port skew of ``clk`` 20.2 ps at SS, clock-pin slew 42.7 ps at TT, worst slew 262.7 ps at SS, static drop 0.23% on VDD and 0.21% on VSS.

The top's sign-off run in the make had these results when the make was stopped, with its DRC check still running:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 1 s
           fail views/fre_top_ff.lib: 1 entries differ from build/views/fre_top_ff.lib: (its groups)
           fail views/fre_top_ss.lib: 1 entries differ from build/views/fre_top_ss.lib: (its groups)
           fail views/fre_top_func.sdc: differs from build/views/fre_top_func.sdc
           fail views/fre_top_shift.sdc: differs from build/views/fre_top_shift.sdc
   FAIL  electrical   11 of 13 items passed, 470 s
           fail slew/func/SS: 1 pins over; worst column_driver_36/A 0.3344 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 2557 s

``rebuilt`` fails because the committed views are top-pairing-1's, as foreseen above. The slew miss is real: 334.4 ps at SS at the input of one column driver, against 320 ps, on the wires of the ECO's second new route, which the ECO's slew step before the route does not see and its SLVT swap after the route could not mend. So this build does not sign off the top, and release 1.3 stays open.

Own checks
----------

Done in the make so far, each passed: four-state, scan shift through the tile's chains, the bench at one and three contexts, the floorplan check of both placed levels, the tree-skew check on the tree stage and the global route (above), and the negative tests of the four-state check, the bench's void re-read, the contexts, the scan shift and the tree-skew check, each of which failed as planted, as the make requires. The make was stopped in the top's sign-off run, so the checks on the routed top (flat timing, scan shift through the top, cells, the engine's Liberty) and their negative tests did not run on this build. Run top-route-13 continues this build with the ECO mended (run record "The thirteenth build, release 1.3").

Time
----

The flow from an empty folder to the top's final database takes about seven hours here, and with the top's sign-off run (about an hour, DRC the longest) more than a working day's session: the tile to its views 3 hours 12 minutes, of which the detailed route 64 minutes and the route recheck in two sessions 96 minutes; the top from its floorplan to its first detailed route 1 hour 31 minutes; its ECO with its new route about 70 minutes, and a second hold repair and new route when the first new route leaves under 10 ps of hold.
