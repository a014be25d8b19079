Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Each row gives the failing case that
was shown, its severity (S serious, M minor), the fix now in the specification, and the
test or run that covers it. The findings were shown by worked cases and arithmetic; the
last column says what has run since.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 34 26

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR1
     - One error per row of every block: the age-2 pass needs 128 lane reads plus 128
       read-modify-write reads of its own results in 128 cycles, so at least 64 components
       are bubbled out.
     - S
     - A taken result commits its own component by a plain write of the word it read XOR
       its own delta; lane reads see queued deltas by forwarding; only neighbour deltas use
       read-modify-write, in slots freed by clean components (update rules 1, 4, 5).
     - bench run ``workload``: BUBBLES reads 0 (run 06); the RTL assertion that each lane
       gets 128 slots in every read frame holds in every bench run
   * - DR2
     - A delta from the age-5 pass of set 15 in epoch 20 lands in the memory that now holds
       set 20, and a good bit of B(20) is flipped at age 2.
     - S
     - Update units know their set; deltas, results and retries for a set that is not live
       are dropped, while the bit is still flipped in the store; the queue of the memory
       that starts forming is emptied.
     - the RTL assertion that only the former writes a memory while its set forms holds in
       every bench run; bench run ``high_noise`` matches the model
   * - DR3
     - Bit (121, 122) of B(k) is found by the age-3 lane in component 121 of set *k* and by
       the age-2 lane in component 122 of set *k* + 1; both flips land and cancel.
     - S
     - A result is discarded if a delta for its component was queued after its read, and at
       most one result is taken a cycle, oldest set first (update rules 2, 3).
     - bench run ``dr3_race``: three races made by the model, each bit committed once,
       rows and counters match
   * - DR4
     - After reset the lanes decode memories that were never written, and the block before
       the first is taken as zero.
     - S
     - A live bit per set gates lanes, retries and update units; the first block after
       framing only loads the column state and is not sent.
     - bench run ``core_reset``; the four-state reset simulation (``make xcheck``) on the
       RTL and the synthesized netlist
   * - DR5
     - The hold bank's clock gate is closed during reset, so the bank keeps the interrupted
       block.
     - S
     - fecd_clock_gate is enabled while its domain is in reset.
     - the four-state reset simulation and bench run ``core_reset``. No register with a
       reset sits behind a clock gate, so the gate's enable in reset is not observed by it
   * - DR6
     - presetn clears the record receiver's last-seen toggle, so a stale record is captured
       twice after an APB reset; a core reset alone leaves the core on defaults while the
       registers read back programmed values.
     - S
     - Synchronizer stages are not reset; a receiver in reset loads its last-seen toggle
       from its synchronized request; the register side resends ``CTRL`` after the core
       leaves reset.
     - bench runs ``core_reset`` and ``apb_reset``, each with an access in the first cycle
       after the reset ends; ``last_record`` reads a record after a re-frame
   * - DR7
     - At BER 1e-2 a block brings 164 errors and the store's 128 row updates an epoch are
       exceeded; an overflowing flip queue would lose corrections.
     - S
     - A result commits only if its flip and update queues have room, else it is deferred
       and counted (update rule 6); the design point is BER 6e-3.
     - bench run ``high_noise`` at BER 1.2e-2: 1,108 deferrals read over APB, rows match
       the model
   * - DR8
     - Deltas d1 and d2 for component 17 are applied by two read-modify-writes that both
       read the old word, so d1 is lost.
     - S
     - Queued deltas for one component are merged; a read-modify-write never starts on a
       component whose earlier write has not landed (update rule 5); the register file's
       read during a write returns the old word, as its model states.
     - bench run ``dr8_deltas``: merges, held read-modify-writes and forwarding at
       retirement, rows and counters match
   * - DR9
     - With a lane depth of 6, components 121 to 127 of every set get only three passes.
     - S
     - The read frame leads the former's frame, so every pass is full and the last commit
       lands before the output reads.
     - the slot assertion of DR1; ``FIGURE latency_cycles`` is 904 in every run
   * - DR10
     - The decode channel between the metadata columns is 27 to 38 um wide against 38.5 um
       needed.
     - S
     - The output unit and erasure engine sit above the hard-decision pairs, which are
       flush with the south and east edges; the bands are derived again from the first
       placement.
     - the floorplan check in CI (47 items, run 05); run 07 routed the channel with 43
       tracks of global-route overflow and no router violation
   * - DR11
     - The hard-decision pairs draw 2.3 W/mm2; one feed point per bump gives 3.9% drop.
     - S
     - Each bump feeds every M7 strap under its pad, the straps over the pairs use the full
       20% of tracks, and the drop is derived in the plan before the grid is drawn.
     - sign-off ``ir`` with the bump feed points as sources: VDD 3.48% and VSS 4.57%
       in run 09, both over the limit; with the M7 straps grouped under the pads, denser
       M5 over the memories and the edge pads fed, VDD 1.82% and VSS 2.67% (run 11)
   * - DR12
     - About 10,000 hold and scan buffers are needed, against 5,000 budgeted; the typical-only
       SRAM view hides about 90 ps at SS.
     - M
     - The estimate carries 10,000 buffers, the write mask is tied, and SRAM reads are
       budgeted at 305 ps and marked as estimates.
     - run 07: 12,128 hold buffers, 121,123 cells after routing against 103,974 after
       synthesis; the estimate was low
   * - DR13
     - An 80 ps skew budget can put the ``tx_`` registers 60 ps from the mean arrival, outside
       the 30 ps window.
     - M
     - Port registers are budgeted within 30 ps of the mean arrival.
     - run 07: no register on a port path more than 15.9 ps from the mean arrival at
       either corner; sign-off ``clocks`` passes in run 11 (port skew 16.2 ps)
   * - DR14
     - LANES = 6 needs a seventh live set and 1,024 cycles of latency; LANES = 5 needs an
       undefined age-1 path.
     - M
     - LANES is 3 or 4; elaboration fails for 5 with its own message, and for any value
       outside 3 to 5.
     - ``make check-lanes``: LANES = 2, 5 and 6 fail elaboration with their messages, 3 and
       4 elaborate; the check fails on an RTL without the guard

