Ports and registers
===================

The slice has two clock domains. The core runs on ``clk`` at 1.0 GHz and carries the row
interfaces; the register file runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. ``clk``
may run at any frequency up to 1.0 GHz, and ``pclk`` at 100 MHz. Every input is sampled on
the rising edge of its clock and every output changes on it. Cycle *k* is the period
between rising edges *k* and *k* + 1: an input is on the pins in cycle *k* when it is
sampled at edge *k* + 1, and an output is on the pins in cycle *k* when it changed at edge
*k*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz, on the north edge at the north-east corner
   * - ``rst_n``
     - in
     - clk
     - core reset, active low; synchronized inside by two flops
   * - ``rx_valid``
     - in
     - clk
     - the row on ``rx_data`` and ``rx_rel`` is valid
   * - ``rx_start``
     - in
     - clk
     - with ``rx_valid``, the row is row 0 of a block
   * - ``rx_data[127:0]``
     - in
     - clk
     - hard decisions, bit *c* is column *c*
   * - ``rx_rel[255:0]``
     - in
     - clk
     - reliabilities, ``rx_rel[2c+1:2c]`` belongs to ``rx_data[c]``; 0 is the least reliable
   * - ``tx_valid``
     - out
     - clk
     - a corrected row is on ``tx_data``
   * - ``tx_start``
     - out
     - clk
     - the row is row 0 of a block. Low while ``tx_valid`` is low.
   * - ``tx_data[110:0]``
     - out
     - clk
     - information bits, bit *c* is column *c*
   * - ``pclk``
     - in
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - pclk
     - register reset, active low; synchronized inside by two flops
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - pclk
     - APB control
   * - ``apb_addr[11:0]``, ``apb_wdata[31:0]``
     - in
     - pclk
     - APB address and write data
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - pclk
     - APB read data, ready and error
   * - ``scan_en``
     - in
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     -
     - scan test mode; holds both synchronized resets inactive
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains 0 to 15; chains 0 to 14 are in the ``clk`` domain, chain 15 in ``pclk``

There is no back-pressure on either row interface. The slice takes one row per cycle and
sends one row per cycle.

Row input
---------

The slice acquires block framing at the first cycle with ``rx_valid`` and ``rx_start``
both high. That row is row 0 of the first block, and every following cycle carries the
next row, whatever ``rx_valid`` says, so row *j* of block *e* is on the pins 128 *e* + *j*
cycles after row 0 of the first block.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case while framed
     - outcome
   * - ``rx_valid`` low in a row's cycle
     - the row is taken as all-zero hard decisions with reliability 0, and one framing
       error is counted
   * - row 0 with ``rx_valid`` high and ``rx_start`` low
     - the row is taken as it is, and one framing error is counted
   * - ``rx_valid`` and ``rx_start`` high at a row other than 0
     - one framing error is counted, and the slice frames again on this row: it becomes
       row 0 of a new first block, and the decoding window is emptied as by a core reset,
       but counters and pending records are kept
   * - ``rx_start`` high with ``rx_valid`` low
     - ignored

The first block after framing only loads the column state and is never sent. Its own
component set is never formed, because nothing is known of the block before it.

Row output
----------

Row *j* of block *b* leaves on ``tx_data`` 904 cycles after it entered, with ``tx_start``
high for row 0. ``tx_valid`` first rises for the second block after framing, and then
stays high for 128 rows of every block. Columns 111 to 127 carry parity and are not sent.

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop synchronizer in their own domain. At
power-up, ``presetn`` must stay low until ``clk`` has run at least three cycles with
``rst_n`` low. If ``rst_n`` is low on the pins in cycles *a* to *b*, the core is in reset in
cycles *a* + 2 to *b* + 2. ``tx_valid`` is low from cycle *a* + 3, and the first row that
can be accepted is the one on the pins in cycle *b* + 3. A re-framing row on the pins in
cycle *T* acts on the decoding window in the same way, so ``tx_valid`` is low from cycle
*T* + 3.

A core reset alone clears the decoding window, framing and the pending record values that
have not yet been sent to the register side. Events are sent as a record in the cycle after
they reach the accumulator, unless a transfer is in flight, and a record transfer in flight
completes. The register side keeps its counters and settings. A core reset of any length,
down to one cycle of ``clk``, is seen there: ``STATUS`` reads 0 until at least 32 ``clk``
cycles after the core leaves reset. The register side then sends ``CTRL`` again, so the core
runs on ``CTRL``'s reset value until that transfer arrives, at most 150 ``clk`` cycles after
it leaves reset with the nominal clocks.

