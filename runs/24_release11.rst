Run 24: the release run of commit e674f85
=========================================

Commit e674f85 is the release commit of release 1.1. It holds the flow, RTL, testbench,
constraints, locked limits and committed views of commit fc6798b, on which runs 22 and 23
ran, and adds commit e9b979b: ``make views`` writes one plain SDC for each mode and corner
(``fecd_MODE_CORNER.sdc``), each from a session of that corner alone. The other commits
between them change only the README, ``doc/``, ``runs/`` and comments. Run 24 is the single
``make signoff`` ending with status 0 that runs 22 and 23 left open, made on a commit that
also carries the per-corner hand-off constraints.

One fresh clone of e674f85 was made beside the locked limits, with an empty build folder, on
a machine that ran nothing else heavy. In it, in turn:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release                      16:16 to 20:29, status 0
   make views check-model check-views check-views-faults    19:02 to 20:13, status 0

``SIGNOFF_ARGS=--release`` makes the sign-off step of ``make signoff`` the command
``signoff run signoff/fecd.toml -j 4 --release --out build/signoff/fecd``: every check of a
plain run and the release bars, in one run. So one ``make signoff`` gives both the release
run's verdict and the status of ``make signoff`` with every own check; no separate sign-off
run without ``--release`` was made. The second command was started in the same clone once the
sign-off step had ended, while ``make signoff`` was still running its port check; it reads
the final layout and sign-off's parasitics and writes only under ``build/views``.

Build
-----

The build took 6 minutes (synthesis 16:16 to 16:17, final DEF at 16:22) and the abstract and
models 3 more. ``build/fecd/final.def`` has the MD5 sum ``6aaa6f123496a07972f5fd5f5e7ae050``,
the same as in runs 21, 22 and 23, and ``runs/layout.png``, which the build rewrites, came out
equal to the committed file (``git status`` clean after the build).

Sign-off
--------

The sign-off step ran from 16:25 to 18:47 (2 h 22 min) and exited with status 0. The used
memory of the machine, sampled every 30 s with ``free``, peaked at 22.7 GB during it, and the
largest single process of ``make signoff`` held 12.5 GB (``/usr/bin/time -v``). The whole
``make signoff`` took 4 h 12 min.

.. code-block:: text

   run 24  signoff run signoff/fecd.toml -j 4 --release (inside make signoff)
           PASS  lock, rebuilt (4 of 4), placement, size, design (14 of 14), structure, grid,
                 lvs, crossings (8 of 8), equiv, bench (16 of 16), coverage, macros, rtl,
                 routing, power, electrical, parasitics, slack (36 of 36), corners, ir,
                 gatesim (24 of 24), drc, mutants, exceptions, constrained (19 of 19),
                 clocks (16 of 16), sdc (21 of 21), goals, record (17 of 17)
           N/A   frozen, antenna, levels, faults
           SIGNOFF PASS fecd: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` says ``release: true`` and lists no check as not run. Its figures equal run
23's figure for figure, except the bench's simulation time (5.1 s against 6.3 s):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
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

Placement: 129,120 cells placed, 17,827 um2 of cells, 58.7% utilization; routing: 866,607 um
of wire, 1,308,313 vias, no router violation. Power 116.0 mW at TT on the workload (memories
72.5, sequential 21.7, combinational 12.1, clock 9.6); drop ``VDD`` 1.959% (13.7 mV) at
``u_hd_ram[3]``, ``VSS`` 2.2996% (16.1 mV) at ``u_set_ram[1]``. The record check passed all
17 figures against ``runs/signoff.csv``, which was not renewed.

Own checks
----------

The own checks and the equivalence proof ran three at a time after the sign-off step, from
18:47 to 20:29, on its parasitics; the port check's six sessions in turn took most of it
(12 to 19 minutes a session). Every one passed, with run 22's figures:

.. code-block:: text

   regs pass: 12 checks
   pass SLVT 16.27% of 127635 cells with a function (14.77% of all 284930 instances without
        the spares), limit 25%
   scan pass: 16 chains
   pass M5 18.06%, M6 18.80%, M7 19.88% of the track length, limit 20%
   pass build/fecd/final.def: 0 references to M8, M9, V7, V8; final.gds: 0 shapes on them
   xcheck pass: rtl / xcheck pass: netlist
   scan_share: flops 19465, on chains 19465, clock gating 8960 of 19465 (46.03%), 2 gates,
        spare flops 135 on no chain, pass
   spare_count: 135 groups, 1485 cells, 165.3 um2, 0.94% of 17681.7 um2 after the change
        stage and in the final DEF (1.00% of 16535.6 um2 placed); the same spare cells in
        all 5 files, pass
   clock_tree: clk latency 297.7 to 320.6 ps, skew 22.8 (SS); 234.2 to 259.1, 24.9 (TT);
               198.9 to 228.0, 29.1 (FF); pclk skew 2.4 to 2.7 ps; pass SS, TT, FF
   port_slack: pass func SS, TT, FF; pass shift SS, TT, FF
   equiv-final: Verdict: EQUIVALENT (exit 0)

The port check gave, at SS setup and FF hold, ``rx_`` inputs +310.9 / +11.8 ps and ``tx_``
outputs +287.8 / +59.4 ps in the functional mode, the figures of run 22.

Views
-----

``make views`` found the abstract, netlists, SPEF and models already built by ``make signoff``
and wrote the GDS copy, the six SDCs, one for each mode and corner, and the seven-layer
set-up. Sign-off's ``rebuilt`` check had already found the committed abstract and models
equal to those built.

``make check-model`` passed at SS, TT and FF with run 23's figures: the largest difference of
any judged group is 1.0 ps (``apb_`` outputs' setup at SS), and the resets lie within their
bounds (``rst_n`` +277.3 ps against +326.9 at SS, ``presetn`` +54.6 against +80.5).

``make check-views`` passed, every port group within 1 ps in both modes at SS and FF. Its
table equals, line for line, the one that the per-corner SDCs gave on run 21's build
(*Hand-off views*, section *One file a corner*): every group within 0.1 ps at SS, and the
``clk`` groups 0.8 to 0.9 ps off at FF, for instance in the functional mode:

.. code-block:: text

   mode   corner group               setup      views    diff       hold      views    diff
   func   SS     rx_in               310.9      310.9    +0.0       40.6       40.6    +0.0
   func   SS     tx_out              287.8      287.8    +0.0      107.9      107.9    +0.0
   func   FF     rx_in               406.7      405.8    -0.9       11.8       11.0    -0.8
   func   FF     tx_out              422.3      423.2    +0.9       59.4       60.2    +0.8
   func   FF     scan_ctl            364.5      363.7    -0.8       43.0       42.2    -0.8
   check_views: pass, every port group within 1 ps in func shift at SS FF

``make check-views-faults`` failed both damaged copies, as it must:

.. code-block:: text

   check-views-faults: copied fails: check_views FAIL: build/views/check_views_faults/copied/
     fecd_func_SS.sdc holds more than plain SDC, from line 24:if {![info exists
     ::env(FECD_SCAN_EN_FREE)]} {
   check-views-faults: ideal fails: func   SS     rx_in     310.9   352.1  +41.2
     40.6    82.5  +41.9   FAIL

Not run or not checked
----------------------

- No plain ``signoff run signoff/fecd.toml`` without ``--release`` ran on e674f85; the
  release run holds every check of a plain run.
- ``make check-views`` compares SS and FF, not TT. No top has read the views.
