Run 25: release 1.2, the clean-bit mend laid out and signed off
=================================================================

Release 1.1's set update units set a component's clean bit whenever a write left its
syndrome zero, from the written word alone. A delta queued for the component after the
lane's read, by a taken result of the neighbouring set, stayed in the queue, and when the
lane read nearly every slot for the rest of the frame no read-modify-write applied it
before the next lane reached the component. That lane skipped the component as clean, so
its set lost a pass: a miscorrection of the neighbour was not undone, and the counters of
the pass (``CORRECTED_BITS``, ``DEFERRED``, ``BUBBLES``, ``FAIL_COMPONENTS``) read
differently. A retiring set's queue was also emptied in slot 1, before the write-backs of
components 123 to 127, so such a write could set the bit of a component whose delta had
just been dropped, and the record missed it.

Test first
----------

The reference model took the rule first (commit 3ac4c18): a zero write sets the clean
bit only with no delta for the component queued at the start of the cycle, and the
retiring set's queue is emptied with its last write-back, in slot 6. On the same run the
model keeps a second, queue-blind clean map and lists each lane read that such a map
would have skipped. No existing case changed under the new rule.

The twelve bench runs are the most that sign-off allows, so the high-noise run took the
new case (commit 3e525be). It keeps its 16 blocks at 1.2e-2 from seed 3 line for line,
adds 5 blocks at 9e-3 from seed 226, where components turn clean again while deltas still
arrive, and ends with 12 zero blocks (4,296 lines). Its generator fails unless the run
holds a read that the queue-blind map would have skipped; it holds one, cycle 2726, set
17, component 96. A first version drew the whole case from one new seed and lost two
caught mutants, 3 and 92 (a bit of lane 3's log table, column 8's second-smallest tracker),
which the old blocks catch in cycles 1806 and 1527.

On release 1.1's RTL (commit 741197e) the bench fails the new case and passes the other
eleven runs (``signoff run --only bench``):

.. code-block:: text

   FAIL  bench        15 of 16 items passed
         fail run/test=high_noise: BENCH FAIL, after: ERROR cycle 2943: row 1839
         (rx cycle 2039): tx_data differs in bits 0000800000000000000000000000

With only the new lane-skip assertion added to that RTL, the run stops at it:

.. code-block:: text

   [2728000] %Error: fecd_set_upd.sv:373: Assertion failed in
   fecd_tb.dut.u_set_upd[5].u_set_upd.unnamedblk27: 'assert' failed.

The mend
--------

Commit bda5fed compares the pipeline write's component with each valid queue entry, the
entry's distance from the slot against the write's, and leaves the bit clear on a match.
The former writes only while its memory's queue is empty, which a new assertion holds, so
its writes keep the zero test alone. The retiring set's queue is emptied in slot 6. A
first version compared the write-port address after the former's multiplexer: 112,490
cells after synthesis, against 108,526 for release 1.1, most of the growth in the six
update units; the pipeline's address alone gives 109,473. With the mend every bench run
passes, and the test subset of sign-off passes with the mutants of release 1.1: 28 of 30
and 19 of 20, survivors 12, 18 and 93.

No bench case reaches a delta emptied with a retiring set's queue. It needs a zero
write-back of component 123 or 124 in the age-5 pass and a delta for it queued after the
forward and before the set stops being live, in slots 126 and 127, and none of the model
runs above produced one. The model holds the rule, and the RTL follows it by the timing
of the queue's clear.

Layout
------

Release 1.2 keeps release 1.1's floorplan, grid, spare cells and constraints. Each build
took 4 minutes. Against release 1.1's layout rebuilt on this machine (its final DEF equal
to run 24's), in the functional mode:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 setup / hold (ps)
     - first layout, commit 8630e2a
     - release 1.2, commit d5441f3
   * - placed and setup repaired
     - 36.1 / -9.0
     - 31.8 / -9.3
     - 31.8 / -9.3
   * - clock tree and repair
     - 21.7 / 10.0
     - 21.0 / 10.0
     - 20.8 / 9.4
   * - routed and extracted
     - 18.3 / 2.3
     - 21.1 / -0.7
     - 21.9 / -0.0
   * - after the change stage
     - 20.3 / 11.0
     - 21.1 / 10.6
     - 21.9 / 10.8
   * - gcell edges over after global routing
     - 56
     - 41
     - 22

The detailed router ended with no violation in each.

