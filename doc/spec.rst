FRE specification
=================

FRE is the ordered FP32 reduction engine of one vector core, and each of the chip's 64 cores carries one. It adds a vector of up to 8,192 FP32 elements and an FP32 seed under an element mask, exactly, and rounds the sum once to FP32 with round-to-nearest-even. Because nothing is rounded before the end, the result is the same bit for bit whatever the lane count or the order in which the terms arrive.

The core writes a vector into one of two SRAM banks over a 1,024-bit write port and then sends one row command per row. Each row of 32 elements is read from the bank and broadcast to 32 lanes, and every lane adds one element per cycle into a 320-bit fixed-point accumulator. After a vector's last row, each tile of four lanes resolves its carries and sends its partial sum to the top as five 64-bit segments. The top adds the eight partials and the seed, normalizes and rounds, and returns the result with its tag and flags.

The engine is built in ASAP7 at 850 MHz (1,176 ps) in two levels. ``fre_tile`` holds four lanes and their drain, and it is hardened once and placed eight times. ``fre_top`` holds the sixteen SRAMs, the feeder, the row broadcast, the merge, normalize and round, the result queue and the APB registers. Everything that can be seen at the ports and registers is specified in the FRE interface specification, and this document explains how the design meets it.

Every size in this document is re-derived from the first synthesis. Figures that rest on the ``fakeram_256x128`` abstract or on its typical-only Liberty model are estimates, and they are marked as such.

Number format
-------------

Every term is converted to a 320-bit two's complement integer X whose value is X * 2^-149. The weight 2^-149 is that of the least significant bit of the smallest FP32 subnormal, so every finite FP32 value is an integer multiple of it and converts exactly.

A normal element with biased exponent e (1 to 254) has its 24-bit significand 1.m placed with its least significant bit at bit s = e - 1. A subnormal has the significand 0.m at s = 0, and a zero converts to 0. A negative element is subtracted. NaN and infinity add nothing to the integer and set flags instead (see "Special values and the -0 rule").

.. list-table:: Where terms land
   :header-rows: 1

   * - Value
     - Encoding
     - e
     - s
     - Significand
     - X
     - Limbs, offset
   * - 1.0
     - ``0x3F800000``
     - 127
     - 126
     - ``0x800000``
     - 2^149
     - 3 and 4, 30
   * - -3.5
     - ``0xC0600000``
     - 128
     - 127
     - ``0xE00000``
     - -7 * 2^148
     - 3 and 4, 31
   * - 2^-149
     - ``0x00000001``
     - 0
     - 0
     - ``0x000001``
     - 1
     - 0 and 1, 0
   * - Largest finite
     - ``0x7F7FFFFF``
     - 254
     - 253
     - ``0xFFFFFF``
     - (2^24 - 1) * 2^253
     - 7 and 8, 29

The significand of 1.0 therefore fills bits 126 to 149, which are bits 30 and 31 of limb 3 and bits 0 to 21 of limb 4. The largest finite value reaches bit 276, so every term is below 2^277 in magnitude. A vector has at most 8,192 elements plus the seed, and 8,193 terms are fewer than 2^14, so the exact sum is below 2^291 in magnitude. A 320-bit two's complement integer holds anything below 2^319, which leaves 28 bits to spare. The accumulators work modulo 2^320 and drop the carry out of the top limb, which costs nothing because the true sum always fits.

Exactness is what makes the result independent of order. Take a seed of 2^24 (16,777,216.0) and two elements of 1.0. Sequential FP32 addition rounds 2^24 + 1 back to 2^24 twice, since each is a tie that goes to even, and returns 16,777,216.0 with inexact. FRE forms 2^24 + 2 exactly, which is representable, so it returns 16,777,218.0 with no flag, in any order.

Lanes, limbs and deferred carries
---------------------------------

A lane accumulator is ten 32-bit limbs. Limb i keeps a value v_i and a deferred carry c_i of -1, 0 or +1 that is owed to limb i+1. The lane's value is the sum of v_i * 2^(32i) and c_i * 2^(32(i+1)), taken modulo 2^320.

The aligner cuts the shifted significand into the two adjacent limbs k = s div 32 and k+1, with the offset s mod 32. A 24-bit significand shifted by up to 31 bits needs at most 55 bits, so two limbs always hold it, and k+1 is at most 8. For a positive element the addends a_k and a_(k+1) are the two 32-bit halves, and for a negative element they are the negated halves. Every other a_i is 0.

On every row, each limb of the selected context computes t_i = v_i + a_i + c_(i-1). The new v_i is t_i mod 2^32 and the new c_i is floor(t_i / 2^32), which is always -1, 0 or +1. The carry from limb 9 is dropped. This is one 32-bit add with a small signed carry-in, and it is the loop that sets the clock period, so it is never split. A borrow from a negative element simply moves up one limb per row in the carries, which is why no sign extension is needed.

A context is ten 32-bit values and nine 2-bit carries, 338 bits. With two contexts per lane the 32 lanes hold 64 contexts, 21,632 flops.

