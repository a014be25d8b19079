Simplon-FECD slice
==================

The slice decodes one interleave of a staircase code at 128 code bits per cycle. Rows of
128 hard decisions, each with a 2-bit reliability, enter on the west edge at 1.0 GHz. They
stay in a decoding window of eight blocks while decode lanes iterate over the component
codewords, and leave on the east edge as 111 information bits per row, 904 cycles later.
One block of 128 rows enters and one corrected block leaves every 128 cycles.

The block is one flat level, ``fecd``, with ten SRAM macros. Ports and registers are
specified in *Ports and registers*, and the faults found in the plan, with their fixes and
tests, in *Design review*.

Code
----

Blocks B(k) are 128 x 128 bits. Component *j* of set *k* is the 256-bit word formed by
column *j* of B(k-1) followed by row *j* of B(k). Its bit positions 0 to 127 are rows 0 to
127 of that column, and positions 128 to 255 are columns 0 to 127 of that row. Every
component is a codeword of the extended BCH(256,239) code, with *t* = 2 and minimum
distance 6. In every row, columns 0 to 110 carry information, columns 111 to 126 the BCH
parity and column 127 the overall parity.

The field is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1, and alpha = x.
Position *q* < 255 is the field element alpha^q. Position 255 is the overall parity bit and
has no field element.

The syndrome of a component is 17 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - contents
   * - [7:0]
     - S1, the XOR of alpha^q over the set bits *q* < 255
   * - [15:8]
     - S3, the XOR of alpha^(3q) over the set bits *q* < 255
   * - [16]
     - P, the XOR of all 256 bits

A single bit at *q* therefore has the syndrome syn(q) = {1, alpha^(3q), alpha^q} for
*q* < 255 and {1, 0, 0} for *q* = 255. Syndromes only change by XOR: flipping bit *q* of a
component XORs syn(q) into its syndrome.

Reliability 0 is the least reliable. The key of a position is the pair (reliability,
position), compared in that order. A component's erasures *e0* and *e1* are its two
smallest keys, so a tie in reliability goes to the lower position, and the column part
(positions 0 to 127) wins over the row part. They are fixed when the component is formed
and never change.

Bounded-distance decoding
~~~~~~~~~~~~~~~~~~~~~~~~~

A decode lane corrects up to two errors from the syndrome alone:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - syndrome
     - result
   * - S1 = 0, S3 = 0
     - P = 0: no error. P = 1: one error at 255.
   * - S1 != 0, S3 = S1^3
     - P = 1: one error at log(S1). P = 0: errors at log(S1) and 255.
   * - S1 != 0, S3 != S1^3
     - P = 1 fails. Otherwise K = (S3 + S1^3) / S1^3. If the trace of K is 1 the decoder
       fails; else y solves y^2 + y = K and the errors are at log(S1 y) and
       log(S1 y + S1).
   * - S1 = 0, S3 != 0
     - fails

Error-and-erasure decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~

A component that fails is retried as one error plus two erasures at *e0* and *e1*. The
erasure engine tries the four erasure patterns in the order none, *e0*, *e1*, both. For each
it removes the patterns' syndromes, and takes the first pattern whose remaining syndrome is
zero or a single error at a position other than *e0* and *e1*. It then flips the pattern's
erasures and that position, one to three bits in all. Two such solutions would differ by a
codeword of weight four or less, so the result is unique.

Timing and framing
------------------

All timing below is counted in core cycles from *t0*, the cycle in which row 0 of the first
block after framing is on the pins. Row *j* of B(e) is on the pins in cycle 128 *e* + *j*.

Framing, the treatment of missing rows and of ``rx_start`` at a row other than 0, and the
reset latencies are given in *Ports and registers*. A re-framing row empties the decoding
window as a core reset does, but keeps counters, pending records and the entry datapath,
which restarts its column state at row 0 anyway.

Entry
~~~~~

The entry unit registers each row at the west edge, forms the row's syndrome and its two
smallest keys, updates 128 column units, and writes the row to the hard-decision store.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - row *j* of B(e), on the pins in cycle *T* = 128 *e* + *j*
   * - *T* + 1
     - input registers; framing decision in the scheduler
   * - *T* + 2
     - missing rows zeroed; column units update; row syndrome and pair trees, first half
   * - *T* + 3
     - written to hard-decision memory *j* mod 4, address (*e* mod 8) x 32 + *j* / 4;
       hold-bank entry *j* selected
   * - *T* + 4
     - former combines the hold entry with the row's syndrome and pair
   * - *T* + 5
     - component *j* of set *e* written to that set's metadata memory (F = 5)

