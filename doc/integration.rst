FRE integration notes
=====================

Each vector core carries one FRE. The engine takes vectors from the core's vector register file over a 1,024-bit write port on its north edge, takes row commands from the core's sequencer on the same edge, and returns one FP32 result per vector on a valid/ready port on its south edge. The hold input on the south edge lets the core pipeline stall the engine's row path. APB4 registers, scan and the resets are on the west edge, and ``clk`` enters at the southwest corner. The ports and registers are specified in the FRE interface specification, and the design behind them in the FRE specification.

Figures that were measured name their run. They come from run top-route-10, the clean build of release 1.2 (commit 00ceb72), unless another run is named.

These notes describe the databases of release 1.2, in the outline derived for the top's 54% utilization (section "Outline from the frozen areas" of the FRE specification), with the tiles abutted and a ten-row north strip. Release 1.1 (run top-route-9, commit 5b5990d) has the same outline, pins, grid and scan chains, and its clock skew through both levels misses the specification's limit (116.8 ps at SS). Release 1.0 (run top-route-7, commit 2cfd324) has the earlier die of 517.644 x 218.16 um, with its own pins and grid, which the integration notes of that commit give.

Issuing work
------------

The core writes a vector into the next bank with ``wr_valid``, ``wr_ready`` and ``wr_last``, then sends one row command per row, with ``cmd_first`` on the first and ``cmd_last`` on the last. The command port has no ready, so the sequencer must keep four rules, given in full in the FRE interface specification, section "Row commands":

1. A vector's first row comes at least one cycle after its written vector's ``wr_last`` was taken, and it reads no more rows than were written.
2. A vector's last row comes at least five cycles with ``hold`` low after the previous drained vector's last row, and a first row comes only when a context is free. Back-to-back vectors of five rows or more always meet this rule.
3. At most eight reductions are outstanding, from the first row command to the result handshake.
4. No command is presented while ``hold`` is high.

A broken rule never hangs the engine or changes another vector's result. The failing vector returns the canonical NaN with invalid in its place, and a sticky bit in ERROR names the rule (section "Broken rules").

With two contexts and back-to-back 256-row vectors, the engine takes one row of 32 elements every cycle. The cycle in which each result appears is given in section "Results and timing".

Pins
----

Every signal pin lies on the die boundary, and the east edge has none. The pins of each group are placed in the order listed, west to east on the north and south edges and south to north on the west edge. Each tile's write-data pins are spread evenly over the width of its SRAM pair, one every five or six M7 tracks, and every other group stands at a pitch of 0.128 um (two M7 tracks). Positions are measured from the die's southwest corner, on the die of 511.488 x 214.92 um, and are those of the placed and routed top of the clean builds top-route-8 to top-route-10, which place every pin alike. The LEF abstract gives every pin exactly.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 44 10 16 20

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Position (um)
   * - north
     - ``wr_data[127:0]`` (tile 0)
     - 128
     - M7
     - x 13.264 to 56.336
   * - north
     - ``wr_data[639:512]`` (tile 4)
     - 128
     - M7
     - x 60.688 to 103.760
   * - north
     - ``wr_data[255:128]`` (tile 1)
     - 128
     - M7
     - x 140.560 to 183.696
   * - north
     - ``wr_data[767:640]`` (tile 5)
     - 128
     - M7
     - x 188.048 to 231.120
   * - north
     - ``wr_valid``, ``wr_last``, ``wr_ready``, ``cmd_valid``, ``cmd_first``, ``cmd_last``, ``cmd_tag[7:0]``, ``cmd_mask[31:0]``, ``cmd_seed[31:0]``
     - 78
     - M7
     - x 252.880 to 262.736
   * - north
     - ``wr_data[895:768]`` (tile 6)
     - 128
     - M7
     - x 280.272 to 323.344
   * - north
     - ``wr_data[383:256]`` (tile 2)
     - 128
     - M7
     - x 327.696 to 370.768
   * - north
     - ``wr_data[1023:896]`` (tile 7)
     - 128
     - M7
     - x 407.568 to 450.704
   * - north
     - ``wr_data[511:384]`` (tile 3)
     - 128
     - M7
     - x 455.056 to 498.128
   * - south
     - ``hold``, ``res_ready``, ``res_valid``, ``res_flags[2:0]``, ``res_tag[7:0]``, ``res_data[31:0]``
     - 46
     - M7
     - x 253.520 to 259.280
   * - south
     - ``clk``
     - 1
     - M7
     - x 0.976
   * - west
     - ``rst_n``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``, ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pprot[2:0]``, ``pstrb[3:0]``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pready``, ``pslverr``, ``prdata[31:0]``
     - 126
     - M6
     - y 106.448 to 122.448

