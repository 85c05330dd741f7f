FRE interface
=============

FRE sums one FP32 vector of up to 8,192 elements and a seed under an element mask, and returns the exact sum rounded once to FP32 with round-to-nearest-even. The core writes a vector into a bank over the write port, then sends one row command per row. Each vector returns exactly one result on the result port, in the order the vectors were opened, under the tag of its first row.

This page is the reference for everything that can be seen at the ports and registers. The arithmetic is in the specification (section "Number format"), and a testbench must be able to predict every output from what is written here.

Ports
-----

Every port of the ``clk`` group is sampled at the rising edge of ``clk``. A signal is "in cycle n" when it is sampled at edge n.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Main clock, 850 MHz (1,176 ps)
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``wr_valid``
     - in
     - ``clk``
     - A row is offered on ``wr_data``
   * - ``wr_last``
     - in
     - ``clk``
     - The row is the last row of the written vector
   * - ``wr_data[1023:0]``
     - in
     - ``clk``
     - One row of 32 elements, element i at bits [32i+31:32i]
   * - ``wr_ready``
     - out
     - ``clk``
     - The row is taken in a cycle in which ``wr_valid`` and ``wr_ready`` are both high
   * - ``cmd_valid``
     - in
     - ``clk``
     - A row command. The port has no ready
   * - ``cmd_first``
     - in
     - ``clk``
     - The row is the first row of a vector
   * - ``cmd_last``
     - in
     - ``clk``
     - The row is the last row of a vector (a one-row vector has both)
   * - ``cmd_mask[31:0]``
     - in
     - ``clk``
     - Bit i high makes element i of the row a term
   * - ``cmd_tag[7:0]``
     - in
     - ``clk``
     - Tag of the vector, taken with the first row
   * - ``cmd_seed[31:0]``
     - in
     - ``clk``
     - FP32 seed of the vector, taken with the first row. The seed is always a term
   * - ``hold``
     - in
     - ``clk``
     - Freezes the row path on the cycle after it is sampled
   * - ``res_valid``
     - out
     - ``clk``
     - A result is offered
   * - ``res_data[31:0]``
     - out
     - ``clk``
     - FP32 result
   * - ``res_tag[7:0]``
     - out
     - ``clk``
     - Tag of the vector
   * - ``res_flags[2:0]``
     - out
     - ``clk``
     - [0] invalid, [1] overflow, [2] inexact
   * - ``res_ready``
     - in
     - ``clk``
     - The result is taken in a cycle in which ``res_valid`` and ``res_ready`` are both high
   * - ``pclk``
     - in
     - 
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``
     - in
     - ``pclk``
     - APB4 requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB4 completer signals
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Must be low in functional operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 
     - Scan chains. Chains 0 to 15 are on ``clk``, chain 16 on ``pclk``

``res_data``, ``res_tag`` and ``res_flags`` are stable while ``res_valid`` is high and ``res_ready`` is low, and ``res_valid`` never falls without a handshake.

Writing a vector
----------------

The engine has two banks, A and B, of 256 rows each. Written vectors are numbered in the order their rows arrive, W0, W1 and so on, and W k is written into bank A when k is even and bank B when k is odd. A written vector starts at row 0 of its bank and ends with the row that has ``wr_last`` high. The 256th row ends a written vector even when ``wr_last`` is low.

``wr_ready`` is high when the bank of the next row is free or is being filled, the write register is not waiting, and the ``clk`` domain is out of reset. A bank becomes free once the vector that reads it has been closed and the written vector in it has ended, whichever comes last. When the vector was closed by its last row command in cycle n, the refill of its bank can be taken from cycle n+1 on, so both ports can run without a gap.

A write to a bank passes through a write register, and reaches the SRAM one cycle after it is taken. A re-read of the same bank after a hold (see below) has priority on the SRAM. A write that meets a re-read waits in the write register with ``wr_ready`` low, and no row is lost. Exactly, ``wr_ready`` is low in cycle n when a row taken in cycle n-1, or still waiting, belongs to the bank that is re-read at edge n, which is the case when ``hold`` was high in cycle n-1 while the tiles wait for a row of that bank.

