Integration notes
=================

``fecd`` is delivered as a hardened block: one flat level with ten SRAM macros inside, a single
supply, two clocks and 618 signal pins on three edges. It is built for ASAP7 with a seven-layer
metal stack and uses every layer up to M7, so the top routes around it and joins its supply
from the bumps above. Its die is 266.976 x 168.480 um. These notes describe release 1.2, which
mends the clean-bit rule of the set update units (*Simplon-FECD slice*, Update rules) and lays
the block out again with release 1.1's floorplan, pins, power grid, spare cells and
constraints, holding each port's net dont_touch so that no repair removes its buffer.
Release 1.2 is signed off at commit d5441f3 (run 25), and its figures are run 25's unless
another run is named. Figures of run 21 are those of release 1.1's layout, with
the same floorplan and grid, where they were not measured again, and run 13 is release 1.0's
layout. The ports and registers are specified in *Ports and registers*, and the block itself
in *Simplon-FECD slice*.

Views
-----

``make views`` writes the views of whatever final layout the flow has left into
``build/views``. ``make views-commit`` copies the abstract and the three timing models into
``views/``, where they are committed as generated files whose first line names their
generator. The netlists, GDS and SPEF are never committed.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - file
     - contents
     - written by
   * - ``fecd.gds``
     - the merged GDS of the final layout. The kit has no layout for ``fakeram_256x128`` and
       ``fakeregfile_128x64``, so the ten memories are empty cells in it.
     - the flow's merge (KLayout)
   * - ``fecd.lef``
     - abstract: outline, ``CLASS BLOCK``, every signal pin with its layer and shape,
       ``VDD`` and ``VSS`` as the M7 straps under the bump pads, and M1 to M7 obstructed
       over the whole die
     - the router, ``flow/write_abstract.tcl``
   * - ``fecd.v``, ``fecd_pg.v``
     - final netlist without and with supply connections. The second also holds the taps,
       fill and decap cells.
     - the router, ``flow/write_abstract.tcl``
   * - ``fecd_SS.spef``, ``fecd_TT.spef``, ``fecd_FF.spef``
     - parasitics extracted as sign-off extracts them: OpenROAD's extraction on the final
       DEF, with the kit's own rules file and the via resistances of ``setRC.tcl``. The
       rules hold one process model, so the three files are equal, and each equals
       sign-off's but for its date line.
     - OpenROAD, ``flow/write_spef.tcl``
   * - ``fecd_SS.lib``, ``fecd_TT.lib``, ``fecd_FF.lib``
     - timing model of each corner, in the functional mode (below)
     - the router, ``flow/write_model.tcl``
   * - ``fecd_func_SS.sdc``, ``fecd_func_TT.sdc``, ``fecd_func_FF.sdc``,
       ``fecd_shift_SS.sdc``, ``fecd_shift_TT.sdc``, ``fecd_shift_FF.sdc``
     - the constraints of each mode as signed off, in plain SDC, one file for each corner
       (below)
     - the router, ``flow/write_sdc.tcl``
   * - ``setup/``
     - the seven-layer technology LEF, ``setRC.tcl`` and ``rcx_patterns.rules``, and
       ``platform7.tcl``, which derives them from the installed kit (``make platform``)
     - tclsh

The views need the router, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform.
*Tools* says which program runs each step. The SPEF is extracted by OpenROAD because the
router's own extraction read 15% more capacitance than sign-off's on the same layout.
``make check-model`` needs OpenROAD and took 23 minutes alone on the layout of release 1.0;
``make check-views`` needs OpenROAD and OpenSTA and took 37 minutes there with four sessions at
a time (*Hand-off views*).

.. list-table::
   :header-rows: 1

   * - corner
     - process
     - supply
     - temperature
   * - SS
     - slow
     - 0.63 V
     - 100 C
   * - TT
     - typical
     - 0.70 V
     - 25 C
   * - FF
     - fast
     - 0.77 V
     - 0 C

Constraints
~~~~~~~~~~~

``flow/write_sdc.tcl`` writes an SDC for each mode and corner from the mode's file in
``constraints/``. It reads that file on the final layout with the views' SPEF of the corner, in
the form that sign-off reads: ``scan_en`` is held at 0 by case analysis in ``func``, and every
input has its driving cell. Each constraint is written back in plain SDC, with its objects
named and with the comments of the original. The clocks are propagated, as the mean-arrival
helper of the project's constraints sets them before it measures, and every port delay that
counts from the mean clock arrival names its reference pin. The files source nothing and read
no environment variable, so a top reads them beside the netlist and the SPEF alone, one file
for each scenario of mode and corner.