The write data of tile k enters right above the SRAM pair that holds tile k's rows, and its pin buffers and data registers stand in the strip of rows under the pins, so each bit crosses the north tile in its column on M7 straight down to its SRAMs. The floorplan script gives each tile's 128 pins the 43.44 um span of its SRAM pair and the command pins 7 um either side of the die's centre (x = 255.744 um). The result group is placed within 20 um of the centre on the south edge, and the west group on the west end of the SRAM band. ``clk`` is a 0.032 x 0.4 um M7 pin, one track wide, on the south edge about 1 um from the southwest corner, and our floorplan check (``make check-floorplan``) holds it within 10 um of that corner.

Clock
-----

``clk`` enters at the southwest corner, where the core cluster's spine taps it. A trunk of five ``BUFx12f`` buffers carries it up the band's west end and along its middle to the die centre, and from there a balanced tree reaches the eight tile clock pins, the SRAMs and the top's own registers (FRE specification, section "Clock tree"). The core should expect the insertion and skew below, measured by our flat timing check from the ``clk`` pin to every register of both levels, against the specification's limits in that section.

.. list-table:: Clock at the engine's pins (run top-route-10)
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - FF (0.77 V, 0 C)
     - Source
   * - ``clk`` insertion to the 32,755 registers of both levels
     - 439.7 to 515.7 ps
     - 274.8 to 331.5 ps
     - flat timing
   * - ``clk`` skew over the same registers
     - 76.0 ps
     - 56.7 ps
     - flat timing
   * - ``clk`` insertion in the engine's model (``max_clock_tree_path``, rise)
     - 501.2 ps
     - 329.7 ps
     - ``fre_top_ss.lib``, ``fre_top_ff.lib``
   * - ``clk`` pin capacitance in the model
     - 8.03 fF
     - 8.49 fF
     - ``fre_top_ss.lib``, ``fre_top_ff.lib``
   * - ``pclk`` insertion in the model (``max_clock_tree_path``, rise)
     - 129.0 ps
     - 79.6 ps
     - ``fre_top_ss.lib``, ``fre_top_ff.lib``
   * - ``pclk`` pin capacitance in the model
     - 6.33 fF
     - 7.24 fF
     - ``fre_top_ss.lib``, ``fre_top_ff.lib``

The Liberty models are written from the routed engine with its propagated clock, so their arcs from ``clk`` to the outputs, and the setup and hold at the inputs, already include the insertion. Their insertion arcs have not been compared with the routed timing (run record "Engine Liberty against its routed timing"). The core must balance its own launch and capture registers for these ports against the insertion, so that the engine's registers and the core's see the edge at the same time, because every port budget below counts from the edge at the engine's registers.

``pclk`` is asynchronous to ``clk`` and needs no balancing against it.

Port budgets
------------

The budgets are the specification's. An input delay is the time after the clock edge at which the core delivers a signal at the pin, and an output delay is the time the core needs between the pin and its capturing edge. That clock edge is the one at the engine's registers, not at the ``clk`` pin. The SDC takes it from a helper of the sign-off tool that sets each port delay against the mean clock arrival at the engine's registers, with an ideal clock before the tree is built and a reference register of that mean arrival at every corner after it.

