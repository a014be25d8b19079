# Simplon-FECD slice

`fecd` is one slice of the FEC decoder of a 400G coherent DSP: a staircase decoder
with extended BCH(256,239) components, syndrome-based windowed decoding over eight
128 x 128-bit blocks, and an error-and-erasure retry for components that fail bounded-distance
decoding. It takes 128 hard decisions with 2-bit reliabilities per cycle at 1.0 GHz and sends
111 corrected information bits per cycle, 904 cycles later. It is built for ASAP7 with a
seven-layer metal stack (no M8, M9, V7 or V8), with ten SRAM macros.

![layout](runs/layout.png)

The routed layout of release 1.2, 267.0 x 168.5 um, with the four hard-decision memories along
the south and east edges and the two metadata columns either side of the decode channel.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip's integrator are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL was frozen at commit 43f5a2f. Two changes since, commits 9b58e23 and feb743b, rewrite
register arrays as vectors and the epoch rotation and table lookups in plain forms, with the
same function, for the reasons their messages give. Release 1.1 laid the same RTL out again
with spare cells, a power grid moved against the bump map and each port's buffer beside its
pin. Release 1.2 changes the function at commit bda5fed: a zero write sets a component's clean
bit only when no delta for it is queued, so that a lane never skips a component whose delta
waits, and a retiring set's delta queue is emptied with its last write-back, so that such a
component is counted in the record (*Update rules* of the specification). It lays the block out
again with release 1.1's floorplan, grid and constraints, and with release 1.1's flow but for
one change: each port's net is held dont_touch once its buffer stands beside the pin, so that
no timing repair removes a port's buffer. Its sign-off is run 25, and
until its figures land the table below and the integration notes hold release 1.1's. The
figures that sign-off's record check compares were renewed on release 1.2's layout for the
size, placement, routing, power and bench checks (``runs/signoff.csv``). The figures are those of its sign-off at commit e674f85, run 24: one `make signoff` in a
clean clone, whose sign-off step was the release run and which then ran every own check, with
`make views`, `make check-model` and `make check-views` in the same clone. Its final DEF equals
run 21's, and the earlier runs 22 and 23 on commit fc6798b gave the same figures
([runs/24_release11.rst](runs/24_release11.rst), [runs/22_release11.rst](runs/22_release11.rst),
[runs/21_port_buffers.rst](runs/21_port_buffers.rst)), at SS (0.63 V, 100 C) unless stated. Release 1.0's signed-off figures are in
[runs/14_release.rst](runs/14_release.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1,000 ps, 30 ps uncertainty, 5% derates | +30.8 ps worst slack at SS in the functional mode; TT +287.7, FF +406.7 | 24 |
| hold at SS | 8 ps uncertainty | +23.1 ps worst slack, both modes | 24 |
| hold at FF | 8 ps uncertainty | +7.9 ps worst slack, both modes (TT +15.5) | 24 |
| modes | functional and scan shift | both timed at SS, TT and FF; 36 of 36 slack items pass | 24 |
| input delay | 450 ps (demapper), from the mean clock arrival | rx_ inputs: +310.9 ps setup at SS, +11.8 ps hold at FF | 24 (own check) |
| output delay | 400 ps (deframer) | tx_ outputs: +287.8 ps setup at SS, +59.4 ps hold at FF | 24 (own check) |
| APB | 5 ns budget, 100 MHz clock asynchronous to the core | apb_ inputs +3,478.0 ps setup at SS and +19.4 ps hold at FF, outputs +4,708.2 and +68.1 ps; crossings by two-flop synchronizers, 8 of 8 crossing items pass | 24, port slack by own check |
| scan shift | 100 MHz in the shift mode | +3,478.0 ps setup at SS, +23.1 ps hold; 16 chains shift through the final netlist (own check) | 24 |
| full scan | every flop on a chain | 19,465 of 19,465 flops on 16 chains; the 135 spare flops apart | 24 (own check) |
| clock gating | clock gates | 8,960 of 19,465 registers behind the entry's two clock gates (46.0%) | 24 (own check) |
| skew | 80 ps | 22.8 ps at SS, 24.9 ps at TT, 29.1 ps at FF | 24 (own check) |
| insertion delay | 350 ps from the corner pin | 320.6 ps at the latest register at SS, 228.0 ps at FF | 24 (own check) |
| port registers | within 30 ps of the mean arrival (the plan's window; sign-off's check allows 50 ps in the functional mode) | at most 17.0 ps from the mean (FF; 13.0 ps at SS), 0 of 529 `clk` and 384 `pclk` port registers outside the window | 24 |
| SLVT share | at most 25% of instances | 16.27% of the cells with a function, spare cells left out | 24 (own check) |
| power straps | at most 20% of tracks on M5, M6, M7 | 18.06%, 18.80%, 19.88% of the track length | 24 (own check) |
| static IR drop | 3% per rail | VDD 1.96% (13.7 mV), VSS 2.30% (16.1 mV), at the bump feed points | 24 |
| drop aim of release 1.1 | 2.0% per rail, leaving 1.0% to bumps, package and top | VDD met (1.96%); VSS missed by 2.1 mV after three attempts, 0.70% left to the top | 17 to 19, 24 |
| layers | no M8, M9, V7, V8 | none in the routed DEF or the GDS | 24 (own check) |
| outline | 1.6:1 at 50% starting utilization; die 44,700 to 45,300 um2 | 266.976 x 168.480 um, 44,980 um2; 54% at the start (run 12), 58.7% after routing | 24 |
| block spacing | 128 cycles | 128 (`FIGURE block_cycles`, workload) | 24 |
| latency | at most 910 cycles | 904 in every bench run | 24 |
| power | no limit | 116.0 mW at TT on the workload: memories 72.5 (their Liberty power and the specification's figures), sequential 21.7, combinational 12.1, clock 9.6 | 24 |
| spare cells | about 1% of the cell area | 135 groups, 1,485 cells, 165.3 um2 (0.94%) | 24 (own check) |
| cells | about 50,000 (estimate); 100,000 planned | 108,516 after synthesis (sign-off's count), 129,120 placed after routing | 24 |
| timing models | within 5 ps of the block for every port group (own tolerance) | largest difference 1.0 ps (`apb_` outputs' setup at SS); the resets within their bounds | 21, 24 |
| hand-off constraints | the views' SDC, netlist and SPEF alone within 1 ps of the port check | within 0.9 ps for every port group in both modes at SS and FF: within 0.1 ps at SS, 0.8 to 0.9 ps for the `clk` groups at FF | 24 |

## Status

Release 1.1 (commit e674f85) is signed off by one `make signoff SIGNOFF_ARGS=--release` from a
clean clone beside the locked limits (run 24). It ended with status 0: its sign-off step, `signoff
run signoff/fecd.toml -j 4 --release`, gave SIGNOFF PASS with 30 checks passed and frozen,
antenna, levels and faults not applicable, with the committed views equal to those just built
(`rebuilt`) and every recorded figure within 2% (`record`); every own check and the
equivalence proof of the final netlist passed after it. In the same clone `make views`,
`make check-model` and `make check-views` passed. The final DEF has the MD5 sum
6aaa6f123496a07972f5fd5f5e7ae050, the same as in runs 21, 22 and 23
([runs/24_release11.rst](runs/24_release11.rst)). Commit fc6798b, which holds the same layout
with one views SDC a mode, had the release run (run 23) but no whole `make signoff`, whose
sign-off step was killed for memory twice (run 22).
The release run and `make signoff` were one run here: `SIGNOFF_ARGS=--release` gave the
release bars to `make signoff`'s sign-off step, and no separate run without `--release` was
made on e674f85.

Release 1.0 (commit fb0d8f9) stays signed off (runs 14 and 15) and buildable from its commit.

The block relies on the chip's bump map. Release 1.1 puts its VSS bumps at 10 um plus
multiples of 50 um from the block's origin in both directions, and its VDD bumps 25 um
further, 10 um east and north of release 1.0's map ([doc/integration.rst](doc/integration.rst),
Bump map).

Known weaknesses:

- The VSS drop (2.30%) leaves 0.70% of the supply to the bumps, the package and the top, under
  the 1.0% that release 1.1 aimed at. The middle memory of each metadata column lies about
  24 um from the nearest VSS bump row, and three attempts within the strap limit took VSS from
  20.2 to 16.1 mV ([runs/17_ir_attempts.rst](runs/17_ir_attempts.rst)).
- The worst hold end at FF has 7.9 ps, 2.9 ps above the 5 ps that closure keeps, and the
  thinnest port hold margin at FF is 10.9 ps (`scan_in[15]`), 11.8 ps for the `rx_` inputs.
- Survivor 93 is equivalent only at the specified clocks. Survivor 12 is proved equivalent on
  its own unit, and survivor 18 in the shift mode and in every cycle in which the entry takes
  a row (`make mutant-proofs`). In the functional mode survivor 18 is argued, not proved: on
  the entry alone it differs in a cycle without a take, which in the block happens only before
  the first acquisition after a reset, and the proof on the whole block ended undecided twice.
  No test at the ports can catch it in either mode. Sign-off still counts 12 and 18 as
  survivors ([runs/bench_and_mutants.rst](runs/bench_and_mutants.rst)).
- The bench sees only the total of dropped retries, not that more than seven fall in one
  cycle. The model shows the burst.
- The SRAM timing and power views are typical only, so every figure touching the memories is
  an estimate.
- The drop model reads 16% and more above sign-off's drop check, so it ranks grid candidates
  but does not predict sign-off's figure ([runs/16_drop_model.rst](runs/16_drop_model.rst)).
- Global routing left 56 gcell edges one track over, 51 of them where signals cross metadata
  column B on M6; the detailed router cleared them.
- `make check-views` compares SS and FF, not TT, and no top has read the views. At FF the
  per-corner constraints lie 0.8 to 0.9 ps from the port check, close to the 1 ps allowed.

## Releases

The history carries no tags. Each release is the commit on which its sign-off ran; its row
lands in a later commit, since a row cannot name the commit that holds it.

| release | commit signed off | runs | verdict |
|---|---|---|---|
| 1.0 | fb0d8f9 | 14 (`make signoff` from a clean clone), 15 (`--release`) | SIGNOFF PASS in both, pending list empty |
| 1.1 | e674f85 | 24 (`make signoff SIGNOFF_ARGS=--release` from a clean clone, then `make views check-model check-views` in it) | SIGNOFF PASS, `make signoff` status 0, pending list empty |

Release 1.0's design, flow, constraints, bench and views are those of commit fb0d8f9, and the
commits after it up to ae362c7 change only this README, doc/ and runs/. A clean clone of fb0d8f9
still builds it, and the README of commit ae362c7 lists the weaknesses that stay with it.
Release 1.1 is built from a clean clone of commit e674f85, with the same RTL and testbench.
Commit fc6798b holds the same layout and models with one views SDC a mode; its release run
(run 23) passed, but it has no whole `make signoff` and is not a release.

The views are built by `make views` into build/views: the merged GDS (the ten memories as
empty cells), the abstract, the netlists with and without supplies, SPEF at SS, TT and FF from
sign-off's extraction, a timing model at each corner, the SDCs in plain SDC (one for each mode
and corner), and the seven-layer set-up. The abstract and the three timing models are committed under
[views/](views/), and sign-off's `rebuilt` check found them equal to those just built in runs
22, 23 and 24. `make check-model` found every judged port group of the three models within
1.0 ps of the block, in run 21's build and in the clean clones of runs 23 and 24. The integration notes are
[doc/integration.rst](doc/integration.rst), and the views' own record is
[runs/handoff_views.rst](runs/handoff_views.rst).

## Test

    make test

runs `signoff run signoff/fecd.toml --only lock,design,bench,coverage,mutants`. `.ci/run` runs it
beside the flow through placement (`make place`), proves the placed netlist equal to the RTL
(`make equiv`), checks the constraints before routing (`make early`), holds the
placed design to its floorplan and scan targets (`make check-floorplan`), runs the
register block's testbench (`make regs-test`), and shows each own check failing on a
damaged input (`make check-floorplan-faults`, `check-place-faults`, `check-lanes-faults`,
`regs-faults`). `make signoff` builds the block to GDS and its views, runs the whole sign-off
command and then every own check (`make checks`) and the equivalence proof of the final netlist
(`make equiv-final`), three own checks at a time. `make signoff SIGNOFF_ARGS=--release` makes its
sign-off step the release run, as run 24 did. `make views` builds the hand-off views,
`make check-model` checks the timing models against the block, and `make check-views` times
the views' netlist, SPEF and SDCs alone against the port check on sign-off's parasitics
(`make check-views-faults` shows it failing on damaged constraints). CI also runs
`make spare-count-faults` and `make mutant-proofs`, which proves the surviving mutants on
their own units and must find a bad-input patch different. `make mutant-proofs-block` tries
survivor 18 on the whole block (about 40 minutes, undecided so far). `make drop-model`
rebuilds a candidate grid on a routed layout and reports its static drop, for choosing the
grid before a closure run.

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
| flow/ | the seven-layer set-up, synthesis settings, floorplan, power grid, scan, placement, clock tree, routing, change stage, views and checks |
| scripts/ | the project's own checks beside the sign-off command |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| views/ | the abstract and the three timing models, generated by `make views-commit` |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review and integration notes |
| tools/ | everything that names the team's own tools |
