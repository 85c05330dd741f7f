The north strip's overflow, and a write gate above the register root
====================================================================

The top's global route in the clean build top-route-16 (commit ebba44c) ended with overflow 86 after its 30 congestion iterations, in grid cells at the west end of the north strip (x = 11 to 17 um) and over tile 0 just under it, and in two at the strip's east end (run record "The kit's rules over the whole die, and the sixteenth clean build").

What was read
-------------

On top-route-16's databases of the top (``4_1_tree.odb``, ``4_cts.odb``, ``5_1_grt`` log), with the tile of the same build:

- The overflowing nets are column 0's write-data pin buffers, hold buffers and registers in the strip, and three nets from pin buffers in the strip to the SRAM band that detour over tile 0, where no horizontal track is free. The strip is ten rows (2.7 um) between the tiles' top edge and the core's; every horizontal wire of its cells runs in it.
- The strip's cells (taps and fill left out) covered, in 20 um bins from the west, 60%, 96% and 81% of its rows from x = 0 to 60 um, and 95% and 94% from x = 460 to 500 um. The strip held 2,998 ``HB4xp67`` hold cells of the 3,588 in the top: one ahead of each write-data pin buffer (1,027), 969 on the write-data registers' data inputs, 536 on their scan inputs and the rest in chains. The cells of column 0's span (x = 9 to 57 um) are its 128 pin buffers and registers, 128 buffers that carry each register's output across the tile, and about 500 hold cells.
- Hold before the repair after the tree (``repair_timing -hold``, SS and FF, margin 15 ps) was worst at column 0's write-data registers: -134.4 ps at SS (``wr_data[30]`` into ``u_feeder.g_column[0].write_data_q[30]``), TNS -91,555 ps. The write port's inputs count their delays from the register nearest the registers' mean, and OpenSTA takes no reconvergence credit between such an input and a register, so each write-data input needs its register's lateness plus the full on-chip variation of the clock path and the uncertainty: -66.8 ps at column 7 up to -134.4 ps at column 0.
- Clock arrivals at SS on the tree stage's estimates, against the mean of the top's registers: column 0's 128 write-data registers +36.4 to +40.2 ps, every other register group within -30 to +18 ps. The flat tree-skew check on the same database (the routed tile linked in) read 70.2 ps at SS, latest ``u_feeder.g_column[0].write_data_q[4]``.
- The tree stage's log shows why. The lifts of the clock gates had brought column 0's gate, which stands with its registers at the die's west end, onto the register branch's root, 280 um away through three repeaters, at 42.2 ps late by their own measure; the lift goes no higher than the root, and the steps after it (the SRAM buffers on the tree's nets, the late leaves, the branch balance, the early-branch step) left its registers 38 ps after the mean.

So the cause is one write gate whose registers the lifts could not bring to the mean: its lateness doubles its inputs' hold, whose cells fill the strip at its span to 96%, push cells west, and leave the strip's horizontal tracks over capacity. The same can happen at any write gate that ends late on the root; the east end (column 3, +9 ps) came close at 94%.

Change
------

Commit 1ff9d8f. After the first branch balance, ``lift_gates_above_root`` (``flow/scripts/fre_top_clock.tcl``) measures each clock gate that hangs on the register root, and moves any whose registers arrive more than ``CLOCK_GATE_ROOT_LATE_PS`` = 25 ps after the registers' mean at SS onto the root's input net, ahead of the root buffer. A gate whose enable then keeps less than ``CLOCK_GATE_ENABLE_PS`` of setup slack goes back. ``balance_branches`` moves such a gate with the root behind every delay buffer it adds, so that the gate does not fall ahead of the branch (a gate above the balance's delays fell 114 ps ahead of the registers in an early trial). The early-branch step that follows delays the gate's subtrees if it overshoots.

Trial top-root-1
----------------

The top of top-route-16 from its placed database (``3_place.odb``, the same tile) through the tree stage, the repair after it and the global route, 14 threads, with commit 1ff9d8f's scripts:

.. code-block:: text

   fre_top_clock: u_feeder.g_column\[0\].u_write_gate.gate 39.4 ps late at SS on the root, clock from clk_delay_1_net above it
   fre_top_clock: u_feeder.g_column\[0\].u_write_gate.gate above the root, enable slack 33.5 ps
   fre_top_clock: 1 gates above the root

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-16
     - top-root-1
   * - Column 0's write-data registers against the mean, SS
     - +36.4 to +40.2 ps
     - -4.8 to -1.3 ps
   * - Write-data register groups against the mean, SS
     - -29.9 to +40.2 ps
     - -31.2 to +14.9 ps
   * - Clock skew through both levels at the tree stage (``flat_timing.py --clock-only``, the routed tile linked in)
     - 70.2 ps at SS, 65.7 ps at FF; latest column 0's write-data registers
     - 64.9 ps at SS, 42.3 ps at FF; latest tile 5's drain registers
   * - Worst hold before the repair after the tree, SS and FF
     - -134.4 ps, TNS -91,555 ps
     - -69.8 ps, TNS -48,871 ps
   * - Hold cells in the top, in the strip
     - 3,588, 2,998
     - 2,956, 2,392
   * - Strip fill in 20 um bins, x = 0 to 60 um
     - 60%, 96%, 81%
     - 47%, 91%, 67%
   * - Strip fill, x = 460 to 500 um
     - 95%, 94%
     - 91%, 87%
   * - Global route
     - overflow 86 after 30 extra iterations
     - no overflow after 6 extra iterations, 453,106 um
   * - Setup and hold after the global route's repair, flow's terms
     - 
     - +5.87 ps, +5.20 ps

The trial's global route is the test of this change: the same database had overflow 86 without it. Its detailed route was started on six threads beside the clean build that follows and stopped after its first pass, since that build routes the same flow.

In the clean build top-route-17
-------------------------------

The clean build top-route-17 of commit 1ff9d8f (run record "The seventeenth clean build") placed its top against its own tile, whose tree differs from top-route-16's. There no gate ended on the root late, and the step moved none (``0 gates above the root``). Five write gates ended below the root 25 to 43 ps after the registers' mean at SS (columns 4, 0, 3, 7 and 1, on its tree-stage database), the worst hold before the repair was -95.2 ps (TNS -71,177 ps), and the strip's fill was 46%, 91% and 66% in the bins from x = 0 to 60 um and 96% and 94% from x = 460 to 500 um. Its global route converged after 2 extra iterations with no overflow (443,751 um), setup +7.60 ps and hold +12.87 ps after its repair in the flow's terms.

Trial top-root-2: every late gate lifted again
----------------------------------------------

To reach the gates late below the root as well, a trial lifted every gate still more than 25 ps late after the first balance one level per round (four rounds), up to the root's input, on top-route-17's placed top and tile (eight threads). It made ten lifts and put no gate above the root; column 0's gate read 37.3 ps late, then 47.0 ps one level higher, since the reach chain to a higher net is longer. The write-data groups ended within -12.5 to +23.6 ps (-11.3 to +43.4 ps in top-route-17), but the worst hold before the repair was -90.3 ps with TNS -78,157 ps (worse than the build's), the strip's fill stayed within two points of the build's in every bin (46%, 91%, 70% at the west end, 96% and 94% at the east end), and the global route needed 6 extra iterations (454,747 um) where the build needed 2. The change was not taken into the flow.

What remains
------------

Each write-data input needs about 65 ps of hold at SS even where its register arrives at the mean: the on-chip variation of the whole clock path counts in full between an input timed from the register nearest the mean and the capturing register, with the 8 ps uncertainty on top. That takes two to three ``HB4xp67`` cells on every one of the 1,024 inputs, in the strip beside the register, and with the pin buffers, the registers and the buffers that carry each register's output across the tile, the strip's rows stand at 85 to 96% over most columns in every build read here. A late write gate adds about one cell per input for each 30 ps. The strip therefore has little room left wherever a column's registers end late, and the global route's extra iterations (2 to 6 in these runs) show how close it runs.
