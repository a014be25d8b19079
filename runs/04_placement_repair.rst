Run 04: setup repair after placement
====================================

RTL 67b578389097 (the first 12 digits of the SHA-256 of ``rtl/*.sv`` in name
order) placed with WNS -73.2 ps and TNS -1,337.1 ps, against -21.2 ps for the
RTL of run 03. The entry had shrunk by 2,700 cells, yet the worst paths moved
to units that had not changed:

.. code-block:: text

   -73.2 u_eed.head[3][0]            -> u_eed.u_dec.zero_b_1
   -67.6 u_hd_upd.free_count[15]     -> u_set_upd[5].u_set_upd.queue_hold[1][1]
   -22.5 u_set_upd[3].u_set_upd.stage_comp[7][0] -> u_sched.rec_fail[6]
   -14.5 u_hd_upd.entry_valid[2]     -> u_hd_upd.free_count[2]

A second and a third placement of that netlist gave the same figures to the
picosecond, so the flow is repeatable and the swing comes from the netlist.
The failing paths were slow cells rather than deep logic: in run 03 an FAx1 in
the set update units' free count drove 6.6 fF with a 236 ps slew (203 ps of
delay), and the placement steps only repair slew and capacitance.

The flow's step ``repair_timing -setup`` after detailed placement was tried on
the same placement:

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - func TNS (ps)
     - shift WNS (ps)
     - SLVT share
   * - 04a, as placed
     - -73.2
     - -1,337.1
     - 3,479.2
     - 8.3%
   * - 04b, setup repaired
     - 70.8
     - 0.0
     - 3,374.0
     - 6.0%

It took 47 s. The placement stage now ends with that repair
(``flow/place_repair.tcl``), and keeps the paths as placed in
``build/fecd/reports/place_before_repair.rpt``, since those show what the RTL
asks of the layout. Hold is left for the stage after the clock tree.

The repair put inverter pairs on some flops' outputs that also feed the next
flop's scan input. The floorplan check then lost four chains, since it
followed only buffers; it now follows inverters too, and all 16 chains trace
from scan_in to scan_out again.
