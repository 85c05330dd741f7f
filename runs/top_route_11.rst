The eleventh clean build, stopped in the top's detailed route
=============================================================

Run top-route-11 is ``make -k -j3 FLOW_THREADS=8 signoff`` in a clean clone of commit 24c5ada, with ``build/`` on an empty folder, started at 05:13. It was stopped at 08:59, in the top's detailed route, so that the top's sign-off run of top-pairing-1 could have the machine's cores. It is not a finished clean build.

A clean build of commit 53f9626 had been started at 04:55 and was stopped 18 minutes in, when the setup step of commit 24c5ada (run record "The pairing limit laid out") changed the ECO; it is not counted.

What it built
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - tile synthesis
     - 05:16
   * - tile placement
     - 05:28
   * - tile global route
     - 05:50
   * - tile detailed route
     - 07:04
   * - tile route recheck, fill and final database
     - 08:13
   * - tile views
     - 08:14
   * - tile sign-off run
     - SIGNOFF PASS, before 08:59
   * - top synthesis (against the placed tile's model)
     - 05:30
   * - top placement
     - 08:26
   * - top tree stage
     - 08:37
   * - top global route
     - 08:49
   * - top detailed route
     - stopped

The tile's sign-off run, on the tile of this clean build:

.. code-block:: text

   figures: bench_elements_per_kcycle=32000 bench_latency_cycles=16 synth_cells=29508 die_area_um2=7763.2 core_area_um2=7361.3 cell_area_um2=4746.8 wire_length_um=1.4563e+05 power_mw=5.8986 period_ns=1.176 setup_slack_ns=0.012644 hold_slack_ns=0.011433 timed_endpoints=15028 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The own checks that had ended by the stop passed (four-state, scan shift through the tile's two chains, the bench at one and three contexts), and their negative tests failed as planted (four-state, the bench's void re-read, contexts, scan shift). The tree-skew check and its negative test were stopped with the make.

Against top-pairing-1
---------------------

Every database that both runs wrote is the same. The synthesized netlists differ only in the clone's path in their source attributes; the rest are equal to the byte (MD5):

.. list-table::
   :header-rows: 1

   * - Level
     - Equal in both runs
   * - fre_tile
     - ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``, ``fre_tile.lef``, ``fre_tile_ss.lib``, ``fre_tile_tt.lib``, ``fre_tile_ff.lib``
   * - fre_top
     - ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``

The tile's GDS differs (its header carries the time of writing). So the tile of top-pairing-1 is the tile of a clean build of commit 24c5ada, and the top of top-pairing-1 equals that build's top through global route. Its ECO, run twice on top-pairing-1's route, repeated itself exactly up to the setup step (the same 369 cells, the same new route and the same -30.44 ps before the step).

Time
----

The flow now takes about six hours from an empty folder to both levels' sign-off: the tile's detailed route (74 minutes here) and route recheck (about 50 minutes), the top's detailed route (67 minutes in top-pairing-1) and its ECO with its new route of every net (80 minutes), and the top's sign-off run (about two hours at 4 threads, DRC and mutants the longest). Release 1.2's clean build took 164 minutes.
