Engine Liberty against its routed timing
========================================

The engine's SS and FF Liberty models are the one hand-off view that nothing else judges against the layout they were written from. ``make check-liberty`` compares them with the routed top's own timing, read with its netlist, the tile's Liberty of the same corner, its SPEF and its SDC in the ``func`` mode, one corner in each sta session. It first ran on the routed top of top-route-2 and then inside the clean build of top-route-3, whose figures are below.

What is compared
----------------

For every input we take the worst register path from the port and turn it into the same figure that ``write_timing_model`` writes, the data delay against the clock latency at the capturing register plus the register's own setup or hold time, and compare it with the ``setup_rising`` and ``hold_rising`` arcs. For every output we take the latest arrival from the launching clock edge and compare it with the ``rising_edge`` arc read at the SDC's 5 fF plus the pin's own capacitance. Rise and fall are compared separately, and every arc is looked up against its own clock, so the APB ports are judged against ``pclk``.

``write_timing_model`` sets the SDC's port delays, loads and derates aside while it times the block, so the models carry no on-chip variation, as timing models usually do: the core applies its own derates to them. The check therefore judges each arc against the routed timing without the derates, and prints the derated figure beside it. Each group is judged by the arc whose Liberty value is furthest from the routed one, and fails beyond 10 ps either way: the model's own approximation stays within 6 ps, and 10 ps is under a third of the 35 ps setup uncertainty. A negative difference means the Liberty is optimistic.

The first version of the check judged the arcs against the derated timing. On top-route-2 every group then failed, by 13 to 51 ps at SS and 7 to 32 ps at FF, while without the derates the models agreed within 0.01 ps at every input and 4.3 ps at every output, so the whole gap was the variation that the writer leaves out.

Result on top-route-3
---------------------

Every group passes at both corners (``LIBERTY PASS: every group at SS and FF within 10 ps``). The groups hold 4,096 arcs on the 1,024 ``wr_data`` inputs, 10 on the write handshake, 300 on the 75 command inputs, 4 on ``hold``, 92 on the result port, 128 on 49 APB ports and 106 on 35 scan ports, the same at both corners. No arc is missing on either side.

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Worst arc
     - Liberty (ps)
     - Routed, no derates (ps)
     - Difference (ps)
     - Against the derated timing, down to (ps)
   * - ``wr_data``
     - SS
     - hold ``wr_data[704]`` fall
     - 212.5
     - 212.5
     - 0.0
     - -44.5
   * - ``wr_valid``, ``wr_last``, ``wr_ready``
     - SS
     - clock to ``wr_ready`` fall
     - 888.1
     - 892.0
     - -3.9
     - -48.5
   * - ``cmd_*``
     - SS
     - hold ``cmd_seed[28]`` rise
     - 292.9
     - 292.9
     - 0.0
     - -42.1
   * - ``hold``
     - SS
     - setup ``hold`` fall
     - -71.8
     - -71.8
     - 0.0
     - -37.2
   * - ``res_*``
     - SS
     - clock to ``res_tag[7]`` fall
     - 637.0
     - 641.0
     - -4.0
     - -43.3
   * - APB, against ``pclk``
     - SS
     - clock to ``pready`` rise
     - 359.6
     - 360.1
     - -0.5
     - -34.0
   * - scan
     - SS
     - clock to ``scan_out[16]`` rise
     - 280.3
     - 282.5
     - -2.2
     - -45.8
   * - ``wr_data``
     - FF
     - setup ``wr_data[843]`` fall
     - -113.8
     - -113.8
     - 0.0
     - -25.1
   * - ``wr_valid``, ``wr_last``, ``wr_ready``
     - FF
     - clock to ``wr_ready`` fall
     - 564.6
     - 570.1
     - -5.6
     - -34.1
   * - ``cmd_*``
     - FF
     - setup ``cmd_tag[5]`` rise
     - -182.2
     - -182.2
     - 0.0
     - -25.9
   * - ``hold``
     - FF
     - setup ``hold`` rise
     - -100.6
     - -100.6
     - 0.0
     - -23.3
   * - ``res_*``
     - FF
     - clock to ``res_tag[7]`` fall
     - 399.0
     - 404.4
     - -5.4
     - -27.5
   * - APB, against ``pclk``
     - FF
     - clock to ``pready`` rise
     - 200.8
     - 201.3
     - -0.5
     - -18.6
   * - scan
     - FF
     - clock to ``scan_out[16]`` rise
     - 159.6
     - 161.5
     - -1.9
     - -29.8