A context is clock gated as a whole, so all ten limbs and carries of the selected context are clocked together. A middle row whose element is masked would change nothing, so it leaves the whole context unclocked, while a first or a last row always clocks it (the drain takes segment 0 at the last row's edge). Gating single limbs would lose carries, and the table shows why. One lane gets +1.0, -1.0, -1.0 and -1.0 in one vector, all in limbs 3 and 4 (a_3 is 0 and a_4 is +/-2^21). The lane value is given in units of 1.0.

.. list-table:: Deferred carries for +1.0, -1.0, -1.0, -1.0
   :header-rows: 1

   * - Row
     - a_4
     - v_4
     - c_4
     - v_5
     - c_5
     - Lane value
   * - 1 (first)
     - +2^21
     - 2^21
     - 0
     - 0
     - 0
     - +1
   * - 2
     - -2^21
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 3
     - -2^21
     - 2^32 - 2^21
     - -1
     - 0
     - 0
     - -1
   * - 4
     - -2^21
     - 2^32 - 2^22
     - 0
     - 2^32 - 1
     - -1
     - -2

In row 4, limb 5 takes the -1 that limb 4 owed it after row 3 and passes a new -1 on to limb 6. If only the addressed limbs 3 and 4 were clocked, row 4 would overwrite c_4 with 0 before limb 5 had taken the -1, and the lane would end at (2^32 - 2^22) * 2^128, which is +2,046 instead of -2. For the same reason a first row overwrites the whole context even when its element is masked, since otherwise eight limbs of the previous vector would survive.

The carry left in c_5 after the last row is resolved by the drain. Segment 2 (limbs 4 and 5) leaves as 2^64 - 2^22 with no carry, and segments 3 and 4 take the -1 as a running carry and leave as all ones. The 320-bit partial then reads -2^150, which is -2.0.

Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Feeder
     - top
     - Sixteen ``fakeram_256x128`` in banks A and B, the write register, the bank multiplexers and the re-read after a hold
   * - Row broadcast
     - top
     - ``cmd_q`` and ``hold_q`` at the die centre, sent to every tile. The tag and seed wait in an in-order queue
   * - Lane
     - tile
     - Two-stage aligner and the 320-bit accumulator with ``CONTEXTS`` contexts
   * - Drain
     - tile
     - Carry resolve and merge of the four lanes, one 64-bit segment a cycle
   * - Merge
     - top
     - Seed aligner and running-carry merge of the eight partials and the seed
   * - Normalize and round
     - top
     - Four stages, with the special cases
   * - Result queue
     - top
     - Eight entries behind the valid/ready result port
   * - Registers
     - top
     - APB4 slave on ``pclk`` with snapshots of the ``clk`` domain

Cycles are counted from edge R, at which the SRAM takes the address of a vector's last row. Each line of the table names the edge at which that stage's register is loaded.

.. list-table:: Pipeline of a vector's last row
   :header-rows: 1

   * - Edge
     - Level
     - Stage
     - Work
   * - R-1
     - top
     - port registers
     - ``cmd_q`` and ``hold_q`` sample the ports. ``cmd_q`` drives the SRAM address and enable and goes to all eight tiles
   * - R
     - top, tile
     - SRAM, command stage 1
     - The bank reads the row. Each tile's first command register takes ``cmd_q``
   * - R+1
     - tile
     - input register
     - 128 bits from the bank multiplexer, with command stage 2
   * - R+2
     - tile
     - aligner A1
     - Unpack, classify, shift amount, limb index
   * - R+3
     - tile
     - aligner A2
     - Shift within the limb pair, sign, limb select
   * - R+4
     - tile
     - accumulator
     - Limb add into the selected context
   * - R+5 to R+9
     - tile
     - drain
     - Segment j is resolved and leaves on ``part_data`` at R+5+j
   * - R+6 to R+10
     - top
     - merge tree
     - Segment j of the eight tiles and of the seed is reduced to two carry-save rows at R+6+j
   * - R+7 to R+11
     - top
     - merge add
     - The two rows and the running carry of segment j-1 are added at R+7+j
   * - R+12 to R+15
     - top
     - normalize and round
     - Absolute value, leading one, shift, rounding, flags and special cases
   * - R+16
     - top
     - result queue
     - ``res_valid``

That is 16 cycles from the read to the result, against the specification's limit of 21. The plan had 15, but a nine-operand 64-bit add with its running carry in one cycle arrived at about 1,330 ps at SS in synthesis, so the merge root takes a carry-save register before the carry-propagate add. Only the add of two rows and a 4-bit carry stays inside the carry loop. Five spare cycles remain for extra registers where timing needs them. The port-level statement of this timing is in the FRE interface specification, section "Results and timing".

Contexts and the tile drain
---------------------------

The drain of a tile reads the finished context of its four lanes in place, one 64-bit segment a cycle from the lowest. Segment j covers limbs 2j and 2j+1 of the four lanes with the carries owed into them and the running carry from segment j-1, and the low 64 bits of that sum leave on ``part_data``. Five segments cover the 320 bits, so the drain is busy for five cycles per partial and the context stays busy for five cycles after its last row. Sending segments instead of whole partials keeps each tile to 71 partial wires (``part_valid``, ``part_first``, 64 data bits and 5 flags) instead of 326.

Take a vector whose last row command is in cycle p. Its last row reaches the accumulator at edge p+5, and segment j leaves at edge p+6+j, so the drain reads segment 4 before edge p+10. Two limits follow:

- The next partial can enter the drain only after that, so the next vector's last row must come in cycle p+5 or later. This is issue rule 2.
- A first row in cycle n overwrites its context at edge n+5. If it reuses the context that is draining, n+5 must be p+10 or later, so n must be p+5 or later. An overwrite at the same edge as the drain's last read is allowed, because the drain reads the values before that edge.

With ``CONTEXTS`` = 2 the next vector accumulates in the other context while the previous one drains. Vectors of five rows or more then meet both limits when they follow each other with no gap, and the lanes take one row of 32 elements every cycle. At 850 MHz that is 32 * 850 * 10^6 = 27.2 * 10^9 elements per second, or 32,000 elements per 1,000 cycles, against the specification's 27 G elements/s. With one context a new vector must wait four idle cycles for the drain, and 256-row vectors would run at 256 rows in 260 cycles (31,508 elements per 1,000 cycles), which misses that goal. A third context buys nothing, because the drain still takes five cycles per partial.

A hold delays a row on its way to the accumulator but does not stop the drain, so the five cycles are counted in cycles with ``hold`` low, as the issue rules state.

Feeder and banks
----------------

Bank A is SRAMs A0 to A7 and bank B is SRAMs B0 to B7. SRAM j of a bank holds elements 4j to 4j+3 of every row (``wr_data[128j+127:128j]``), which is exactly the row slice of tile j. A bank is 256 rows of 1,024 bits, one vector of up to 8,192 elements. A written row goes to all eight SRAMs of the fill bank at one address, and a row command reads all eight SRAMs of the drain bank at one address. The two banks therefore never compete for one SRAM, and the single SRAM port is shared only between the refill of a bank and a re-read of the same bank after a hold.

The write port is registered in the feeder next to the SRAMs, so a row reaches the SRAM one edge after it is taken. A bank is free, filling, full or read (the states of STATUS). ``wr_last`` makes the fill bank full and moves the fill pointer to the other bank. The row commands read the drain bank in order, and the bank becomes free again once the vector that reads it has been closed and the written vector in it has ended.

Two rules let both ports run without a gap:

- A first row may come in the cycle after the written vector's ``wr_last``, because the last write lands one edge before the first read.
- The refill of a bank may be taken from the cycle after the last row command that reads it. Its first write reaches the SRAM one edge after the last read.

For 256-row vectors this gives the following steady state.

.. list-table:: Back-to-back 256-row vectors
   :header-rows: 1

   * - Cycles
     - Write port
     - Bank A
     - Bank B
     - Row commands
   * - 0 to 255
     - W0 into A
     - filling
     - free
     -
   * - 256 to 511
     - W1 into B
     - read
     - filling
     - V0 reads A
   * - 512 to 767
     - W2 into A
     - filling
     - read
     - V1 reads B
   * - 768 to 1023
     - W3 into B
     - read
     - filling
     - V2 reads A

Each bank goes round its loop of 256 writes and 256 reads in 512 cycles, and in those 512 cycles the two banks deliver 512 rows, one per cycle. A single extra cycle between ``wr_last`` and the first read, or between the last read and the refill, would make the loop 513 cycles, and for five-row vectors it would cost one cycle in eleven (29.1 elements a cycle).

Issue rules
-----------

The command port has no ready, so the core's sequencer keeps four issue rules, and the engine checks every one. The rules and the outcome of each broken rule are specified in the FRE interface specification, sections "Row commands" and "Broken rules". Each rule comes from one part of the design:

- Rule 1 comes from the write register, which lands the last row one edge before the first read.
- Rule 2 and the free-context condition come from the drain, as derived in "Contexts and the tile drain". The engine checks them against the drain's own busy state, counting only cycles with ``hold`` low.
- Rule 3 comes from the eight-entry result queue.
- Rule 4 keeps ``cmd_q`` empty at every frozen edge.

The n-th paired first row is always paired with the n-th written vector, whatever becomes of either. A vector whose first row comes while its written vector is still being filled fails. Its bank is released once, after both the vector is closed and its written vector has ended, and the rows written in between are never read. Releasing the bank at the close alone would free a bank that is still filling, which either leaves a bank that no command will drain (a hang with ``wr_ready`` low) or makes every later result one vector late.

The feeder counts the pairing as the written vectors ended less the first rows paired, in two 11-bit counters that wrap, and the row command path keeps the bank pointer of the next first row. The difference lies between -1,024 and 2. At -1,024 the command path pairs no further first row: such a row fails as ``early``, its bank pointer does not move and the feeder does not count it, so the count and the pointer name the same written vector at any lead. Without that, a first row that one of them counted and the other did not would leave every later pairing one vector off until reset.

Hold and the re-read
--------------------

``hold`` is registered once at the port, and ``hold_q`` freezes the whole row path on the next edge: the tiles' command stages, the tile input registers, the aligners and every accumulator. The freeze is done with clock-gate enables (the context gates and the pipeline-stage gates, about 60 in a tile) rather than with 21,000 flop enables. ``cmd_q`` itself is not frozen. Under rule 4 it takes no command while ``hold`` is high, so it is empty at every frozen edge. The drain, the merge, the result queue and the write port keep running.

The SRAM read issued at the edge at which ``hold_q`` rises would be lost, because the frozen input register cannot take it. While the row path is frozen, the feeder therefore re-reads the row that the input register will take next, at every frozen edge. No row is lost or taken twice, and a hold costs exactly its own length.

A re-read has priority on the SRAM port. The table shows the case where a hold meets the refill of the bank. Bank A's last row (255) is in ``cmd_q`` at edge L, the writer is waiting to refill A, and ``hold`` is high in the two cycles that end at edges L+1 and L+2.

.. list-table:: Hold at a bank switch
   :header-rows: 1

   * - Edge
     - ``hold_q``
     - ``cmd_q``
     - SRAM A
     - Tile input register
     - Write register
   * - L
     - 0
     - row 255
     - reads row 254
     - row 253
     -
   * - L+1
     - 1
     - empty
     - reads row 255
     - row 254
     - takes row 0 of the refill
   * - L+2
     - 1
     - empty
     - re-reads row 255
     - frozen, row 254
     - waits, ``wr_ready`` low
   * - L+3
     - 0
     -
     - re-reads row 255
     - frozen, row 254
     - waits, ``wr_ready`` low
   * - L+4
     - 0
     -
     - writes row 0
     - row 255
     - row 0 goes to the SRAM

Had the write gone to the SRAM at L+2, it would have taken the port from the re-read. For a one-row vector the write even lands on the address being re-read, and the next vector's row would be summed into this one.

The re-read gives way only when its row is void, that is when a row command after it has failed the row's vector (for example its last row under ``hold``). Such a vector never reaches the drain and returns the error result, so any data the tiles take for the row is harmless. Without the exception, the refill's first row could still wait when the first row of its own vector came, and that vector would fail as early because of a rule that an earlier vector broke (FRE design review, DR-11). The row command path derives a flag for the row it last sent from its ``cmd_q`` registers, and the feeder registers it once more, so the port arbitration, the write gates' enable and ``wr_ready`` stay fed from registers.

Special values and the -0 rule
------------------------------

Each lane classifies every term. A NaN has exponent 255 and a non-zero mantissa, and it is signaling when mantissa bit 22 is 0. An infinity has exponent 255 and a zero mantissa. A masked element is not a term, and the seed is always one. Each context keeps five flags, and a tile sends their OR over its four lanes on ``part_flags`` during all five segments. The merge adds the seed's own flags.

.. list-table:: Flags of a partial
   :header-rows: 1

   * - Bit
     - Set when some term is
   * - 0
     - a NaN
   * - 1
     - a signaling NaN
   * - 2
     - +Inf
   * - 3
     - -Inf
   * - 4
     - not -0 (every term other than -0 sets it, including +0, NaN and infinities)

The round stage looks at the flags first. A NaN, or +Inf together with -Inf, gives the canonical quiet NaN, and invalid is raised for a signaling NaN or for the two infinities. A single infinity gives that infinity. Otherwise the 320-bit sum is rounded. A sum with \|X\| below 2^23 is a subnormal result and is copied exactly. Otherwise, with the leading one at bit p, the biased exponent is p - 22, bits p down to p-23 are kept, and bit p-24 and the OR of the bits below it decide the rounding. A result that rounds to 2^128 or more is the signed infinity with overflow and inexact.

A zero sum has no sign of its own, so bit 4 supplies it. The sum is -0 only when no term sets bit 4, that is when every term, seed included, is -0. Otherwise it is +0.

.. list-table:: Examples
   :header-rows: 1

   * - Seed
     - Terms among the elements
     - Result
     - Flags
   * - -0
     - none (every element masked)
     - -0 (``0x80000000``)
     -
   * - -0
     - -0, +0
     - +0
     -
   * - -0
     - 1.0, -1.0
     - +0
     -
   * - 2^-149
     - 2^-149
     - 2^-148 (``0x00000002``)
     -
   * - 2^24
     - 1.0, 1.0
     - 16,777,218.0
     -
   * - +0
     - 1.0, +Inf
     - +Inf
     -
   * - +0
     - +Inf, -Inf
     - ``0x7FC00000``
     - invalid
   * - +0
     - ``0x7F800001`` (signaling NaN)
     - ``0x7FC00000``
     - invalid
   * - +0
     - ``0x7F7FFFFF``, ``0x7F7FFFFF``
     - +Inf
     - overflow, inexact

Registers and the clock crossing
--------------------------------

The APB4 slave runs on ``pclk`` and never waits for the ``clk`` domain. Its registers are listed in the FRE interface specification, section "Registers". The ``pclk`` side keeps a snapshot of the ``clk`` domain's counters, sticky bits and status, refreshed continuously by a level request and acknowledge. A clear goes to ``clk`` by a level request and acknowledge as well, not by a toggle. With a toggle, a reset of one side alone would make the two toggles differ or agree depending on how many clears came before, so the same reset would clear the counters after one clear and not after two.

A clear request that is pending when ``rst_n`` resets the ``clk`` domain alone must not act after that reset, or it would erase an error set in the first cycles after it. Nor may the ``clk`` side simply ignore it, because the request would then stay high and block every later clear. The ``clk`` reset is therefore synchronized into ``pclk``, where it makes the ``pclk`` side cancel its requests, and after its reset the ``clk`` side acts on a request only once it has seen it low. The minimum ``rst_n`` length in the FRE interface specification, section "Clocks and resets", covers that round trip.

Clocks, resets and modes
------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - 850 MHz (1,176 ps)
     - 200 MHz, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1

The clocks are named ``clk`` and ``pclk`` in the constraints of every mode and level, and the tile has only ``clk``. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Timing is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in both modes.

Both resets are synchronized by two-flop synchronizers (``fre_sync``) in their own domains and then act as synchronous resets, because no ASAP7 scan flop has an asynchronous reset. The clocks must therefore run during a reset. ``rst_n`` reaches each tile through one pipeline register as the tile's active-high ``rst``. Datapath registers have no reset, and the valid bits and the first-row overwrite guard them. What each reset does, alone and together, and each reset's minimum length are specified in the FRE interface specification, section "Clocks and resets". The ``rst_n`` minimum covers the synchronizers, the tile reset register, every valid bit along the row path, drain, merge and result queue, and the cancellation of a pending clear described above.

Scan
----

Every flop is a scan flop. Synthesis maps to ``DFFHQNx*``, and our own odb stage swaps each one for ``SDFHx*`` and stitches the chains in placement order, because the kit's ``scan_replace`` fails on ASAP7. The swap grows a x1 flop from 0.2916 um2 to 0.3645 um2, about 270 um2 in a tile of 3,700 flops, and the floorplan counts it. Clock gates are ICGs whose test enable is ``scan_en``, so every gated flop shifts.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Length
   * - 0 to 15
     - ``clk``
     - Chains 2j and 2j+1 start in tile j, whose scan inputs stay on the ports as in the RTL, and continue through the top's own ``clk`` flops, spread over all sixteen, to the scan output port
     - 1,848 or 1,849 tile flops and 198 or 199 top flops each (top-route-2)
   * - 16
     - ``pclk``
     - The ``pclk`` flops
     - 190 flops (top-route-2)

A tile has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). At 100 MHz the longest chain, 2,048 flops, loads in about 20.5 us.