The helper picks the register clock pin whose arrival lies nearest the mean at the corners
that its session holds. The project's port check and sign-off time one corner a session, and
each file here is written from a session of its own corner in the same way. Many registers lie
within a fraction of a picosecond of the mean, so sessions of different tools may name
different ones: sign-off's timing of run 25 named
``u_entry.u_row_pair.group_rel0_q[3]`` and ``u_regs.counter[9][13]`` at SS. On the layout of
release 1.2 the files of both modes name, for ``clk`` and ``pclk``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` reference register
     - ``pclk`` reference register
   * - SS
     - ``u_regs.record_sum[2][9]``
     - ``u_regs.counter[9][13]``
   * - TT
     - ``u_set_upd[1].u_set_upd.queue_delta[11][1]``
     - ``u_regs.counter[0][13]``
   * - FF
     - ``u_set_upd[1].u_set_upd.queue_delta[9][7]``
     - ``u_regs.counter[9][1]``

Take the constraints from the release commit's ``make views``. One file for all three corners
would name the register nearest the mean at SS, TT and FF together, which is not the one that a
session of SS alone picks. On release 1.1's layout such files put the port figures at SS up to
1.4 ps from the port check's, beyond the 1 ps that ``make check-views`` allows (*Hand-off
views*).

``make check-views`` times the views' netlist, SPEF and SDCs with the kit's libraries alone, in
both modes at SS and FF, beside the project's port check on the routed layout with sign-off's
parasitics. It fails where a port group's worst setup or hold differs by more than 1 ps, where
a figure is missing, or where a views SDC holds anything but plain SDC commands.
On the layout of release 1.2 every port group lay within 0.3 ps in both modes at SS and FF
(run 25), within 0.2 ps at SS.

Timing models
~~~~~~~~~~~~~

Each model is a library named ``fecd_SS``, ``fecd_TT`` or ``fecd_FF`` with one cell,
``fecd``. It is written in a session of its own that holds only its corner's cell libraries
and the memories' typical views, from the views' SPEF and the functional constraints, and it
carries the functional mode, as its comment states. Two settings of those constraints change
for the models. ``FECD_NO_DRIVING_CELL`` leaves the inputs undriven, so that no driver's delay
is counted into the arcs. ``FECD_SCAN_EN_FREE`` leaves ``scan_en`` free, so that the models
also carry the arcs of the scan ports. The shift mode's own clocks and budgets are not in
them. A top times the shift mode from the netlist, the SPEF and ``fecd_shift_*.sdc``.

A model holds setup and hold checks at every input against ``clk`` or ``pclk`` (``rx_``,
``apb_``, ``scan_in``, ``scan_en``, ``rst_n``, ``presetn``), clock-to-output arcs at every
output (``tx_``, ``apb_``, ``scan_out``), tables over the clock and data slews and the output
load, pin capacitances, and the insertion delay of ``clk`` and ``pclk`` as minimum and
maximum clock tree paths. ``scan_mode`` has no arc. It is held at 0 in ``func`` and at 1 in
``shift``, and must be static at the top.

The models must be timed with propagated clocks. With ideal clocks the timer takes the
model's clock tree delay out of its arcs, and the figures then no longer match the block.
The top's 5% cell derates must apply to the block's instance. The clock-to-output arcs are
nominal and take the derate there. The setup and hold arcs already carry the block's own
derates, and the timer does not derate checks.

Every path from an input ends at a register and every path to an output starts at one, so no
arc of the models passes through a memory. The block closes its own timing through the
memories on their typical-only views, derated by 10% at every corner.

``make check-model`` times, at each corner, the flat block from its netlist and the views' SPEF
with the full functional constraints, and a wrapper that holds one instance of the block from
its abstract and model with the same constraints. In the wrapper the port delays take the
arrival at the block's reference register that the block measured (see Port budgets). The
check fails where a port group's worst setup or hold slack differs from the block's by more
than 5 ps, and reports each group's largest difference over the three corners. That
difference is the model's tolerance for the group. On the layout of release 1.2 (run 25),
with the views' SPEF equal to sign-off's, it was:

.. list-table::
   :header-rows: 1

   * - group
     - largest difference, model less block
     - where
   * - ``rx_``
     - -0.1 ps
     - hold at FF
   * - ``tx_``
     - -0.3 ps
     - hold at SS
   * - ``apb_`` inputs
     - -0.3 ps
     - hold at SS
   * - ``apb_`` outputs
     - -0.8 ps
     - setup at TT
   * - ``scan_en``, ``scan_in``
     - -0.8 ps
     - setup at FF
   * - ``scan_out``
     - -0.5 ps
     - setup at SS
   * - ``rst_n``
     - +289.6 ps (bound -5 to +329.2)
     - setup at SS
   * - ``presetn``
     - +65.3 ps (bound -5 to +89.8)
     - setup at SS

On the layout of release 1.0, with the same SPEF, the ``rx_`` group missed: the model read
``rx_rel[27]``'s setup at TT 5.9 ps below the block. That pin lay 60 um from its input
buffer, and the model put the net's 14.3 fF on the pin as one capacitance, so the top's driver
saw all of it, while in the block the wire's resistance shielded part of it, and the wire's
delay sat in the setup arc as well. Release 1.1 puts each port's buffer beside its pin (run
21, *Simplon-FECD slice*, Floorplan), so that the wire lies behind the buffer, inside the
arcs, and the pin carries one buffer input. The largest difference of any group fell from 5.9
to 1.0 ps (*Hand-off views*), and on release 1.2's layout it is 0.8 ps.

The two resets are bounded apart. The block bounds them by
``set_max_delay -ignore_clock_latency``, which leaves the capturing synchronizer's clock
latency out of its own check, while the model's arcs count from the clock pin and include
that latency. At these two pins the model therefore reads better than the block by about the
synchronizer's insertion delay. The check holds it there: the model may read a reset worse
than the block by no more than 5 ps, and better by no more than the insertion delay of the
reference register of its clock at that corner. The top must hold ``rst_n`` and ``presetn`` to
their budgets below on its own side.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die from its edge, centred on the
routing tracks of their layer (offset 0.012 um, pitch 0.048 um on M4 and M5). Coordinates are
pin centres from the block's origin, its lower left corner, on the layouts of runs 20, 21 and
25, whose floorplans and abstracts are equal. Within
each row the pins are spread evenly between the two ends given, and snapped to the tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 58 14

   * - ports
     - edge
     - layer
     - order
     - ends (um)
   * - ``rx_``
     - west
     - M4
     - north to south, from 1.0 um below the core's top edge to 1.0 um above its bottom
       edge: ``rx_valid``, ``rx_start``, then ``rx_data[c]``, ``rx_rel[2c+1]`` and
       ``rx_rel[2c]`` for each column *c* from 0 to 127
     - y 165.324 to 3.180
   * - ``tx_``
     - east
     - M4
     - north to south, from 1.0 um below the core's top edge to 2.0 um above the
       hard-decision memories: ``tx_valid``, ``tx_start``, ``tx_data[0]`` to ``tx_data[110]``
     - y 165.324 to 88.140
   * - scan
     - north
     - M5
     - west to east over the entry band: ``scan_en``, ``scan_mode``, then ``scan_in[k]``
       and ``scan_out[k]`` for *k* from 0 to 15
     - x 4.140 to 66.492
   * - APB
     - north
     - M5
     - west to east over the decode channel: ``pclk``, ``presetn``, ``apb_sel``,
       ``apb_enable``, ``apb_write``, ``apb_addr[11]`` to ``apb_addr[0]``, then
       ``apb_wdata[b]`` and ``apb_rdata[b]`` for *b* from 31 to 0, ``apb_ready``,
       ``apb_slverr``
     - x 78.828 to 165.996
   * - ``rst_n``, ``clk``
     - north
     - M5
     - 3.0 um and 1.0 um west of the core's east edge, at the north-east corner where the
       chip's clock spine ends
     - x 261.804, 263.820

Clocks
------

``clk`` enters at the north-east corner. A buffered trunk on M6 and M7 carries it to the
centroid of the sinks, an H-tree of four taps feeds leaf trees built with a skew bound, and the
memories' clock pins join the register tree. ``pclk`` has a small tree of its own for the 396
registers of the APB side. The specification allows 350 ps of insertion from the ``clk`` pin
and 80 ps of skew, and requires the port registers within 30 ps of the mean arrival.

Insertion delay from the clock pin on the layout of release 1.2 (run 25), in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - clock, corner
     - every register and memory (own check)
     - mean arrival (sign-off)
     - port register farthest from the mean (sign-off)
   * - ``clk``, SS
     - 300.2 to 328.5
     - 302.5
     - 316.2, mean + 13.7 (``u_out.tx_data[28]``)
   * - ``clk``, TT
     - 234.6 to 262.0
     - 239.4
     - 253.2, mean + 13.8 (``u_set_upd[4].u_set_upd.clean[57]``)
   * - ``clk``, FF
     - 199.5 to 227.2
     - 206.0
     - 220.2, mean + 14.2 (``u_set_upd[4].u_set_upd.clean[57]``)
   * - ``pclk``, SS
     - 79.9 to 81.7
     - 78.5
     - 79.4, mean + 0.9 (``u_regs.counter[2][16]``)
   * - ``pclk``, TT
     - 60.8 to 62.5
     - 60.1
     - 60.9, mean + 0.8
   * - ``pclk``, FF
     - 50.2 to 52.1
     - 50.0
     - 50.9, mean + 0.9 (``u_regs.last_issued[9]``)

The ranges are the late arrival at every register and memory clock pin without derates, from
the project's clock tree check with sign-off's parasitics. The mean arrivals and the port
registers are from sign-off's clock check, which counts 529 port registers on ``clk`` and 384
on ``pclk``. The two come from different tools' reports, and for ``pclk`` they do not line up
exactly: sign-off's mean lies 0.2 to 1.4 ps below the earliest arrival that the own check
lists. The views' SPEF equals sign-off's, so ``make check-model`` measures sign-off's means
too (302.5, 239.4 and 206.0 ps for ``clk``). The views of release 1.0 took their SPEF from
another extraction, on which the means were 4.7 to 4.8 ps lower for ``clk`` and 0.2 to 0.4 ps
lower for ``pclk`` (run 13).

The top's clock should reach the ``clk`` pin so that its own registers that talk to the
block are clocked at the pin's arrival plus the block's mean arrival, since the port budgets
count from that time.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock
pin. In the constraints, ``at_mean_arrival`` names the register nearest that mean as the
reference pin of each port delay, and the timer takes its late arrival for setup and its
early one for hold. Every input, ``clk`` and ``pclk`` included, is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The clocks carry 30 ps of setup and 8 ps
of hold uncertainty, and cells and nets 5% early and late derates. The crossings between
``clk`` and ``pclk`` lie inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 16 24

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - note
   * - ``rx_valid``, ``rx_start``, ``rx_data``, ``rx_rel``
     - clk
     - 450 / 0
     -
     - demapper
   * - ``tx_valid``, ``tx_start``, ``tx_data``
     - clk
     -
     - 400 / 0
     - deframer
   * - ``rst_n``
     - clk
     - 300 / 0
     -
     - path to its synchronizer held to 1,000 ps with the input delay, no hold check
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk
     - 300 / 0
     - 300 / 0
     -
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``,
       ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - pclk
     - 5,000 / 0
     - 5,000 / 0
     -
   * - ``presetn``
     - pclk
     - 3,000 / 0
     -
     - path to its synchronizer held to 10,000 ps with the input delay, no hold check
   * - ``scan_in[15]``, ``scan_out[15]``
     - pclk
     - 3,000 / 0
     - 3,000 / 0
     -

In the ``shift`` mode both clocks run at 10 ns, every ``clk`` port has 3,000 ps either way,
and the ``pclk`` ports keep the budgets above.

The project's constraint files take ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``. The views' SDCs carry its result instead, with the reference pins
written out and the clocks propagated (Views, Constraints), and a top that times the flat
block reads them as they are.

A top that times the block through its timing model cannot name a pin inside it. There the
port delays go on ``-clock clk`` and ``-clock pclk`` as fixed delays, as in the wrapper of
``make check-model``. Every ``-max`` delay takes the reference register's late arrival and
every ``-min`` delay its early one, added to an input delay and subtracted from an output
delay. At the register that sign-off names at each corner, from the views' SPEF (which equals
sign-off's) on the layout of release 1.2 (run 25, ``make check-model``), these arrivals are,
in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` reference register, early / late
     - ``pclk`` reference register, early / late
   * - SS
     - 280.7 / 324.2
     - 72.2 / 84.8
   * - TT
     - 223.0 / 255.9
     - 55.4 / 64.7
   * - FF
     - 192.0 / 220.0
     - 46.3 / 53.7