The one exception is a void row. The re-read row is void when a row command after it, in cycle n-2 or earlier, has failed its vector. That vector returns the error result whatever the tiles take for the row, so a void re-read never holds a write: the write goes to the SRAM at edge n and ``wr_ready`` follows the other conditions. For example, a vector's first row is sent in cycle m, its last row comes under ``hold`` in cycle m+1 and releases the bank, the one row of the refill is taken in cycle m+2, and ``hold`` is high in cycle m+2 again. The re-read at edge m+3 is void, so the row is written at edge m+3 and ``wr_ready`` is high in cycle m+3. A write and a re-read of a row that is not void never meet in one cycle, and the re-read goes first.

Row commands
------------

A vector is opened by a row command with ``cmd_first`` and closed by one with ``cmd_last``. Only one vector is open at a time. First rows are paired with written vectors in order: the n-th first row is paired with the written vector W n, whatever becomes of either, and the rows of the vector are the rows of W n in order, one per row command. Only a first row beyond the pairing limit (see "Broken rules") is paired with no written vector and left out of this count. The tag and the seed are taken from the first row. A masked element is not a term. A row with every element masked is still a row, and a first row with every element masked still clears the vector's accumulators.

The core must follow four issue rules:

1. A vector's first row command comes at least one cycle after the wr_last of its written vector was taken, so a first row in cycle n needs the end of W n in cycle n-1 or earlier. A vector reads no more rows than its written vector has.
2. A vector's last row command comes at least five non-held cycles after the last row command of the previous vector that was sent to the drain: with the earlier one in cycle p and the later one in cycle n, at least five of the cycles p to n-1 must have ``hold`` low. A first row comes only when a context is free (see below).
3. At most eight reductions are outstanding, counted from the first row command to the result handshake.
4. No command is presented while ``hold`` is high.

Contexts
  The engine has ``CONTEXTS`` accumulator contexts per lane (2 in this build). Vectors that are neither dropped nor fail at their first row take the contexts in turn, 0, 1, 0, 1 and so on. A context is free for a first row in cycle n when the vector that last took it is closed and, if that vector was sent to the drain with its last row in cycle p, at least five of the cycles p to n-1 had ``hold`` low. With two contexts, rule 2 always holds for back-to-back vectors of five rows or more.

Sent to the drain
  A vector is sent to the drain at its last row when it has not failed. A failed vector is never sent to the drain and never counts as the previous vector in rule 2.

Broken rules
~~~~~~~~~~~~