An APB reset alone clears every register to its reset value. If ``presetn`` is low on the
pins in ``pclk`` cycles *a* to *b*, the register side is in reset in cycles *a* + 2 to *b* + 2,
``apb_ready`` is low there, so no transfer is accepted, and a setup phase is accepted from
cycle *b* + 3. Records that the register side would take during the reset, or in the first
cycle after it (*b* + 3), are lost; one taken from *b* + 4 on is kept. The core keeps
decoding and receives ``CTRL``'s reset value.

In scan test mode (``scan_mode`` high) both synchronized resets are held inactive.

APB
---

The register file is an APB slave with no wait states. In the setup phase the slave
registers ``apb_rdata`` and ``apb_slverr`` for the addressed register, and holds them
through the access phase, in which ``apb_ready`` is high. A write takes effect at the end of
the access phase. An access whose setup phase falls in an APB reset waits with ``apb_ready``
low until the reset ends, and its read data is taken in the last waiting cycle. In the access
phase of a write, ``apb_rdata`` is zero. ``apb_slverr`` is
high, and nothing changes, for an address that is not in the table, an address whose two low
bits are not zero, and a write to a read-only register.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 56

   * - addr
     - register
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46454344
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``retry_en``, reset 1: failing components are retried by the erasure engine.
       ``retry_en`` = 0 stops failing components from being queued for retry; retries
       already queued still run. Other bits read 0 and ignore writes.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0: the core is out of reset, as seen through a synchronizer in the ``pclk``
       domain
   * - 0x00C
     - ``CMD``
     - WO
     - writing bit 0 as 1 clears every counter and the ``LAST_`` registers. Reads return 0.
   * - 0x010
     - ``BLOCKS``
     - RO
     - component sets retired
   * - 0x014
     - ``FAIL_BLOCKS``
     - RO
     - sets retired with at least one component still failing
   * - 0x018
     - ``FAIL_COMPONENTS``
     - RO
     - components still failing when their set retired
   * - 0x01C
     - ``CORRECTED_BITS``
     - RO
     - bits flipped by taken results
   * - 0x020
     - ``RETRIES_ISSUED``
     - RO
     - components queued for an error-and-erasure retry, counted with the record of the set
       when it retires, so the retries of a set emptied by a core reset or a re-framing are
       not counted
   * - 0x024
     - ``RETRIES_OK``
     - RO
     - retries whose result was taken, counted with the record of the set when it retires,
       so the retries of a set emptied by a core reset or a re-framing are not counted
   * - 0x028
     - ``DEFERRED``
     - RO
     - results not taken for lack of room or of the commit slot
   * - 0x02C
     - ``BUBBLES``
     - RO
     - lane read slots taken by an update unit whose queue was nearly full
   * - 0x030
     - ``DROPPED_RETRIES``
     - RO
     - retries dropped because their set retired or the retry queue was full
   * - 0x034
     - ``FRAME_ERRORS``
     - RO
     - framing errors
   * - 0x040
     - ``LAST_FAIL_COMPONENTS``
     - RO
     - components still failing in the last retired set
   * - 0x044
     - ``LAST_RETRIES_ISSUED``
     - RO
     - retries issued for the last retired set
   * - 0x048
     - ``LAST_RETRIES_OK``
     - RO
     - retries taken for the last retired set

Counters are 32 bits wide and wrap. Each retiring set sends a record, with the event counts
gathered since the last one, from the core to the register side by a toggle handshake. A
transfer takes at most four ``pclk`` and three ``clk`` periods. Values that arrive while a
transfer is in flight are added into the next transfer, so a value reaches the counters
within two transfers, about 90 ``clk`` cycles at the nominal clocks, and none is lost while
both sides are out of reset. The sums held for a transfer are 10 bits wide, enough for every
event of one transfer at the nominal ``pclk``, which therefore must not run slower. A
transfer is shorter than the 128 cycles between two records, so each set's record crosses
alone and the ``LAST_`` registers hold the last retired set's values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``CMD`` clear and an incoming record in one ``pclk`` cycle
     - each counter takes the record's value: the old count is cleared and the record is kept
   * - two results that would flip one bit in one cycle
     - at most one result is taken in a cycle, so only one flips it
   * - a result and a delta for its component issued after the result's read
     - the result is discarded as stale; the component is decoded again in its next pass
   * - a delta and a commit of one component
     - the delta stays queued until the commit's write has landed, and is then applied by
       read-modify-write; queued deltas for one component are merged into one
   * - a flip and the output read of one row
     - the output merges every flip still queued or in flight for that row and removes it,
       so the correction leaves once and the store is not written again for it
   * - a retry and a later pass of the same component
     - the first of them to be taken modifies the component, and the other is discarded
       as stale
   * - a ``CTRL`` write and a core reset
     - the core takes ``CTRL``'s reset value in reset and the written value when the resend
       arrives