The views delivered with release 1.0 took their SPEF from the router's own extraction with
the seven-layer rules, which reads 15% more capacitance than sign-off's, and copied the
constraints with their call of the helper. Timed on that SPEF, the block's hold at FF read
better than sign-off's by 2.2 to 3.6 ps: ``rx_`` inputs 11.4 ps against 9.2, ``apb_`` inputs
25.8 against 23.6 and ``apb_`` outputs 72.5 against 68.9, with the mean ``clk`` arrival 4.7 ps
earlier. The fixed arrivals of release 1.0's notes came from the same SPEF (``clk`` at SS
277.1 / 320.4). These figures hold for release 1.0's layout only; a top takes release 1.2
with the figures above and its own views.

Resets
------

``rst_n`` resets the core and ``presetn`` the register side. Each enters a two-flop
synchronizer in its own domain, so after power-up either may be asserted and released
without regard to the clocks. At power-up, ``presetn`` must stay low until ``clk`` has run
at least three cycles with ``rst_n`` low. A reset that stays low for one full period of its
clock is seen for certain, and even a core reset of one ``clk`` cycle reaches the register
side.

If ``rst_n`` is low on the pins in cycles *a* to *b*, the core is in reset in cycles *a* + 2
to *b* + 2 and ``tx_valid`` is low from cycle *a* + 3. The first row that can be accepted is
the one on the pins in cycle *b* + 3, and the slice frames again on the next row with
``rx_valid`` and ``rx_start`` high. A core reset
alone clears the decoding window, framing and the records not yet sent to the register side.
The registers keep their counters and settings, ``STATUS`` reads 0 until at least 32 ``clk``
cycles after the core leaves reset, and the register side then sends ``CTRL`` again. The core
runs on the reset value of ``CTRL`` until that transfer arrives, at most 150 ``clk`` cycles
after it leaves reset with the nominal clocks.

