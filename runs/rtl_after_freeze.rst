RTL changes after the freeze
============================

RTL was frozen at commit b1ccfe4. Two changes followed, each called for by a failing case, and both lie in the top's own modules, so the tile's RTL and its hardened layout are as frozen.

Void re-read (design review DR-11)
----------------------------------

The interface specification listed one broken rule that touches another reduction: a first row could fail as ``early`` because the refill of its written vector waited in the write register behind a re-read, after a command under ``hold`` right after a bank switch. A traced run of the bench showed the sequence of DR-11, in which the waiting write is held by a re-read of a vector that has already failed and is never drained. The fix marks such a re-read as void (``sent_void`` in ``fre_control``, ``again_void_q`` in ``fre_feeder``), and a void re-read gives way to the write. The flag comes from registers only, so the write port's and the command port's input paths are unchanged.

``test=rules`` now drives both void cases. On the old RTL it fails:

.. code-block:: text

   BENCH FAIL [11064.396 ns, clk cycle 9409] wr_ready 0, expected 1 for W86 row 0
   BENCH FAIL [11240.370 ns, clk cycle 9558] void re-read after a last row under hold: ERROR reads 09, expected 08
   BENCH FAIL [11905.370 ns, clk cycle 10124] void re-read after a first row while open: ERROR reads 19, expected 18

On the new RTL every run passes, coverage stays at 100% of lines and branches, and the mutants are caught as before (30 of 30, and 17 of 20 in control logic). The change adds four flops and about twenty cells to the top.

One size parameter
------------------

``make check-contexts`` runs the bench at one and three contexts. With ``CONTEXTS`` = 3 given to the ``fre_top`` instance alone, all twelve runs failed with wrong sums, nine of them at vector 2, the first to take context 2 (``test=rules``: ``01b2d383`` for ``02b3d4f4``). ``fre_top`` had a parameter of its own but instantiated ``fre_tile`` without it, so the tiles kept the package's two contexts. The hardened tile is built at the package's size in any case, so ``fre_top`` now takes the size from the package too, and the check sizes the package. At one and three contexts all twelve runs pass.

Not run
-------

Neither change has a proof of equivalence with the old RTL outside the changed behaviour; the bench, coverage and mutants stand for that. Their synthesis, layout and sign-off are those of the clean build (run record "Outline, write port and clock of the third top").