Floorplan
---------

The die is a rectangle of about 5:2 with the long edges north and south. Its size comes from the utilization targets:

- We estimate a tile of 28,000 cells at about 3,440 um2 of cells, scan flops included, so at 58% it is about 5,930 um2. Eight tiles take about 47,440 um2.
- The top holds sixteen SRAMs of 16.72 x 84 um (22,470 um2) and about 3,000 um2 of cells. At 54% it needs about 47,170 um2 outside the tiles.
- The core is then about 94,610 um2. With 3 um edges and a 5:2 outline, (2.5h - 6)(h - 6) = 94,610 gives h = 198.7 um, so the die is about 497 x 199 um (98,900 um2) and the core 491 x 193 um.
- The SRAMs stand upright, so the band between the tile rows is an SRAM height of 84 um plus 2 um halos, 88 um. Each tile row is then (193 - 88) / 2 = 52.5 um high.
- Four tiles and three 12 um channels fill the core width, so a tile is (491 - 36) / 4 = 113.75 um wide.

That gives tiles of about 114 x 52 um. Top utilization is the top's cells and SRAMs over the core less the tile footprints, 25,470 / 46,990 = 54%. The channels are 12 um, the widest the specification allows.

Outline from the frozen areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaced these estimates, and the outline is derived again from the areas of the frozen RTL. A tile has 4,250.7 um2 of cells after the scan swap, so at 58% its core is 7,329 um2. With its 1.08 um edge on the row and site grid, the tile is 127.224 x 61.02 um (7,763 um2). The top has 24,988 um2 of cells and SRAMs at synthesis. The die is