If ``presetn`` is low on the pins in ``pclk`` cycles *a* to *b*, the register side is in reset
in cycles *a* + 2 to *b* + 2 and holds ``apb_ready`` low, so no transfer completes. An access
whose setup phase falls in the reset waits until it ends, and a setup phase is accepted from
cycle *b* + 3. An APB reset alone clears every register to its reset value. The core keeps
decoding and receives the reset value of ``CTRL``, and records that the register side would
take during the reset, or in the first cycle after it (*b* + 3), are lost.

With ``scan_mode`` high both synchronized resets are held inactive. The reset behaviour is
specified in *Ports and registers*, section Resets, and the registers in the same document,
section APB.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. The figures are sign-off's power and
drop checks on the final layout of release 1.2 (run 25).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at TT on the workload
     - 116.3 mW
     - 25
   * - memories
     - 72.5 mW
     - 25
   * - sequential cells
     - 21.7 mW
     - 25
   * - combinational cells
     - 12.4 mW
     - 25
   * - clock network (tree buffers and clock gates)
     - 9.7 mW
     - 25
   * - static drop, ``VDD``
     - 2.10% (14.7 mV), at a cell of the hard-decision update at (239.4, 2.4) um
     - 25
   * - static drop, ``VSS``
     - 2.28% (16.0 mV), at ``u_set_ram[1]``
     - 25

