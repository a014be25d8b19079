Run 06: first route, with the stock clock tree
==============================================

The placement of run 05 (RTL 243cbb1e2dc1, 84,937 cells after synthesis) was
taken through the clock tree, global and detailed routing and the GDS merge
with the tree builder's own tree, bounded to 40 ps of skew. The memories'
clock pins were taken off the clock net before the tree and hung on it after.

Detailed routing did not close: 1,063 violations were left after four rounds,
896 of them on M4 at the west pins of metadata column B.

.. code-block:: text

   Violations left: 446 Metal Spacing on M4, 209 Lef58EolKeepOut on M4,
     191 Short on M4, 62 Lef58EolKeepOut on M5, 43 Lef58SpacingEndOfLine on M4
   30 at ( 159.84 75.10 ) - ( 159.99 76.32 ): more nets than tracks

Column A faces the channel with the same pins, mirrored, and had none. The
pins are 24 nm squares at the memory's edge, every 144 nm, and the router
enters them from M5. Column B was moved a site at a time on the clock tree
stage's database of this run and routed again (global and detailed route
alone):

.. list-table::
   :header-rows: 1

   * - column B at (um)
     - M5 track from the edge (nm)
     - violations
   * - 159.894 (as placed)
     - 6
     - 1,102
   * - 159.840
     - 12
     - 865
   * - 159.786
     - 18
     - 1
   * - 159.732
     - 24
     - 398
   * - 159.678
     - 30
     - 1
   * - 159.624
     - 36
     - 4
   * - 159.570
     - 42
     - 1
   * - 159.516
     - 0
     - 1

The one violation left at 18 nm and at 30 nm (the two rows whose reports were
read) lay between the hard-decision memories 1 and 2, which stood back to back 20 nm apart with their M4
obstructions at their edges. The floorplan now steps column B west to the
first site where an M5 track crosses its pins 18 nm from the edge (two sites,
159.786 um) and leaves one site between the two pairs. With both, detailed
routing ended with no violation.

Three faults of the new stages were found on the way and mended:

- A memory clock pin loads 25 fF, about fifty register clock pins. Hung on
  the nearest leaf, it made that leaf's registers 35 ps late (skew 48.6 ps at
  the slow corner). Each memory pin now has a buffer of its own, of the leaf
  buffer's kind, fed from that leaf's input.
- The search for leaves took the tree's clock inverters (CKINVDC) for
  registers and hung every memory on the root: setup fell to -446.8 ps. Leaves
  are now the nets at register clock pins that reach the clock pin through
  buffers and inverters alone.
- The stage reports extracted the wires but never gave them to the timer,
  which then timed without wires. The extraction now reaches the timer
  through a SPEF file read for each corner.

Figures of the routed design, extracted, before the engineering-change stage
(own reports, ``build/fecd/reports/timing_routed_func*.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - clock latency, late (ps)
     - skew (ps)
   * - slow
     - 42.4
     - 23.6
     - 291.2 to 314.0
     - 22.8
   * - fast
     - 359.1
     - 8.3
     - 181.8 to 200.0
     - 18.2

The sign-off command's slack and electrical checks on this layout
(``--only slack,electrical``) passed slack in both modes at all three corners,
with 58.0 ps of setup at SS and 7.6 ps of hold at FF, and failed one item:

.. code-block:: text

   fail port_buffers: 13 ports meet logic with no buffer or pad between:
     rst_n, scan_out[0], scan_out[10], scan_out[15], scan_out[1] and 8 more

The scan chains end on flops that also feed logic, and the reset synchronizer
takes rst_n from its pin. The tree stage now gives each such port a buffer of
its own (``flow/port_buffers.tcl``). The decks, power, drop and the other
checks were not run on this layout.
