Run 10: grouped M7 straps, SLVT clock tree
==========================================

The layout was built again from an empty build folder (``make final``) at commit
263ada4, with three changes against run 07: the M7 straps grouped under the bump
pads and M5 pairs every 1.08 um over the memories (``flow/pdn.tcl``), the VSS
pads on the south and west edges as feed points (``flow/feed_points.tcl``), and
SLVT buffers throughout the clock tree (``flow/cts_prepare.tcl``). The RTL
differs from run 07's by the staleness change of commit 0315966 and by
assertions; synthesis gave 102,331 cells, 19,465 of them registers.

Before the grid was drawn, a static drop model of the floorplan compared the
candidates: the memories at 7.25 mW each, the cells' 42.5 mW spread evenly,
sources at the feed points. With the old grid it gave 31.4 mV on VDD and
42.0 mV on VSS (sign-off had measured 24.4 and 32.0 mV), and setting one layer's
resistance to nearly zero at a time showed where the drop lay: M7 alone took
it to 10.7 and 15.2 mV, M5 to 15.1 and 17.1 mV, M4 and the vias less than
2 mV each. The current spreads out of the two straps under each pad.

.. list-table::
   :header-rows: 1

   * - grid (model)
     - VDD (mV)
     - VSS (mV)
     - M5, M6, M7 track share
   * - run 07's grid
     - 31.4
     - 42.0
     - 13.3, 18.9, 17.5%
   * - M5 pairs every 1.08 um over the memories
     - 23.8
     - 33.3
     - 19.6, 19.1, 17.5%
   * - and M7 grouped, six VDD and seven VSS straps under each pad
     - 17.0
     - 24.2
     - 19.6, 19.1, 18.9%
   * - and the edge VSS pads fed (this run)
     - 16.0
     - 19.2
     - 19.7, 19.2, 18.9%

Wider M6 or M7 straps are not possible (0.544 um is the widest that the
rules allow) and M6 has no tracks left. The memory grid's halo was narrowed
to 0.5 um, because at 1.0 um the M2 rail just above the hard-decision
memories had no via up over 86 um.

.. list-table::
   :header-rows: 1

   * - stage (func mode)
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placed, ideal clocks, SS
     - +46.7
     - -10.3
     - before the tree
   * - clock tree and repair, SS and FF
     - +28.1
     - +9.6
     - 10,860 hold buffers
   * - routed and extracted
     - +21.6
     - +5.1
     - 0 router violations, global-route overflow 38 tracks on 38 gcell edges
   * - after the change stage
     - +21.6
     - +5.1
     - the stage found nothing to change

Shift mode: setup +3,673.0 ps, hold +5.1 ps. Placed area 24,596 um2, 62% of the
core; 1,067,989 um of global-route wire.

The clock tree (``build/fecd/reports/timing_eco_func_clock.txt``, flow
extraction): at the slow corner the registers' late latency runs from 322.8 to
344.6 ps, skew 21.8 ps, mean arrival 307.7 ps; at the fast corner 210.5 to
237.3 ps. Run 07's LVT tree reached 372.7 ps at the latest register. Port
registers lie within 14.8 ps of the mean at both corners.

Project checks on this layout: SLVT 4.41% of the cells with a function (limit
25%); straps 19.70%, 19.24% and 18.93% of the M5, M6 and M7 tracks; no shape or
reference on M8, M9, V7 or V8 in the DEF or the GDS; the scan shift simulation
passes through all 16 chains of the final netlist; the four-state reset
simulation passes on the RTL and the synthesized netlist.