For example, ``wr_data`` must reach its pin at most 530 ps after the edge reaches the engine's registers, and the edge reaches them about one insertion delay (table above) after it reaches the ``clk`` pin. If the core clocks its launch registers at that same moment, its path from those registers to the pin has 530 ps, and the engine takes the rest of the cycle less the 35 ps setup uncertainty. Every minimum delay is 0, so the core's data may change at the edge at the engine's registers but not before it, and the engine's outputs hold their value until that edge.

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1,176 ps (850 MHz)
     - 10,000 ps (100 MHz)
   * - ``pclk``
     - 5,000 ps (200 MHz)
     - 10,000 ps (100 MHz)

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 34 8 8 25 25

   * - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``wr_valid``, ``wr_last``, ``wr_data[1023:0]``, ``cmd_*``
     - north
     - ``clk``
     - input 530 ps
     - input 4,000 ps (40%)
   * - ``wr_ready``
     - north
     - ``clk``
     - output 530 ps
     - output 4,000 ps (40%)
   * - ``hold``, ``res_ready``
     - south
     - ``clk``
     - input 470 ps
     - input 4,000 ps (40%)
   * - ``res_valid``, ``res_data[31:0]``, ``res_tag[7:0]``, ``res_flags[2:0]``
     - south
     - ``clk``
     - output 640 ps
     - output 4,000 ps (40%)
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - west
     - ``pclk``
     - input 2,500 ps (50%)
     - input 4,000 ps (40%)
   * - ``prdata``, ``pready``, ``pslverr``
     - west
     - ``pclk``
     - output 2,500 ps (50%)
     - output 4,000 ps (40%)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - ``clk``
     - 470.4 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_in[16]``, ``scan_out[16]``
     - west
     - ``pclk``
     - 2,000 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_en``
     - west
     -
     - held at 0, not timed
     - held at 1, not timed
   * - ``rst_n``, ``presetn``
     - west
     -
     - asynchronous
     - asynchronous

Both clocks take a setup uncertainty of 35 ps and a hold uncertainty of 8 ps in both modes. On-chip variation is 5% early and late on cells and nets, and 10% on the SRAMs, which have only a typical model. Every input is modelled as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF, so the core should drive each input with at least that buffer's strength close to the pin. ``rst_n`` and ``presetn`` have no port delay. Each reaches only the first flop of its synchronizer, within a bound of 1,176 ps from the pin and with no hold check.

The engine's Liberty models carry the engine's own on-chip variation on its paths inside the block, 5% early and late on cells and nets and 10% on the SRAMs, as set in its SDC. ``write_timing_model`` sets the derates aside, so the make rule times every port arc of the routed engine with the derates and without, and adds the difference to the model's setup and hold arcs and to every entry of its clock-to-output tables. The derates move an arc by up to 49.2 ps at SS and 33.8 ps at FF. The core's own derate should then apply to the core's side of each path only, and not to the engine's arcs, which would derate the engine twice. Each clock-to-output table is moved by the difference measured at the SDC's 5 fF load, and the insertion arcs of ``clk`` and ``pclk`` and the bounds of ``rst_n`` and ``presetn`` are left as written. Our Liberty check (``make check-liberty``) holds every setup, hold and clock-to-output arc within 10 ps of the routed engine's timing with its derates.

The tile's views carry no derates, because the top's SDC derates the tile's arcs together with the top's own cells, so nothing is derated twice.

Power grid
----------

