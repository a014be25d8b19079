Run 01: first synthesis and placement
=====================================

The first synthesis of the complete RTL sized the outline, which is now fixed
in ``flow/floorplan.tcl``. The RTL of this run was not recorded by digest.

Synthesis gave 93,245 cells, 17,429 of them registers, and 19,875.7 um2 with
the memories' Liberty area (5,503.8 um2 for the four fakeram_256x128 and
1,651.1 um2 for the six fakeregfile_128x64). Without them the cells take
12,720.8 um2:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - entry
     - 27,374
     - 4,532.4
   * - set update units (6)
     - 34,467
     - 4,312.7
   * - hard-decision update
     - 8,857
     - 1,139.6
   * - erasure engine
     - 7,034
     - 896.6
   * - lanes (4)
     - 7,068
     - 755.6
   * - scheduler
     - 4,546
     - 537.4
   * - registers
     - 2,779
     - 408.0
   * - output
     - 631
     - 102.4
   * - top level
     - 479
     - 36.2

The memories take 7,303.0 um2 by their LEF outlines. At 50% the core is then
40,047.6 um2, which at 1.6:1 and on the floorplan's grid gives a core of
253.152 x 157.680 um and a die of 257.472 x 162.000 um. West of the
hard-decision band (87.048 um) and the two metadata columns, 149.364 um are
shared in the ratio of the entry's cells to those of the lanes, set update
units, scheduler and registers (4,532.4 to 6,013.7 um2): 64.206 um of entry
band and 85.158 um of decode channel.

Placement with scan flops, stitched chains, 5% derates and 30 ps uncertainty,
at SS with ideal clocks:

.. code-block:: text

   mode func corner SS placed, ideal clocks
   setup wns -69.9 ps tns -1165.5 ps
   hold wns -7.3 ps tns -31.1 ps
     u_set_upd          -69.9      81
     u_lane              -8.1       1

The worst path ran from ``u_set_upd[3].u_set_upd.queue_free[2]`` through the
scheduler's commit decision to ``u_set_upd[2].u_set_upd.queue_hold[4][2]``,
about 30 cells deep, with 77 ps on one long wire across the decode channel.
Shift met with 3,415.8 ps to spare. Nothing was routed, so no routing overflow
or DRC count exists for this run; the overflow in the table is that of global
placement.
