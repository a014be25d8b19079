Bench, coverage and mutants
===========================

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
  bench's retry cases reached only some of the 256 positions. The erasure sweep
  below was written for it.

Erasure sweep
-------------

The retry case and ``dr3_race`` now end in an erasure sweep, which drives the engine
with its first and its second erasure at every position of a component. Each target
of the sweep is a 3 x 3 grid of wrong bits in one block. One grid line holds a
component's two erasures (reliability 0, and 0 or 1 for the second) and one reliable
wrong bit, so that the engine corrects it with three flips. The other lines fail
bounded-distance decoding until the engine has corrected the target, so an engine
result that goes wrong leaves the grid's wrong bits in the output, and every grid has
a column below 111, which is sent. The grids of a block lie in one half of its rows and
columns, alternating from block to block, so neighbouring blocks share no component.
No grid holds both row 0 and row 1, because a column whose wrong bits are all reliable
takes its erasures there and would be corrected by the engine on its own.

.. list-table::
   :header-rows: 1

   * - case
     - sets
     - erasures in
     - positions
     - engine results
   * - retry
     - 19 to 32
     - row part
     - 128 to 255
     - 128
   * - dr3_race
     - 17 to 32
     - column part
     - 0 to 127
     - 128

The erasure pairs are two positions apart within a half, so every position is the
first erasure of one engine result and the second erasure of another, position 255
(the overall parity bit) included, and no position is out of reach. The generator
stops unless every target is corrected by an engine result that flips both of its
erasures, and unless the targets reach every position of their part as first and as
second erasure. The sweep is split over two runs because 256 grids in the retry case
alone overflowed the retry queues and left targets without their engine result.
Both cases stay under the generator's limit of 6,000 lines (5,832 and 5,704).
The cases are written by ``python3 model/gen_cases.py``, which leaves the other ten
cases unchanged.

On the mutant bench of run 13's mutant draw, mutant 11 now fails the retry run,
and the same run passes with no mutant (``+signoff_mutant=150``):

.. code-block:: text

   ERROR cycle 5091: row 3987 (rx cycle 4187): tx_data differs in bits 0000000000004000000000400001
   ERROR cycle 5095: row 3991 (rx cycle 4191): tx_data differs in bits 0000000000004000000000400001
   ERROR cycle 5133: row 4029 (rx cycle 4229): tx_data differs in bits 0000000000004000000000400001
   ERROR cycle 5478: FAIL_BLOCKS is 2, expected 0
   ERROR cycle 5498: FAIL_COMPONENTS is 6, expected 0
   ERROR cycle 5518: CORRECTED_BITS is 2400, expected 2409
   ERROR cycle 5538: RETRIES_ISSUED is 945, expected 924
   ERROR cycle 5558: RETRIES_OK is 475, expected 476
   BENCH FAIL

Mutant 12, the GF cube bit, still passes all twelve runs on that bench, as the
argument above expects.

``signoff run signoff/fecd.toml --only bench,coverage -j 4`` on the regenerated
cases passes 16 of 16 bench items and 3 of 3 coverage items, with 100% of lines
(1,161) and 99.7% of branches (348 of 349). The branch not reached is still the
two-flip ordering arm of ``rtl/fecd_eed_dec.sv``. Wall time of each run, as the
simulator reports it:

.. list-table::
   :header-rows: 1

   * - run
     - wall time (s)
   * - workload
     - 0.57
   * - high_noise
     - 0.33
   * - retry
     - 0.50
   * - dr3_race
     - 0.83
   * - dr8_deltas
     - 0.33
   * - drop_burst
     - 0.35
   * - framing
     - 0.52
   * - last_record
     - 0.33
   * - retry_flush
     - 0.20
   * - apb
     - 0.30
   * - apb_reset (case clean)
     - 0.37
   * - core_reset
     - 0.57

The sweep raises the retry counts of ``dr3_race`` (1,058 retries issued, 130
succeeded, 8 dropped), and four components of its grids stay failing at retirement
in the model and the RTL alike, which leaves no wrong bit in a sent column. Each
position is reached by exactly one engine result per erasure input, so a fault in a
table entry is seen through that one grid.
