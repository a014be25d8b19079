Run 06: bench, coverage and mutants on the full RTL
===================================================

The first complete bench run (commit 1851408) failed two of its ten runs: the
workload read 4 bubbles at the design point, where the design review asks for
none, and the first APB read after an APB reset returned stale data. The model
counted the same 4 bubbles, so the RTL was right and the queues were too
small. The depth study (``python3 model/depth_study.py``, 48 streams at BER
6e-3) found bubbles with delta queues of 12 and flip-room deferrals with flip
queues of 16; the queues became 16 and 17 deep (commit 8f82afe), and the
register file now also takes read data in wait states.

.. code-block:: text

   before:  workload  BUBBLES is 4 at the design point, where none is allowed
            apb_reset first access after the APB reset read CTRL 00000000
   after:   PASS  bench      16 of 16 items passed
            PASS  coverage    3 of 3 items passed
            figures: bench_block_cycles=128 bench_latency_cycles=904

Coverage, ``signoff run signoff/fecd.toml --only lock,design,bench,coverage``
on the twelve runs: 100% of lines (1,147) and 99.7% of branches (328 of 329).
The branch not reached is the erasure decoder's ordering arm for a success
with two flips (``rtl/fecd_eed_dec.sv``), which no input reaches: the engine
only sees components whose bounded-distance decoding failed, so every success
flips three positions.

Mutants, ``signoff run signoff/fecd.toml --only mutants -j 4``:

.. list-table::
   :header-rows: 1

   * - draw
     - first run (commit 8f82afe)
     - after the better tests (commit 9eaf2cc)
     - bar
   * - all
     - 21 of 30
     - 28 of 30
     - 26
   * - control
     - 18 of 20
     - 18 of 20
     - 14

Seven survivors of the first draw got better tests: a full flip queue in one
hard-decision memory (6, 29), reliability ties around the row pair tree (7, 11),
a late three-flip engine result before a set's record (25), a full delta queue
in a set without a lane (26), and a bench check that ``apb_rdata`` is zero in
writes (8). Those left:

- 10, a stuck bit of the erasure decoder's GF cube that is always zero there
  (only even powers of alpha remain after the first four terms), so the mutant
  is equivalent; sign-off's own proof did not finish on a design of this size.
- 17, the accumulate bank's clock-gate test enable stuck at 1. The extra
  clocks fall only while unframed, where row 0 and row 1 of the first block
  rewrite every field before the hold bank samples, so no output can see it.
- 93 (control), the last-record registers loaded in every cycle. It is
  equivalent at the specified clocks. The scheduler's record outputs change
  only when a set's record is taken, every 128 cycles, and a transfer takes at
  most four pclk and three clk periods (43 cycles), so the copy that is sent
  holds the same values whether it loads once or in every cycle. It differs
  only when a record still waits behind a transfer after the next set's record
  has been taken, which needs a pclk period of more than about 64 clk periods.
  A case built that way with a 72 ns pclk caught it (``LAST_FAIL_COMPONENTS
  is 4, expected 6``), but the register side is not specified for that clock
  (its 10-bit sums hold one transfer's events at 100 MHz), so the case was not
  kept.
- 99 (control), the retry-queue count not cleared by a flush, is now caught.
  The case ``retry_flush`` re-frames while two retry queues hold four entries
  each; with the mutant, ``DROPPED_RETRIES is 12, expected 6``. To stay within
  the twelve runs that the sign-off command allows, the APB reset run now takes
  the clean case, and the plain clean run was dropped; the apb case still runs
  under the register sequence.

The mutant check takes about 17 minutes, most of it in its equivalence proof,
which does not finish on this design.

After the plain forms for sign-off's RTL reader (commits 9b58e23 and feb743b, run 13),
the draw moved where the text changed. Coverage is 100% of lines and 99.7% of branches;
mutants are 27 of 30 and 19 of 20. The old survivors stay (now numbered 12, 18 and
93), and one is new:

- 11, bit 14 of one entry of the power table inverted in the erasure decoder's first
  position syndrome (``rtl/fecd_pos_syn.sv``, ``u_eed.u_dec.u_syn0``). It changes the
  syndrome only when the engine's first erasure lies at that one position, and the
  bench's retry cases reach only some of the 256 positions. It needs a case that
  drives the engine with its first erasure at every position; that case was not
  written in this run, and the mutant stands as a listed miss.
