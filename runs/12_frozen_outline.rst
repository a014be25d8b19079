Run 12: the outline of the frozen RTL
=====================================

The frozen RTL (commit 43f5a2f) gives the same netlist as run 10, byte for byte:
102,331 cells in 21,405.7 um2, of which the memories take 7,154.9 um2 at their
Liberty area. The outline was sized again from its 14,250.8 um2 of cells
(``flow/floorplan.tcl``, and the plan's Floorplan section): a core of 262.656 x
164.160 um and a die of 266.976 x 168.480 um, 44,980 um2, inside the
specification's goal of 44,700 to 45,300 um2. The entry band and the decode
channel were shared again by the frozen synthesis's unit areas. Three layouts
were built from it, each with ``make final`` and 8 threads, about 7 minutes each.

12a, the outline alone
----------------------

The router stopped with 803 violations, all on M4 at x = 74.03 to 74.05 um, the
east pins of metadata column A:

.. code-block:: text

   Violations left: 269 Lef58SpacingEndOfLine on M4, 269 Metal Spacing on M4,
     134 Corner Spacing on M4, 129 Lef58EolKeepOut on M4, 1 Cut Spacing on V4,
     1 Cut Spacing on V5.
     19 at ( 74.03 31.73 ) - ( 74.05 33.05 ): pins or wires hemmed in by
     obstructions or supply wires

Column B is stepped west until an M5 track crosses its pins 18 nm inside the
memory's edge (run 06). Column A had no such step: in run 10 its pins lay 26 nm
from a track by chance, at the new outline 2 nm. Column A now steps east a site
at a time until a track lies 18 to 30 nm inside its edge. A site moves the phase
by 6 nm, so the window is needed; three sites gave 20 nm.

12b, column A on its track
--------------------------

The route closed with no violation. Global routing ended with 30 gcell edges one
track over (104% at most; 0.1% of the die above 100%), 22 of them on M6:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M6        680226   221280      32.53%        1 /  0 / 22
   Total    5418316  1455990      26.87%        2 /  2 / 30

Twenty of the edges lie in one gcell column at x = 237.7 to 238.3 um, from y =
0.6 to 74.7 um: the one-site gap between the two hard-decision pairs. Over the
memories M2 and M4 are blocked, so every net that crosses the hard-decision band
east to west runs on M6, among the M6 straps, and the nets between the two pin
channels all cross that column. The other ten lie at the top edge of the memories
(y = 71 to 92 um), where the pin channels' logic meets the output unit. The
detailed router cleared them all. They were left, since a wider gap would take
width from the pin channels that the hard-decision logic fills.

12c, hold padded to sign-off's extraction
-----------------------------------------

Run 11's FF hold was +1.3 ps in sign-off against +5.1 ps in the flow. The ends
were read by class on run 11's layout, with sign-off's SPEF and constraints and
with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - class (func, FF)
     - ends under 10 ps
     - worst (ps)
   * - scan_in port to the first flop
     - 2
     - +1.28
   * - scan hop, flop to SI
     - 46
     - +4.65
   * - D fed straight from a flop
     - 3
     - +4.95
   * - input port to D
     - 2
     - +9.52
   * - memory inputs
     - 0
     - +12.91
   * - flop to flop through logic
     - 0
     - +12.46
   * - clock-gate enables
     - 0
     - +163

On ends under 20 ps sign-off's extraction read at most 5.5 ps less than the
flow's (median 0.4 ps). The repair after the tree left every end at its 10 ps
margin on estimated wires, and the long nets lost most of it once extracted
(``scan_in[12]`` to ``clean[108]``: 24.5 ps estimated, 5.1 ps extracted, 1.3 ps
in sign-off). A larger margin for that repair does not reach those nets: by the
same model, even 20 ps left sign-off at +1.3 ps. The change stage now pads every
end under 11 ps on the flow's extraction (5 ps plus the largest loss), instead
of only ends under 0 ps, with a buffer in front of each end whose setup slack is
40 ps or more.

.. list-table::
   :header-rows: 1

   * - stage (func)
     - 12b setup (ps)
     - 12b hold (ps)
     - 12c setup (ps)
     - 12c hold (ps)
   * - placed, ideal clocks, SS
     - +52.2
     - -8.4
     - +52.2
     - -8.4
   * - clock tree and repair, SS and FF
     - +24.7
     - +10.0
     - +24.7
     - +10.0
   * - routed and extracted
     - +28.3
     - +6.9
     - +28.3
     - +6.9
   * - after the change stage
     - (nothing to change)
     -
     - +28.3
     - +10.8

The change stage put in 293 buffers, rerouted 573 nets and left no violation.
Utilization starts at 54% and ends at 57% (run 10: 62% at the old outline).
12c has 11,350 hold buffers from the repair after the tree and 293 from the change
stage, 11,643 in all (run 10: 12,407, of which 10,860 after the tree). On run 11's
layout the 10,860 served scan hops (6,462, of which 3,518 shared with a straight
D), straight functional copies (2,385), input ports (1,522) and memory inputs
(489). The plan budgeted about 5,000 for the memory inputs and 4,400 for the scan
hops, so the total is near the budget but split unlike it: the memory inputs took
a tenth of their share, and the scan hops and the straight copies of the hold
banks took twice theirs. Nearly every padded hop joins flops whose clocks split
at the trunk or the H-tree (hops within one leaf got 5 buffers on 10,492 ends),
and 9,053 buffers serve the 128 column units of the entry. The plan's budget is
corrected to this split. The design could save thousands of them by stitching
each chain within one clock branch before location, and by feeding both entry
clock gates from one branch; neither was tried.

Not checked on 12b and 12c: sign-off's own timing. The RTL comparison was started
on 12b's netlist alone (``signoff run --only rtl``) and stopped after 90 minutes
in its second round of RTL reads, with both readers having taken 24 and 22 GB
at once; its record is in run 13's.