With the engine's own 5% derates, the routed timing is up to 48.5 ps slower at SS and 34.1 ps at FF than the bare arcs. A core's late derate on the model's clock-to-output arcs covers the outputs, but a derate on cell delays does not reach the setup and hold arcs of the inputs, so the core must keep that margin on the engine's inputs, or derate the model's check arcs too. The FRE integration notes say so.

The negative test (``make check-liberty-negative``) makes the SS setup arc of ``hold`` 50 ps more optimistic in a copy of the Liberty, and the check must name that arc at least 40 ps optimistic and fail.

What was not compared
---------------------

- ``rst_n`` and ``presetn``, whose only arcs come from the ``set_max_delay`` bounds into their synchronizers.
- The insertion arcs of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``).
- The shift mode, which has no model of its own.
- Clock-to-output at the early side. The model carries one delay for each output, the latest, which an integrator's hold check at FF also uses.
- The tile's Liberty, which flat timing judges against the tile's own netlist.

The engine's model with its own derates
---------------------------------------

An integrator's derate on cell delays does not reach the setup and hold arcs of a timing model, so the bare arcs left the engine's own variation, up to 49 ps at SS, uncovered at the inputs. The engine's model now carries it. In the same session that writes the model, the make rule times every port arc with the SDC's derates and without (``scripts/port_arcs.tcl``, which the check also reads), and ``scripts/liberty_derate.py`` adds each arc's difference to its setup or hold value and to every entry of its clock-to-output tables. The tile's model stays as written, because the top's SDC derates it.

The check now judges each arc against the routed timing with the derates, and prints the plain figure beside it. On the databases of top-route-10 it passes with the derated models, and fails every group at both corners on the models as written before. The table gives each group's worst difference from the derated timing.

.. list-table::
   :header-rows: 1

   * - Group
     - SS, bare model (ps)
     - SS, derated model (ps)
     - FF, bare model (ps)
     - FF, derated model (ps)
   * - ``wr_data``
     - -43.9
     - 0.0
     - -24.8
     - 0.0
   * - ``wr_valid``, ``wr_last``, ``wr_ready``
     - -41.6
     - -0.7
     - -24.8
     - -0.7
   * - ``cmd_*``
     - -44.4
     - 0.0
     - -26.7
     - 0.0
   * - ``hold``
     - -42.8
     - 0.0
     - -25.5
     - 0.0
   * - ``res_*``
     - -44.1
     - -6.4
     - -26.2
     - -7.8
   * - APB, against ``pclk``
     - -32.7
     - -0.7
     - -17.9
     - -0.6
   * - scan
     - -49.6
     - -3.1
     - -34.2
     - -2.3

The inputs now agree exactly, because the derate difference of each arc comes from the same timing that the check reads. What is left is the model's own approximation at the outputs, where ``res_data[29]`` at FF stays 7.8 ps optimistic against the 10 ps tolerance. Each clock-to-output table moves by the difference measured at the SDC's 5 fF load, so the tables are exact only at that load. The insertion arcs of ``clk`` and ``pclk`` and the ``rst_n`` and ``presetn`` bounds are not derated, and the model's header names them. The planted fault of the negative test, the ``hold`` setup arc 50 ps more optimistic, still fails the check.
