Runs 22 and 23: the release runs of commit fc6798b
===================================================

Commit fc6798b is the release commit of release 1.1. It holds run 21's flow (the port buffers
beside their pins, commit b55eda3), the abstract and timing models renewed from run 21's
build (commit b9c8b0c), the emptied pending list, and a ``make signoff`` that runs the own
checks three at a time (commit fc6798b itself). The RTL, testbench, constraints and locked
limits are those of release 1.0.

Two fresh clones of fc6798b were made beside the locked limits, each with an empty build
folder:

- Run 22: ``make signoff`` in the first clone. It built the block to GDS and its views, ran
  ``signoff run signoff/fecd.toml -j 4`` and then every own check and the equivalence proof of
  the final netlist.
- Run 23: in the second clone, ``make views``, ``make check-model`` and
  ``signoff run signoff/fecd.toml -j 4 --release``.

Both builds gave run 21's final DEF byte for byte: ``build/fecd/final.def`` has the MD5 sum
``6aaa6f123496a07972f5fd5f5e7ae050`` in both clones and in run 21's build folder.

The first tries of both sign-off runs were killed by the kernel's out-of-memory killer after
about 15 minutes (``Killed``, status 137), while a CI dry run, a views check and a model check
shared the machine with them (47 GB, no swap). ``make signoff`` in run 22's clone then went on
to the own checks, as it is written to, and ended with the sign-off run's status 137. The
sign-off command was started again in each clone with the same command line, with nothing but
the other release run and run 22's own checks beside it. Run 22's second try wrote to
``build/signoff/fecd2`` so that the killed run's folder, whose parasitics the own checks had
read, stayed in place.

Verdicts
--------

.. code-block:: text

   run 23  signoff run signoff/fecd.toml -j 4 --release, second try (13:30 to 15:37)
           PASS  lock, rebuilt (4 of 4), size, design, placement, structure, grid, equiv, lvs,
                 crossings (8 of 8), macros, coverage, electrical, parasitics, slack (36 of 36),
                 corners, routing, rtl, bench (16 of 16), power, ir, gatesim (24 of 24), drc,
                 mutants, constrained, exceptions, clocks (16 of 16), sdc, goals, record (17 of 17)
           N/A   frozen, antenna, levels, faults
           SIGNOFF PASS fecd: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_block_cycles=128 bench_latency_cycles=904 synth_cells=1.0852e+05
            die_area_um2=44980 core_area_um2=43118 cell_area_um2=17827
            wire_length_um=8.6661e+05 power_mw=116.02 period_ns=1
            setup_slack_ns=0.030831 hold_slack_ns=0.0079 timed_endpoints=79736
            exceptions=20 excepted_endpoints=1428 max_delays_ns=11

   run 22  make signoff: build and views, then signoff run signoff/fecd.toml -j 4
           first try killed after crossings (PASS lock, rebuilt, size, design, structure,
           placement, grid, crossings); second try, alone in the clone with --out
           build/signoff/fecd2, killed after lock, rebuilt, size, design, placement,
           structure, grid and crossings had passed; no verdict

The record check passed on all 17 figures against ``runs/signoff.csv`` as release 1.0 left it:
every figure lies within 2% of it (cell area 17,827 against 17,664 um2, setup slack 30.8
against 38.5 ps within 20 ps, hold 7.9 against 8.4 ps), so the file was not renewed. Slack in
ps, from run 23:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func`` SS
     - +30.8
     - +23.1
   * - ``func`` TT
     - +287.7
     - +15.5
   * - ``func`` FF
     - +406.7
     - +7.9
   * - ``shift`` SS
     - +3,478.0
     - +23.1
   * - ``shift`` TT
     - +3,928.4
     - +15.5
   * - ``shift`` FF
     - +4,181.5
     - +7.9

The functional mode keeps the closure margins: +30.8 ps of setup at SS (at least +20) and
+7.9 ps of hold at FF in both modes (at least +5). Placement: 129,120 cells placed, 17,827 um2
of cells, 58.7% utilization; routing: 866,607 um of wire, 1,308,313 vias, no violation, no
open, no short. Port registers lie at most 17.0 ps from the mean arrival (``clk`` at FF).
Power 116.0 mW at TT on the workload; drop ``VDD`` 1.959% (13.7 mV) at ``u_hd_ram[3]``,
``VSS`` 2.2996% (16.1 mV) at ``u_set_ram[1]``.