Second review
-------------

A second reading of the plan against the requirements worked three more cases through it.
Each held for the plan as written, so no fix was needed; each now has a check of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 34 26

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR15
     - A delta queued just before a lane reads its component is forwarded into the read,
       and the queued copy is applied again by read-modify-write after the result commits,
       so the stored syndrome no longer reads zero; a read-modify-write that reads before
       the commit and writes after it erases the correction.
     - S
     - Already in the rules: forwarding removes the delta from the queue (rule 1), a delta
       queued after forwarding makes the result stale (rule 2), and a read-modify-write never
       starts within seven slots of the lane (rule 5). Two RTL assertions hold this at every
       commit: no delta older than the decision is still queued for the component, and no
       read-modify-write of it is in flight.
     - every bench run holds both assertions; with forwarding that leaves the delta in the
       queue, the first assertion fails in eight of the twelve runs
   * - DR16
     - A core reset alone after an odd number of record transfers returns the request toggle
       to 0, and the register side takes a false record.
     - S
     - Already in the plan: a core reset alone touches neither the request nor the held
       record, so a transfer in flight completes. The request returns to 0 only while the
       register side is in reset too.
     - ``make regs-test``: a core reset after one and after two records, and during a
       transfer, changes no counter; the same testbench fails a copy whose request is reset
       by the core reset alone (``make regs-faults``)
   * - DR17
     - A core reset of 4 ns falls between two ``pclk`` edges; the register side never sees it
       and does not send ``CTRL`` again, so the core runs on the reset value.
     - S
     - Already in the plan: the core holds its running status low for 32 cycles after every
       reset, so the register side sees each reset and sends ``CTRL`` again.
     - ``make regs-test``: resets of one and four cycles at three places in the ``pclk``
       period; ``CTRL`` is restored after 66 to 73 cycles; copies without the resend or
       without the 32-cycle hold fail (``make regs-faults``)

Release 1.1 review
------------------