The memories' 72.5 mW has two parts, as sign-off's power report of every instance shows.
Their Liberty views give 44.5 mW on the workload. Each memory clock pin takes 1.345 pJ an edge
in those views, and the 128 x 64 memories have two (read and write), so each of the four
256 x 128 memories draws 2.84 to 2.88 mW and each of the six 128 x 64 memories 5.51 to
5.52 mW, 0.13 mW of it leakage. Sign-off then adds the figure that the specification takes for
each instance, 4 mW for a 256 x 128 memory and 2 mW for a 128 x 64 memory, 28.0 mW in all. The
added part is not in the report's internal, switching and leakage power (71.8, 14.8 and
1.7 mW, 88.3 mW together, run 25). Neither part is measured on a real memory, so the total and the
drop are estimates. The activity comes from a simulation without cell delays, so glitch power
is left out.

Bump map
~~~~~~~~

The block relies on the chip's bump map, which keeps the chip's 50 um pitch per rail and the
25 um offset of ``VDD``, and sits against the block's origin as release 1.1 chose it:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um from the block's origin)
     - bumps on the die
     - feed points
   * - ``VSS``
     - x = 10 + 50 i, y = 10 + 50 j
     - 6 columns (x = 10 to 260) of 4 rows (y = 10 to 160)
     - 160
   * - ``VDD``
     - x = 35 + 50 i, y = 35 + 50 j
     - 5 columns (x = 35 to 235) of 3 rows (y = 35 to 135)
     - 90