Each column unit holds a 17-bit syndrome accumulator and a tracker of the column's two
smallest keys (7-bit row, 2-bit reliability each) in an accumulate bank, and the same fields
in a hold bank. At row 0 of every block the hold bank takes the accumulate bank, which then
holds the complete previous block, and the accumulate bank restarts with row 0. The former
combines hold entry *j*, which is column *j* of B(e-1), with row *j* of B(e), so component
*j* of set *e* is written F = 5 cycles after its row entered. A component whose syndrome is
zero is marked clean under the update rules below.

The first block after framing, B(0), only loads the column state. Set 0 is never formed and
B(0) is never sent, so nothing is assumed of the block before it. The first set formed is
set 1.

Window
~~~~~~

Set *e* is formed during epoch *e*. Sets of ages 1 to 5 are live, and each set owns one of
six 128 x 64 metadata memories, set *s* in memory *s* mod 6. The decode lanes run on read
frames that lead the former's frame:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - cycles, epoch *e*
   * - read frame RF(e)
     - 128 *e* - 2 to 128 *e* + 125; slot *c* is cycle 128 *e* - 2 + *c*
   * - lane read of component *c*
     - slot *c*
   * - forwarding of queued deltas
     - read + 2
   * - result and commit decision
     - read + 6 (128 *e* + 4 + *c*)
   * - write-back
     - read + 7 (128 *e* + 5 + *c*), the cycle in which the former writes component *c*
       of set *e*

The lane's depth from read to write-back is therefore 7, and the read frame leads the
former's frame by 7 cycles less the former's depth. A set's age at cycle *t* is E(t) - s,
where E(t) is the read frame that holds *t*. A set is live while its age is 1 to 5 and it
was formed since framing. Lanes, retries and update units act only on live sets.

The lanes are bound to ages:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - LANES
     - ages decoded
     - passes per set
   * - 3
     - 2, 3, 5
     - 3
   * - 4
     - 2, 3, 4, 5
     - 4
   * - 5
     - 1 to 5, not built
     - 5

LANES = 5 needs a pass at age 1, which would correct bits of B(e-1) whose column
syndromes still sit in the former's hold bank. That path is not built, and elaboration
fails for LANES = 5 with its own message, and for any value outside 3 to 5.

The two epoch boundaries at the end of the age-5 pass of set *e* - 6, and at the start of
the formation of set *e* in the same memory, fall as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - memory *e* mod 6
   * - 128 *e* - 3
     - last read slot of RF(e-1): the age-5 lane reads component 127 of set *e* - 6; last
       cycle in which its update unit may start a read-modify-write
   * - 128 *e* - 2
     - RF(e) starts: set *e* - 6 is no longer live; deltas, retries and engine results for
       it are dropped from here on
   * - 128 *e* - 1
     - the age-5 read of component 127 takes its forwarded delta
   * - 128 *e* + 3
     - last commit decision of set *e* - 6 (component 127)
   * - 128 *e* + 4
     - last write-back of set *e* - 6, and last write of any read-modify-write started in
       RF(e-1); the delta queue is emptied at the end of this cycle
   * - 128 *e* + 5
     - the former writes component 0 of set *e*; the retiring set's record is taken from
       the state at the start of this cycle, and reaches the record accumulator in the next
   * - 128 *e* + 132
     - the former writes component 127 of set *e*
   * - 128 *e* + 133
     - earliest read-modify-write of set *e*, for the first delta from the age-2 pass of
       set *e* - 1 (decided in cycle 128 *e* + 132)
   * - 128 *e* + 254
     - the age-2 lane reads component 0 of set *e*

So only the former writes a memory while its set forms, and every pass is full: the lane of
every age reads or skips all 128 components of its set in every read frame.

Update rules
~~~~~~~~~~~~

