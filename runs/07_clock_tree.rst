Run 07: trunk, H-tree and leaf trees
=====================================

RTL 01d2b8c72be5, with the deeper update and flip queues, synthesized to
102,331 cells, 19,465 of them registers, and 21,405.7 um2 with the
memories' Liberty area. It was placed in the floorplan of run 06 with the
flow unchanged: the setup repair of the placement took the worst slack from
-68.4 ps to +46.8 ps with ideal clocks. The clock tree of the plan then
replaced the builder's own tree of run 06.

The core clock's trunk leaves the pin at the north-east corner with a buffer,
runs west 8 um below the north edge, clear of the metadata columns, and south
to the centroid of its 19,069 registers at (85.9, 81.4) um, with three BUFx24
over 247 um. The H-tree's root buffer stands there. The registers that no
clock gate drives split at their median x and then at each half's median y
into four taps of 2,527 or 2,528 registers, each with a buffer at its
centroid, fed through one arm buffer for each half. Trunk and H-tree nets
take twice the width and spacing, and every clock net above the leaves routes
on M6 and M7. The two clock gates of the entry (4,480 registers each) move to
the centroids of their registers and take the clock from the root, so that
their own trees start about as early as the taps'. The tree builder then
works on the four tap nets, the two gated nets and pclk, with a 40 ps bound:

.. code-block:: text

   Clock net "clkbuf_tap_0_net" has 2527 sinks.   Latency 106.6 - 110.2 ps
   Clock net "clkbuf_tap_2_net" has 2527 sinks.   Latency 124.2 - 129.6 ps
   Clock net "u_entry._10084_" has 4480 sinks.    Latency 154.0 - 158.4 ps
   Clock net "pclk" has 396 sinks.                Latency 88.4 - 89.6 ps

The trees are built one by one and are not balanced against each other. Mean
arrivals at the slow corner (placement wires) spread from 300.6 ps (tap 0) to
332.0 ps (tap 2, whose registers lie around the hard-decision memories). Six
buffers in front of the early branches' heads brought all six within 4.6 ps
of each other (328.3 to 332.9 ps). A first balance that chased the latest
branch round by round had added 27 buffers and 50 ps; the target is now the
latest branch as built.

Results on the routed design, extracted (``build/fecd/reports/timing_eco_*``),
against the builder's own tree on an earlier synthesis of the revised RTL
(103,974 cells, taken through the same flow):

.. list-table::
   :header-rows: 1

   * - tree
     - slow setup WNS (ps)
     - fast hold WNS (ps)
     - slow latency, late (ps)
     - slow mean arrival (ps)
     - slow skew (ps)
     - hold buffers
   * - builder's own, 40 ps bound
     - 26.0
     - 8.1
     - 286.5 to 316.4
     - 278.4
     - 29.9
     - 12,963
   * - trunk, H-tree and leaf trees
     - 19.5
     - 4.0 (after run 07's change stage)
     - 349.1 to 372.7
     - 333.5
     - 23.6
     - 12,128 and 1

The own tree has 6 ps less skew and 835 fewer hold buffers, for 55 ps more
latency; the two netlists differ by 1,643 cells, so the buffer count says
little. The plan's budget of 350 ps of insertion from the pin is met by the
mean arrival and missed by 22.7 ps at the latest register, late derates
included. Along a path to tap 2 at the slow corner, with placement wires and
late derates, the trunk takes 110 ps to the root's input, the root 41 ps, the
arm 41 ps and the tap 38 ps, and the leaf tree below 127 ps. The run with the
builder's own tree also gave 531 ports a second buffer, because the port
check did not know the hold cells (HB1) at the ports for buffers; it now
does, and 28 ports get one.

Global routing left 43 tracks of overflow on 43 gcell edges, all with free
tracks. The tightest place, 104% of what detailed routing can fill, lies in
the pin channel of hard-decision memories 2 and 3. Detailed routing ended with
no violation. At the fast corner, hold missed by 3.5 ps at one end; the
change stage put one BUFx2 in front of it and routed two nets again, to 4.0 ps
of slack. Memory clock pins arrive 1.8 to 18.6 ps after the registers' mean
at the slow corner, and no register lies over 15.9 ps from the mean at either
corner.