Release 1.0 put the ``VSS`` bumps at multiples of 50 um, and a top built for it must move its
map 10 um east and 10 um north for release 1.1. Pads are 16 um wide. Under every bump column
the block has a group of M7 straps of that column's rail, six ``VDD`` straps 3 um apart or seven
``VSS`` straps 2.5 um apart, which are the ``VDD`` and ``VSS`` pins of the abstract, and each
bump must feed every strap under its pad. The ``VSS`` pads at x = 260 um cross the east edge
and feed the straps under their part on the die. Three more M7 straps run over the metadata
memory columns (``VSS`` at x = 70.0 and 170.0 um, ``VDD`` at 174.5 um); they are pins of the
abstract too, but no bump lies over them. The feed points, one on every strap under every pad,
are written by ``make feed-points`` (``flow/feed_points.toml``).

Drop budget
~~~~~~~~~~~

The static drop above is measured from ideal sources at those feed points, at TT (0.70 V).
The specification allows 3% on each rail, and drops at the two levels add, so the block leaves
the bumps, the package and the top 0.90% (6.3 mV) of ``VDD`` and 0.72% (5.0 mV) of ``VSS``
(run 25). Release 1.1 aimed at 2.0% per rail, which would leave 1.0% on each, and met it on
``VDD`` (1.96%, run 21). On the same grid release 1.2 misses it on both rails. ``VDD`` misses
it by 0.7 mV at cells of the hard-decision update by the south edge, about 33 um south of the
nearest ``VDD`` bump. ``VSS`` misses it by 2.0 mV, as in every attempt of release 1.1 (runs 17
to 19), because the middle memory of each metadata column lies about 24 um from the nearest
``VSS`` bump row. The top must budget its own drop against 0.90% on ``VDD`` and 0.72% on
``VSS``.