Each metadata memory has one set update unit, which owns its write port. A word holds the
syndrome in bits [16:0], *e0* in [24:17] and *e1* in [32:25]; the rest is zero. Each unit
keeps a clean bit for each component, set when a write leaves its syndrome zero and no
delta for it is queued, and cleared when a write leaves it non-zero or a delta for it is
queued, also in the cycle of a write that leaves it zero.

A memory read in a cycle returns the word before that cycle's write, and a write is seen by
reads in later cycles.

1. The lane skips a component that is clean. Otherwise it reads it. Two cycles later the
   unit's queued delta for that component, if any, is XORed into the word read and removed
   from the queue (forwarding).
2. A lane result is stale, and is not taken, if its component was modified in the four
   cycles from forwarding to the cycle before its decision. Modifications are the deltas
   queued by a taken result, the component that the taken result commits itself, and the
   deltas dropped because their set is no longer live, which count in their own cycle and
   the next (the age-5 read of the last slot forwards one cycle after such a drop).
3. At most one result that flips bits is taken in a cycle. Candidates are taken oldest set
   first, a lane's result before the erasure engine's for the same set, and the first
   candidate with room is taken. Every other candidate is deferred and counted, and its
   component is decoded again in its set's next pass.
4. A taken lane result commits its own component by a plain write of the word it read,
   XOR its own delta, which leaves the syndrome zero. Every other lane read is written back
   unchanged, with the forwarded deltas, one cycle after its decision. An engine result
   commits its own component through its own update queue.
5. Neighbour deltas are applied by read-modify-write in read slots that the lane leaves
   free. A queued delta for a component is merged into the queue's entry for it. A
   read-modify-write reads in its slot and writes seven cycles later, in the write slot that
   the lane did not use. It never starts on a component within seven slots of the lane's
   current slot, or on one whose earlier read-modify-write has not yet written, so it never
   overlaps a lane's read of the same word. Within seven slots means at most seven slots
   before or after the lane's slot, counted modulo 128, so components 0 to 6 are within
   seven slots of slots 121 to 127. A delta may start its read-modify-write in the cycle
   after the one that queued it.
6. A result commits only if the flip queues and the neighbour update queues that it needs
   have room, counted from the queues' state at the start of the cycle. Every delta that a
   result sends counts against room, also one that would merge into a queued entry. When an
   update queue holds 14 or more of its 16 entries and the lane wants to read, the unit
   takes the read slot (a bubble, counted) if it has a delta that it may apply.

A flip at position *q* of component *c* of set *s* changes bit (row *q*, column *c*) of
B(s-1) and sends syn(128 + *c*) to component *q* of set *s* - 1 if *q* < 128, and changes
bit (row *c*, column *q* - 128) of B(s) and sends syn(*c*) to component *q* - 128 of set
*s* + 1 otherwise. Deltas addressed to a set that is not live are dropped, but the bit is
still flipped in the hard-decision store.

Rule 5 replaces forwarding from an update unit's write in flight to a following read of
the same word: the following read waits instead. It costs nothing at the design point,
where a unit has many free slots, and it removes the comparators of forwarding.

Retries
~~~~~~~

A lane whose decoder fails pushes the component, with the word it read, into its own retry
queue of four entries (full: the retry is dropped and counted). A failing result that is
stale is not queued. A queue is full when it holds four entries at the start of the cycle,
even if the engine takes its head in that cycle. An entry becomes stale when its component
is modified. Each cycle the erasure engine discards stale heads and heads of sets that are
no longer live (counted as dropped), and takes the head of the oldest set, and of two heads
of one set the one in the queue of the lane of the higher age. Its result is decided four
cycles later under the rules above. A head of a set that is no longer live is dropped and
counted even when stale; an engine result that is stale is discarded uncounted, even if its
set is no longer live.

Hard-decision store and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four 256 x 128 single-port memories hold eight block slots. Row *j* of B(e) is in memory
*j* mod 4 at address (*e* mod 8) x 32 + *j* / 4. Relative to *t0*, memory *m* is written by
the entry in cycles *m* + 3 (mod 4), read by the output in cycles *m* + 1, and free in
cycles *m* and *m* + 2, where the hard-decision update reads a row in cycles *m* and writes
it back in cycles *m* + 2.
The store can therefore apply 128 row updates an epoch. Columns 111 to 127 are never sent,
so the store writes them as zero and their flips, which still take queue entries, change
nothing.

