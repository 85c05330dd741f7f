Engine Liberty against its routed timing
========================================

The engine's SS and FF Liberty models are the one hand-off view that nothing else judges against the layout they were written from. ``make check-liberty`` compares them with the routed top's own timing: the routed top of run top-route-2 (flow of commit 6ce815f), read with its netlist, the tile's Liberty of the same corner, its SPEF and its SDC in the ``func`` mode, one corner in each sta session.

What was compared
-----------------

For every input we take the worst register path from the port and turn it into the same figure that ``write_timing_model`` writes, the data delay against the clock latency at the capturing register plus the register's own setup or hold time, and compare it with the ``setup_rising`` and ``hold_rising`` arcs. For every output we take the latest arrival from the launching clock edge and compare it with the ``rising_edge`` arc read at the SDC's 5 fF plus the pin's own capacitance. Rise and fall are compared separately, and every arc is looked up against its own clock, so the APB ports are judged against ``pclk``.

The routed timing uses the constraints the models are written from, derates included: the SDC in its default mode, ``func``, with ``scan_en`` left free and without input drivers. Each group is judged by the arc whose Liberty value is furthest from the routed one, and fails beyond 10 ps either way. The model's own approximation stays within 5 ps, and 10 ps is under a third of the 35 ps setup uncertainty that an integrator keeps for whatever is not modelled. A negative difference means the Liberty is optimistic.

Both targets were run in a work folder whose ``build/fre_tile`` and ``build/fre_top`` link to the files of that run, with 3 threads for each sta session, which took about 3 minutes a corner.

Result
------

Every group fails at both corners, and always in the same direction:

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Worst arc
     - Liberty (ps)
     - Routed (ps)
     - Difference (ps)
     - Without derates, at most (ps)
   * - ``wr_data``
     - SS
     - hold ``wr_data[81]`` fall
     - -2.4
     - 48.1
     - -50.5
     - 0.0
   * - ``wr_valid``, ``wr_last``, ``wr_ready``
     - SS
     - clock to ``wr_ready`` fall
     - 929.4
     - 976.3
     - -46.9
     - 0.4
   * - ``cmd_*``
     - SS
     - setup ``cmd_valid`` rise
     - -2.3
     - 41.3
     - -43.5
     - 0.0
   * - ``hold``
     - SS
     - setup ``hold`` rise
     - -131.2
     - -94.4
     - -36.7
     - 0.0
   * - ``res_*``
     - SS
     - setup ``res_ready`` fall
     - 0.0
     - 43.2
     - -43.2
     - 3.2
   * - APB, against ``pclk``
     - SS
     - setup ``paddr[7]`` fall
     - 484.4
     - 520.5
     - -36.0
     - 0.9
   * - scan
     - SS
     - clock to ``scan_out[14]`` fall
     - 889.5
     - 934.4
     - -44.8
     - 3.3
   * - ``wr_data``
     - FF
     - hold ``wr_data[81]`` fall
     - 13.6
     - 45.3
     - -31.7
     - 0.0
   * - ``wr_valid``, ``wr_last``, ``wr_ready``
     - FF
     - clock to ``wr_ready`` fall
     - 556.4
     - 584.7
     - -28.2
     - 0.4
   * - ``cmd_*``
     - FF
     - setup ``cmd_valid`` rise
     - -41.8
     - -16.3
     - -25.5
     - 0.0
   * - ``hold``
     - FF
     - setup ``hold`` fall
     - -99.4
     - -76.8
     - -22.6
     - 0.0
   * - ``res_*``
     - FF
     - setup ``res_ready`` fall
     - -48.5
     - -23.0
     - -25.5
     - 3.8
   * - APB, against ``pclk``
     - FF
     - setup ``paddr[7]`` fall
     - 226.6
     - 245.5
     - -18.9
     - 0.8
   * - scan
     - FF
     - clock to ``scan_out[15]`` fall
     - 559.1
     - 587.4
     - -28.3
     - 4.3

The check's lines for the ``hold`` group and its verdict::

    LIBERTY FAIL hold SS: 4 arcs (hold, setup) on 1 port, worst setup hold rise against clk: Liberty -131.2 ps,
      routed -94.4 ps, difference -36.7 ps (tolerance 10); without the derates at most 0.0 ps apart
    LIBERTY FAIL hold FF: 4 arcs (hold, setup) on 1 port, worst setup hold fall against clk: Liberty -99.4 ps,
      routed -76.8 ps, difference -22.6 ps (tolerance 10); without the derates at most 0.0 ps apart
    LIBERTY FAIL: 14 failures (wr_data SS, write_handshake SS, cmd SS, hold SS, result SS, apb SS, scan SS,
      wr_data FF, write_handshake FF, cmd FF, hold FF, result FF, apb FF, scan FF)

The groups hold 4,096 arcs on the 1,024 ``wr_data`` inputs, 10 on the write handshake, 300 on the 75 command inputs, 4 on ``hold``, 92 on the result port, 128 on 49 APB ports and 106 on 35 scan ports, the same at both corners. No arc is missing on either side.

Cause
-----

``write_timing_model`` sets the SDC's port delays, loads and derates aside while it times the block, so the models are written without the 5% on-chip variation. The last column shows the routed timing once the derates are removed as well: the models then agree to within 0.01 ps at every input and 4.3 ps at every output, so the whole gap is the variation. Every one of the 4,736 arcs compared at each corner is optimistic, by 13 to 51 ps at SS and 7 to 32 ps at FF, which is about 5% of the clock insertion plus 5% of the data path. An integrator's own 5% late derate on the model's clock-to-output arcs would cover the outputs, but nothing at the core covers the setup and hold arcs. This is open. The models need the variation written into their arcs (or the integration needs a matching margin on the engine's ports) before ``make check-liberty`` can pass.

The negative test (``make check-liberty-negative``) makes the SS setup arc of ``hold`` 50 ps more optimistic in a copy of the Liberty, and the check names that arc at -86.7 ps and fails.

What was not compared
---------------------

- ``rst_n`` and ``presetn``, whose only arcs come from the ``set_max_delay`` bounds into their synchronizers.
- The insertion arcs of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``).
- The shift mode, which has no model of its own.
- Clock-to-output at the early side. The model carries one delay for each output, the latest, which an integrator's hold check at FF also uses.
- The tile's Liberty, which flat timing judges against the tile's own netlist.