::

   W = 4 Wt + 3 c + 2 e + 0.108
   H = 2 Ht + b + n + 2 e

with the tile's outline Wt x Ht, the channel c between tiles, the band b, the north strip n, the edge e, and two sites of slack that let the mirrored tiles sit on their pin tracks. The band is the SRAM height plus two halos on the row grid, 88.02 um, and the other four terms are free. The core outside the tiles is

::

   F = 4 Wt (b + n) + 3 c (2 Ht + b + n) + 0.108 (2 Ht + b + n)

and 54% of it is to hold the top's cells and SRAMs, so F may be at most 24,988 / 0.54 = 46,274 um2. The band alone takes 4 x 127.224 x 88.02 = 44,793 um2 of that, which leaves about 1,480 um2 for the strip and the channels together. So:

- The tiles abut. A channel narrower than two halos (4 um) holds no rows, and nothing needs rows there: the write data and the commands cross the north tiles on M7, and the clock reaches the tiles from the band. Each tile is placed with its pins on the M5 tracks, which moves it by up to a site, so c = 0.108 um (two sites); the gaps come out at 0.07 to 0.12 um.
- The north strip holds the write port's first stage beside its pins: 1,024 write-data registers, about 1,100 pin buffers and the eight column clock gates. In the fourteen-row strip of top-route-7 these took 538 um2 at placement and 857 um2 after the route, hold buffers included. Ten rows give 1,375 um2, 62% full after the route, so n = 2.7 um. The north tiles' north edge has no pins and the tile keeps its cells 1.08 um inside its outline, so the strip's rows abut the tiles there without a halo. Every other tile edge and every SRAM edge keeps its 2 um halo.
- The edge carries no cells or straps of its own, so e = 1.08 um (four rows).
- The tile keeps the outline of its first derivation. A narrower, taller tile would shrink the band too, but the die would no longer be about 5:2.

