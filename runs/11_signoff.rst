Run 11: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
c583b73 with an empty build folder. It rebuilt the block to GDS (synthesis
through the change stage and the merge, the same netlist and DEF as run 10, byte
for byte), then ran ``signoff run signoff/fecd.toml -j 4 --record`` and every
own check. The sign-off run took about 190 minutes; the rebuild before it about 10. In the clone there is no locked
copy of the limits beside the project, so lock reads N/A there; the same
configuration compares it in the project's own checkout (PASS in run 08).

.. code-block:: text

   PASS  size, placement, design, structure, grid, crossings, lvs, equiv,
         electrical, parasitics, slack (36 of 36), corners, coverage, macros,
         bench, gatesim (24 of 24), drc, mutants, exceptions, clocks,
         constrained, sdc, power, ir, routing, goals
   FAIL  rtl          5 of 6 items passed, 11354 s
         fail registers: 4945 of 18931 registers' next states differ from the RTL:
           u_eed.entry_stale[2][0], u_eed.entry_stale[2][1], u_eed.entry_stale[2][2],
           u_eed.entry_stale[2][3], u_eed.count[2][0] and 4940 more
         note: 543 registers of the RTL have no partner: u_eed.stage_age[1][1], ...
         note: 543 registers of the final netlist have no partner: u_eed.count[0][0], ...
   N/A   lock (no locked copy beside the clone), frozen, antenna, rebuilt, levels,
         faults, record
   SIGNOFF FAIL fecd (not signed off): 26 passed; failed: rtl
   figures: power_mw=115.5 setup_slack_ns=0.033642 hold_slack_ns=0.001285
            ir_drop_pct=2.67 clock_skew_ns=0.027 utilisation_pct=61.6
            wire_length_um=835528 control_mutants_percent=95 mutants_percent=93.3

The timing of the run (``timing/MODE/CORNER``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - shift setup
     - hold (both modes)
   * - SS
     - +33.6
     - +3,690.6
     - +17.6
   * - TT
     - +289.7
     - +4,069.7
     - +11.1
   * - FF
     - +397.4
     - +4,279.8
     - +1.3

Against run 08, on the layout of run 07:

.. list-table::
   :header-rows: 1

   * - item
     - run 08
     - run 11
   * - static drop, VDD
     - 3.48% (24.4 mV), failed
     - 1.82% (12.7 mV)
   * - static drop, VSS
     - 4.57% (32.0 mV), failed
     - 2.67% (18.7 mV)
   * - sdc, exceptions, clocks, constrained
     - out of time at 60 minutes
     - pass; the audit of each slow corner took about 165 minutes
   * - structure
     - 31 unread APB write data bits
     - pass, the bits listed with their reason
   * - gatesim
     - workload failed from one random start
     - 24 of 24
   * - RTL comparison
     - RTL read out of time, fall-back reader failed
     - outputs, clocks and resets proved; 4,945 next states differ behind 543
       registers without a partner

The audits ran long because they trace every port's paths twice, before and
after the exceptions, on 121,000 cells; with ``scan_en`` held at 0 in the
functional mode (commit 2d3945f) and ``patience = 3`` they finished inside
their time. The VSS drop, 2.67%, keeps 0.33 points of margin; it peaks at the
metadata memories, where the model of run 10 also put it.

Own checks in the same target, on the routed design:

.. code-block:: text

   XCHECK PASS     after reset: 0 of 1177 (RTL) and 0 of 1141 (netlist) reset
                   register bits unknown
   REGS PASS       12 checks
   SCAN PASS       16 chains of the final netlist
   pass SLVT 4.41% of 121073 cells with a function, limit 25%
   pass M5 19.70%, M6 19.24%, M7 18.93% of the track length, limit 20%
   pass 0 references to M8, M9, V7, V8 in the DEF, 0 shapes on them in the GDS
   clock_tree: SS latency 311.7 to 334.3 ps, skew 22.6 ps; TT pass;
               FF 204.4 to 231.6 ps, skew 27.3 ps

The one failure, rtl, lies with the reading of the RTL. The registers without a
partner are two-dimensional arrays (``count[i]``, ``entry_stale[i]``,
``stage_age[k]`` and the like), and the 4,945 next states that differ are
those built on them. The run's primary RTL reader stopped twice with an empty
log, after 18 and 10 minutes, while the machine's memory was full (its second
reader holds a 3.4 GB netlist of the RTL in memory, and the run needed swap
space to finish); run 08 timed the same reader out at 15 minutes. The fall-back
reader names the bits of such arrays unlike the synthesized netlist. The outputs,
clocks and resets were proved equal. In its place, the project's own proof of the
final netlist against the RTL (``make equiv-final``, the same job as
``make equiv`` on the placed netlist) gave EQUIVALENT, with scan_en held at 0,
and sign-off's equiv proved the final netlist equal to the synthesized one. The
item stands in ``signoff/pending`` with a reason that starts with 'tool:'.
Rewriting the arrays as one-dimensional vectors would likely let the fall-back
reader pair them; that changes the RTL and was not tried here.

The hold slack at FF, +1.3 ps, is the thinnest margin of the run (the flow's
own extraction read +5.1 ps).
