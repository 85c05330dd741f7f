FRE integration notes
=====================

Each vector core carries one FRE. The engine takes vectors from the core's vector register file over a 1,024-bit write port on its north edge, takes row commands from the core's sequencer on the same edge, and returns one FP32 result per vector on a valid/ready port on its south edge. The hold input on the south edge lets the core pipeline stall the engine's row path. APB4 registers, scan and the resets are on the west edge, and ``clk`` enters at the southwest corner. The ports and registers are specified in the FRE interface specification, and the design behind them in the FRE specification.

Issuing work
------------

The core writes a vector into the next bank with ``wr_valid``, ``wr_ready`` and ``wr_last``, then sends one row command per row, with ``cmd_first`` on the first and ``cmd_last`` on the last. The command port has no ready, so the sequencer must keep four rules, given in full in the FRE interface specification, section "Row commands":

1. A vector's first row comes at least one cycle after its written vector's ``wr_last`` was taken, and it reads no more rows than were written.
2. A vector's last row comes at least five cycles with ``hold`` low after the previous drained vector's last row, and a first row comes only when a context is free. Back-to-back vectors of five rows or more always meet this rule.
3. At most eight reductions are outstanding, from the first row command to the result handshake.
4. No command is presented while ``hold`` is high.

A broken rule never hangs the engine or changes another vector's result. The failing vector returns the canonical NaN with invalid in its place, and a sticky bit in ERROR names the rule (section "Broken rules").

With two contexts and back-to-back 256-row vectors, the engine takes one row of 32 elements every cycle. The cycle in which each result appears is given in section "Results and timing".

Port budgets
------------

The budgets below are the specification's. An input delay is the time after the clock edge at which the core delivers a signal at the pin, and an output delay is the time the core needs between the pin and its capturing edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ``wr_valid``, ``wr_last``, ``wr_data[1023:0]``
     - north
     - input 530 ps
   * - ``wr_ready``
     - north
     - output 530 ps
   * - ``cmd_valid``, ``cmd_first``, ``cmd_last``, ``cmd_mask[31:0]``, ``cmd_tag[7:0]``, ``cmd_seed[31:0]``
     - north
     - input 530 ps
   * - ``hold``, ``res_ready``
     - south
     - input 470 ps
   * - ``res_valid``, ``res_data[31:0]``, ``res_tag[7:0]``, ``res_flags[2:0]``
     - south
     - output 640 ps
   * - APB4 inputs and outputs
     - west
     - 50% of the ``pclk`` period
   * - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - west
     - 40% of the shift period
   * - ``rst_n``, ``presetn``
     - west
     - asynchronous, synchronized inside
   * - ``clk``
     - southwest corner
     -

Every port is modelled as driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, and the minimum port delays are 0. The write bits of tiles k and k+4 sit above column k, and the valid, ready, last and command pins sit at the centre of the north edge. The result, ``res_ready`` and ``hold`` pins sit at the centre of the south edge. The LEF abstract gives the exact pin positions.

Clock
-----

``clk`` enters at the southwest corner, where the core cluster's spine taps it, and the engine's own tree carries it to the die centre and out to every register. The budget for that insertion delay and the skew limit are in the FRE specification, section "Clock tree". The core must balance its own launch and capture registers for these ports against that insertion, so that the engine's registers and the core's see the edge at the same time. The Liberty models are written from the routed engine with its propagated clock, so their arcs from ``clk`` to the outputs, and the setup and hold at the inputs, already include the insertion. The measured insertion and skew are entered in the FRE specification, section "Sizes", once the clock tree is built.

``pclk`` is asynchronous to ``clk`` and needs no balancing against it.

Reset sequence
--------------

Both resets are synchronized inside the engine and act synchronously, so ``clk`` and ``pclk`` must run while they are asserted. A full reset is:

1. Assert ``rst_n`` and ``presetn``, in any order.
2. Keep each low for at least its minimum length, given in the FRE interface specification, section "Clocks and resets".
3. Release them. Send no row command before the ``clk`` domain has left reset as that section states. ``wr_ready`` low and STATUS.clk_reset show the reset while it lasts.

A reset of ``rst_n`` alone loses every vector in flight without a result and frees both banks, so the core must drop its own count of outstanding results and written vectors at the same time. A reset of ``presetn`` alone leaves the engine running and its counters and sticky bits untouched.

Hand-off views
--------------

Every view is built by the Makefile from a clean checkout, for the tile and for the top, and ``make views`` collects them in ``build/views``. Nothing in this list is kept in the repository.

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
     - ``write_timing_model`` on the routed database with extracted parasitics, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), in the ``func`` mode. Each corner is written in a session of its own, because with both loaded the fast model got the slow clock-to-output, and from the SDC without driving cells, which the command would otherwise count into every arc. The tile also has a TT model. The command sets the SDC's derates aside, so the engine's arcs hold no on-chip variation of its own paths (run record "Engine Liberty against its routed timing")
   * - SPEF
     - ``extract_parasitics`` with the kit's extraction rules, then ``write_spef``. The kit's rules hold one corner, so the same parasitics are handed off as ``fre_tile_ss.spef`` and ``fre_tile_ff.spef`` (and likewise for ``fre_top``)
   * - SDC
     - One file for each level and mode (``fre_top_func.sdc``, ``fre_top_shift.sdc``, ``fre_tile_func.sdc``, ``fre_tile_shift.sdc``). Each is the level's constraints read on the routed database at SS with ``SIGNOFF_MODE`` set, then written by ``write_sdc``, so the port budgets carry the reference register measured at SS and the file needs neither the environment nor the sign-off helper procedures. Read back on top-route-2 in the ``func`` mode, they give sign-off's worst slacks at SS and hold at FF, while the top's setup at FF reads 230.6 ps against 236.5 ps, because a session at FF measures another reference register

The tile views are the ones the top is built from (``fre_tile.lef``, ``fre_tile_ss.lib``, ``fre_tile_ff.lib`` and its GDS), and the top views follow the same naming.

What the SRAM-based figures rest on
-----------------------------------

The sixteen SRAMs are the kit's ``fakeram_256x128``. Its LEF is an abstract of 16.72 x 84 um with every signal pin on M4 along one long edge and M1 to M4 blocked. Its Liberty model has one typical corner (0.7 V, 25 C), so the same 218 ps clock-to-output and 50 ps setup are used at SS and at FF. The kit has no layout for it, so the SRAMs are empty cells in the top GDS, and DRC and LVS see only their abstracts.

Every figure that involves the SRAMs is therefore an estimate. That covers the SRAM area and the band height, the top utilization and die size, the timing of the paths into and out of the SRAMs at both corners, the SRAM arcs inside the top's Liberty models, and the static IR drop, which counts each SRAM at 5 mW. A compiled SRAM with corner models and real power must replace the abstract before these figures can be trusted, and the floorplan is then re-derived from its size.