``signoff run --only size,placement,routing,power,bench --record`` on the first layout
renewed the figures that had moved: synthesis cells 109,463 (108,516 recorded), cell area
17,960.9 um2 (17,664.4), wire length 884,504 um (868,749) and power 116.28 mW (115.885).
The wire length had moved 1.8% and the cell area 1.7%, near the record check's 2%. The
timing figures stayed as recorded.

The first layout's release run (``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 8630e2a) was stopped after 47 minutes, when its electrical check had failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1556 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Every other check that had ended by then passed: lock, rebuilt, size, structure, design,
placement, crossings, grid, equiv, lvs, coverage, bench, ir, routing, parasitics, slack,
corners and gatesim. The placement repair had removed the flow's input buffer of ``rst_n``
(the placed netlist has none), and none stood on it after the clock tree: the port-buffer
stage before the tree gave 29 ports a buffer of their own, and 27 of those are left in the
netlist after the tree's repair, none on ``rst_n``. So the synchronizer's first flop took
``rst_n`` straight from its pin. Release 1.1's layout had kept the flow's buffer. Commit d5441f3
makes each port net that holds a single buffer dont_touch at that stage (585 nets; the 31
other signal ports are the unread ``apb_wdata`` bits), so later repairs may size a port's
buffer but not remove it. In its final netlist each of the 616 connected signal port bits
meets one buffer, by a script over ``final.v`` that flags ``rst_n`` on the first layout. Its
final DEF has the MD5 sum ``ca042017c93efccc6e6e4a4d45e4c9d8``.

Release run
-----------

One fresh clone of commit d5441f3 was made beside the locked limits, with an empty build
folder, and in it, in turn:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release                      05:19 to 07:18, status 0
   make views check-model check-views check-views-faults    06:37 to 07:09, status 0

The second command started once the sign-off step had ended, while ``make signoff`` ran its
own checks. ``.ci/run`` passed on clean clones of commits 8630e2a and d5441f3 (13 passed, 0
failed, 8 minutes each). The build took 5 minutes, and its final DEF and layout picture equal
those of the project's checkout.

The sign-off step, ``signoff run signoff/fecd.toml -j 4 --release``, ran from 05:26 to 06:34
and exited with status 0. The machine's used memory peaked at 28.4 GB during
``make signoff``.

