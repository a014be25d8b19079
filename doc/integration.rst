Integration notes
=================

``fecd`` is delivered as a hardened block: one flat level with ten SRAM macros inside, a single
supply, two clocks and 618 signal pins on three edges. It is built for ASAP7 with a seven-layer
metal stack and uses every layer up to M7, so the top routes around it and joins its supply
from the bumps above. Its die is 266.976 x 168.480 um. Release 1.0 was signed off on this
layout by runs 14 and 15 (the second with the release bars), which gave the same figures as
run 13 on the same DEF, so the figures below name run 13. The ports and registers are specified in *Ports and registers*, and the block itself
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
     - parasitics from the seven-layer extraction rules, with the via resistances of
       ``setRC.tcl``. The rules hold one process model, so the three files are equal.
     - the router, ``flow/write_spef.tcl``
   * - ``fecd_SS.lib``, ``fecd_TT.lib``, ``fecd_FF.lib``
     - timing model of each corner (below)
     - the router, ``flow/write_model.tcl``
   * - ``fecd_func.sdc``, ``fecd_shift.sdc``
     - the constraints of each mode as signed off
     - copies of ``constraints/``
   * - ``setup/``
     - the seven-layer technology LEF, ``setRC.tcl`` and ``rcx_patterns.rules``, and
       ``platform7.tcl``, which derives them from the installed kit (``make platform``)
     - tclsh

The views need the router and OpenROAD-flow-scripts with the ASAP7 platform. *Tools* says which
program runs each step. ``make check-model`` needs OpenROAD and took 22 minutes on the layout
of run 13.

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

Timing models
~~~~~~~~~~~~~

Each model is a library named ``fecd_SS``, ``fecd_TT`` or ``fecd_FF`` with one cell,
``fecd``. It is written in a session of its own that holds only its corner's cell libraries
and the memories' typical views, from the routed parasitics and the functional constraints.
Two settings of those constraints change for the models. ``FECD_NO_DRIVING_CELL`` leaves the
inputs undriven, so that no driver's delay is counted into the arcs. ``FECD_SCAN_EN_FREE``
leaves ``scan_en`` free, so that the models also carry the arcs of the scan ports and serve the
shift mode.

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

``make check-model`` times, at each corner, the flat block from its netlist and parasitics
with the full functional constraints, and a wrapper that holds one instance of the block from
its abstract and model with the same constraints. In the wrapper the port delays take the
arrival at the block's reference register that the block measured (see Port budgets). The
check fails where a port group's worst setup or hold slack differs from the block's by more
than 5 ps. The differences below are those that the check printed, from unrounded slacks.

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference, rx\_, tx\_, apb\_ and scan groups (run 13)
     - rst_n, presetn (not judged, run 13)
   * - SS
     - 2.2 ps (``scan_in`` setup, the model 2.2 ps lower)
     - model higher by 285.1 and 53.9 ps
   * - TT
     - 2.3 ps (``scan_in`` setup, the model 2.3 ps lower)
     - model higher by 227.4 and 41.7 ps
   * - FF
     - 2.2 ps (``scan_in`` setup, the model 2.2 ps lower)
     - model higher by 197.0 and 35.4 ps

The two resets are not judged. The block bounds them by ``set_max_delay -ignore_clock_latency``,
which leaves the capturing synchronizer's clock latency out of its own check, while the
model's arcs count from the clock pin and include that latency. At these two pins the model
therefore reads better than the block by about the synchronizer's insertion delay, and the
top must hold ``rst_n`` and ``presetn`` to their budgets below on its own side.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die from its edge, centred on the
routing tracks of their layer (offset 0.012 um, pitch 0.048 um on M4 and M5). Coordinates are
pin centres from the block's origin, its lower left corner, on the layout of run 13. Within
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
     - x 4.140 to 63.900
   * - APB
     - north
     - M5
     - west to east over the decode channel: ``pclk``, ``presetn``, ``apb_sel``,
       ``apb_enable``, ``apb_write``, ``apb_addr[11]`` to ``apb_addr[0]``, then
       ``apb_wdata[b]`` and ``apb_rdata[b]`` for *b* from 31 to 0, ``apb_ready``,
       ``apb_slverr``
     - x 76.236 to 167.292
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