That gives a die of 511.488 x 214.92 um (109,929 um2, 2.38:1) against the limit of 113,000 um2. The top's cells and SRAMs, 25,027 um2 after the scan swap, fill 54.1% of the 46,259 um2 outside the tiles at the floorplan, and 55.3% with the taps and repair buffers of placement (clean build top-route-8; 55.2% in trial top-abut-1). The earlier outline, with 2.16 um channels and a 5.94 um strip above the tiles' halo, was 517.644 x 218.16 um (112,929 um2) and left the top at 50.8% at synthesis (51.9% placed, runs top-route-3 to top-route-7).

::

   north: wr_data bits of tiles k and k+4 above column k,
          wr_valid, wr_last, wr_ready and cmd_* at the centre
   | north strip, 2.7 um: pin buffers, write-data registers, gates  |
   +--------+--------+--------+--------+
   |  T0    |  T1    |  T2    |  T3    |   R0, R0, MY, MY: pins face south
   +--------+--------+--------+--------+
   | SRAM band, 88 um. Column k: A[k] B[k] for Tk and A[k+4] B[k+4] for Tk+4, |
   | with the feeder slice, write registers and bank multiplexers.             |
   | Centre: cmd_q, hold_q, feeder control, merge root, normalize, round and   |
   | the result queue. West end: APB registers and reset synchronizers.        |
   +--------+--------+--------+--------+
   |  T4    |  T5    |  T6    |  T7    |   MX, MX, R180, R180: pins face north
   +--------+--------+--------+--------+
   south: res_*, res_ready and hold at the centre
   west: APB, scan and the resets, with clk at the southwest corner

A strip of ten rows, 2.7 um high, lies between the north tiles and the die edge. The north pins' buffers, the write-data registers and their column clock gates stand there beside the pins, since the nearest other rows are 60 um and more away, in the band. A driver outside the engine could not drive that wire within the slew limit, and the port's 530 ps input budget leaves too little of the cycle for it. Each register instead drives its two SRAMs across the tile on M7 with a whole cycle. The strip adds 1.3% to the die's area.

Data flows from north to south and into the middle. A tile's two SRAMs sit beside it in the band, so the 128-bit row path is short. In each column the four SRAMs and their halos take 4 x 20.72 = 83 um of the 126 um column pitch, which leaves about 43 um for the two feeder channels that the SRAM pin edges face.

All ``fre_tile`` signal pins are on the long edge that faces the band, about 216 pins on 114 um, with the partial pins at one end. The east tiles are mirrored, so every partial leaves toward the merge root at the centre. ``cmd_q`` and ``hold_q`` also sit at the centre, so no lane is more than about 350 um from them (about 290 um to the farthest tile pin and up to 60 um inside the tile).

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's power. Over an upright SRAM, M1 to M4 are blocked, M5 and M7 run north to south, and M8 and M9 are power, so only M6 runs east to west. That is 84 / 0.064 = 1,312 tracks, about 980 after the global router's 25% layer adjustment. The worst cut, through a column-1 SRAM west of the merge root, carries at most the four west partials (4 x 71 = 284 wires), about 60 command and control wires and up to 128 ``row_data`` wires, about 470 in all, under half the usable tracks. Full 326-wire partials would have needed 1,492, more than the raw track count. The 256 write bits of column k cross tile k on M7, which has about 1,780 tracks over a tile.

