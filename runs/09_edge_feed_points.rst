Run 09: feed points under edge bumps
====================================

Run 08 found 6.81% of VSS drop at u_hd_ram[3], on the east edge. The feed-point
script had left out every bump whose 16 um pad crossed the die edge, which
removed the VSS bumps at x = 250 um, right over the hard-decision pairs. The
bump grid is the chip's and continues past the block, so those pads feed the
straps under their part on the die (commit ca62a26): VSS has 30 feed points
instead of 24, VDD is unchanged.

``signoff run signoff/fecd.toml --only power,ir -j 4`` on the same layout as
run 08:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1039 s
   OPEN  ir           0 of 2 items passed, 1548 s
         fail drop/VDD: 3.484 % (at most 3), 24.4 mV at u_set_ram[5].u_set_ram.u_macro (163.966, 45.024)
         fail drop/VSS: 4.5657 % (at most 3), 32 mV at u_set_ram[2].u_set_ram.u_macro (70.546, 44.64)
   figures: power_mw=115

.. list-table::
   :header-rows: 1

   * - rail
     - run 08
     - run 09
   * - VDD
     - 3.48% at u_set_ram[5]
     - 3.48% at u_set_ram[5]
   * - VSS
     - 6.81% at u_hd_ram[3]
     - 4.57% at u_set_ram[2]

Both rails now peak at the metadata columns, whose memories draw 2 mW each
through M5 straps in a column 8.4 um wide between bump rows. Not yet tried:
wider M6 straps over the columns within the 20% of tracks, and M5 straps over
the columns at the full share; both change the grid, so the layout is rebuilt
from the floorplan.
