Hand-off views
==============

The hand-off views were rebuilt so that a top can take them without the sign-off command:
SPEF from sign-off's own extraction, plain constraints with the reference pins written out,
and timing models from that same SPEF. The scripts were first tried on the layout of release
1.0: the final layout of run 14 (commit fb0d8f9; ``final.def`` with SHA-256 da0b8f33...),
copied into a fresh build folder, where ``make final`` found every stage up to date, with the
parasitics of run 14's sign-off run and the scripts of commit 3cfa262. The sections
*Parasitics*, *Constraints* and *Timing models on release 1.0's layout* give those figures.
The section *Release 1.1* gives the figures of release 1.1's layout, run 21, and *Run 25:
release 1.2, the clean-bit mend laid out and signed off*, section *Views*, those of release 1.2.

Parasitics
----------

The views of release 1.0 read the rx\_ hold at FF 2.2 ps better than sign-off did (11.4
against 9.2 ps), and the mean ``clk`` arrival 4.7 ps earlier. Each candidate cause was
extracted on its own and the files compared net by net with sign-off's ``SS.spef``:

.. list-table::
   :header-rows: 1

   * - extraction
     - total capacitance
     - resistance, sum over nets
   * - sign-off: OpenROAD, kit's rules, per-cut via resistances, database read from the DEF
     - 127.86 pF
     - 41.46 Mohm
   * - release 1.0's views: the router, seven-layer rules, its own database
     - 147.12 pF (+15.1%)
     - 40.69 Mohm (-1.8%)
   * - the router, kit's rules, its own database
     - 147.98 pF (+15.7%)
     - 40.69 Mohm
   * - the router, kit's rules, the DEF
     - 147.98 pF, equal to its own database
     - 40.69 Mohm
   * - OpenROAD, seven-layer rules, the DEF
     - 135.24 pF (+5.8%)
     - 41.46 Mohm
   * - OpenROAD, kit's rules, no via resistance
     - 127.86 pF
     - 20.54 Mohm (-50.4%)
   * - OpenROAD, kit's rules, the via resistances of ``setRC.tcl``, the DEF
     - 127.86 pF
     - 41.46 Mohm

The via resistances of ``setRC.tcl`` are sign-off's (17.2, 17.2, 17.2, 11.8, 11.8 and 8.2 ohm on
V1 to V6), and reading the DEF or the router's database made no difference. The extraction
tool made most of it: the router's engine reads 15.7% more capacitance than OpenROAD's with the
same rules. The seven-layer rules file made the rest, 5.8% in OpenROAD, since it drops the
tables of M8 and above that the kit's rules use for the top layers. A few nets, release 1.0's
views against sign-off, in fF:

.. code-block:: text

   clk            0.231  0.209      rx_valid       6.592  6.214
   pclk           2.604  2.885      apb_rdata[2]  13.814 10.219

``flow/write_spef.tcl`` now runs in OpenROAD on the final DEF with the kit's rules file and the
via resistances of ``setRC.tcl``. Its three files equal sign-off's ``SS.spef``, ``TT.spef`` and
``FF.spef`` byte for byte except for the ``*DATE`` line. On them ``make check-model``'s block
session gives sign-off's port figures, and the timing models and the fixed arrivals of the
integration notes come from the same files. Functional mode, FF, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's views (run 13)
     - these views
     - port check on sign-off's parasitics (run 14)
   * - rx\_ hold
     - 11.4
     - 9.2
     - 9.2
   * - apb\_ inputs hold
     - 25.8
     - 23.6
     - 23.6
   * - apb\_ outputs hold
     - 72.5
     - 68.9
     - 68.9
   * - mean ``clk`` arrival
     - 202.3
     - 207.0
     - 207.0

Constraints
-----------

``flow/write_spef.tcl``'s SPEF feeds ``flow/write_sdc.tcl``, which reads each mode's constraints in
one session with SS, TT and FF, records every constraint as the SDC gives it, and writes it
back in plain SDC. The mean-arrival helper then picks the register nearest the mean at all
three corners together, which one SDC for every corner needs. Sign-off times one corner a
session, so it names one register at each corner. The registers, and their arrivals against
sign-off's in an OpenSTA session of the views' netlist and SPEF with the project's
constraints:

.. list-table::
   :header-rows: 1

   * - clock
     - sign-off, SS / TT / FF
     - views, every corner
     - early / late at SS, TT, FF (ps)
   * - ``clk``
     - ``u_entry.e2_data_complement[102]``, ``u_entry.e1_data[119]``,
       ``u_entry.u_row_pair.group_index1_q[28]``
     - ``u_entry.u_row_pair.group_index1_q[21]``
     - -0.74 / +0.82, -0.39 / +0.44, +0.02 / +0.11
   * - ``pclk``
     - ``u_regs.counter[4][27]``, ``u_regs.counter[7][22]``, ``u_regs.counter[2][29]``
     - ``u_regs.ctrl_req``
     - +0.05 / -0.09, +0.04 / -0.03, +0.03 / +0.01

The same OpenSTA session picked ``u_set_upd[5].u_set_upd.clean[27]`` at SS where sign-off
picked ``u_entry.e2_data_complement[102]``. Both lie within 0.01 ps of the mean, and their
early and late arrivals lie 1.2 ps apart. A choice made at one corner can thus move the port
figures by more than the 0.8 ps that the single SDC costs at SS.

The generator runs in the router. OpenROAD with the kit's libraries picked
``u_entry.u_row_pair.group_index1_q[20]`` in the functional mode, within 0.1 ps of the router's
register, but ``u_eed.entry_word[76]`` in the shift mode. With ``scan_en`` held at 1 by case
analysis, OpenSTA drops the clock arc of the kit's clock gates, so the registers behind them
leave the mean. Sign-off reads libraries without that condition and names the same register
in both modes, and so does the router.

The project's port check had the same fault: it moved the case value of ``scan_en`` to the
flops only after the constraints had measured the mean, so its shift sessions counted from
the mean of the ungated registers, 4.4 ps (SS) and 6.2 ps (FF) later than sign-off's. The
first ``make check-views`` failed on it, on every ``clk`` group in the shift mode:

.. code-block:: text

   shift  SS     rx_in              6750.4     6754.8    +4.4       38.5       34.5    -4.0   FAIL
   shift  FF     rx_in              6846.3     6852.5    +6.2       13.9        9.2    -4.7   FAIL

The check now moves the value as soon as the constraints set it (commit 84b1e44). Its shift
figures of run 14 change on the ``clk`` groups: rx\_ hold at FF is 9.2 ps, as in the
functional mode, instead of 13.9, and the core scan inputs' 11.3 instead of 16.0.

Views against the port check on release 1.0's layout
----------------------------------------------------

``make check-views`` ran the port check on the routed DEF with sign-off's parasitics and, in
OpenSTA, on the views' netlist, SPEF and SDC with the kit's libraries alone, four sessions at
a time, in 37 minutes. Its largest difference was 0.9 ps, on the ``clk`` groups at SS. Its
table on the released layout is in *Release 1.1*.

``make check-views-faults`` ran the same check in the functional mode at SS on two damaged
views. Both failed:

.. code-block:: text

   check-views-faults: copied fails: check_views FAIL: .../copied/fecd_func.sdc holds more
     than plain SDC, from line 24:if {![info exists ::env(FECD_SCAN_EN_FREE)]} {
   check-views-faults: ideal fails: func   SS     rx_in    305.6    339.3   +33.7
     35.2     77.6   +42.4   FAIL

The first is release 1.0's copy of the constraints, which calls the helper and reads the
environment. The second is the plain SDC without ``set_propagated_clock``. With ideal clocks
every port group failed, from 6.5 ps (apb\_ outputs' hold) to 317.6 ps (``rst_n``).

Timing models on release 1.0's layout
-------------------------------------

``make check-model`` on the same views (23 minutes) judged every group at SS and FF and failed
at TT:

.. code-block:: text

   corner TT, worst slack in ps, the flat block against a wrapper of its model
   group         setup     model    diff        hold     model    diff   bound
   rx            372.0     366.1    -5.9        20.4      21.2    +0.8   within 5   FAIL
   scan_in       328.3     326.1    -2.2        19.6      19.3    -0.3   within 5
   rst_n         356.5     589.7  +233.1           -         -       -   -5.0 to +261.4
   check-model: FAIL TT, rx beyond the bound
   model against block, largest difference in ps at SS, TT, FF
   rx           -5.9  setup at TT
   tx           -0.3  hold at SS
   apb_in       -0.4  hold at SS
   apb_out      -0.8  setup at SS
   scan_in      -2.2  setup at TT
   scan_out     -0.1  hold at SS
   rst_n      +291.0  setup at SS, bounded by the clk insertion delay
   presetn     +53.7  setup at SS, bounded by the pclk insertion delay

The rx\_ setup at FF is -5.0 ps, at the tolerance. At TT the miss lies at ``rx_rel[27]``, which
is also the block's worst rx\_ input at TT and FF. Its pin lies at y = 147.6 um on the west
edge and its input buffer ``input980`` at y = 87.2 um, with 14.3 fF on the net between them.
In the router's timer at TT the block's path spends 6.6 ps in the driving cell and 14.2 ps on
the wire to the buffer. The wrapper's driving cell takes 13.7 ps into the model's pin
capacitance of 14.3 fF, and the model's setup arc holds the wire's delay as well, so the model
reads the input 5.9 ps worse. Release 1.0's check read the rx\_ group within 0.8 ps at every
corner on the router's own SPEF; why that SPEF hid the difference was not traced. Thirty rx\_
nets carry more than 5 fF. OpenROAD's model writer was tried at TT as well and missed every
group but the resets by 14.0 to 51.9 ps, so the models stay with the router.

The 5 ps tolerance was kept, and the layout was changed instead: release 1.1 puts each port's
buffer beside its pin (*Release 1.1*).

Release 1.1
-----------

Run 21 is the layout of release 1.1: run 20's floorplan, grid and spare cells, with each
port's buffer moved beside its pin before the clock tree (``flow/port_buffers.tcl``). The
placer had left 213 of the buffers that the flow puts at the ports more than 5 um from their
pins; they now stand beside them, so that a port's net is one short wire and one buffer
input, and the wire to the logic lies behind the buffer. The placed DEF is run 20's byte for
byte.

``make views`` and ``make check-model`` ran on run 21's build (``make check-model`` took 26
minutes beside other runs). Every group passed at SS, TT and FF, and the largest difference
of any group fell from 5.9 ps to 1.0 ps:

.. code-block:: text

   model against block, largest difference in ps at SS, TT, FF
   group       worst  where
   rx           -0.1  hold at FF
   tx           -0.4  setup at SS
   apb_in       -0.5  hold at SS
   apb_out      -1.0  setup at SS
   scan_in      -0.4  hold at SS
   scan_out     -0.6  setup at SS
   rst_n      +277.3  setup at SS, bounded by the clk insertion delay
   presetn     +54.6  setup at SS, bounded by the pclk insertion delay

   corner TT, worst slack in ps, the flat block against a wrapper of its model
   group         setup     model    diff        hold     model    diff   bound
   rx            372.6     372.6    +0.1        23.4      23.3    -0.1   within 5

The views' SDCs of commit fc6798b, one for each mode for all three corners, name
``u_set_upd[5].u_set_upd.clean[12]`` as the ``clk`` reference register and
``u_regs.counter[4][22]`` as the ``pclk`` one, in both modes.

The views' SDCs of commit fc6798b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` ran on run 21's build with the SDCs of commit fc6798b, one for each mode
for all three corners. It was stopped to free memory for the release runs while its two
sessions of the shift mode at FF were ending, so it made no comparison of its own; the block's
session at FF had printed every group but ``scan_ctl``. The table sets the figures that the
sessions printed side by side, as the check does, worst slack in ps, the port check first,
then the views:

.. code-block:: text

   mode   corner group               setup      views    diff       hold      views    diff
   func   SS     rx_in               310.9      312.2    +1.3       40.6       42.0    +1.4
   func   SS     tx_out              287.8      286.4    -1.4      107.9      106.5    -1.4
   func   SS     apb_in             3478.0     3478.0    +0.0       46.7       46.7    +0.0
   func   SS     apb_out            4708.2     4708.3    +0.1      134.4      134.3    -0.1
   func   SS     scan_in_core        469.8      471.1    +1.3       40.9       42.2    +1.3
   func   SS     scan_in_apb        6871.8     6871.8    +0.0       30.3       30.3    +0.0
   func   SS     scan_out_core       411.8      410.4    -1.4       87.9       86.6    -1.3
   func   SS     scan_out_apb       6867.9     6868.0    +0.1       78.0       77.9    -0.1
   func   SS     rst_n               294.1      295.5    +1.4    untimed    untimed       -
   func   SS     presetn            6858.3     6858.2    -0.1    untimed    untimed       -
   func   SS     scan_ctl            190.7      192.0    +1.3       67.0       68.4    +1.4
   func   FF     rx_in               406.7      406.4    -0.3       11.8       11.7    -0.1
   func   FF     tx_out              422.3      422.6    +0.3       59.4       59.6    +0.2
   func   FF     apb_in             4181.5     4181.6    +0.1       19.4       19.4    +0.0
   func   FF     apb_out            4837.3     4837.2    -0.1       68.1       68.1    +0.0
   func   FF     scan_in_core        559.2      558.9    -0.3       14.2       14.0    -0.2
   func   FF     scan_in_apb        6915.7     6915.8    +0.1       10.9       10.9    +0.0
   func   FF     scan_out_core       523.9      524.2    +0.3       39.9       40.1    +0.2
   func   FF     scan_out_apb       6916.6     6916.5    -0.1       37.4       37.4    +0.0
   func   FF     rst_n               435.2      435.0    -0.2    untimed    untimed       -
   func   FF     presetn            6921.0     6921.0    +0.0    untimed    untimed       -
   func   FF     scan_ctl            364.5      364.2    -0.3       43.0       42.9    -0.1
   shift  SS     rx_in              6760.9     6762.2    +1.3       40.6       42.0    +1.4
   shift  SS     tx_out             6687.8     6686.4    -1.4      107.9      106.5    -1.4
   shift  SS     apb_in             3478.0     3478.0    +0.0       46.7       46.7    +0.0
   shift  SS     apb_out            4708.2     4708.3    +0.1      134.4      134.3    -0.1
   shift  SS     scan_in_core       6769.8     6771.1    +1.3       40.9       42.2    +1.3
   shift  SS     scan_in_apb        6871.8     6871.8    +0.0       30.3       30.3    +0.0
   shift  SS     scan_out_core      6711.8     6710.4    -1.4       87.9       86.6    -1.3
   shift  SS     scan_out_apb       6867.9     6868.0    +0.1       78.0       77.9    -0.1
   shift  SS     rst_n              6594.1     6595.5    +1.4    untimed    untimed       -
   shift  SS     presetn            6858.3     6858.2    -0.1    untimed    untimed       -
   shift  SS     scan_ctl           6285.0     6286.3    +1.3       67.0       68.4    +1.4
   shift  FF     rx_in              6856.7     6856.4    -0.3       11.8       11.7    -0.1
   shift  FF     tx_out             6822.3     6822.6    +0.3       59.4       59.6    +0.2
   shift  FF     apb_in             4181.5     4181.6    +0.1       19.4       19.4    +0.0
   shift  FF     apb_out            4837.3     4837.2    -0.1       68.1       68.1    +0.0
   shift  FF     scan_in_core       6859.2     6858.9    -0.3       14.2       14.0    -0.2
   shift  FF     scan_in_apb        6915.7     6915.8    +0.1       10.9       10.9    +0.0
   shift  FF     scan_out_core      6823.9     6824.2    +0.3       39.9       40.1    +0.2
   shift  FF     scan_out_apb       6916.6     6916.5    -0.1       37.4       37.4    +0.0
   shift  FF     rst_n              6735.2     6735.0    -0.2    untimed    untimed       -
   shift  FF     presetn            6921.0     6921.0    +0.0    untimed    untimed       -

At SS every ``clk`` group lies 1.3 to 1.4 ps from the port check, beyond the 1 ps allowed, and
the setup and hold of a group move apart: the views' reference register has a narrower
spread between its early and late arrivals at SS than the register that a session of SS alone
names. At FF every group lies within 0.3 ps. A single file must name one register for all
three corners, so the views' constraints are now written one file a corner.

One file a corner
~~~~~~~~~~~~~~~~~

Commit e9b979b writes ``fecd_MODE_CORNER.sdc`` for each mode and corner, each from a session
of its corner alone. ``make views`` wrote the six files on run 21's build, and
``make check-views`` ran on them, one session at a time beside the release runs:

.. code-block:: text

   mode   corner group               setup      views    diff       hold      views    diff
   func   SS     rx_in               310.9      310.9    +0.0       40.6       40.6    +0.0
   func   SS     tx_out              287.8      287.8    +0.0      107.9      107.9    +0.0
   func   SS     apb_in             3478.0     3478.0    +0.0       46.7       46.7    +0.0
   func   SS     apb_out            4708.2     4708.2    +0.0      134.4      134.4    +0.0
   func   SS     scan_in_core        469.8      469.8    +0.0       40.9       40.8    -0.1
   func   SS     scan_in_apb        6871.8     6871.8    +0.0       30.3       30.3    +0.0
   func   SS     scan_out_core       411.8      411.8    +0.0       87.9       88.0    +0.1
   func   SS     scan_out_apb       6867.9     6867.9    +0.0       78.0       78.0    +0.0
   func   SS     rst_n               294.1      294.1    +0.0    untimed    untimed       -
   func   SS     presetn            6858.3     6858.3    +0.0    untimed    untimed       -
   func   SS     scan_ctl            190.7      190.7    +0.0       67.0       67.0    +0.0
   func   FF     rx_in               406.7      405.8    -0.9       11.8       11.0    -0.8
   func   FF     tx_out              422.3      423.2    +0.9       59.4       60.2    +0.8
   func   FF     apb_in             4181.5     4181.5    +0.0       19.4       19.4    +0.0
   func   FF     apb_out            4837.3     4837.3    +0.0       68.1       68.1    +0.0
   func   FF     scan_in_core        559.2      558.3    -0.9       14.2       13.4    -0.8
   func   FF     scan_in_apb        6915.7     6915.7    +0.0       10.9       11.0    +0.1
   func   FF     scan_out_core       523.9      524.8    +0.9       39.9       40.7    +0.8
   func   FF     scan_out_apb       6916.6     6916.6    +0.0       37.4       37.4    +0.0
   func   FF     rst_n               435.2      434.4    -0.8    untimed    untimed       -
   func   FF     presetn            6921.0     6921.0    +0.0    untimed    untimed       -
   func   FF     scan_ctl            364.5      363.7    -0.8       43.0       42.2    -0.8
   shift  SS     rx_in              6760.9     6760.9    +0.0       40.6       40.6    +0.0
   shift  SS     tx_out             6687.8     6687.8    +0.0      107.9      107.9    +0.0
   shift  SS     apb_in             3478.0     3478.0    +0.0       46.7       46.7    +0.0
   shift  SS     apb_out            4708.2     4708.2    +0.0      134.4      134.4    +0.0
   shift  SS     scan_in_core       6769.8     6769.8    +0.0       40.9       40.8    -0.1
   shift  SS     scan_in_apb        6871.8     6871.8    +0.0       30.3       30.3    +0.0
   shift  SS     scan_out_core      6711.8     6711.8    +0.0       87.9       88.0    +0.1
   shift  SS     scan_out_apb       6867.9     6867.9    +0.0       78.0       78.0    +0.0
   shift  SS     rst_n              6594.1     6594.1    +0.0    untimed    untimed       -
   shift  SS     presetn            6858.3     6858.3    +0.0    untimed    untimed       -
   shift  SS     scan_ctl           6285.0     6285.0    +0.0       67.0       67.0    +0.0
   shift  FF     rx_in              6856.7     6855.8    -0.9       11.8       11.0    -0.8
   shift  FF     tx_out             6822.3     6823.2    +0.9       59.4       60.2    +0.8
   shift  FF     apb_in             4181.5     4181.5    +0.0       19.4       19.4    +0.0
   shift  FF     apb_out            4837.3     4837.3    +0.0       68.1       68.1    +0.0
   shift  FF     scan_in_core       6859.2     6858.3    -0.9       14.2       13.4    -0.8
   shift  FF     scan_in_apb        6915.7     6915.7    +0.0       10.9       11.0    +0.1
   shift  FF     scan_out_core      6823.9     6824.8    +0.9       39.9       40.7    +0.8
   shift  FF     scan_out_apb       6916.6     6916.6    +0.0       37.4       37.4    +0.0
   shift  FF     rst_n              6735.2     6734.4    -0.8    untimed    untimed       -
   shift  FF     presetn            6921.0     6921.0    +0.0    untimed    untimed       -
   shift  FF     scan_ctl           6539.8     6539.0    -0.8       43.0       42.2    -0.8
   check_views: pass, every port group within 1 ps in func shift at SS FF

Every group lies within 0.1 ps at SS. At FF the ``clk`` groups lie 0.8 to 0.9 ps off, within the
1 ps allowed but near it: the file of FF names ``u_entry.column[85].u_col.hold_complement[22]``,
and the port check's session of FF, in OpenROAD rather than the router, may name another
register near the mean; that was not traced. The check took 90 minutes at one session at a
time.

``make check-views-faults`` ran on the same files and failed both damaged copies, as it must:

.. code-block:: text

   check-views-faults: copied fails: check_views FAIL: build/views/check_views_faults/copied/
     fecd_func_SS.sdc holds more than plain SDC, from line 24:if {![info exists
     ::env(FECD_SCAN_EN_FREE)]} {
   check-views-faults: ideal fails: func   SS     rx_in     310.9   352.1  +41.2
     40.6    82.5  +41.9   FAIL

With ideal clocks every port group failed, from 6.8 ps (``apb_`` outputs' hold) to 316.7 ps
(``rst_n``'s setup).

Not run or not checked
----------------------

- ``make check-views`` does not compare TT. No top, and no timer but OpenSTA, read the views'
  SDCs.
- The arrivals of the views' reference registers against those that sign-off names at each
  corner were measured on release 1.0's layout (*Constraints*), not again on run 21;
  ``make check-views`` bounds their effect on the port figures there.
- OpenROAD's model writer was tried on release 1.0's layout only.
