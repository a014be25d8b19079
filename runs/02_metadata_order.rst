Run 02: order of the metadata memories
======================================

A correction sends deltas to the sets on either side, whose memories are
m - 1 and m + 1 modulo 6. With memories 0, 1, 2 down column A and 3, 4, 5 down
column B, the pairs 2-3 and 5-0 cross the decode channel diagonally. A ring
(3, 4, 5 up column B) makes every neighbour pair either adjacent in a column or
level across the channel. Both orders were placed from the same netlist
(87,374 cells; the RTL of this run was not recorded by digest):

.. list-table::
   :header-rows: 1

   * - column B, top to bottom
     - func WNS (ps)
     - func TNS (ps)
     - hold WNS (ps)
   * - 5, 4, 3 (ring, run 02a)
     - -32.3
     - -369.5
     - -6.7
   * - 3, 4, 5 (plain, run 02b)
     - -34.0
     - -153.4
     - -7.2

The worst paths of both ran inside the set update units and the scheduler's
commit logic, not along the neighbour deltas, and the ring doubled the total
negative slack. The plain order was kept. One placement of each order was
made, so a difference of a few picoseconds in WNS is within what a different
netlist moves.
