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
component is counted in the record (*Update rules* of the specification). The bench's
high-noise case holds a read that the old rule skipped, and release 1.1's RTL fails it. Release
1.2 lays the block out again with release 1.1's floorplan, grid, constraints and flow, but for
one change to the flow: each port's net is held dont_touch once its buffer stands beside the
pin, so that no timing repair removes a port's buffer (commit d5441f3).

The figures are those of release 1.2's sign-off at commit d5441f3, run 25: one `make signoff
SIGNOFF_ARGS=--release` in a clean clone, whose sign-off step was the release run and which
then ran every own check, with `make views`, `make check-model` and `make check-views` in the
same clone ([runs/25_release12.rst](runs/25_release12.rst)), at SS (0.63 V, 100 C) unless
stated. Release 1.1's are in [runs/24_release11.rst](runs/24_release11.rst) and release 1.0's
in [runs/14_release.rst](runs/14_release.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1,000 ps, 30 ps uncertainty, 5% derates | +31.2 ps worst slack at SS in the functional mode; TT +290.0, FF +402.6 | 25 |
| hold at SS | 8 ps uncertainty | +25.0 ps worst slack, both modes | 25 |
| hold at FF | 8 ps uncertainty | +7.4 ps worst slack, both modes (TT +15.9) | 25 |
| modes | functional and scan shift | both timed at SS, TT and FF; 36 of 36 slack items pass | 25 |
| input delay | 450 ps (demapper), from the mean clock arrival | rx_ inputs: +302.6 ps setup at SS, +12.7 ps hold at FF | 25 (own check) |
| output delay | 400 ps (deframer) | tx_ outputs: +315.3 ps setup at SS, +61.6 ps hold at FF | 25 (own check) |
| APB | 5 ns budget, 100 MHz clock asynchronous to the core | apb_ inputs +3,475.1 ps setup at SS and +28.5 ps hold at FF, outputs +4,514.6 and +69.8 ps; crossings by two-flop synchronizers, 8 of 8 crossing items pass | 25, port slack by own check |
| scan shift | 100 MHz in the shift mode | +3,475.1 ps setup at SS, +25.0 ps hold; 16 chains shift through the final netlist (own check) | 25 |
| full scan | every flop on a chain | 19,465 of 19,465 flops on 16 chains; the 128 spare flops apart | 25 (own check) |
| clock gating | clock gates | 8,960 of 19,465 registers behind the entry's two clock gates (46.0%) | 25 (own check) |
| skew | 80 ps | 28.3 ps at SS, 27.5 ps at TT, 27.7 ps at FF | 25 (own check) |
| insertion delay | 350 ps from the corner pin | 328.5 ps at the latest register at SS, 227.2 ps at FF | 25 (own check) |
| port registers | within 30 ps of the mean arrival (the plan's window; sign-off's check allows 50 ps in the functional mode) | at most 14.2 ps from the mean (FF; 13.7 ps at SS), 0 of 529 `clk` and 384 `pclk` port registers outside the window | 25 |
| SLVT share | at most 25% of instances | 16.64% of the cells with a function, spare cells left out | 25 (own check) |
| power straps | at most 20% of tracks on M5, M6, M7 | 18.06%, 18.80%, 19.88% of the track length | 25 (own check) |
| static IR drop | 3% per rail | VDD 2.10% (14.7 mV), VSS 2.28% (16.0 mV), at the bump feed points | 25 |
| drop aim of release 1.1 | 2.0% per rail, leaving 1.0% to bumps, package and top | missed on both rails: VDD by 0.7 mV (release 1.1 met it at 1.96%), VSS by 2.0 mV after release 1.1's three attempts; 0.90% and 0.72% left to the top | 17 to 19, 25 |
| layers | no M8, M9, V7, V8 | none in the routed DEF or the GDS | 25 (own check) |
| outline | 1.6:1 at 50% starting utilization; die 44,700 to 45,300 um2 | 266.976 x 168.480 um, 44,980 um2; 54% at the start (run 12), 59.0% after routing | 25 |
| block spacing | 128 cycles | 128 (`FIGURE block_cycles`, workload) | 25 |
| latency | at most 910 cycles | 904 in every bench run | 25 |
| power | no limit | 116.3 mW at TT on the workload: memories 72.5 (their Liberty power and the specification's figures), sequential 21.7, combinational 12.4, clock 9.7 | 25 |
| spare cells | about 1% of the cell area | 128 groups, 1,408 cells, 156.8 um2 (0.88%) | 25 (own check) |
| cells | about 50,000 (estimate); 100,000 planned | 109,463 after synthesis (sign-off's count), 129,663 placed after routing | 25 |
| timing models | within 5 ps of the block for every port group (own tolerance) | largest difference 0.8 ps (`apb_` outputs' setup at TT, `scan_in` setup at FF); the resets within their bounds | 25 |
| hand-off constraints | the views' SDC, netlist and SPEF alone within 1 ps of the port check | within 0.3 ps for every port group in both modes at SS and FF: within 0.2 ps at SS, 0.3 ps at FF | 25 |

## Status

Release 1.2 (commit d5441f3) is signed off by one `make signoff SIGNOFF_ARGS=--release` from a
clean clone beside the locked limits (run 25). It ended with status 0: its sign-off step,
`signoff run signoff/fecd.toml -j 4 --release`, gave SIGNOFF PASS with 30 checks passed and
frozen, antenna, levels and faults not applicable, with the committed views equal to those just
built (`rebuilt`) and every recorded figure within 2% (`record`); every own check and the
equivalence proof of the final netlist passed after it. In the same clone `make views`,
`make check-model`, `make check-views` and `make check-views-faults` passed. The final DEF has
the MD5 sum ca042017c93efccc6e6e4a4d45e4c9d8. Release 1.2's first layout, commit 8630e2a,
failed sign-off's port-buffer item (`rst_n` met its synchronizer with no buffer) and its run
was stopped; commit d5441f3 is the fix. The record file's size, placement, routing, power and
bench figures were renewed on that first layout, and its timing figures are run 13's; run 25
passed all 17 within 2%.

Releases 1.0 (commit fb0d8f9) and 1.1 (commit e674f85) stay signed off (runs 14, 15 and 24)
and buildable from their commits.

The block relies on the chip's bump map. Releases 1.1 and 1.2 put the VSS bumps at 10 um plus
multiples of 50 um from the block's origin in both directions, and the VDD bumps 25 um
further, 10 um east and north of release 1.0's map ([doc/integration.rst](doc/integration.rst),
Bump map).

Known weaknesses:

- The drop misses release 1.1's 2.0% aim on both rails, leaving 0.90% of VDD and 0.72% of VSS
  to the bumps, the package and the top. On VDD, a cluster of the hard-decision update's cells
  by the south edge lies about 33 um from the nearest VDD bump, and the layout was not redone
  for it. On VSS, the middle memory of each metadata column lies about 24 um from the nearest
  VSS bump row, and release 1.1's three attempts within the strap limit took VSS from 20.2 to
  16.1 mV ([runs/17_ir_attempts.rst](runs/17_ir_attempts.rst)).
- The worst hold end at FF has 7.4 ps, 2.4 ps above the 5 ps that closure keeps, and the
  thinnest port hold margin at FF is 11.5 ps (`scan_in[15]`), 12.7 ps for the `rx_` inputs.
- No bench case reaches a delta emptied with a retiring set's queue, the part of the clean-bit
  mend that keeps such a component failing in the record. The model holds the rule, and the
  RTL follows it by the slot in which the queue is emptied.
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
- `make check-views` compares SS and FF, not TT, and no top has read the views.

## Releases

The history carries no tags. Each release is the commit on which its sign-off ran; its row
lands in a later commit, since a row cannot name the commit that holds it.

| release | commit signed off | runs | verdict |
|---|---|---|---|
| 1.0 | fb0d8f9 | 14 (`make signoff` from a clean clone), 15 (`--release`) | SIGNOFF PASS in both, pending list empty |
| 1.1 | e674f85 | 24 (`make signoff SIGNOFF_ARGS=--release` from a clean clone, then `make views check-model check-views` in it) | SIGNOFF PASS, `make signoff` status 0, pending list empty |
| 1.2 | d5441f3 | 25 (`make signoff SIGNOFF_ARGS=--release` from a clean clone, then `make views check-model check-views check-views-faults` in it) | SIGNOFF PASS, `make signoff` status 0, pending list empty |

Release 1.0's design, flow, constraints, bench and views are those of commit fb0d8f9, and the
commits after it up to ae362c7 change only this README, doc/ and runs/. A clean clone of fb0d8f9
still builds it, and the README of commit ae362c7 lists the weaknesses that stay with it.
Release 1.1 is built from a clean clone of commit e674f85, and the README of commit 741197e
lists its weaknesses. Release 1.2 is built from a clean clone of commit d5441f3, whose RTL
holds the clean-bit mend and whose bench holds the new high-noise case; the commits after it
change only this README, doc/ and runs/. Release 1.2 is a new layout, not a change on an
earlier release's database, so it needs no ECO script or patch, and no earlier release has
one.

The views are built by `make views` into build/views: the merged GDS (the ten memories as
empty cells), the abstract, the netlists with and without supplies, SPEF at SS, TT and FF from
sign-off's extraction, a timing model at each corner, the SDCs in plain SDC (one for each mode
and corner), and the seven-layer set-up. The abstract and the three timing models are committed under
[views/](views/), and sign-off's `rebuilt` check found them equal to those just built in run
25. `make check-model` found every judged port group of the three models within 0.8 ps of the
block in run 25's clean clone. The integration notes are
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
sign-off step the release run, as runs 24 and 25 did. `make views` builds the hand-off views,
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
