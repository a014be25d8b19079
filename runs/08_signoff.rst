Run 08: first whole sign-off run
================================

``signoff run signoff/fecd.toml --record -j 4`` was run whole on the routed,
changed and merged layout of run 07 (RTL 01d2b8c72be5), with the M7 bump
feed points of ``flow/feed_points.toml`` as supply sources, the VSS bumps at
x = 250 um included as in run 09, and the workload's activity. It took 106
minutes (``build/g2/so1``). An earlier run of the timing and layout groups
alone on the same layout, with the bumps at x = 250 um left out, is kept in
``build/g2/so_b`` for its drop figures.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input":
           apb_wdata[10], apb_wdata[11], apb_wdata[12], apb_wdata[13], apb_wdata[14] and 26 more
   ERROR rtl          0 of 1 items passed
         error run: read_slang: yosys had not finished after 15 minutes ...; read_verilog: yosys exited
           with 1: rtl/fecd_hd_upd.sv:188: ERROR: Failed to detect width of signal access `\allocate.free_choice'!
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.484 % (at most 3), 24.4 mV at u_set_ram[5].u_set_ram.u_macro (163.966, 45.024)
         fail drop/VSS: 4.5657 % (at most 3), 32 mV at u_set_ram[2].u_set_ram.u_macro (70.546, 44.64)
   FAIL  gatesim      23 of 24 items passed
         fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR cycle 4680: blocks left
           128 to 1104 cycles apart, expected 128
   ERROR sdc, exceptions, clocks, constrained
         error run: openroad had not finished after 60 minutes; see timing/func/SS/audit.log
   PASS  lock, design, size, placement, grid, crossings, lvs, equiv, electrical, parasitics, slack,
         corners, power, coverage, macros, bench, routing, mutants, drc, goals
   SIGNOFF FAIL fecd (not signed off): 20 passed; failed: gatesim, rtl, structure, clocks, sdc,
     constrained, exceptions; open: ir

Figures of the run (``report.json``; the slack is the same in both modes):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup (ps)
     - shift setup (ps)
     - hold (ps)
   * - SS
     - 34.4
     - 3,701.6
     - 18.5
   * - TT
     - 289.6
     - 4,076.8
     - 10.9
   * - FF
     - 376.2
     - 4,283.2
     - 5.7

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, utilisation
     - 121,123, 61.7% of the core
   * - cell area, macro area
     - 17,152.2 um2, 7,303.3 um2
   * - wire, vias
     - 837,496 um, 1,215,998
   * - router and deck violations
     - 0 and 0 (the deck ran on 89 of 442 windows; 63,192 markers in 13 rules
       that stock blocks break are not judged)
   * - power at TT on the workload
     - 115.0 mW: macros 72.5, sequential 21.7, combinational 11.7, clock 9.1;
       leakage 1.5
   * - static drop
     - VDD 3.48%, VSS 4.57%

The drop misses on both rails. Fed at the 24 VSS points, with the bumps at
x = 250 um left out because their pads cross the die's east edge, VSS dropped
6.81% at u_hd_ram[3]. With those bumps feeding the straps under their part on
the die, the peak moved to the metadata memories, 31 to 32 mV at both
columns, and the south band, 25 to 29 mV, which lies up to 50 um below the
lowest VSS bump row at y = 50 um. The VDD peak, 24.4 mV, lies at column B.
The memories draw 72.5 mW of the 115 mW (their Liberty power and the
specification's 4 and 2 mW), far above the plan's figure, and their current
reaches the grid through 0.12 um M5 straps every 4.32 um. Denser M5 straps
over the memories, which take 13.3% of the M5 tracks, are the next try.

The four timing audits (sdc, exceptions, clocks, constrained) ran out of
their 60 minutes at the slow corner, as did the read of the RTL (15 minutes);
``patience = 3`` in ``signoff/fecd.toml`` now triples the time-outs, and
run 10 repeats those checks. The read_verilog fall-back cannot read the
generate loop at ``rtl/fecd_hd_upd.sv`` line 188. The unread inputs are the
APB write data bits that no register holds: CTRL and CMD take bit 0 alone.
The gate-level workload failed on the synthesized netlist from one random
start (seed2) and passed on the final netlist from every start, so the
layout is not its cause. None of these misses was mended here; each stands
in ``signoff/pending``.