The engine's grid runs from M1 and M2 rails up to M8 and M9 straps, and its ``VDD`` and ``VSS`` pins are the M9 straps. Via stacks reach down from M7 to the tiles' M6 supply pins and from M5 to the SRAMs' M4 supply pins. Where an M5 strap crosses an M2 rail, the via stack's M3 pad is at least 37 nm on each side (90 x 37 nm), so that none of its sides is a short edge of the kit's spacing table (rule M3.S.2). The figures below are the settings of the power grid script at commit 00ceb72, and the M6 offset is the one that script derives on this die, which puts a pair in the middle of the north strip. Offsets are from the core's southwest corner at (1.08, 1.08) um to the centre of the first strap, and each pitch holds one ``VSS`` and one ``VDD`` strap, ``VSS`` first, one width and one spacing apart (as in the abstracts of top-route-8 to top-route-10).

.. list-table:: Straps of the top
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     -
     - 0.27
     -
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.618
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - 4.088
   * - M8
     - horizontal
     - 1.6
     - 0.4
     - 21.6
     - 4.0
   * - M9 (pins)
     - vertical
     - 1.6
     - 0.4
     - 21.6
     - 4.0

On the current die that places 24 pairs of M9 pins, ``VSS`` centred at x = 5.08 + 21.6k um and ``VDD`` at x = 7.08 + 21.6k um for k = 0 to 23, each over the core's height (y = 1.08 to 213.84 um). The ten M8 pairs lie at y = 5.08 + 21.6k (``VSS``) and 7.08 + 21.6k (``VDD``) for k = 0 to 9. The abstract obstructs every metal layer up to M9 over the whole outline, so the core's grid connects only on these M9 straps, by running its own M9 straps on the same positions across the engine. Its M8 straps must stop at the engine's edge.

The specification's 3% static drop per rail, with each SRAM counted at 5 mW, applies to the engine measured from its ``VDD`` and ``VSS`` pins. The drops of the two levels add, so the 3% is shared as 1.5% in a tile and 1.5% at the top (FRE specification, section "Floorplan"). The engine uses the whole 3% between its levels, and the core may add nothing to it. Any drop in the core's grid up to the engine's M9 pins comes on top of the engine's own and must be carried by the core's budget.

.. list-table:: Static drop by level (run top-route-10, estimates)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Measured
   * - Tile, from its M6 pins
     - 1.5%
     - 0.23% (1.59 mV)
   * - Top, from its M9 pins
     - 1.5%
     - 1.08% (7.58 mV) on VDD, 1.33% (9.29 mV) on VSS
   * - Core's grid, up to the engine's M9 pins
     - none
     -

The measured drops rest on 5 mW for each SRAM. They are estimates, and the margin they show is not a share for the core.

Halo around the engine
----------------------

The engine keeps its own cells and straps inside a 1.08 um edge (four rows), and its pins lie on the outline. We ask the core to keep a placement halo of 2 um around the outline, the same halo that the engine keeps around its own tiles and SRAMs, whose pins also lie on their edges. The halo gives the core's router room to turn each wire off the pin layer, which the dense groups need because the write-data pins stand on every second M7 track across the whole of each group. The core's driving buffers, which the budgets assume at the pins, then stand just outside the halo. The halo holds no M8 strap of the core, as the grid section says, and the core's M9 straps cross it only on the engine's pin positions.

Reset sequence
--------------

Both resets are synchronized by two flops in their own domains and then act synchronously, so ``clk`` and ``pclk`` must run while they are asserted. The minimum lengths are those of the FRE interface specification, section "Clocks and resets", where the behaviour of each reset is specified.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum time low
   * - ``rst_n``
     - ``clk``, and each tile through one pipeline register
     - 40 ``clk`` cycles and 8 ``pclk`` cycles
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles

A full reset is:

1. Assert ``rst_n`` and ``presetn``, in any order.
2. Keep each low for at least its minimum length.
3. Release them. Send no row command before the ``clk`` domain has left reset as that section states. ``wr_ready`` low and STATUS.clk_reset show the reset while it lasts.

A reset of ``rst_n`` alone loses every vector in flight without a result and frees both banks, so the core must drop its own count of outstanding results and written vectors at the same time. A reset of ``presetn`` alone leaves the engine running and its counters and sticky bits untouched.

