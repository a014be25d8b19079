Run 13: make signoff at the frozen outline
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit 2629db0,
beside the locked limits, with an empty build folder. It rebuilt the block to GDS
(about 14 minutes; the same netlist and DEF as the layout built in the project's own
checkout, byte for byte), wrote the views, ran ``signoff run signoff/fecd.toml -j 4
--record`` and then every own check. The sign-off run took 143 minutes; its last
checks were the timing audits of the slow corner (about 100 minutes each), which ran
beside the rest.

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, grid, placement, crossings,
         lvs, equiv, macros, bench, coverage, electrical, parasitics,
         slack (36 of 36), corners, rtl (7 of 7), routing, power, ir,
         gatesim (24 of 24), drc, mutants, constrained, exceptions, clocks,
         sdc, goals
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no
         antenna rules), levels (no hardened block inside), faults (no
         [[fault]] is listed), record (figures written, not compared)
   SIGNOFF PASS fecd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: power_mw=115.89 setup_slack_ns=0.038517 hold_slack_ns=0.008382
            die_area_um2=44980 utilisation_pct=58.3 ir_drop_pct=2.88
            port_skew_ns=0.0148 clock_skew_ns=0.027 placed_cells=127096

Frozen reads N/A because the configuration freezes nothing, as a block that is not an
engineering change needs. Antenna reads N/A because the kit's technology LEF has no antenna
rules. Faults reads N/A because the project lists no fault of its own; its own checks are
each shown failing on a damaged input by their own make targets instead. Rebuilt passes, so
the committed abstract and the three timing models equal those that this run built.

The RTL comparison
------------------

Run 11 failed it: 4,945 next states differed behind 543 registers of two-dimensional
arrays without a partner, and the primary RTL reader stopped with an empty log. Three
attempts were made, and this run judged them together.

a. The two-dimensional and offset-range register arrays of the erasure engine, the set
   update units and the lanes became one-dimensional vectors (commit 9b58e23). The
   netlist synthesized from it, with its registers named as before, was proved
   equivalent to the frozen RTL by the project's equivalence job, and the bench,
   coverage and mutants passed with run 11's figures (28 of 30, 19 of 20, the same
   three survivors). The fall-back reader then read the entry words as one vector,
   named like the netlist's flops. It still took 27 GB.
b. Each unit was read alone by both readers to find what made the read large. The
   rotation of the one-hot memory pointer by the epoch age, ``pointer[(m + age) %
   6]``, became six 32-bit dividers for each of its 25 calls in the commit arbiter and
   the scheduler (188,598 gates a call, about 4.7 million in all), and the constant
   tables read by a variable part-select became shifters over the whole table (19
   instances, about 1.5 million gates). The two units with the rotation could not be
   read alone in 12 GB. Commit feb743b writes the rotation as a case on the age and
   each lookup as a compare per entry; each rewritten unit was proved equal to its
   committed form by Yosys' equivalence check. The whole design then read in 83 s and
   1.8 GB, against 17 minutes and 25 GB.
c. The time-outs were doubled (patience 6), and the run kept its 4 jobs.

.. list-table::
   :header-rows: 1

   * - RTL comparison
     - run 11
     - run 12's attempt (frozen RTL, alone)
     - run 13
   * - primary read
     - stopped twice, empty log
     - 26 minutes, 24 GB, beside the fall-back read at 22 GB
     - 83 s and 1.8 GB when run alone on the same RTL; no stop in this run
   * - result
     - 4,945 of 18,931 next states differ
     - stopped after 90 minutes, memory full
     - pass, 7 of 7 items, 61 minutes
   * - points not proved
     - 543 registers without a partner
     -
     - 79 of 59,974 rest on 20,000 random cycles (``u_entry.u_row_syn.syn``,
       ``u_hd_upd.free_count``)

The compare-per-entry form costs area: synthesis went from 102,421 cells
(21,395.9 um2) after attempt a to 108,526 (22,037.9 um2) after attempt b. The
outline stays as sized from the frozen RTL.

Timing
------

Worst slack in sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - shift setup
     - hold (both modes)
     - run 11 hold
   * - SS
     - +38.5
     - +3,449.8
     - +24.9
     - +17.6
   * - TT
     - +298.3
     - +3,907.4
     - +15.4
     - +11.1
   * - FF
     - +402.6
     - +4,164.5
     - +8.4
     - +1.3

The change stage's margin of 11 ps (run 12) put 209 buffers in front of the ends that
the flow's extraction read under it, and took the flow's FF hold from +2.5 to
+10.8 ps. Sign-off read +8.4 ps at FF, 2.4 ps under the flow, inside the 5.5 ps
allowed for. Setup at SS is +38.5 ps in the functional mode (run 11: +33.6 ps).

Routing
-------

Global routing ended with 16 gcell edges one track over: 10 in the one-site gap
between the two hard-decision pairs (x = 237.7 to 238.3 um), where every net that
crosses the hard-decision band runs on M6 over memories that block M2 and M4, three
at the mouth of metadata column B (x = 168.7 to 177.8 um, y = 96 to 101 um), and three
at the top edge of the hard-decision memories. The detailed router left no violation.

Hold buffers
------------

11,542 from the repair after the tree and 209 from the change stage, 11,751 in all
(run 10: 12,407; run 12c: 11,643). Run 12 gives them by class.

Own checks
----------

Run on the same layout in the project's own checkout (its DEF and netlist equal this
run's byte for byte), with this run's parasitics, at commits 99fc1c3 and dae27e9:

.. code-block:: text

   XCHECK PASS     after reset: 0 of 1177 (RTL) and 0 of 1141 (netlist) reset
                   register bits unknown
   REGS PASS       12 checks
   SCAN PASS       16 chains of the final netlist; 19,465 of 19,465 flops on chains
   scan_share      8,960 of 19,465 registers behind the two clock gates
   pass SLVT 18.73% of 127096 cells with a function, limit 25%
   pass M5 19.21%, M6 18.84%, M7 18.52% of the track length, limit 20%
   pass 0 references to M8, M9, V7, V8 in the DEF, 0 shapes on them in the GDS
   clock_tree: SS latency 301.5 to 330.7 ps, skew 29.2 ps; TT 236.1 to 263.6 ps,
               skew 27.5 ps; FF 200.6 to 228.1 ps, skew 27.5 ps
   port_slack (func; setup at SS, hold at FF, in ps):
               rx_ +305.6 / +9.2, tx_ +365.3 / +59.7, apb_ in +3449.8 / +23.6,
               apb_ out +4668.8 / +68.9, scan_in +468.6 / +11.3, scan_out +489.3 / +34.3
   check-model: every judged port group of the SS, TT and FF models within 2.3 ps
               of the flat block

The SLVT share rose from 4.41% (run 11) and 5.39% (run 12c) to 18.73%. It stays under the
25% limit. The steps that size cells are the same in runs 11, 12 and 13, and run 12c had the
same outline, so the netlist set it. Counted afterwards on this run's stage databases, over
the cells with a function and without ties:

.. list-table::
   :header-rows: 1

   * - stage
     - SLVT share
     - threshold swaps, to SLVT / to LVT
   * - synthesis
     - 18.52% of 108,514
     -
   * - global placement
     - 14.59% of 115,320
     - 2,918 / 8,432
   * - placement repair
     - 21.56% of 114,529
     - 8,538 / 1,326
   * - clock tree and its repair
     - 18.75% of 124,494
     - 1,335 / 2,914
   * - routed
     - 18.85% of 126,245
     - 1,333 / 871
   * - final
     - 18.82% of 126,454
     - 0 / 0

With the compare-form lookups, placement started at -146.7 ps (730 failing ends, 676 of
them in the set update) against -72.3 ps (82) in run 11, and its repair turned 8,538 cells
to SLVT. After the clock tree, the repair's whole-design sizing pass is the one that turned
most of them back in run 11 (39,688 cells resized and kept, 22,165 of them in threshold). In
this run that pass (16,776 cells) left six ends under the repair's own margin and was taken
back, so only 7,450 resizes were kept. The direction of run 11's threshold changes is inferred
from its log, since no database of runs 11 or 12 is kept, and no layout run has tested the
inference. On the final layout 32 SLVT cells have under 30 ps of setup slack, 1,985 have 30 to
50 ps and 21,785 more than 50 ps, so a threshold recovery step could return many of them. The port checks
ran only in the functional mode at each corner and in the shift mode at FF, since one
session takes about 16 minutes; the shift mode's other corners were not run on this
layout (on run 11's layout all six passed).

Not run in this record: the timing-model check and the port checks were run on the
same layout in the project's own checkout (byte for byte the same DEF and netlist),
with this run's parasitics where they need them. In the clone, the four-state reset
check failed: its register lister stopped on Python's recursion limit in the reset cone
of the new compare-per-entry lookups (``RecursionError``, ``xcheck FAIL: reset registers
not listed``). Commit 99fc1c3 runs the lister on a deep stack, and the check then passed
on the same RTL and netlist (above). The clone's other own checks passed (register
block, scan shift, SLVT, straps, upper layers, clock tree at SS, TT and FF), and its
``make equiv-final`` proved the final netlist equal to the RTL (EQUIVALENT). The make
target therefore ended with status 2, from the reset check alone, 169 minutes after the
start.

The static drop rose from run 11's 1.82% and 2.67% to 2.54% on VDD and 2.88% on VSS, so
VSS keeps 0.12 points of the 3% limit; the figure was not traced further in this run.

Timing models
-------------

``make check-model`` on run 13's layout (project checkout, same DEF) timed the flat
block and a wrapper of each model with the functional constraints. Worst slack in ps,
block against model:

.. code-block:: text

   corner SS   rx 304.8/304.8 setup, 38.4/39.2 hold   tx 364.7/364.5, 108.8/108.4
               apb_in 3419.3/3419.3, 54.2/53.8   apb_out 4669.3/4668.6, 141.7/141.8
               scan_in 209.0/206.7, 36.0/35.7   scan_out 483.9/484.1, 79.2/79.2
   corner TT   rx 372.3/372.3, 22.5/23.2   tx 424.2/424.1, 77.8/77.7
               apb_in 3886.9/3886.9, 36.5/36.2   apb_out 4762.2/4761.7, 98.7/98.8
               scan_in 322.8/320.5, 20.3/20.1   scan_out 532.1/532.2, 51.4/51.4
   corner FF   rx 405.7/405.2, 11.4/12.0   tx 456.8/456.6, 59.4/59.4
               apb_in 4150.3/4150.3, 25.8/25.5   apb_out 4813.7/4813.2, 72.5/72.7
               scan_in 384.9/382.7, 12.1/12.0   scan_out 558.2/558.1, 34.5/34.5

Every judged group agrees within 2.3 ps; the largest, scan_in setup, is the model
reading 2.2 to 2.3 ps less at each corner. The two resets are not judged: the block
bounds them by a maximum delay that ignores the synchronizer's clock latency, and the
model's arcs include it (285.1, 227.4 and 197.0 ps more on ``rst_n``). The block's own
figures here come from the views' extraction, a few ps from sign-off's (FF hold of the
rx group: 11.4 here, 9.2 with sign-off's parasitics).