So release 1.1 has a whole sign-off run with SIGNOFF PASS from a clean clone of its commit
(run 23, which runs every check of a plain run and the release bars), and the own checks and
the equivalence proof from ``make signoff`` in another clean clone of it (run 22). The single
``make signoff`` that ends with status 0 on this commit has not been made; it stays open for
a run on a machine that holds nothing else.
Run 24 made it on commit e674f85, which adds the per-corner views SDCs to this commit's flow
(*Run 24: the release run of commit e674f85*).

Own checks
----------

``make signoff`` in run 22's clone ran the own checks three at a time after the killed
sign-off run, on its parasitics (written before the kill, and equal in size to the second
try's). They took 100 minutes beside the other runs, most of it in the port check's six
sessions in turn, so the hour that commit fc6798b's message expects to save was not seen here
and was not measured on a quiet machine:

.. code-block:: text

   regs pass: 12 checks
   pass SLVT 16.27% of 127635 cells with a function (14.77% of all 284930 instances without
        the spares), limit 25%
   scan flops 19465, on chains 19465, on none 0, spare flops apart 135; scan pass: 16 chains
   pass M5 18.06%, M6 18.80%, M7 19.88% of the track length, limit 20%
   pass build/fecd/final.def: 0 references to M8, M9, V7, V8; final.gds: 0 shapes on them
   xcheck pass: rtl / xcheck pass: netlist
   scan_share: flops 19465 on_chains 19465, clock gating 8960 of 19465 (46.03%), 2 gates,
        spare flops 135 on no chain, pass
   spare_count: 135 groups, 1485 cells, 165.3 um2, 0.94% of 17681.7 um2; the same spare
        cells in all 5 files, pass
   clock_tree: clk latency 297.7 to 320.6 ps, skew 22.8 (SS); 234.2 to 259.1, 24.9 (TT);
               198.9 to 228.0, 29.1 (FF); pclk skew 2.4 to 2.7 ps; pass SS, TT, FF
   equiv-final: Verdict: EQUIVALENT (exit 0)

The port check ran its six sessions in turn. Five passed; the functional session at FF was
killed by the out-of-memory killer (exit 137) after it had printed every group but one, and
``make signoff`` therefore failed the target ``port-slack`` as well. That session was run
again alone in the same clone (``MODES=func CORNERS=FF scripts/port_slack.sh``) and passed.
Worst setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - port group
     - ``func``
     - ``shift``
   * - ``rx_`` inputs
     - +310.9 / +11.8
     - +6,760.9 / +11.8
   * - ``tx_`` outputs
     - +287.8 / +59.4
     - +6,687.8 / +59.4
   * - ``apb_`` inputs
     - +3,478.0 / +19.4
     - +3,478.0 / +19.4
   * - ``apb_`` outputs
     - +4,708.2 / +68.1
     - +4,708.2 / +68.1
   * - core scan inputs
     - +469.8 / +14.2
     - +6,769.8 / +14.2
   * - core scan outputs
     - +411.8 / +39.9
     - +6,711.8 / +39.9
   * - ``scan_in[15]``, ``scan_out[15]`` (``pclk``)
     - +6,871.8 / +10.9, +6,867.9 / +37.4
     - the same

Against run 20 the ``tx_`` outputs lost 40.4 ps of setup at SS (328.2 to 287.8). Their buffers
now stand at the pins, so the wire from the logic lies before the buffer rather than after it;
the paths were not traced further. The ``rx_`` inputs lost 2.4 ps of setup, and their hold at
FF fell from 12.5 to 11.8 ps.

Timing models
-------------

``make check-model`` in run 23's clone passed at SS, TT and FF, with the figures of run 21 line
for line: the largest difference of any judged group is 1.0 ps (``apb_`` outputs' setup at
SS), and the resets lie within their bounds (+277.3 ps against +326.9 for ``rst_n`` at SS).