Scan and test
-------------

The engine has two modes, ``func`` with ``scan_en`` low and ``shift`` with ``scan_en`` high, and both are signed off at SS and FF. There is no separate capture mode, so a capture cycle has ``scan_en`` low and is timed by the ``func`` constraints. ``scan_en`` selects the scan input of every flop and opens every clock gate through its test enable, so every gated flop shifts. Its change between shift and capture is not timed by the engine's constraints, so the test program must leave it time to settle.

Every flop is an ``SDFHx*`` scan flop, which has only the inverted output QN, so every stage of a chain inverts. A flop at position p from the scan input holds the shifted-in bit inverted p - 1 times, and the value that it captures reaches the scan output inverted L - p + 1 times in a chain of L flops. The pattern tool must therefore take each flop's polarity from the netlist. Chains of odd length invert the pattern they shift, so the pattern tool must take each chain's parity from its length. Our scan shift check (``make check-scan-top``) shifts a random pattern through every chain of the routed netlists, with both resets held low, and expects it at the scan output after exactly the chain's length.

Chain 2j enters tile j at its ``scan_in[0]`` and chain 2j+1 at its ``scan_in[1]``. Each continues from the tile's scan output through a share of the top's own ``clk`` flops to the engine's ``scan_out`` port. Chain 16 holds the ``pclk`` flops. The lengths come from the chain lists of the tile and the top written by the scan stitching of top-route-3, and the chain lists of top-route-8 to top-route-10 give the same.

.. list-table:: Scan chains (run top-route-3)
   :header-rows: 1

   * - Chain
     - Clock
     - Tile flops
     - Top flops
     - Length
   * - 0
     - ``clk``
     - 1,848 (tile 0)
     - 198
     - 2,046
   * - 1
     - ``clk``
     - 1,849 (tile 0)
     - 199
     - 2,048
   * - 2
     - ``clk``
     - 1,848 (tile 1)
     - 199
     - 2,047
   * - 3
     - ``clk``
     - 1,849 (tile 1)
     - 199
     - 2,048
   * - 4
     - ``clk``
     - 1,848 (tile 2)
     - 199
     - 2,047
   * - 5
     - ``clk``
     - 1,849 (tile 2)
     - 198
     - 2,047
   * - 6
     - ``clk``
     - 1,848 (tile 3)
     - 198
     - 2,046
   * - 7
     - ``clk``
     - 1,849 (tile 3)
     - 199
     - 2,048
   * - 8
     - ``clk``
     - 1,848 (tile 4)
     - 199
     - 2,047
   * - 9
     - ``clk``
     - 1,849 (tile 4)
     - 198
     - 2,047
   * - 10
     - ``clk``
     - 1,848 (tile 5)
     - 198
     - 2,046
   * - 11
     - ``clk``
     - 1,849 (tile 5)
     - 199
     - 2,048
   * - 12
     - ``clk``
     - 1,848 (tile 6)
     - 199
     - 2,047
   * - 13
     - ``clk``
     - 1,849 (tile 6)
     - 199
     - 2,048
   * - 14
     - ``clk``
     - 1,848 (tile 7)
     - 199
     - 2,047
   * - 15
     - ``clk``
     - 1,849 (tile 7)
     - 199
     - 2,048
   * - 16
     - ``pclk``
     - 
     - 190
     - 190

The tile's chain lengths follow from its frozen RTL. The one RTL change after the freeze left the top's flop count as it was.

Spare cells
-----------

The engine carries groups of spare cells at both levels for fixes in the metal layers alone: each tile 25 groups of 15 cells (48.5 um2, 1.1% of its cell area) and the top 41 groups of 12 cells (57.4 um2, 2.1%) (specification, section "Spare cells"). Every spare is named ``spare_*``, has its inputs tied low to a tie cell of its group and its outputs open, and the spare flops are in no scan chain and off the clock tree. They are part of the engine's netlist, GDS and power figures, and its LEF and Liberty do not change with them. A later fix by metal changes no cell's place or master, so the engine's outline, pins and base layers stay as released, and the integrator receives new metal layers, a new netlist and new views.