Insertion delay from the clock pin on the layout of run 13, in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - clock, corner
     - every register and memory (own check)
     - mean arrival (sign-off)
     - port register farthest from the mean (sign-off)
   * - ``clk``, SS
     - 301.5 to 330.7
     - 303.6
     - 318.5, mean + 14.8
   * - ``clk``, TT
     - 236.1 to 263.6
     - 240.4
     - 254.9, mean + 14.5
   * - ``clk``, FF
     - 200.6 to 228.1
     - 207.0
     - 221.1, mean + 14.2
   * - ``pclk``, SS
     - 68.6 to 70.9
     - 67.0
     - 65.9, mean - 1.1
   * - ``pclk``, TT
     - 51.6 to 54.0
     - 51.0
     - 49.8, mean - 1.1
   * - ``pclk``, FF
     - 42.3 to 44.9
     - 42.3
     - 41.1, mean - 1.2

The ranges are the late arrival at every register and memory clock pin without derates, from
the project's clock tree check with sign-off's parasitics. The mean arrivals and the port
registers are from sign-off's clock check, which counts 529 port registers on ``clk`` and 384
on ``pclk``. The own check's arrivals and sign-off's figures come from different tools'
reports, and for ``pclk`` they do not line up exactly. Sign-off's mean lies 1.6 ps below the
earliest arrival that the own check lists at SS and 0.6 ps below it at TT, and the two agree
within 0.1 ps at FF. Sign-off's port register at SS lies 2.7 ps below that earliest arrival.
``make check-model`` measured means from the views' own extraction that are 4.7 to 4.8 ps
lower for ``clk`` and 0.2 to 0.4 ps lower for ``pclk`` (run 13).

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

Both constraint files take ``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, and so do their copies among the views. A top without that command
must replace those lines with fixed delays on ``-clock clk`` and ``-clock pclk``, as the
wrapper of ``make check-model`` does. Every ``-max`` delay then takes the reference register's
late arrival and every ``-min`` delay its early one, added to an input delay and subtracted
from an output delay. From the views' extraction of run 13 these arrivals are, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` reference register, early / late
     - ``pclk`` reference register, early / late
   * - SS
     - 277.1 / 320.4
     - 60.2 / 73.0
   * - TT
     - 219.2 / 252.1
     - 46.2 / 55.3
   * - FF
     - 189.1 / 215.6
     - 38.6 / 45.6

A flat timing run of the block can instead name a register clock pin near the mean arrival as
``-reference_pin``, as ``at_mean_arrival`` does once the clock tree is built.

Resets
------

``rst_n`` resets the core and ``presetn`` the register side. Each enters a two-flop
synchronizer in its own domain, so either may be asserted and released without regard to
the clocks. A reset that stays low for one full period of its clock is seen for certain, and
even a core reset of one ``clk`` cycle reaches the register side.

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
decoding and receives the reset value of ``CTRL``, and records that reach the register side
during the reset, or in the first cycle after it, are lost.

With ``scan_mode`` high both synchronized resets are held inactive. The reset behaviour is
specified in *Ports and registers*, section Resets, and the registers in the same document,
section APB.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at TT on the workload
     - 115.9 mW
     - 13
   * - memories
     - 72.5 mW
     - 13
   * - sequential cells
     - 21.6 mW
     - 13
   * - combinational cells
     - 12.2 mW
     - 13
   * - clock network
     - 9.6 mW
     - 13
   * - static drop, ``VDD``
     - 2.54% (17.8 mV)
     - 13
   * - static drop, ``VSS``
     - 2.88% (20.2 mV)
     - 13