The plan for release 1.1, a new layout of the frozen RTL with spare cells, a smaller share of
the drop budget and hand-off views that stand alone, was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 34 26

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR18
     - A spare scan flop with its clock, data, scan input and scan enable on a tie cell is an
       unclocked register, which the timer names and the placement check fails on, in both
       modes.
     - S
     - Each spare flop has its clock pin on ``clk`` and joins the H-tree's taps as a sink,
       with data, scan input and scan enable tied low. It carries no dont_touch, which would
       stop the tree builder (*Spare cells*).
     - spare-cell run: placement checks in both modes, ``make early``, and sign-off's
       placement, structure, clocks, constrained, electrical and slack checks on the
       routed layout; the floorplan check fails a copy whose spare flop has a tied clock
       (``make check-floorplan-faults``)
   * - DR19
     - The views' SPEF comes from the flow's extraction with its own via resistances, while
       sign-off extracts afresh: on run 13's layout the views read ``rx_`` hold at FF 11.4 ps
       against sign-off's 9.2 ps, the ``apb_`` inputs 25.8 against 23.6 and the outputs 72.5
       against 68.9, and the mean ``clk`` arrival 4.7 ps earlier. The timing models cannot
       resolve an internal reference pin, differ from the block by up to 2.3 ps, read the
       resets far better and hold the functional mode only.
     - S
     - The views' SPEF, the timing models and the notes' fixed arrivals come from one
       extraction with sign-off's rules. A session of the views' netlist, SPEF and SDC with
       the kit's libraries must match the project's port check on sign-off's parasitics
       within 1 ps for every port group, in both modes at SS and FF. The models state their
       mode and their tolerance per group, and bound the resets apart.
     - runs 21, 23 and 24: ``make check-model`` finds every port group within 1.0 ps of the
       block at SS, TT and FF, with the resets within their bounds; runs 21 and 24
       (*Hand-off views*; *Run 24: the release run of commit e674f85*):
       ``make check-views`` on the SDCs of one file a mode and corner finds every port
       group within 0.9 ps in both modes at SS and FF; the single SDC of each mode of
       commit fc6798b missed at SS (up to 1.4 ps); ``make check-views-faults`` fails
       release 1.0's copied SDC
   * - DR20
     - Sign-off's helper sets propagated clocks when it measures the mean arrival, so a plain
       copy of the SDC without ``set_propagated_clock`` times ideal clocks, and the port
       registers' spread about the mean (14.8 ps) shows as slack error.
     - M
     - The hand-off SDC sets propagated clocks itself.
     - runs 21 and 24 (*Hand-off views*; *Run 24: the release run of commit e674f85*):
       ``make check-views-faults`` fails the views' SDC with its ``set_propagated_clock``
       lines taken out
   * - DR21
     - 2.0% of 0.70 V is 14.0 mV against run 14's 17.8 mV on ``VDD`` and 20.2 mV on ``VSS``.
       Moving a metadata column midway between groups brings its nearest ``VSS`` strap from
       12.6 to about 10 um, which run 14's scaling puts at 14 to 15 mV, and the strap limit
       leaves about 5 more M7 straps, 30 M6 and 43 M5 tracks.
     - M
     - The grid's position against the bump map and the memory columns is chosen with a drop
       model before the closure run. 2.0% is an aim that may end as a listed miss with its
       best figure after three attempts; the specification's 3% stays the sign-off bar.
     - run 16 (the drop model), runs 17 to 19 (three attempts, sign-off's power and drop
       checks on each routed layout), runs 20 and 21 (the layouts of release 1.1:
       ``VDD`` 1.96%, ``VSS`` 2.30% in both; the ``VSS`` aim is missed, as the README and the
       integration notes state)
   * - DR22
     - Spare cells serve no function until a change uses them, against every cell serving
       the function, and a fixed place alone does not keep a repair from sizing or
       removing them.
     - M
     - The specification names spare cells as the one exception, with their purpose. The
       spare gates, tie cells and tie nets are dont_touch (*Spare cells*).
     - spare-cell run: ``make spare-count`` finds every spare cell, by type and master,
       after placement, the tree, routing, the change stage and the final stage; it fails
       a copy with one spare removed and one resized (``make spare-count-faults``)
   * - DR23
     - A README row that names the commit holding it cannot be written, since the commit's
       hash changes with the row.
     - M
     - The row names the commit on which the release's sign-off ran, and lands in a later
       commit.
     - the README's table of releases against ``runs/table.csv``

Release 1.2 review
------------------

Release 1.2 mends the clean-bit rule of the set update units and lays the block out again.
The failing case below was worked through the update rules as they stood, and the mend
through the same case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 34 26

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR24
     - LANES = 4, near the decoding threshold. The age-4 lane reads component 60 of set 140
       in cycle *R* and finds it zero. In *R* + 5 a taken result of set 141 queues a delta
       for it, and in *R* + 7 the zero write-back sets its clean bit while the delta waits
       in a queue that the lane leaves no slot to apply. The age-5 lane skips the component
       in *R* + 128, so the miscorrection of set 141 stays in block 140. A delta queued when
       a set stops being live is emptied before the write-backs of components 123 to 127,
       so such a write also sets the clean bit and the record misses the component.
     - S
     - A write that leaves a syndrome zero sets the clean bit only if no delta for the
       component is queued, and the queue of a retiring set is emptied with its last
       write-back (*Update rules*, *Window*).
     - bench run ``high_noise``, whose case holds a lane read that a clean bit blind to the
       queue would have skipped: release 1.1's RTL sends a wrong bit in cycle 2943 of it,
       and fails the RTL assertion that a lane never skips a component with a queued delta
       in cycle 2728 (run 25, which signs the mend off as release 1.2). No bench case
       reaches a delta emptied with a retiring set's queue.
