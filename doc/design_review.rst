FRE design review
=================

Before any design work, the plan was reviewed by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step and recomputed its budgets, and they reported only faults that they could show with a failing case. The plan was then fixed. A second review of the fixed plan found DR-9 and DR-10. DR-11 is the exception that the broken-rule table of the FRE interface specification listed at RTL freeze, and it is the reason for one of the two RTL changes after the freeze (run record "RTL changes after the freeze"). The bench runs are named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One lane gets +1.0, -1.0, -1.0, -1.0 (limbs 3 and 4). With only the addressed limbs clocked, the -1 owed to limb 5 is lost and the lane ends at +2,046 instead of -2. A first row would also leave eight limbs of the previous vector
     - high
     - Each context is clock gated as a whole, so all limbs and carries of the selected context are clocked together on every row that can change them (a masked row in the middle of a vector leaves the whole context as it is). A first row overwrites the context even when its element is masked
     - ``test=carry``
   * - DR-2
     - A hold at a bank's last row makes the feeder re-read that row while the refill's first write, released by ``cmd_last``, reaches the same SRAM port. For a one-row vector the next vector's row is summed into this one
     - high
     - A re-read has priority on the SRAM port. The refill may be taken from the cycle after the last row command but waits in the write register, with ``wr_ready`` low, until the tile input registers have taken the last row
     - ``test=hold``
   * - DR-3
     - Two contexts and one-row vectors V1 to V5 at cycles 0, 1, 5, 6 and 10 met the old rules. The single drain pushed V2's partial to cycles 11 to 15, while V4's first row overwrote V2's context at 11, so segments 1 to 4 of V2 came from V4
     - high
     - Rule 2 requires each vector's last row at least five non-held cycles after the previous one, checked against the drain's busy state
     - ``test=rules``
   * - DR-4
     - With a two-cycle gap after ``wr_last`` and the bank released only by ``cmd_last``, five-row vectors ran at 29.1 elements a cycle and 256-row vectors took 513 cycles per 512 rows
     - high
     - A first row may follow ``wr_last`` by one cycle, and the refill may be taken from the cycle after the last row command, so the bank loop is 512 rows in 512 cycles
     - ``test=workload``
   * - DR-5
     - A broken rule could drop a vector whole so that its bank was never released and every later result came one vector late, could lose a ``cmd_last`` so that a bank never drained, or could let a new first row silently take over an open vector
     - high
     - Every first row yields exactly one result in order under its own tag, the canonical NaN with invalid when it could not be reduced. Every ``cmd_last`` closes its vector and releases its bank. A sticky error bit names the rule
     - ``test=rules``
   * - DR-6
     - The cut over a column-1 SRAM carried four 326-wire partials, about 60 command and control wires and up to 128 row data wires, about 1,490 in all. Over an SRAM only M6 runs east to west, with 1,312 tracks
     - high
     - Each tile sends its partial as five 64-bit segments (71 wires), and the east tiles are mirrored so every partial leaves toward the centre
     - run top-groute-1: the top's global route, with the congestion map over the band and the layout picture
   * - DR-7
     - The drawn die of 510 x 204 um left the top at 49% utilization instead of 54%, and a die goal would have locked that in
     - medium
     - The outline is derived from 54%, about 497 x 199 um with an 88 um band, and the die goal is set from measured areas
     - run top-place-2: the floorplan check's utilization and channel report, in CI since. The measured tiles gave 51.2%, and the outlines of top-route-2 to top-route-7 48.5% and 51.9%. With abutted tiles and a ten-row north strip, the clean build top-route-8 gives 54.1% at the floorplan and 55.3% placed, and the check passes there and in CI (run records "The top's outline at 54%" and "The eighth clean build, and what it showed")
   * - DR-8
     - With a toggle clear handshake, a ``presetn`` reset alone cleared the counters after one clear and not after two, and an ``rst_n`` reset alone could clear again after release and erase a new error
     - medium
     - Clears use a level request and acknowledge, and a reset of either side returns the handshake to idle without acting
     - ``test=handshake``, ``test=reset``
   * - DR-9
     - A vector whose first row came while its bank was still being filled released that bank while it was still filling. That left a bank that no command would drain (a hang with ``wr_ready`` low) or made every later result one vector late
     - high
     - The n-th first row is paired with the n-th written vector, and a bank is released once, after both the vector is closed and its written vector has ended. The rows written in between are never read (FRE interface, "Writing a vector" and "Broken rules")
     - ``test=rules``
   * - DR-10
     - A clear request pending when ``rst_n`` resets the ``clk`` domain alone would act after the reset and erase an error from the first cycles after it, or, if ignored, would block every later clear
     - medium
     - The ``clk`` reset is synchronized into ``pclk`` so that the ``pclk`` side cancels its requests, and the ``clk`` side acts on a request only after it has seen it low. The minimum ``rst_n`` length covers that (FRE interface, "Clocks and resets")
     - ``test=handshake``, ``test=reset``
   * - DR-11
     - The first row of vector k is sent in cycle m, and its last row comes under ``hold`` in cycle m+1, which fails the vector and releases its bank. In cycle m+2 the refill's one row is taken, and vector k+1 comes as one row under ``hold``. The refill then waits behind the re-read of vector k's row, so the first row of vector k+2 in cycle m+3, which keeps every rule, fails as early: its read of row 0 would meet the waiting write
     - medium
     - A re-read whose vector has failed since the row was read is void and gives way to a waiting write. The flag is derived from the ``cmd_q`` registers and registered once more in the feeder, so nothing new sits behind the write port's or the command port's inputs. A write now waits only behind a drained vector's last row, and a first row that meets it also breaks a rule of its own
     - ``test=rules``, for the drained case and for two void cases: a last row under ``hold`` as above, and a first row under ``hold`` while a vector is open followed by two held cycles. In both, the refill's row is taken in cycle m+2, ``wr_ready`` must be high in cycle m+3, ERROR must show only ``hold`` in the first case and ``open`` with ``hold`` in the second, and the refill's own one-row vector must be exact. On the RTL before this change both cases fail the run. The held closes of ``test=random``, ``test=errors`` and ``test=stress`` reach the same void re-reads in random traffic, and with the void flag taken out of the feeder these runs fail on ``wr_ready`` too

The other bench runs (``test=special``, ``test=backtoback`` and ``test=apb``) cover normal operation and are not tied to one finding. Apart from their held closes, ``test=random``, ``test=errors`` and ``test=stress`` cover normal operation and random rule breaking.