Each memory has a flip queue of 17 entries (block slot, row, column). In its read cycle
the update takes the lowest-numbered entry, gathers every entry for the same row into one
mask, reads the row, and writes it back XOR the mask two cycles later.

Row *j* of B(e-7) is read in cycle 128 *e* + *j* + 5, after the last age-5 commit of set
*e* - 6 (cycle 128 *e* + 3). The output XORs into it every flip still queued for that row
and the mask of a read-modify-write of the row in flight, and removes those entries. It
registers the row twice and drives ``tx_data`` in cycle 128 *e* + *j* + 8. The latency is
therefore

   7 x 128 + F + 3 = 896 + 5 + 3 = 904 cycles,

within the 910 that the specification allows. The output read runs in every epoch, so it
also clears the flips of blocks that are not sent.

Records
~~~~~~~

When a set retires, its record holds the number of components that are not clean and the
retries issued and taken for it. A component whose delta is still queued when its set stops
being live stays not clean, and is counted. Records and the event counts travel to the register side
as described in *Ports and registers*. An event reaches the record accumulator one cycle
after it is decided, so events decided in a flush cycle, or in the cycle before one, are not
counted; framing errors always are. A flush cycle is a cycle in which the core is in reset
(cycles *a* + 2 to *b* + 2 of a core reset in *Ports and registers*, Resets), or cycle
*T* + 2 of a re-framing row on the pins in cycle *T*. When one result sends several flips to
one flip queue, or several deltas to one delta queue, they take the lowest entries that were
free at the start of the cycle, in ascending order of position.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 44

   * - clock
     - port
     - period
     - relation
   * - ``clk``
     - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - core
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - asynchronous to ``clk``

Scan flops in this library have no asynchronous reset, so every flop uses a synchronous
reset or none. Datapath flops that are written before they are read, such as the column
banks and the pipelines behind a valid bit, have no reset. ``rst_n`` and ``presetn`` each
enter a two-flop synchronizer in their own domain, and ``scan_mode`` holds the synchronized
resets inactive. A clock gate is enabled while its domain is in reset, so every flop behind
it sees the reset.

The records cross from ``clk`` to ``pclk`` by a toggle handshake with held data, and
``CTRL`` crosses back the same way. Synchronizer stages are not reset. A receiver's
last-seen toggle follows its synchronized request in every cycle, in reset too, and a
receiver in reset takes nothing. A reset of the sending side alone changes neither the
request nor the held data, so a transfer in flight completes and no false one starts. The
request returns to 0, with empty data, only while both sides are in reset. The core holds
its running status low for 32 cycles after every reset, so that the register side sees even
a one-cycle reset, and the register side sends ``CTRL`` again when it sees the core leave
reset.

There are 16 scan chains. Chains 0 to 14 hold the ``clk`` domain and are balanced within
10%. Chain 15 holds the ``pclk`` domain. No chain ends on a synchronizer's first stage.
Clock gates take ``scan_en`` on their test enable. The two modes are ``func`` and
``shift``; in ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high.

The block is one level, so flat timing across a hierarchy does not apply: its own timing
is the flat timing.

Sizes and margins
-----------------

Queue depths
~~~~~~~~~~~~