A tile's power grid has M1 and M2 rails and M5 and M6 straps, with its power pins on M6. The top's straps are on M8 and M9, with via stacks down to the tiles' M6 and to M5 straps over the SRAMs' M4 power pins. At the top, M6 straps stand every 5.4 um, which takes 12% of M6's tracks over the band, with one pair in the middle of the north strip. The specification's 3% static IR drop per rail is shared as 1.5% in a tile and 1.5% at the top, because the drops of the two levels add. Each SRAM is counted at 5 mW. Flops and clock buffers are LVT, and SLVT is used on at most 25% of cells.

Clock tree
----------

``clk`` enters at the southwest corner, where the core cluster's spine taps it. A buffered trunk carries it about 350 um to the die centre, and a balanced tree takes it from there to the eight tile clock pins, the SRAMs and the top's flops. Balancing from the centre keeps the east tiles level with the west ones, which matters because the launch registers ``cmd_q`` and ``hold_q`` are at the centre. The SRAM clock pins are kept off the macro tree and hung on the register tree.

The top's tree is built by our own script (``flow/scripts/fre_top_clock.tcl``) around the tree builder. Five ``BUFx12f`` buffers, about 70 um apart, carry the clock up the band's west end and along its middle to the centre. From there the tile branch is our own: one buffer halfway to each half's middle, one in the middle of each half, and one between the north and south tile of each column, which drives both tiles' clock pins. No branch wire is longer than about 70 um, because ASAP7's M5 has about 19 ohm/um and a 300 um wire alone takes 150 ps. The register branch starts at the same centre buffer, and the tree builder makes its tree for the top's flops and clock gates.

Three steps follow the tree builder. Each clock gate whose registers arrive more than 25 ps after the ungated ones takes its clock from one buffer level higher, since the tree builder does not balance gated branches and a gate with its own subtree adds about 80 ps. The upper nets of the tree builder's tree span up to 200 um, so a gate more than 70 um from the new net's driver reaches it through a buffer every 70 um, which keeps the gate's clock slew low. Each column's two SRAMs are clocked by a buffer between them, fed from the input net of that column's write gate, so that they are clocked ahead of the write-data registers behind the gate. That gives the SRAM inputs the 50 ps of hold that the SRAM model asks for, and the read data a head start into the tiles. Finally the earlier of the two branches gets delay buffers at its root until the top's registers and the tiles' registers, counted as the tile pin's arrival plus the midpoint of the tile's own insertion from its timing model, meet at the same mean.

.. list-table:: Clock budget
   :header-rows: 1

   * - Part
     - Budget
   * - Top, ``clk`` pin to the tile clock pins
     - about 350 ps
   * - Tile, clock pin to its flops
     - about 150 ps
   * - Top, ``clk`` pin to its own flops and SRAM clock pins
     - about 500 ps, matched to the tile flops
   * - Insertion delay through both levels
     - about 500 ps, against the limit of 595 ps (about 95 ps margin)
   * - Skew through both levels
     - limit 100 ps

The skew limit is not split between the levels. It is measured through both, so the tile's own skew adds to whatever the top leaves.

The tiles' registers arrive up to about 55 ps after the mean of the top's registers at SS, so the top's tree may bring none of its registers much more than 45 ps before that mean. The tree stage holds the tree to that on its placement estimates: after the first balance, every subtree whose registers all arrive more than 25 ps before the mean gets delay buffers at its root, chosen by their measured delay, the late leaves are hung again, and the two branches are balanced once more. The tree stage and the global route each write their netlist and parasitic estimates, and the project's flat check (``make check-tree-skew``) times the clock through both levels on each of them with the routed tile linked in, against the same 100 ps and 595 ps as after the route. The ECO after routing keeps its three corrections as a safety net on the extracted wires: a leaf whose registers lie in groups far apart gets a buffer of its own for each distant group, a subtree whose registers all arrive more than 25 ps before the mean gets buffers ahead of it, and a port register still more than 45 ps from the mean moves to a timely leaf of its branch (run record "Early branches, split leaves, and the tenth clean build"). The run record of each clean build gives how many buffers and moves each of them made.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix can be made in the metal layers alone. Each group is placed at detailed placement, after the repairs and the scan stitching and before legalization (``flow/scripts/spares.tcl``), at a row site chosen so that every register of the level has a group within the reach below. The sites are chosen by a greedy cover over a 10 um grid of row starts, so the groups follow the registers: in a tile they spread over the whole core, and at the top they stand in the feeder columns between the SRAMs, along the north strip, at the merge root and the control at the centre, and by the APB registers at the west end. Legalization moves a group by a few um at most, so every register keeps a group within about 20 um of wire.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Each group holds
     - Reach at placement
     - Groups, cells, area (trial top-spare-1, placed)
   * - ``fre_tile``
     - 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx2``, ``BUFx2``, ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``, ``AO22x1`` (a two-input mux with an inverter on its select), 2 ``SDFHx1``, and a ``TIELOx1``, all LVT
     - 15 um
     - 25 groups, 375 cells, 48.5 um2, 1.13% of the tile's cell area; every register within 14.8 um of a group's centre
   * - ``fre_top``
     - ``NAND2x1``, ``NOR2x1``, 2 ``INVx2``, ``BUFx2``, ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``, ``AO22x1``, ``SDFHx1``, and a ``TIELOx1``, all LVT
     - 17 um
     - 41 groups, 492 cells, 57.4 um2, 2.07% of the top's cell area; every register within 16.4 um of a group's centre