Hand-off views
--------------

Every view is built by the Makefile from a clean checkout, for the tile and for the top, and ``make views`` collects them in ``build/views``. The engine's LEF, its SS and FF Liberty and the SDC of each mode are also kept in the repository under ``views/``, copied unchanged by ``make views-commit``. Sign-off's ``rebuilt`` check compares these copies with the views built from the layout, and fails a release whose committed views differ from it, with Liberty figures allowed 1% or 0.5 ps. The GDS, the SPEF and the netlists are kept in ``build/views`` only.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - The routed database is streamed out with KLayout and merged with the kit's cell layouts. The top also merges the tile GDS
   * - LEF abstract
     - ``write_abstract_lef`` on the routed database. The tile's abstract is what the top places, and the top's is what the core places
   * - Netlist
     - ``write_verilog`` on the routed database, after scan insertion and every ECO
   * - SS and FF Liberty
     - ``write_timing_model`` on the routed database with extracted parasitics, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), in the ``func`` mode. Each corner is written in a session of its own, because with both loaded the fast model got the slow clock-to-output, and from the SDC without driving cells, which the command would otherwise count into every arc. The tile also has a TT model. The command sets the SDC's derates aside, so the engine's model then gets them from ``scripts/liberty_derate.py`` as the port budgets section describes, while the tile's stays without them
   * - SPEF
     - ``extract_parasitics`` with the kit's extraction rules, then ``write_spef``. The kit's rules hold one corner, so the same parasitics are handed off as ``fre_tile_ss.spef`` and ``fre_tile_ff.spef`` (and likewise for ``fre_top``)
   * - SDC
     - One file for each level and mode (``fre_top_func.sdc``, ``fre_top_shift.sdc``, ``fre_tile_func.sdc``, ``fre_tile_shift.sdc``). Each is the level's constraints read on the routed database at SS with ``SIGNOFF_MODE`` set, then written by ``write_sdc``, so the port budgets carry the reference register measured at SS and the file needs neither the environment nor the sign-off helper procedures. Read back on top-route-2 in the ``func`` mode, they give sign-off's worst slacks at SS and hold at FF, while the top's setup at FF reads 230.6 ps against 236.5 ps, because a session at FF measures another reference register

The tile views are the ones the top is built from (``fre_tile.lef``, ``fre_tile_ss.lib``, ``fre_tile_ff.lib`` and its GDS), and the top views follow the same naming.

What the SRAM-based figures rest on
-----------------------------------

The sixteen SRAMs are the kit's ``fakeram_256x128``. Its LEF is an abstract of 16.72 x 84 um with every signal pin on M4 along one long edge and M1 to M4 blocked. Its Liberty model has one typical corner (0.7 V, 25 C), so the same 218 ps clock-to-output and 50 ps setup are used at SS and at FF. The kit has no layout for it, so the SRAMs are empty cells in the top GDS, and DRC and LVS see only their abstracts.

Every figure that involves the SRAMs is therefore an estimate. That covers the SRAM area, the band height and with it the die's height, the west pin span and the number of M8 straps, and the top utilization. It covers the timing of the paths into and out of the SRAMs at both corners, which is why they take a 10% derate, the 40 ps by which the SRAMs are clocked ahead of the registers' mean to give their inputs the model's hold, and the arrival of the row data at the tiles. It covers the static drop in the grid section, which counts each SRAM at 5 mW, and the top's power of 177.2 mW in top-route-10 at the same 5 mW each. A compiled SRAM with corner models and real power must replace the abstract before these figures can be trusted, and the floorplan is then re-derived from its size.
