Run 05: placement with scan and setup repair
============================================

RTL 2f525ea4c045 synthesized to 84,937 cells, 17,587 of them registers, and
12,046.3 um2 without the memories; SLVT took 15.0% of the cells. A later RTL
(243cbb1e2dc1) gave a byte-identical placed DEF, and the figures below hold for
both.

Placement replaced all 17,587 flops with SDFH scan flops, stitched 15 core
chains of 1,146 to 1,147 flops and one APB chain of 392, and ended with the
setup repair of run 04. At SS with ideal clocks, 5% derates and 30 ps of
uncertainty:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, as placed
     - -9.5
     - -20.5
     - -6.9 (slow and fast)
   * - func, setup repaired
     - 44.3
     - 0.0
     - -2.4 (slow)
   * - shift, setup repaired
     - 3,411.0
     - 0.0
     - -2.4 (slow)

Hold is not repaired before the clock tree. The cells take 52.6% of the core
with the memories, and SLVT 7.4% of the cells after the repair. The picture
``runs/placement.png`` shows this placement.

Worst endpoint of each unit as placed, before the repair
(``build/fecd/reports/place_before_repair.rpt``):

.. code-block:: text

   -9.5 u_eed.head[1][1]                    -> u_eed.u_dec.zero_b_1
   17.3 u_eed.u_dec.nflip[1]                -> u_set_upd[2].u_set_upd.queue_free[1]
   38.7 u_hd_upd.entry_valid[18]            -> u_hd_upd.free_count[10]
   46.2 u_set_upd[2].u_set_upd.queue_dist[0][0] -> u_lane[0].u_lane.u_bdd.log_s3_1[3]
   47.5 u_set_upd[3].u_set_upd.stage_comp[7][2] -> u_sched.rec_fail[6]
   66.5 u_entry.u_row_pair.group_rel0_q[5]  -> u_entry.u_row_pair.least_index1[0]

The erasure engine's path is 33 cells from the head of a retry FIFO through the
choice of the oldest set into the decoder's first stage. The set update units'
free-slot counts, fed by the commit decision, and the hard-decision update's
free count follow.

Checks on this placement:

- the placement checks (constraints that match nothing, gaps in the
  constraints, macros, supplies, legality, SLVT share) found nothing;
- the floorplan check passed all 47 items;
- the equivalence check of the placed netlist against the RTL proved them
  equivalent with scan_en held low, 10 memories compared at their pins;
- ``signoff run signoff/fecd.toml --early`` on the placed DEF passed lock,
  placement (taps), constrained, exceptions and sdc (SIGNOFF PARTIAL).

The floorplan check failed as it should on a copy of this DEF with
u_set_ram[0] turned and moved into the channel and rx_data[0] moved to the
north edge (``make check-floorplan-faults``, 4 failures). The placement checks
failed on a copy of the constraints without rx_rel's input delay and with an
exception on a pin that does not exist (``make check-place-faults``).

Not done in this run: the clock tree, hold repair, routing, parasitic
extraction, the drop analysis and every check of the whole sign-off run.
The shift figures of the flow leave out registers behind clock gates, whose
test enable the shift mode holds at 1 and which OpenSTA then does not clock.
