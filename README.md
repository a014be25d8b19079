# Simplon-FECD slice

`fecd` is one slice of the FEC decoder of a 400G coherent DSP: a staircase decoder
with extended BCH(256,239) components, syndrome-based windowed decoding over eight
128 x 128-bit blocks, and an error-and-erasure retry for components that fail bounded-distance
decoding. It takes 128 hard decisions with 2-bit reliabilities per cycle at 1.0 GHz and sends
111 corrected information bits per cycle, 904 cycles later. It is built for ASAP7 with a
seven-layer metal stack (no M8, M9, V7 or V8), with ten SRAM macros.

![layout](runs/layout.png)

The routed layout of run 10, 257.5 x 162.0 um, with the four hard-decision memories along
the south and east edges and the two metadata columns either side of the decode channel.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated. Each names its run in `runs/`. The layout of
runs 10 and 11 is built from commit 263ada4, whose synthesized netlist the later RTL
changes (assertions and a renamed variable) leave byte for byte the same; run 11 is the
whole sign-off run of `make signoff` from a clean checkout of commit c583b73.

| target | specification | measured | run |
|---|---|---|---|
| power | no limit | 115.5 mW at TT on the workload: memories 72.5 (their Liberty power and the specification's figures), sequential 21.6, combinational 11.8, clock 9.6 | 11 |
| core clock, setup | 1,000 ps, 30 ps uncertainty, 5% derates | +33.6 ps worst slack at SS in sign-off; slack passes in both modes at SS, TT, FF | 11 |
| hold | 8 ps uncertainty at SS and FF | +1.3 ps worst slack at FF in sign-off | 11 |
| block spacing | 128 cycles | 128 (`FIGURE block_cycles`, workload) | 11 |
| latency | at most 910 cycles | 904 in every bench run | 11 |
| skew | 80 ps | 22.6 ps at SS, 27.3 ps at FF; port registers within 14.8 ps of the mean | 11 (own check), 10 |
| insertion delay | 350 ps from the clk pin | 334.3 ps at the latest register at SS, 231.6 ps at FF | 11 (own check) |
| SLVT share | at most 25% | 4.41% of the cells with a function | 10 |
| power straps | at most 20% of tracks on M5, M6, M7 | 19.70%, 19.24%, 18.93% of the track length | 10 |
| static IR drop | 3% per rail | VDD 1.82% (12.7 mV), VSS 2.67% (18.7 mV), at the bump feed points | 11 |
| layers | no M8, M9, V7, V8 | none in the routed DEF or the GDS | 10 |
| cells | about 50,000 (estimate); 100,000 planned in the limits | 102,331 after synthesis, 121,073 with a function after routing | 10 |

## Status

The block is not signed off. `make signoff` ran end to end from a clean checkout (run 11):
26 checks pass, among them timing in both modes at three corners, DRC, LVS, equivalence,
crossings, gate-level simulation, power and IR drop, and every own check passes. One check
fails: the sign-off's comparison of the final netlist with the RTL, where its RTL reader
gave up on this design's size and the fall-back reader pairs 543 registers of
two-dimensional arrays with nothing. The outputs, clocks and resets were proved equal, and
the project's own proof of the final netlist against the RTL (`make equiv-final`) gives
EQUIVALENT. The item stands in [signoff/pending](signoff/pending) as a fault of the tool.

Closed: the specification, the reference model and its cases, the full-size RTL, the
twelve-run self-checking testbench (100% of lines, 99.7% of branches; mutants 28 of 30 and
19 of 20), a directed testbench of the register block's resets and crossings, the
constraints for both modes, the seven-layer set-up, placement with 16 scan chains, the
clock tree with its trunk and H-tree, routing without router violations, the GDS, and the
project's own checks (four-state reset, scan shift through every chain, skew and insertion
at each corner, SLVT share, strap tracks, upper layers), which all pass on this layout.

Proposed for RTL freeze: commit 43f5a2f. Its cells take 14,102 um2 after synthesis and the
memories 7,303 um2, so 50% utilization at 1.6:1 gives a core of 261.8 x 163.6 um and, with
the 2.16 um margins, a die of about 266.0 x 167.9 um (44,667 um2), before snapping to the
placement grid. The layouts so far use the outline sized from the first synthesis, a die of
257.472 x 162.000 um (41,710 um2), in which the cells start at 54% and end at 62% after
routing; the floorplan takes the new outline when the RTL is frozen.

The block relies on the chip's bump map: its VSS bumps must sit at multiples of 50 um from
the block's origin and its VDD bumps 25 um further in both directions, since the pads along
the south, west and east edges feed the straps under their part on the die
([doc/plan.rst](doc/plan.rst), Power grid).

Known weaknesses: the hold slack at FF is +1.3 ps in sign-off, thinner than the flow's own
extraction showed (+5.1 ps); the bench sees only the total of dropped retries, not that more than
seven fall in one cycle (the model proves the burst); mutant 93 (the last-record registers
loaded in every cycle) survives and is equivalent at the specified clocks
([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst)); the SRAM timing and power views
are typical only, so every figure touching the memories is an estimate; the RTL read of the
sign-off's RTL comparison needs over 30 GB of memory on this design.

## Test

    make test

runs `signoff run signoff/fecd.toml --only lock,design,bench,coverage,mutants`. `.ci/run` also runs the
flow through placement (`make place`), proves the placed netlist equal to the RTL
(`make equiv`), checks the constraints before routing (`make early`), holds the
placed design to its floorplan and scan targets (`make check-floorplan`), runs the
register block's testbench (`make regs-test`), and shows each own check failing on a
damaged input (`make check-floorplan-faults`, `check-place-faults`, `check-lanes-faults`,
`regs-faults`). `make signoff` builds the block to GDS, runs the whole sign-off command and
then every own check (`make checks`) and the equivalence proof of the final netlist (`make equiv-final`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, KLayout and Python 3. The
team's own synthesis, place-and-route, simulation and equivalence tools are called only
from `tools/`; [tools/README.rst](tools/README.rst) says which runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds the SRAM and clock-gate models |
| tb/ | the top-level testbench |
| model/ | the reference model, its self-checks and the case generator |
| tests/ | bench cases (generated by model/gen_cases.py) and the benches of the own checks |
| constraints/ | one SDC for each mode |
| flow/ | the seven-layer set-up, floorplan, grid, scan, placement and checks |
| scripts/ | the project's own checks beside the sign-off command |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface and design review |