Sign-off's figure takes the memories at their Liberty power plus the specification's figures,
72.5 mW for the ten against the specification's 28.0 mW, and stays the conservative figure.
With the memories at the specification's figures alone the layout tool's static analysis
(``make drop-model`` with ``DROP_KEEP_GRID=1 MEMORY_POWER=specification``, on release 1.1's
final layout of run 21 with its sign-off power of every other instance, 71.5 mW in all, and
not run again on release 1.2's) reads 12.0 mV (1.72%)
on ``VDD``, at the east end of the hard-decision band, and 9.1 mV (1.30%) on ``VSS``. That is
an estimate from a model that reads higher than sign-off: on the same layout with sign-off's
power it gives 18.0 and 16.8 mV where sign-off gives 13.7 and 16.1 mV. Scaled by that ratio,
the drop with the memories at the specification's figures would lie near 9 mV (1.3%) on
``VDD`` and 9 mV (1.2%) on ``VSS``; the scaling is a rough guide only, since the two models
place the current differently.

Scan
----

The block has 16 scan chains, stitched by location after global placement. Chains 0 to 14
hold the ``clk`` registers in 15 stripes from west to east, and chain 15 holds the ``pclk``
registers. Each chain runs south through the west half of its stripe and back north through
the east half, so both of its ends lie near the scan pins on the north edge. No chain ends on
a synchronizer's first stage.

For shift, ``scan_mode`` and ``scan_en`` are held at 1 and both clocks run at 100 MHz.
``scan_en`` selects the chains and is the test enable of every clock gate, and ``scan_mode``
holds both synchronized resets inactive.

Each chain is stitched within one clock domain, so no scan path passes from one clock to the
other. The shift constraints give both clocks a 10 ns period with the same waveform, but they
bound the paths between ``clk`` and ``pclk`` as asynchronous, as the functional constraints do
(at most 10 ns without clock latency, and no hold check). They therefore assume no phase
relation, and ``clk`` and ``pclk`` need not be in phase during shift. The project's shift
simulation of the final netlist ran both clocks in phase and without cell timing. No other
phase was simulated.

The library's scan flop has only an inverted output, so every flop inverts. A chain of odd
length delivers the complement of what was shifted in, and a chain of even length delivers it
true. The wires of every chain carry an even number of inverters (0 to 36 on release 1.2's
layout, run 25), so the flops alone set the polarity.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - output
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - clk
     - 1,271
     - inverted
   * - 3, 7, 11, 14
     - clk
     - 1,272
     - true
   * - 15
     - pclk
     - 396
     - true

The lengths and polarities are those that the shift simulation of the final netlist read in
run 25 (``make scan-sim``), as in runs 13 and 22. Every one of the 19,465 flops is on a chain;
the 128 spare flops are on none.

Spare cells
-----------

The block carries 128 spare groups for a later metal-only change. Their cells are named
``spare_<group>_<type>_<k>``, with the group's tie cell ``spare_<group>_tie``, and lie on a
regular grid over the logic rows (22.6 um apart) and twice as dense over the register block,
the scheduler with its commit arbiter and the output unit. Each group holds two NAND2, two
NOR2, two inverters, a buffer, an AO22 (with an inverter, a 2:1 multiplexer, since the library
has none), an XOR2 and a scan flop, all LVT, 1,408 cells and 156.8 um2 in all (0.88% of the
cell area, run 25). The grid's pitch follows the placed cell area, so the count differs from
release 1.1's 135 groups. Their inputs are tied low through one tie cell a group and their outputs
are open. The gates, tie cells and tie nets are dont_touch and fixed. Each spare flop is
clocked from ``clk`` as a sink of the tree, with data, scan input and scan enable tied low, and
is on no scan chain, so its clock pin loads the tree and the top sees it only in the clock
power. They are the one kind of cell in the block that serves no function until a change uses
them (*Simplon-FECD slice*, Spare cells).

Layers
------

The block uses M1 to M7: M1 and M2 for the cell rails, M2 to M7 for signals, and M5, M6 and M7
for power straps. It has no shape on M8, M9, V7 or V8 (run 25). Its pins are on M4 on the west
and east edges and on M5 on the north edge, and its supply pins are the M7 straps. The
abstract obstructs M1 to M7 over the whole die, so the top may not route over the block. The
top reaches the signal pins at the die edge and joins the supply through the bumps on the M7
straps.

Estimates, unchecked items and open items
-----------------------------------------

Estimates:

- The memories' timing views are typical only. Sign-off derates them by 10% at every corner,
  but the kit's cells are about 1.4 times slower at SS than at TT, so every timing figure that
  touches a memory inside the block is an estimate.
- The memories' power is that of their Liberty views with the specification's figure added to
  each instance, so the block's power and its static drop are estimates.

Not checked:

- The models were compared with the block in the functional mode only, at the functional
  clock, with propagated clocks. They do not carry the shift mode, and capture at speed and a
  top with ideal clocks were not timed through them.
- ``make check-views`` compared the views with the block at SS and FF, not at TT. The views'
  SDCs were read by OpenSTA only, and by no top. The fixed delays for a top on the models
  (Port budgets) were timed only in the wrapper of ``make check-model``, in the functional
  mode.
- The abstract has not been read by a top's router, and no DRC or LVS has run at a top. The
  memories are empty cells in the GDS, so a top's LVS must take them as black boxes.
- The kit's technology LEF has no antenna rules, so neither the abstract nor the memories
  carry antenna values, and antennas on nets that cross the block's edge are not checked.
- Only the static drop was analysed. Dynamic drop and electromigration were not, and the
  kit's technology LEF has no current density limits.

Open items and limits that stay with the release:

- The worst hold slack at FF is +7.4 ps in sign-off (run 25). The thinnest port hold margins
  at FF are those of ``scan_in[15]`` on ``pclk``, +11.5 ps, the ``rx_`` inputs, +12.7 ps, and
  the core scan inputs, +13.6 ps, in the project's port check of run 25 with sign-off's
  parasitics. The top must not let an input change before the mean clock arrival at the
  block's registers, which is what the minimum budget of 0 ps means.
- The drop leaves 0.90% of ``VDD`` and 0.72% of ``VSS`` to the bumps, the package and the top,
  under the 1.0% that release 1.1 aimed at (run 25, Drop budget).
- The timing models were not written for the ``shift`` mode separately. They carry the scan
  ports' arcs from the functional constraints with ``scan_en`` free.