.. code-block:: text

   run 25  signoff run signoff/fecd.toml -j 4 --release (inside make signoff)
           PASS  lock, rebuilt (4 of 4), size, structure, design (14 of 14), placement, grid,
                 crossings (8 of 8), equiv, lvs, parasitics, electrical (13 of 13),
                 slack (36 of 36), corners, macros, bench (16 of 16), coverage, routing, rtl,
                 power, ir, gatesim (24 of 24), drc, mutants, constrained (19 of 19),
                 clocks (16 of 16), exceptions, sdc (21 of 21), goals, record (17 of 17)
           N/A   frozen, antenna, levels, faults
           SIGNOFF PASS fecd: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` says ``release: true`` and lists no check as not run. Against run 24, release
1.1's release run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - setup, ``func`` SS / TT / FF (ps)
     - +30.8 / +287.7 / +406.7
     - +31.2 / +290.0 / +402.6
   * - hold, ``func`` SS / TT / FF (ps)
     - +23.1 / +15.5 / +7.9
     - +25.0 / +15.9 / +7.4
   * - setup, ``shift`` SS (ps)
     - +3,478.0
     - +3,475.1
   * - port registers from the mean, ``clk`` SS / FF (ps)
     - 13.0 / 17.0
     - 13.7 / 14.2
   * - synthesis cells, placed cells
     - 108,516, 129,120
     - 109,463, 129,663
   * - cell area (um2), utilization
     - 17,827, 58.7%
     - 17,958, 59.0%
   * - wire length (um), vias
     - 866,607, 1,308,313
     - 884,446, 1,313,737
   * - power at TT (mW)
     - 116.0
     - 116.3
   * - drop ``VDD``
     - 1.959% (13.7 mV) at ``u_hd_ram[3]``
     - 2.097% (14.7 mV) at a hard-decision update cell, (239.4, 2.4) um
   * - drop ``VSS``
     - 2.2996% (16.1 mV) at ``u_set_ram[1]``
     - 2.284% (16.0 mV) at ``u_set_ram[1]``

The worst setup end at SS is inside lane 2's decoder, and the worst hold end at FF is a scan input of update unit 3's queue. The ``VDD`` drop moved from
the east hard-decision memory to a cluster of the hard-decision update's cells by the south
edge, about 33 um south of the nearest ``VDD`` bump at (235, 35) um, and now misses the 2.0%
aim of release 1.1 by 0.7 mV; the specification's 3% holds. The layout was not redone for it.

Own checks
----------

The own checks and the equivalence proof ran three at a time after the sign-off step. Every
one passed:

.. code-block:: text

   regs pass: 12 checks
   pass SLVT 16.64% of 128255 cells with a function (15.15% of all 285372 instances without
        the spares), limit 25%
   scan pass: 16 chains (lengths 1,271 and 1,272, and 396 on pclk; 0 to 36 inverters on the
        wires of a chain)
   pass M5 18.06%, M6 18.80%, M7 19.88% of the track length, limit 20%
   pass build/fecd/final.def: 0 references to M8, M9, V7, V8; final.gds: 0 shapes on them
   xcheck pass: rtl / xcheck pass: netlist
   scan_share: flops 19465, on chains 19465, clock gating 8960 of 19465 (46.03%), 2 gates,
        spare flops 128 on no chain, pass
   spare_count: 128 groups, 1408 cells, 156.8 um2, 0.88% of 17778.8 um2 after the change
        stage and in the final DEF (0.94% of 16604.1 um2 placed); the same spare cells in
        all 5 files, pass
   clock_tree: clk latency 300.2 to 328.5 ps, skew 28.3 (SS); 234.6 to 262.0, 27.5 (TT);
               199.5 to 227.2, 27.7 (FF); pclk skew 1.8 to 1.9 ps; pass SS, TT, FF
   port_slack: pass func SS, TT, FF; pass shift SS, TT, FF
   equiv-final: Verdict: EQUIVALENT (exit 0)

The port check gave, at SS setup and FF hold in the functional mode, ``rx_`` inputs +302.6 /
+12.7 ps, ``tx_`` outputs +315.3 / +61.6 ps, ``apb_`` inputs +3,475.1 / +28.5 ps and outputs
+4,514.6 / +69.8 ps; the thinnest port hold at FF is ``scan_in[15]``'s, +11.5 ps. The spare
cells' grid takes its pitch from the placed cell area, so release 1.2 has 128 groups where
release 1.1 had 135.

Views
-----

``make check-model`` passed at SS, TT and FF: the largest difference of any judged group is
0.8 ps (``apb_`` outputs' setup at TT and ``scan_in`` setup at FF), and the resets lie within
their bounds (``rst_n`` +289.6 ps against +329.2 at SS, ``presetn`` +65.3 against +89.8).

``make check-views`` passed, every port group within 0.3 ps of the port check in both modes
at SS and FF (0.2 ps at SS), for instance in the functional mode:

.. code-block:: text

   mode   corner group               setup      views    diff       hold      views    diff
   func   SS     rx_in               302.6      302.7    +0.1       41.9       42.0    +0.1
   func   SS     tx_out              315.3      315.2    -0.1      113.2      113.1    -0.1
   func   FF     rx_in               402.6      402.9    +0.3       12.7       12.9    +0.2
   func   FF     tx_out              425.6      425.3    -0.3       61.6       61.4    -0.2
   func   FF     scan_in_core        555.7      556.0    +0.3       13.6       13.8    +0.2
   check_views: pass, every port group within 1 ps in func shift at SS FF

The views' SDCs name, for ``clk`` and ``pclk``, ``u_regs.record_sum[2][9]`` and
``u_regs.counter[9][13]`` at SS, and sign-off's timing named
``u_entry.u_row_pair.group_rel0_q[3]`` and the same ``pclk`` register. ``make
check-views-faults`` failed both damaged copies, as it must:

.. code-block:: text

   check-views-faults: copied fails: check_views FAIL: build/views/check_views_faults/copied/
     fecd_func_SS.sdc holds more than plain SDC, from line 24:if {![info exists
     ::env(FECD_SCAN_EN_FREE)]} {
   check-views-faults: ideal fails: func   SS     rx_in     302.6   339.2  +36.6
     41.9    88.0  +46.1   FAIL

Not run or not checked
----------------------

- No plain ``signoff run signoff/fecd.toml`` without ``--release`` ran on d5441f3; the
  release run holds every check of a plain run.
- No bench case reaches a delta emptied with a retiring set's queue (Test first, above).
- The bench runs LANES = 4 only, so the mend was not simulated at LANES = 3 on the RTL.
- ``make check-views`` compares SS and FF, not TT. No top has read the views.
- The drop model was not run on release 1.2's layout.