A broken rule never hangs the engine and never changes the result of another vector. A vector that fails returns the canonical NaN ``0x7FC00000`` with ``res_flags`` = invalid (``3'b001``) under its own tag, in its place in the order. Each broken rule also sets its bit in the ERROR register.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - ERROR bit
   * - First row in cycle n while W n has not ended by cycle n-1
     - The vector fails. Its bank is released once the vector is closed and W n has ended, and the rows written in between are never read
     - 0 ``early``
   * - Row beyond the rows of W n. While W n has not ended, only a 257th row counts as beyond
     - The vector fails
     - 0 ``early``
   * - First row while the last row of W n still waits in the write register behind a re-read
     - The vector fails. The write can wait only behind the re-read of a drained last row, with commands under ``hold`` between that row and this first row, so the vector also breaks a rule of its own (rule 2 or 4, or a row beyond W n)
     - 0 ``early``
   * - Last row fewer than five non-held cycles after the previous drained vector's last row
     - The vector fails
     - 1 ``drain``
   * - First row while its context is not free
     - The vector fails and takes no context
     - 1 ``drain``
   * - First row while eight results are outstanding
     - The vector is dropped and returns no result. It still pairs with W n and releases its bank when closed. The DROPPED counter counts it, and its other rows are not checked
     - 2 ``queue``
   * - Command while ``hold`` is high
     - The row is dropped and its vector fails. Its first and last still open and close the vector
     - 3 ``hold``
   * - First row while a vector is open
     - The open vector fails and is closed, and its bank is released as if by a last row. The new vector opens normally
     - 4 ``open``
   * - Row without ``cmd_first`` while no vector is open
     - The command is ignored
     - 5 ``orphan``
   * - First row in cycle n while the first rows paired before it are 1,024 more than the written vectors that ended by cycle n-1 (the pairing limit)
     - The vector fails. It is paired with no written vector, so the next first row is paired with the written vector that this one would have had. It takes no context, reads no bank and releases none when it is closed, and among its later rows only a 257th counts as beyond
     - 0 ``early``

A vector's rows are sent to the tiles and read from its bank up to the row at which the vector fails. The row that fails it and every later row are not sent. They read nothing from the SRAM and are never re-read after a hold, so they never make a write wait. The rows sent before the failure are added into the vector's context, which is never sent to the drain and is overwritten by the next vector that takes it. No row of a dropped vector is sent, and no orphan command. ROWS counts the rows sent, so a five-row vector whose third row comes under ``hold`` adds two to ROWS, and a vector that fails at its first row adds nothing.

A vector dropped under rule 3 takes no context, is never sent to the drain and does not count as the previous vector in rule 2. Its first row is checked as any first row is, so it can also set ``early``, ``hold`` and ``open``, and ``drain`` for a busy context (the one next in turn) or, when it is also the last row, for rule 2. Its later rows set no bit, not even ``hold``. Every other condition of a command is checked independently, so one command can set several bits (an orphan command under ``hold`` sets ``hold`` and ``orphan``), and the checks go on for every row of a vector that has already failed. A failed vector's result can be handed over before its last row, but never before the results of earlier vectors. When the command that fails it comes in cycle c, the result is offered from cycle c+3, or from the cycle after the handshake of the result before it if that is later. Outstanding results are counted at the start of the cycle: a result handed over in cycle n frees its place for a first row in cycle n+1. A vector that fails at its first row (``early``, ``drain``, ``hold``) takes no context.

Hold
----

``hold`` is registered once at the port. ``hold`` high in cycle n freezes the row path at edge n+1: the tiles' command stages, the tile input registers, the aligners and every accumulator keep their values. The row read at edge n would be lost at the frozen input register, so the feeder reads that row again at edge n+1 and at every further frozen edge. No row is lost or taken twice, and a hold costs no extra cycle beyond its own length. A void row (see "Writing a vector") may give way to a write at a frozen edge, which cannot be seen at the ports because its vector has already failed. The write port, the drain, the top merge and the result port keep running. The HOLD_CYCLES counter counts the cycles with ``hold`` high.

Results and timing
------------------

A vector that does not fail returns its exact sum rounded once. NaN, or both infinities, give ``0x7FC00000``. Invalid is raised for a signaling NaN term or for +Inf with -Inf. A single infinity gives that infinity with no flag. Overflow gives the signed infinity with overflow and inexact. A zero sum is -0 only when every term, the seed included, is -0.

The SRAM reads a row at the edge after its command is sampled, so the last row of a vector sampled at edge n is read at edge R = n+1. With no hold and an empty result queue, ``res_valid`` of that vector rises at edge R+16 = n+17 and is first sampled high at edge n+18. The latency is therefore 16 cycles from the read of the last row, against a limit of 21. The queue counts as empty when the result before was handed over in cycle n+17 or earlier. Each cycle with ``hold`` high after cycle n adds one cycle, until the last row has had four cycles with ``hold`` low after cycle n. A hold before cycle n only delays the last row command itself. With two contexts, back-to-back vectors of 256 rows sustain one row of 32 elements per cycle, 32,000 elements per 1,000 cycles.

The result queue holds eight results. While ``res_ready`` is low, results wait there, and the row path keeps running. A result that waits behind others is offered in the cycle after the handshake of the one before it.

Clocks and resets
-----------------

``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronized by two flops in its own domain and then acts as a synchronous reset.

``clk`` domain
  The domain is in reset from the second ``clk`` edge after ``rst_n`` falls. A transfer or command in the cycle that ends at that edge is still taken, and the reset loses it with the rest. It leaves reset so that the first cycle in which it takes a transfer is the cycle that ends at the third edge at which ``rst_n`` is sampled high. In reset, ``wr_ready`` and ``res_valid`` are low, commands and ``hold`` are ignored, every vector in flight is lost without a result, both banks are free, the result queue is empty, and the counters and ERROR and FLAGS bits are zero. After the reset the numbering starts again: the next written vector is W0 in bank A, and the next first row is paired with it. Contexts start again at 0. ``rst_n`` must stay low for at least 40 ``clk`` cycles and at least 8 ``pclk`` cycles.

``pclk`` domain
  The domain is in reset from the second ``pclk`` edge after ``presetn`` falls until the second edge at which ``presetn`` is sampled high. The first transfer completes in the cycle that ends at the third edge at which ``presetn`` is sampled high, and an access phase that began in reset waits until then with ``pready`` low. In reset, ``pready`` is low and no transfer is taken, and CONTROL and every snapshot register read as zero afterwards until the first snapshot. ``presetn`` must stay low for at least 8 ``pclk`` cycles.

A reset of one domain alone leaves the other running. A ``presetn`` reset alone does not touch the engine, its counters or its ERROR and FLAGS bits, and a clear that it interrupts either has acted or not acted. A ``rst_n`` reset alone leaves the APB registers readable. While the ``clk`` domain is in reset, STATUS.clk_reset reads 1 and the other registers keep their last snapshot. A clear that was pending is cancelled, and CONTROL.clear reads 0 again. Neither reset lets a clear act after it ends, and the outcome of a reset never depends on clears before it. An APB read is never held waiting for the ``clk`` domain.

Registers
---------

The registers are on APB4 in the ``pclk`` domain. Every transfer completes with no wait state (``pready`` high) outside reset. The low two bits of ``paddr`` are ignored, and ``pprot`` is ignored. A read of an address not listed returns 0 with ``pslverr`` high. A write to an address that is not writable sets ``pslverr`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - ``0x46524501``
   * - 0x004
     - CONFIG
     - RO
     - [1:0] contexts per lane, [7:4] result queue depth less one (7)
   * - 0x008
     - CONTROL
     - RW
     - [0] clear: write 1 (with ``pstrb[0]``) to clear the counters and the ERROR and FLAGS bits. Reads 1 until the clear has acted. A write while a clear is pending, or while STATUS.clk_reset is 1, has no effect. A clear acts at most two ``pclk`` cycles and three ``clk`` cycles after the ``pclk`` edge that completes its write
   * - 0x00C
     - STATUS
     - RO
     - [0] clk_reset (live), [1] a vector is open, [3:2] bank A, [5:4] bank B (0 free, 1 filling, 2 full, 3 read), [9:6] outstanding results. clk_reset shows the reset of the ``clk`` domain to every read that completes more than three ``pclk`` cycles after the ``clk`` edge at which the domain enters or leaves reset. A bank is filling while a written vector in it has begun and not ended. Once that written vector has ended, the bank is full until the first row of the vector paired with it, and read while that vector is open, failed and dropped vectors included. Otherwise it is free
   * - 0x010
     - ERROR
     - RO
     - Sticky bits of the broken-rule table: [0] early, [1] drain, [2] queue, [3] hold, [4] open, [5] orphan
   * - 0x014
     - FLAGS
     - RO
     - Sticky OR of the flags of every result handed over: [0] invalid, [1] overflow, [2] inexact
   * - 0x018
     - REDUCTIONS
     - RO
     - Results handed over
   * - 0x01C
     - ROWS
     - RO
     - Row commands sent to the tiles, which leaves out the rows of a failed vector from its failing row on and the rows of a dropped vector (see "Broken rules")
   * - 0x020
     - HOLD_CYCLES
     - RO
     - Cycles with ``hold`` high
   * - 0x024
     - DROPPED
     - RO
     - Vectors dropped under rule 3

Counters are 32 bits and wrap. Every register except ID, CONFIG, CONTROL and STATUS.clk_reset is a snapshot of the ``clk`` domain, taken at one ``clk`` edge. A snapshot taken at edge m shows STATUS.open, the bank states and the outstanding results with the events of cycle m-1 and earlier, and the counters, ERROR and FLAGS with those of cycle m-2 and earlier, so the fields of one snapshot are never more than one cycle apart. The ``pclk`` side takes snapshots continuously by a request and acknowledge handshake, so a read shows a snapshot taken at most ten ``pclk`` cycles before the edge that completes the read. If ``clk`` stops, the ten cycles count back instead from its last edge before the stop, for every read up to eight ``pclk`` cycles after its next edge. A reset of the ``clk`` domain counts as such a stop, from the edge at which the domain enters reset to the edge at which it leaves. A stop or reset that begins within five ``pclk`` cycles after the one before it ended continues that one. An event in the cycle in which a clear acts counts after the clear. A snapshot taken in that cycle may show the state before or after the clear.

Clear and snapshot handshakes
  Both use a level request from ``pclk`` and a level acknowledge from ``clk``. The ``pclk`` side raises a request only while it sees the acknowledge low. While the ``clk`` domain is in reset its acknowledges are low and the ``pclk`` side, which sees that reset through a synchronizer, drops both requests. After its reset, the ``clk`` side acts on a request only once it has seen it low. A clear acts once, in one ``clk`` cycle, and CONTROL.clear reads 0 within 8 ``pclk`` cycles after that.

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge of its domain. Chains 0 to 15 run through the tiles, two through each tile, with the top's own ``clk`` flops spread over them. Chain 16 holds the ``pclk`` flops. Scan is inserted after synthesis, and in functional operation ``scan_en`` must be low.