The queues are sized at the design point, a channel BER of 6e-3 (about 98 errors a block).
The rates below were measured with the reference model over 48 streams of 24 noisy blocks,
in epochs 6 to 24 of each (912 epochs, ``python3 model/depth_study.py``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - rate
     - mean
     - 99th percentile
     - max
   * - flips per epoch
     - 104.3
     - 132
     - 139
   * - flips per hard-decision memory per epoch
     - 26.1
     - 39
     - 49
   * - row updates per hard-decision memory per epoch (32 possible)
     - 21.6
     - 31
     - 32
   * - deltas into the set of age 1
     - 62.1
     - 83
     - 89
   * - deltas into the set of age 2
     - 17.0
     - 29
     - 37
   * - deltas into the set of age 3
     - 21.0
     - 39
     - 48
   * - retries pushed per epoch
     - 12.2
     - 27
     - 36

The store applies on average 67% of its row updates, under the 80% of the architecture, but
single memories saturate in bursts, so the flip queue needs depth rather than rate. The
delta queue fills when a lane takes most read slots of its set. The smallest depths at
which no stream showed a bubble or a deferral for lack of room are 16 entries for each
delta queue and 17 for each flip queue (a delta queue peaked at 12, a flip queue at 16).
At these depths the deferrals left are those of the single commit slot: about 12% of
commit decisions see more than one candidate, and about 200 results a stream of 24 blocks
are deferred to the next pass. The retry queues peak at 2 of their 4 entries. At
1.2e-2, twice the design point, the store saturates (31.6 of 32 row updates an epoch),
results are deferred for lack of room and bubbles appear, as the review expects.

Lanes
~~~~~

The planned size is that of the frozen RTL's synthesis (run 10): 102,331 cells, of which
19,465 are registers, and about 121,000 cells with a function after routing, once the
clock tree, scan and hold buffers are in. The plain forms of the epoch rotation and the
table lookups that the RTL took after the freeze for sign-off's RTL reader (commit feb743b)
bring synthesis to 108,526 cells in 22,037.9 um2 (run 13, against 102,421 before it). The estimate of 50,000 placed cells that the plan
started from does not fit this architecture. The six set update units take 36,901 cells,
because each holds a 16-entry delta queue that takes up to three deltas a cycle and merges
those of one component, a 128-bit clean map and a seven-stage read-modify-write pipeline.
The entry takes 25,413 cells for its 128 column units and row syndrome trees. With the
hard-decision update unit (16,694) these three set the size, and none of them depends on
the lane count. A lane with its decoder is about 1,800 cells, and one retry queue and one
arbiter input go with it. LANES = 3 would save
about 3,000 cells, 3% of the block. It costs decoding margin, which the model shows on four streams at the
design point (``python3 model/lanes_study.py``, seeds 2, 5, 9 and 13 of the workload shape): with LANES = 3, 4 bits stay wrong
in blocks 8 to 19, in steady state; with LANES = 4 none do. Both leave 1 to 3 bits wrong in
B(1), next to the first block after framing, whose bits only one formed component protects.
LANES stays 4.

Buffer budget
~~~~~~~~~~~~~

Hold buffers are placed where the launching and capturing flops hang on different
branches of the clock tree, since hops within one leaf need almost none. The
memories' 1,032 live input pins need about 50 ps of hold at every corner, which
their input wiring mostly supplies. The budget is about 12,000 hold buffers over
the synthesized netlist, split as measured on run 11's layout: 6,500 for scan hops
(the 128 column units of the entry take most), 2,400 for the straight copies of
the hold banks, 1,500 for the input ports (their minimum input delay of 0 from the
mean clock arrival leaves each path 20 to 48 ps to make up) and 500 for the
memory inputs. Runs 10 and 12 took 12,407 and 11,643.

Floorplan
---------

The RTL is frozen at commit 43f5a2f, and the outline is sized from its synthesis (run 10).
Commits 9b58e23 and feb743b later rewrote register arrays, the epoch rotation and the table
lookups in plain forms with the same function, and the outline was kept.
The netlist takes 21,405.7 um2, of which the memories take 7,154.9 um2 at their Liberty
area (4 x 1,375.941 + 6 x 275.188), so the cells take 14,250.8 um2. With the memories at
their LEF area (7,303.3 um2), 50% utilization gives a core of 43,108 um2. At 1.6:1, with
the width snapped to 8 sites (0.432 um) and the height to 8 rows (2.16 um), the core is
262.656 x 164.160 um, and with 2.16 um margins the die is 266.976 x 168.480 um
(44,980 um2). Data flows from west to east:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - band (west to east)
     - width (um)
     - contents
   * - entry
     - 63.6
     - input registers, row trees, 128 column units in pin order from north to south
   * - metadata column A
     - 8.4
     - memories 0 to 2, pins facing east
   * - decode channel
     - 95.2
     - lanes, set update units, commit arbiter, scheduler, registers
   * - metadata column B
     - 8.4
     - memories 3 to 5, pins facing west
   * - hard-decision pairs
     - 87.0
     - four memories flush with the south and east edges, in two mirrored pairs with a
       10 um pin channel each; the erasure engine, flip queues and output unit above them

The width west of the hard-decision band, less the metadata columns, is shared between
the entry band and the decode channel in proportion to their units' cell area in the
frozen RTL's synthesis (4,450 um2 against 6,672 um2: lanes 815, set update units 4,848,
scheduler 589, registers 420). The metadata columns are 109 um tall and centred. Macros
are placed by queries on their instance names, on the placement grid. The ``rx_`` pins take
the west edge in column order, each data bit beside its reliability, the ``tx_`` pins the east
edge above the hard-decision memories, APB and scan pins the north edge, and clk and rst_n
the north-east corner. Every signal port has one buffer between it and the logic, and that
buffer stands beside its pin from the clock tree on, so that the wire to the logic lies
behind it: the pin then loads the top with one buffer input, and a timing model of the
block, which puts a port's net capacitance on its pin as one figure, reads the port as the
block does. From then on the port's net is dont_touch, so that timing repair may size the
buffer but never removes it.

