Run 08: first whole sign-off run
================================

``signoff run signoff/fecd.toml`` was run whole on the routed, changed and
merged layout of run 07 (RTL of commit 8f82afe, digest 01d2b8c72be5: the
deeper queues, before the staleness change of commit 0315966), with the M7 bump
feed points of ``flow/feed_points.toml`` as supply sources and the workload's
activity. The run had not finished when this record was written, after 85
minutes; only the checks below had reported. Its own output (``build/g2/so_b``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.484 % (at most 3), 24.4 mV at u_set_ram[5].u_set_ram.u_macro (163.966, 45.024)
         fail drop/VSS: 6.8121 % (at most 3), 47.7 mV at u_hd_ram[3].u_hd_ram.u_macro (246.932, 44.064)

Worst slack in the timing reports of the run (``timing/MODE/CORNER``), func
mode: setup +34.4 ps at SS, hold +5.7 ps at FF.

Not reported when this record was written: exceptions, clocks, sdc, constrained, gatesim,
equiv, rtl, structure, crossings, size, drc, lvs, goals and record. The
exceptions audit at SS alone ran for over 50 minutes. No figure was recorded in
``runs/signoff.csv``.

Diagnosis of the drop: the VSS bumps sit at x = 50, 100, 150, 200 and 250 um,
and ``flow/feed_points.tcl`` drops a bump whose 16 um pad would cross the die
edge (257.5 um wide), so the hard-decision pairs along the east edge, the
block's densest power, have no VSS feed east of x = 204 um; the drop peaks at
u_hd_ram[3]. The VDD drop peaks at metadata column B, between bump rows. The
plan's estimate of 1.3% assumed straps fed at both ends every 50 um. Next fix:
feed the straps under the part of an edge pad that lies on the die instead of
dropping the bump, and widen the M6 straps over the pairs within the 20% of
tracks, then run ``--only ir,power``.
