# Simplon-FECD slice

`fecd` is one slice of the FEC decoder of a 400G coherent DSP: a staircase decoder
with extended BCH(256,239) components, syndrome-based windowed decoding over eight
128 x 128-bit blocks, and an error-and-erasure retry for components that fail bounded-distance
decoding. It takes 128 hard decisions with 2-bit reliabilities per cycle at 1.0 GHz and sends
111 corrected information bits per cycle, 904 cycles later. It is built for ASAP7 with a
seven-layer metal stack (no M8, M9, V7 or V8), with ten SRAM macros.

![layout](runs/layout.png)

The routed layout of run 07, 257.5 x 162.0 um, with the four hard-decision memories along
the south and east edges and the two metadata columns either side of the decode channel.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated. Each names its run in `runs/`; the layout runs
07 to 09 are built from the RTL of commit 8f82afe, the bench runs from commit 9eaf2cc.

| target | specification | measured | run |
|---|---|---|---|
| power | no limit | 115 mW on the workload (SRAM power from the specification's figures) | 09 |
| core clock, setup | 1,000 ps, 30 ps uncertainty, 5% derates | +34.4 ps worst slack, sign-off slack check passes in both modes at SS, TT, FF | 08 |
| hold | 8 ps uncertainty at SS and FF | +5.7 ps worst slack at FF | 08 |
| block spacing | 128 cycles | 128 (`FIGURE block_cycles`, workload) | bench_and_mutants |
| latency | at most 910 cycles | 904 in every bench run | bench_and_mutants |
| skew | 80 ps | 23.6 ps at SS, port registers within 15.9 ps of the mean | 07 |
| insertion delay | 350 ps from the clk pin | 333.5 ps mean, 372.7 ps at the latest register: missed | 07 |
| SLVT share | at most 25% | 7.4% placed (run 05); not measured on the routed design | 05 |
| power straps | at most 20% of tracks on M5, M6, M7 | 13.3%, 19.2%, 17.5% | 05 |
| static IR drop | 3% per rail | VDD 3.48%, VSS 4.57%: missed | 09 |
| layers | no M8, M9, V7, V8 | routed on M2 to M7 on the derived seven-layer set-up; the own shape check has not run on the GDS | 07 |
| cells | about 50,000 (estimate); 100,000 planned in the limits | 103,974 after synthesis, 121,123 placed and routed | 07 |

## Status

The block is not signed off.

Closed: the specification, the reference model and its cases, the full-size RTL, the
twelve-run self-checking testbench (100% of lines, 99.7% of branches, 28 of 30 and 18 of 20
mutants caught), the constraints for both modes, the seven-layer set-up, placement with
16 scan chains, the clock tree with its trunk and H-tree, routing without router
violations, and the GDS.

Open, each in [signoff/pending](signoff/pending) with its figure: the static drop on both
rails and the insertion delay at the latest register. The whole sign-off run (run 08) had
not finished its timing-exception audit, DRC, LVS, equivalence, crossings and gate-level
simulation when it was recorded, so those checks have no result yet; `make signoff` has
not yet run end to end from a clean checkout. The layout is one RTL change behind: commit
0315966 added the staleness rule for a delta dropped in the cycle after a read, which the
bench covers but the layout of run 07 does not contain.

Proposed for RTL freeze: commit 0315966. Its cells take 14,350 um2 (synthesis of run 07;
the change since adds one flop) and the memories 7,303 um2, so 50% utilization at 1.6:1
gives a core of 263.2 x 164.5 um and, with the 2.16 um margins, a die of about
267.5 x 168.8 um (45,170 um2), before snapping to the placement grid. The layouts so far
use the outline sized from the first synthesis, a die of 257.472 x 162.000 um
(41,710 um2), in which the cells start at 54%; the floorplan takes the new outline when
the RTL is frozen.

Known weaknesses: the bench sees only the total of dropped retries, not that more than
seven fall in one cycle (the model proves the burst); control mutant 93 (the last-record
registers loaded in every cycle) survives, because no run suppresses a record slot while
the previous transfer is still in flight; the SRAM timing and power views are typical only,
so every figure touching the memories is an estimate.

## Test

    make test

runs `signoff run signoff/fecd.toml --only lock,design,bench,coverage,mutants`. `.ci/run` also runs the
flow through placement (`make place`), proves the placed netlist equal to the RTL
(`make equiv`), checks the constraints before routing (`make early`) and holds the
placed design to its floorplan and scan targets (`make check-floorplan`).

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