Clock tree
----------

The clock enters on the north edge at the north-east corner. A buffered trunk carries it
to the centroid of the sinks, which lies west of centre because of the column units, an
H-tree of four taps feeds leaf trees built with a skew bound, and the memories' clock pins
join the register tree after it is built. The budget is 350 ps of insertion from the pin
(about 150 ps trunk, 80 ps H-tree, 120 ps leaves) and 80 ps of skew. The port registers
sit at the two ends of the die, the input registers on the west edge farthest from the
pin, and their leaves are balanced to within 30 ps of the mean arrival, the window that
sign-off allows for port registers on this kit. Every clock buffer is SLVT: with LVT
buffers the latest register was 22.7 ps past the budget.

Spare cells
-----------

Spare cells are the one kind of cell in the block that serves no function until it is
used. They are there so that a later functional fix can be made in the metal layers alone.
They stand in groups, each beside its own tie-low cell, which holds every input low, and
every output is left open:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - cell
     - per group
     - use
   * - ``NAND2x1``
     - 2
     - two-input NAND
   * - ``NOR2x1``
     - 2
     - two-input NOR
   * - ``INVx1``
     - 2
     - inverter
   * - ``BUFx2``
     - 1
     - buffer, or a delay for a hold fix
   * - ``AO22x1``
     - 1
     - AND-OR, and with an inverter of the group a 2:1 multiplexer, which the library lacks
   * - ``XOR2x1``
     - 1
     - exclusive OR, and with an inverter exclusive NOR
   * - ``SDFHx1``
     - 1
     - the block's own scan flop, clocked from the ``clk`` tree
   * - ``TIELOx1``
     - 1
     - ties the group's inputs

Every cell is LVT at the smallest drive that the flow may use (the flow's dont-use list
bars the ``xp`` and ``x1p`` sizes). A group takes 4.54 um of one row and 1.22 um2.

The groups are made once global placement has spread the units, and are fixed before
legalization. The number of groups is 1% of the standard-cell area as placed, divided by the
group's area. They stand on a regular grid over the rows between the memories, and at half
the pitch over the register block (``u_regs``), the scheduler (``u_sched``), the commit
arbiter and the output unit (``u_out``), where a functional change is likeliest. Each unit's
region is the middle 80% of its cells' places in x and in y. Synthesis flattens the commit
arbiter into the scheduler, so its region is taken from the registers on its inputs and
outputs (``lane_delta_next``, ``lane_delta_prev``, ``lane_comp``, ``lane_wrap``,
``ev_corrected``, ``ev_deferred``). The pitch is the largest at which the grid holds the
wanted number of groups, and each grid point takes the nearest free span of a row. On the
layout of the spare-cell run, 134 groups stand at a pitch of 21.63 um, 61 of them at
10.81 um in the unit regions. They take 164.1 um2, 0.99% of the standard-cell area after
placement and 0.93% in the final layout, which the tree and the repairs have grown.

The gates, tie cells and tie nets are dont_touch, so that no repair sizes, moves or removes
them. The flops are not, because the tree builder stops on a dont_touch flop. A flop with
a tied clock would be an unclocked register to the timer, so each spare flop has its clock
pin on ``clk`` from the start, and joins the H-tree's taps as a sink like any other
register. Its data, scan input and scan enable are tied low. Spare flops are on no scan
chain. The full-scan count reports them apart, the SLVT share leaves every spare cell out,
and ``make spare-count`` counts the spare cells by type after each stage that can size or
remove cells, and fails when one has gone or changed.

