RTL changes after the freeze
============================

RTL was frozen at commit b1ccfe4. Three changes followed, each called for by a failing case, and all lie in the top's own modules, so the tile's RTL and its hardened layout are as frozen.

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

Pairing limit
-------------

The feeder counts the pairing as written vectors ended less first rows, and it stopped counting first rows once they ran 512 written vectors ahead, while ``first_bank_q`` in ``fre_control`` still toggled on every first row. From the 513th first row ahead until ``rst_n``, the feeder's count was one vector off the bank pointer, and with it ``wr_ready``, the early and beyond checks and the STATUS bank states. So after 513 early one-row vectors, W514 was refused although its bank was free, every later refill waited for one vector more than the rule allows, and a later early first row could read the other bank's stale rows without failing.

The fix lets the row command path pair a first row only while the feeder's pairing is above its minimum (``pairing_full``). An unpaired first row fails as ``early``, leaves the bank pointer where it is and is not counted, and the feeder sees the first row and the open vector only when paired (``paired_first``, ``paired_open``, ``paired_open_next``), so both name the same written vector at any lead. The counts are 11 bits, so the limit is 1,024 first rows ahead, and the interface specification states what a first row beyond it does. The other counts of the feeder were checked for the same kind of drift: the fill bank and the ended count both follow ``written_end``, and the row index inside a vector saturates at 256 without touching a bank.

``test=rules`` now ends with four pairing cases (see the bench's notes). On the old RTL it fails at the first of them:

.. code-block:: text

   BENCH FAIL [16331.700 ns, clk cycle 13888] wr_ready 0, expected 1 for W514 row 0

On the new RTL all twelve runs pass, and the back-to-back vectors after the 513 early first rows run at 32,000 elements per 1,000 cycles. The rules run grew to 24,754 cycles. Five hand mutants of the fix were run against it: the bank pointer toggling on every first row, ``paired_open`` without its register, the beyond check without ``paired_open``, and the limit compared with two other values all fail the rules run. ``paired_open_next`` taken without ``pairing_full`` survives and cannot be caught, because it differs only in the cycle of an unpaired first row, when every compare that gives ``wr_ready`` is true (listed in the bench's notes). The change adds three flops and a few gates to the top.

Not run
-------

No change has a proof of equivalence with the old RTL outside the changed behaviour; the bench, coverage and mutants stand for that. The first two were laid out in the clean build of the third top (run record "Outline, write port and clock of the third top"), and the pairing limit in run top-pairing-1 (run record "The pairing limit laid out").