.. figure:: fre_tile_placed.png

   The placed tile of trial top-spare-1, its 25 spare groups in red (``make pictures``).

.. figure:: fre_top_placed.png

   The placed top of trial top-spare-1, its 41 spare groups in red: along the north strip, in the feeder columns between the SRAMs, at the centre and at the west end (``make pictures``).

Every instance is named ``spare_G_I``, with G the group and I the cell's place in the list above, and the tie cell ``spare_G_tie``. Every input of a group, the flops' clock, scan enable, scan input and data included, is tied to the group's ``TIELOx1`` on the net ``spare_G_low``, and every output is left open. The gates and the tie nets are marked dont-touch, so that no repair resizes or removes them. The spare flops are ``SDFHx1``, the scan chains' own flop. They are added after the stitching, so they are in no scan chain, and with their clock tied low they are off the clock tree: the tree builder sees no sink there, and the project's own checks count them apart (``check_cells`` counts spare cells apart from the design's, the scan check leaves them out of the chain count, and the flat timing check names them and leaves them out of the clock's arrival).

A metal-only fix starts from the released layout and changes no cell's master or place. It takes the spare cells it needs from the nearest group, disconnects their inputs from ``spare_G_low`` and connects them, and their outputs, to the design's nets. A spare flop is clocked by joining its clock pin to the nearest leaf net of the clock tree, a leaf buffer's output, whose load then grows by one clock pin (about 0.6 fF). A new register joins no scan chain; its scan enable and scan input stay tied low. Every touched net is rerouted incrementally, and sign-off's ``frozen`` check with ``base_layers`` kept judges the result, excepting ``spare_*`` by name. The spare outputs that a fix leaves open keep their constant value.

The spares come out of the white space. Each level's footprint and the die keep their outline, and the project's cell check counts spares apart, so the planned cell counts keep their meaning. The tile's groups take about 1% of its cell area. The top's registers lie in long thin areas, the north strip and the feeder columns, so the same reach takes 41 groups, and the top's groups hold one flop and one NAND2 and NOR2 each to stay near 2%. The cell check holds each level between 0.5% and 2.5%, with every register within 20 um of a group's centre.

A fix also clears the dont-touch mark of the spare cells and the tie net that it uses, since the database refuses to disconnect a pin from a dont-touch net.

Tile ports and budgets
----------------------

.. list-table:: ``fre_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Budget at the tile
     - Meaning
   * - ``clk``
     - in
     -
     - Main clock
   * - ``rst``
     - in
     -
     - Synchronous reset, active high, from the top's reset pipeline register
   * - ``row_data[127:0]``
     - in
     - arrives 650 ps after the clock
     - Elements 4j to 4j+3 of the row, element 4j+i at [32i+31:32i]
   * - ``row_valid``, ``row_mask[3:0]``, ``row_first``, ``row_last``, ``row_context[1:0]``
     - in
     - arrive 600 ps after the clock
     - Row command from ``cmd_q``. A mask bit high makes its element a term
   * - ``hold``
     - in
     - arrives 600 ps after the clock
     - ``hold_q``. Freezes the row path at the edge that ends the cycle
   * - ``part_valid``, ``part_first``, ``part_data[63:0]``, ``part_flags[4:0]``
     - out
     - required 760 ps before the next edge
     - One segment a cycle, ``part_first`` with segment 0
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     -
     - inputs arrive 0.8 of the period after the clock, outputs required 0.4 of it before the next edge and held 40 ps after it
     - Two scan chains

The first budgets (row data 550 ps, partials 500 ps, scan 0.4 of the period) were estimates. The flat timing check measures each group in the routed top and in the tile alone, and in the second routed top (top-route-2) row data arrived at 577 ps, the merge needed the partials 708 ps before the edge, scan data into a tile arrived at 800 ps, and the next piece of a chain took a tile's scan output up to 35 ps after the edge. The tile alone still met setup with row data up to 893 ps and partials required up to 944 ps before the edge, and hold with its scan output held 48 ps. The budgets above lie between the two, with at least 50 ps for the top and 180 ps for the tile on the data groups, and the tile is closed at them. The check fails wherever the routed top breaks one.

The tile's timing view carries neither these budgets nor a slew limit at its pins: at a pin it asks only for the tile's own path behind it. So the top's repairs bound every path into the row data and command pins by the budget, less the flow's 30 ps input margin, plus the least setup that the view asks at those pins, and the top's constraints set the kit cells' 320 ps slew limit on every pin of the level, so that the repairs and sign-off judge the tiles' pins too (run record "The eighth clean build, and what it showed"). The commands, ``hold`` and the tiles' reset reach every tile, and each column of tiles, a north and a south tile, has its input pins at one x across the band, with a channel of rows between its two SRAMs right there. Before the placement repair, each of those nets gets a buffer of its own for every column it reaches, placed in that channel midway between the column's pins, so the net ends in the band. Without it, the repairs' repeaters of such a net could land over a tile and be legalized into the north strip, and ``row_valid`` reached tiles 3 and 7 at up to 420.9 ps (trial top-fix-2).

These budgets are our own and are not locked. They split each boundary path of 1,176 ps between the two levels. Both levels count from the clock edge at their registers, the tile's share pays the 35 ps setup uncertainty, and skew between the levels comes out of the margins. The path figures are rough SS estimates from the kit's tables (a DFF clock-to-output of about 70 ps and about 1 ps per um of repeated wire), and the first placement replaces them. The SRAM figure comes from its typical-only model, so it is an estimate too.