A metal-only change uses a spare by taking the needed input pins off the group's tie net
and wiring them, and its output, into the logic. Inputs that the change does not need stay
on the tie. No cell is added, moved or resized, so the base layers stay as they are. A spare
flop already has its clock, and a change that uses one must say whether it is stitched into
a chain, since a flop off the chains is not covered by scan.

Power grid
----------

The grid has M1 and M2 rails, and straps on M5, M6 and M7, each using at most 20% of that
layer's tracks. M5 straps pass over the macros to reach their M4 supply pins. The supply is
fed from bump cells on M7, one grid for each rail at a 50 um pitch, with the VDD and VSS
grids offset by half a pitch. Each bump feeds every M7 strap under its 16 um pad.

The block takes the chip's bump grid with its VSS bumps at 10 um plus multiples of 50 um from
the die's origin in both directions, and its VDD bumps 25 um further (``flow/bumps.tcl``). The
VSS pads at x = 10 um and y = 10 um cross no edge, and those at x = 260 um span 252 to 268 um,
so they feed the straps under their part on the die. The M7 straps are grouped under the
bump columns, each group of its column's rail: six VDD straps 3 um apart or seven VSS straps
2.5 um apart under every pad, with channels of about 10 um between the groups. Each metadata
column lies midway between a VDD and a VSS bump column, so that a group of each rail runs
beside it. Over each column one more VSS strap continues its VSS group at the same step, and
over column B, whose VDD group lies farther, one more VDD strap. Over each memory the M5
straps come in pairs of 0.312 um every 2.16 um, which join its M4 supply stripes at short
steps. On the final layout of release 1.1 (run 21, as run 20) the straps take 18.06% of the
M5 track length, 18.80% of M6 and 19.88% of M7 (the project's strap check).

The static drop is derived for the hard-decision pairs, which draw the most. Their 16 mW
over four memories of 1,405 um2 and two 10 um pin channels (7,300 um2) is 2.2 W/mm2, or
3.5 uA/um2 on each rail at 0.63 V. With a rail's M7 straps covering 8.75% of the tracks
(half of 17.5%) at 0.4 ohm a square, a strap fed at both ends 50 um apart drops
J x R x L^2 / (8 f) = 5.0 mV at its middle. The M6 straps (9.6% of the tracks for each
rail, 0.38 ohm a square) spread the current across the 34 um between the pads for another
2.0 mV, and the rails and vias add about 1 mV. The drop is therefore about 8 mV, 1.3% of
the supply, against 3% allowed. One feed point a bump would concentrate the current into
single straps and roughly triple the M7 term, which is why every strap under a pad is fed.
The figures are estimates from sheet resistances; sign-off's drop analysis at the
workload's power decides.

The estimate proved low. The memories draw 72.5 mW of the block's 115 mW at the workload
(their Liberty power with the specification's figures), far more than the 16 mW above, and
with two evenly spaced M7 straps of each rail under a pad the first routed layout dropped
3.48% on VDD and 4.57% on VSS at the metadata memories. A drop model of the floorplan
(the layout tool's static analysis, the memories at 7.25 mW each, the cells' 42.5 mW spread evenly,
sources at the feed points) showed that most of the drop came from the current spreading
out of the few straps under each pad, and 8 to 10 mV more from the few M5 straps over each
metadata memory. The grouped M7 straps, the denser M5 over the memories and the edge pads
took the model's worst drop from 31.4 to 16.0 mV on VDD and from 42.0 to 19.2 mV on VSS.

Release 1.1 moved the grid against the bump map to leave more of the 3% to the bumps, the
package and the top. At every VSS bump on multiples of 50 um, both metadata columns lay under
VDD bump columns, halfway between VSS groups, and their VSS drop set the block's worst
(20.2 mV in run 14). The drop model (run 16) chose the bump position, the wider M5 pairs over
the memories and the extra M7 straps, and three routed layouts measured each step (runs 17
to 19). The middle memory of each column still lies about 24 um from the nearest VSS bump row,
because the memories' 37 um pitch cannot match the 50 um bump pitch. It sets the VSS drop of
release 1.1.