The memories' 72.5 mW has two parts, as sign-off's power report of every instance shows for
run 13. Their Liberty views give 44.5 mW on the workload. Each memory clock pin takes 1.345 pJ
an edge in those views, and the 128 x 64 memories have two (read and write), so each of the
four 256 x 128 memories draws 2.84 to 2.88 mW and each of the six 128 x 64 memories 5.51 to
5.52 mW, 0.13 mW of it leakage. Sign-off then adds the figure that the specification takes for
each instance, 4 mW for a 256 x 128 memory and 2 mW for a 128 x 64 memory, 28.0 mW in all. The
added part is not in the report's internal, switching and leakage power (71.7, 14.5 and
1.7 mW, 87.9 mW together). Neither part is measured on a real memory, so the total and the
drop are estimates. The activity comes from a simulation without cell delays, so glitch power
is left out.

The block relies on the chip's bump map. Its ``VSS`` bumps must sit at multiples of 50 um from
the block's origin in both directions, and its ``VDD`` bumps 25 um further in both directions,
with pads 16 um wide. Under every bump column the block has a group of M7 straps of that
column's rail, six ``VDD`` straps 3 um apart or seven ``VSS`` straps 2.5 um apart, which are
the ``VDD`` and ``VSS`` pins of the abstract, and each bump must feed every strap under its
pad. The ``VSS`` pads on the south and west edges cross the die edge and feed the straps under
their part on the die, so the map must put a ``VSS`` bump at the block's origin. The feed
points, one on every strap under every pad, are written by ``make feed-points``, 90 on ``VDD``
and 152 on ``VSS`` (run 13).

The static drop above is measured from ideal sources at those feed points, at TT (0.70 V).
The specification allows 3% on each rail, and drops at the two levels add, so the block
leaves 0.46% (3.2 mV) of ``VDD`` and 0.12% (0.8 mV) of ``VSS`` to the bumps, the package and
the top (run 13). The ``VSS`` share is thin, and the top must budget its own drop against it.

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
true. The wires of every chain carry an even number of inverters (run 13), so the flops alone
set the polarity.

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
run 13 (``make scan-sim``). Every one of the 19,465 flops is on a chain.

Layers
------

The block uses M1 to M7: M1 and M2 for the cell rails, M2 to M7 for signals, and M5, M6 and M7
for power straps. It has no shape on M8, M9, V7 or V8 (run 13). Its pins are on M4 on the west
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
  clock, with propagated clocks. The shift mode, capture at speed and a top with ideal clocks
  were not timed through the models.
- Both constraint files, and their copies in ``build/views``, source the sign-off command's
  ``/opt/signoff/sdc.tcl`` for the mean clock arrival. The fixed delays that replace it (Port
  budgets) were timed only in the wrapper of ``make check-model``, in the functional mode, and
  no top without the command has read the constraints.
- The abstract has not been read by a top's router, and no DRC or LVS has run at a top. The
  memories are empty cells in the GDS, so a top's LVS must take them as black boxes.
- The kit's technology LEF has no antenna rules, so neither the abstract nor the memories
  carry antenna values, and antennas on nets that cross the block's edge are not checked.
- Only the static drop was analysed. Dynamic drop and electromigration were not, and the
  kit's technology LEF has no current density limits.

Open items and limits that stay with the release:

- The worst hold slack at FF is +8.4 ps in sign-off (run 13). The thinnest port hold margin at
  FF is that of the ``rx_`` inputs, +9.2 ps in the project's port check of run 13 with
  sign-off's parasitics. The core scan inputs follow at +11.3 ps. The top must not let an
  input change before the mean clock arrival at the block's registers, which is what the
  minimum budget of 0 ps means.
- The ``VSS`` drop leaves 0.12% of the supply to the bumps, the package and the top (run 13).
- The timing models were not written for the ``shift`` mode separately. They carry the scan
  ports' arcs from the functional constraints with ``scan_en`` free.