.. list-table:: Boundary budgets
   :header-rows: 1

   * - Path
     - Top share
     - Top path (estimate)
     - Tile share
     - Tile path (estimate)
   * - SRAM to tile input register (``row_data``)
     - 650 ps
     - SRAM clock-to-output 218, bank multiplexer and driver 60, up to 90 um across the band 90, total about 370 ps
     - 1,176 - 650 - 35 = 491 ps
     - input buffering and setup, about 80 ps
   * - ``cmd_q`` and ``hold_q`` to every lane (row command, ``hold``)
     - 600 ps
     - ``cmd_q`` clock-to-output 70, up to 290 um to the farthest tile pin with its fan-out 290, total about 360 ps
     - 1,176 - 600 - 35 = 541 ps
     - up to 60 um and the spread to about 60 clock-gate enables, about 200 ps, and the ICG enable setup of about 45 ps
   * - Drain register to merge (``part_*``)
     - 760 ps
     - about 180 um from the tile pin to the merge root 180, then the nine-operand 64-bit add
     - 1,176 - 760 - 35 = 381 ps
     - drain register clock-to-output and output buffer, about 120 ps

The top's margin on ``row_data`` (about 180 ps) and on the command (about 240 ps) covers the 100 ps of skew. The tight path is the merge. The tile's ``part_*`` outputs come straight from the drain register, so in the flat timing the top sees them about 120 ps after the clock rather than 641 ps, and the add has several hundred picoseconds. If it still does not fit, the segments are registered at the merge root, which takes one of the six spare cycles. The project's own flat timing check across the hierarchy must show that ``hold_q`` and ``cmd_q`` reach every lane in the following cycle.

Sizes
-----

The measured column is filled from the first synthesis and floorplan, and every size above is then re-derived from it. Figures that involve the SRAMs rest on the ``fakeram_256x128`` abstract (16.72 x 84 um, pins on M4 on one long edge, M1 to M4 blocked) and on its typical-only Liberty model (one typical corner at 0.7 V and 25 C, so the same 218 ps clock-to-output and 50 ps setup serve every corner). The SRAM area, the band height, the top utilization, the SRAM timing and the IR drop with 5 mW per SRAM are therefore estimates.

.. list-table:: Planned and measured sizes
   :header-rows: 1

   * - Item
     - Planned
     - Measured (run)
   * - Tile placed cells
     - 28,000, about 3,700 flops
     - 29,734 with 3,697 scan flops (top-route-9 and top-route-10)
   * - Top placed cells
     - 19,000, about 5,000 flops
     - 18,774 with 3,369 scan flops (top-route-9 and top-route-10)
   * - All levels, placed cells
     - about 243,000
     - 256,646 (top-route-9 and top-route-10)
   * - Tile footprint
     - about 114 x 52 um at 58%
     - 127.224 x 61.02 um at 58.6% (top-route-9 and top-route-10)
   * - Die
     - about 497 x 199 um, 99,000 um2
     - 511.488 x 214.92 um, 109,929 um2 (top-route-8 to top-route-10)
   * - Top utilization
     - 54%
     - 54.1% at the floorplan, 55.1% placed (top-route-9 and top-route-10)
   * - Clock insertion and skew
     - about 500 ps, skew within 100 ps
     - 439.7 to 515.7 ps, skew 76.0 ps at SS (top-route-10, flat timing)
   * - Latency (bench figure ``latency_cycles``)
     - 16 cycles
     - 16 (bench run ``test=workload``)
   * - Throughput (bench figure ``elements_per_kcycle``)
     - 32,000
     - 32,000 (bench run ``test=workload``)

The planned cell counts above are size estimates, and our own check (``make check-cells``) holds the placed cells of each level and of the whole engine to them within 10%. Sign-off's ``cells`` limit is a different figure: a ceiling on each level's synthesized cells, 56,000 for the tile and 38,000 for the top, twice each level's estimate, because synthesis settings alone can move a count by half. A level that stays under its ceiling can still miss its estimate, and the estimate is judged by the placed count only.

The tile came out 31% larger in footprint than planned, so the die grew while the band kept the same SRAMs. The outline was then derived again from the frozen areas (section "Outline from the frozen areas").

``CONTEXTS`` is set at the first synthesis to the value that brings the tile nearest 28,000 cells, within 1 to 3. The throughput goal needs two, as derived in "Contexts and the tile drain".

Verification
------------

A Python reference model computes the exact sum with integers and rounds it once. The self-checking top testbench is written from the FRE interface specification and this document, and it checks every tile where it stands. Its runs and the findings that each one covers are listed in the FRE design review. The sustained workload prints the latency and throughput figures above and gives the activity for power.

The testbench reads the context count from CONFIG and follows it, so the same twelve runs check every size from 1 to 3. The size is set once, by ``CONTEXTS`` in the package, for the top and the tiles alike. The sign-off bench runs only the built size of 2, and our own check (``make check-contexts``) runs all twelve at 1 and 3. The table gives its results in the clean build of commit 2d45600 (run top-route-3), and for size 2 the bench sign-off run of the same build.

.. list-table:: Bench runs at each context count
   :header-rows: 1

   * - ``CONTEXTS``
     - Runs passed
     - Back-to-back 256-row vectors (elements per 1,000 cycles)
     - Latency (cycles)
   * - 1
     - 12 of 12
     - 31,507
     - 16
   * - 2 (the build)
     - 12 of 12
     - 32,000
     - 16
   * - 3
     - 12 of 12
     - 32,000
     - 16

With one context every 256-row vector takes 260 cycles, as derived in "Contexts and the tile drain", and the bench truncates 8,192,000 / 260 to 31,507. That misses the specification's 27 G elements/s, so the build keeps two contexts. A third context runs at the same 32,000.

``fre_top`` had its own ``CONTEXTS`` parameter at first, which reached the row command path and the registers but not the tiles. Given to the instance alone, a size of 3 failed every run, because a row sent to context 2 selected no context in a two-context tile. The hardened tile is built at the package's size in any case, so ``fre_top`` now takes the size from the package as well (run record "Outline, write port and clock of the third top").
