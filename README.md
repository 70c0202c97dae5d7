# isu_slice

`isu_slice` is the lane-pair VLIW issue and register-file slice of a GPU SIMD
engine. It takes decoded five-slot bundles from the sequencer on its west edge,
reads their sources from eight 256x128 register banks and two 256x64 constant
banks, and presents 30 operands per cycle (two lanes, five slots, three
sources) with their opcodes to the ALUs on its east edge. ALU results and
texture fetch returns are written back, and an AHB-Lite slave on the north
edge gives software the register bases, illegal-bundle counters and debug
reads. The block is built for 1.0 GHz in ASAP7 with the metal stack cut to
seven layers (M1 to M7), at 52,338 synthesized cells and ten SRAM macros.

![Layout of isu_slice](doc/isu_slice_layout.png)

The picture shows the routed block of release 2.2 (183.1 x 290.5 um), drawn
from the final DEF of run 29 by `flow/draw_overview.py` through `make
readme-picture`. The dark boxes are the SRAMs: two register banks in each
corner, facing one channel, and the constant banks at the middle of the
south and north edges. Each standard cell is coloured by the unit whose
registers it feeds, and the thin red and grey lines are the M7 and M6 supply
straps, with the M7 edge straps in the west and east margins.

## Status

The design is **signed off** as release 2.2: `make signoff PNR_THREADS=10
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit
32b909d with an empty `build/` ended with

```
SIGNOFF PASS isu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and every one of the project's own checks passed, in run 28 and again in
run 29 ([runs/r29_release.rst](runs/r29_release.rst)). Run 28's output folder
was lost when the machine was replaced; run 29 ran the same command on the
same commit on the new machine, recorded the same figures, and exited 0
after 1 h 21 min on 15 cores: about five minutes to the GDS and the rest in
the sign-off run and the own checks. `make handoff` wrote every view in that
checkout, and `make check-abstract` failed at four ports (below). The
figures in this README come from run 29 unless a row names another run; the
commits after 32b909d change documents and run records only.

Closed: setup and hold in both modes at every corner (+49.7 ps of setup at
SS, +15.5 ps of hold at FF), the static drop (2.68% on VDD, 2.78% on VSS,
against 3%), clock trees, clock slew and the project's clock check, LVS,
routing, grid, electrical limits with a buffer at every port, power, the
testbench (16 runs with the saturation run), coverage, mutants, gate-level
simulation, equivalence, netlist structure, clock-domain crossings, the lock
of the specification's limits, and the own checks of SLVT share, strap
share, layers above M7, scan shift, unknown control outputs and floorplan
with the east pin order. The reset spread check and the collector capture
check pass, and each fails on its patched copies of the RTL.

DRC passed with no marker of a rule that sign-off judges in every window
that was drawn (it does not judge the rules that the kit's stock blocks
break too: 111,973 such markers in 11 rules in the sign-off run's draw). Sign-off checks
114 of the die's 570 windows of 10 um in each run, and 16 draws on the
GDS of run 29 (the sign-off run's own, and seeds 2 to 16, each run as
`signoff run signoff/isu_slice.toml --only drc --seed N -j 3` with its own
`--out`) checked 386 of the 570 windows together. Of the 184
windows that no draw checked, 79 lie more than half over an SRAM,
42 partly over one, 9 in the outer ring of windows along the die
edge, and 54 elsewhere (map in
[runs/r29_release.rst](runs/r29_release.rst)).

Open, or not checked in full:

- DRC of the windows that no draw checked (above).
- The timing model check (`make check-abstract`) fails at four ports: the
  Liberty views' arcs of `res_data[116]` and `res_data[70]` differ from the
  routed block by 5.1 to 6.1 ps at every corner, that of `res_data[115]` by
  5.1 ps in hold at TT, and that of `fetch_valid` by 5.4 ps in hold at SS,
  against a tolerance of 5 ps, while every port group agrees within 1.6 ps. The cause was not traced; the integration
  notes say how to time these ports.
- Two mutants of sign-off's mutation test survive its testbench. Mutants
  100 and 105 (the capture enables of the collectors) lie where that
  testbench may not reach; the collector capture check (`make
  collector-check`), bound into the slice, fails on both
  (runs/r05_mutants.rst).
- The SRAMs' timing and power views are typical only, so the figures that
  rest on them (read and write paths, the drop) are estimates.
- By the own clock check on the routed wires, the SRAM clocks arrive 60 to
  118 ps before the mean register arrival at SS, against 60 ps aimed at the
  tree stage; sign-off's setup and hold pass with it.

## Release 2.2

Release 2.2 mends a fault of release 2.1's RTL (commit 145e5d7). Release 2.1
closed the three ready outputs as soon as `rst_n` fell, while the core still
took a bundle, fetch beat or constant line at the two edges before its reset
edge, so a beat that the sequencer took back could still be written. The
ready outputs are now gated by the synchronized core reset alone, so they
fall one edge before the reset edge, and each port takes an item only at an
edge where its valid and ready are both 1 (interface specification, section
"Resets"). `+test=core_reset` presents a beat and a line as `rst_n` falls at
each frame position, and the testbench's model takes items only on the
ready outputs that the ports show. Both fail on the release 2.1 RTL (commit
4e86684). The layout was made again by the unchanged flow, and keeps the
outline and all 2,352 signal pins of release 2.1.

| Figure | Release 2.2 (run 29) | Release 2.1 (run 27) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS, functional and shift | +49.7 ps, +191.9 ps | +58.3 ps, +130.7 ps |
| Hold at SS and FF | +37.2 ps, +15.5 ps | +37.7 ps, +15.8 ps |
| Static drop, VDD and VSS | 2.68% (18.8 mV), 2.78% (19.5 mV) | 2.77% (19.4 mV), 2.81% (19.7 mV) |
| Power, workload at TT | 74.07 mW (51.64 mW in the SRAMs) | 74.46 mW |
| Cells and cell area | 91,124, 12,652.8 um2 | 91,202, 12,772.3 um2 |
| Wire | 1,166,323 um | 1,161,672 um |
| Clock spread at the registers, SS | 32.7 ps (largest offset 16.7 ps) | 37.9 ps (19.6 ps) |
| Mutants, all and control | 100% (30 of 30), 90% (18 of 20) | 96.7%, 90% |
| Timing model check | failed at four ports (5.1 to 6.1 ps) | failed at three ports (5.2 to 5.4 ps) |
| DRC | no marker in 386 of the 570 windows (16 draws) | no marker in 361 of the 570 windows (16 draws) |
| `make signoff` from a clean checkout | 1 h 21 min (1 h 35 min in run 28) | 1 h 34 min |

## Release 2.1

Release 2.1 mends two faults of release 2.0's RTL, each with a test that
fails on the release 2.0 RTL (commits ae996a3 and dfc75a0):

- A bundle accepted one cycle after a fetch beat of its wavefront lost its
  result to that beat, because the intake missed a beat taken at the
  position-3 edge. Such a bundle is now held until the beat is written
  (`+test=fetch`).
- The core reset's assertion reached the core registers at different edges,
  so a bank write could take its enable and its data from registers that had
  taken the reset one edge apart. Both edges of `rst_n` now pass through the
  synchronizer, and the core takes the reset at the third `clk` edge at
  which `rst_n` is low (`make reset-check`).

The floorplan keeps release 2.0's outline and all 2,352 signal pins in place
(commit 37019d2, compared in the final DEF of run 27),
and placement puts a buffer back on each input port that setup repair left
on logic (commit 4e86684), which the first release 2.1 run failed on
([runs/r26_release_attempt.rst](runs/r26_release_attempt.rst)).

## Release 2.0

Release 2.0 is a respin. The ten SRAMs stand against the fed edges of the
block, two banks in each corner and the constant banks at the middle of the
south and north edges, because the SRAMs draw about two thirds of the supply
current and the top level feeds the grid only at the block's edges
(specification, sections "Floorplan" and "Power grid"). Releases 1.1 and 1.2
had them in four columns west of centre and dropped 6.06% on VSS. The trial
layout of run 22 dropped 2.90% on VDD and 2.93% on VSS with this placement,
with no global-route overflow and more than 250 ps of setup slack at SS on
every bank read path, so the respin went ahead.

Against release 1.2 it changes:

- RTL: the illegal-bundle counters hold at 0xFFFF, as release 1.2's ECO made
  them, and the operand and result registers get a clock gate for each lane
  (commit 18dca18), since one gate spread their 1,005 and 320 registers over
  206 and 240 um of the die in release 1.1. The latency and the bank schedule
  are unchanged. The saturation run is part of the testbench and of
  sign-off's configuration.
- Outline: 183.114 x 290.520 um (53,198 um2) in place of 182.844 x
  289.980 um, since the netlist grew and the core is sized from it.
- Pins: every signal pin moved. The west pins and the east M4 pins lie
  between the corner SRAMs, the east M6 pins along the whole east edge, the
  north pins outside the north SRAMs (doc/integration.rst, section "Release
  2.0").
- Clock: each SRAM's clock is taken at the root of the tree, buffered half
  way to the SRAM and padded with delay cells up to its aim.
- Placement at a density of 0.50 in place of 0.60.

The M7 straps stand in pairs every 6.08 um, except six pairs that would
have fallen on an SRAM's keep-out beside rows and stand on those rows
instead (commit a4778b9). In the first release 2.0 layout (run 24, commit
812d27c) pair 21 lay on the keep-out of the z banks, the rows ending there
were fed from one side over 5.5 um, and a 28 uW clock buffer at such a row
end dropped 3.28% on VDD and 3.05% on VSS, while the rest of the die dropped
at most 2.63%. That run was stopped after sign-off's DRC check
([runs/r24_release_candidate.rst](runs/r24_release_candidate.rst)).

## Releases 1.1 and 1.2

Releases 1.1 (run 19) and 1.2 (the first ECO on release 1.1's routed
database, run 20b) build from commit 01fb960, with `make final`, `make eco1`
and `make signoff` there; main no longer holds the ECO stage.
Both ended SIGNOFF OPEN with the static drop alone open: 6.06% on VSS
(42.4 mV) and 5.96% on VDD against 3%, worst between the z and w bank
columns. A `make signoff PNR_THREADS=10 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` of both from a clean checkout at 01fb960 exited 0 in
6 h 37 min, with both verdicts and every figure as in runs 19 and 20b
(run 21). `signoff/isu_slice_eco1.limits.toml` stays on main, since the
locked limits hold it.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes, OCV 5% | slack >= 0 | +49.7 ps functional (shift +191.9 ps) | sign-off, run 29 |
| Hold at SS and FF | slack >= 0 | +37.2 ps at SS, +15.5 ps at FF, both modes | sign-off, run 29 |
| Bundle-in to first operands-out | fixed, at most 9 cycles | 6 cycles in every run, spread 0 | sign-off bench, run 29 |
| Throughput | 30 operands per cycle | 30.00 | sign-off bench, workload run, run 29 |
| Registered result to operand register | one cycle | one cycle (PV two frames later) | `+test=forward` |
| SLVT share of cells | at most 25% | 5.0% | `make check-vt`, run 29 |
| Utilization after placement | 47% | 46.6% (47.0% planned; the outline is held at release 2.0's) | `make check-floorplan`, run 29 |
| Aspect ratio, long edges west and east | about 1.6:1 | 1.60 (core 178.8 x 286.2 um) | floorplan report, run 29 |
| Die area (outline goal) | at most 53,700 um2 | 53,198 um2 | sign-off, run 29 |
| Static IR drop per rail, fed on M7 at the die edge | at most 3% | VDD 2.68% (18.8 mV), VSS 2.78% (19.5 mV) at 74.1 mW (estimate: typical-only SRAM views) | sign-off, run 29 |
| Strap share of M6 tracks | at most 25% | 20.5% | `make check-straps`, run 29 |
| Strap share of M7 tracks | at most 25% | 24.6% | `make check-straps`, run 29 |
| Shapes above M7 in the GDS | none | none | `make check-gds-layers`, run 29 |
| Macro area | at least 12,640 um2 | 12,640 | sign-off placement, run 29 |
| Clock skew and insertion, clk | reported; own check: each register within 50 ps of the mean | sign-off 29.0 ps skew, mean arrival 272.2 ps at SS, port registers within 14.0 ps of it; own check: mean 298.0 ps, largest offset 16.7 ps, spread 32.7 ps at SS (12.8 and 25.3 ps at FF) | sign-off and `make check-clock`, run 29 |
| Clock slew at registers | at most 60 ps at TT | 26.4 ps | sign-off, run 29 |

## RTL freeze

The RTL was frozen at commit aa6e64a. Four changes followed, each with its
reason from a report or a test: each SRAM wrapper clocks its macro through a
clock gate on its chip enable (commit 164e9b7), because the macro's view
charged 2.7 mW on every SRAM's clock pin while the banks were enabled in 47%
of the cycles (sign-off power report of run 10); the illegal-bundle counters
saturate (release 1.2, then commit 18dca18); and the operand and result
registers have a clock gate for each lane (commit 18dca18, from the clock
gate report of run 23); the two mends of release 2.1 (commit ae996a3),
each with a test that fails on the release 2.0 RTL; and the mend of release
2.2 (commit 145e5d7), with a test that fails on the release 2.1 RTL.

## Using the repository

The project needs the machine's tools on `PATH`: the sign-off command
`signoff`, the team's synthesis, place-and-route, simulation and equivalence
tools (named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst)), OpenROAD, KLayout with its Python
module and numpy (`PYTHON_EXE`), Verilator and ImageMagick, and the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench (the saturation run included), coverage and mutants checks; the crossing testbench and its failing 3 ns case; the collector capture check on every bench run and its failure on two patched copies of the RTL; the reset spread check and its failure on a copy of the RTL whose reset asserts at once; synthesis and the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the floorplan check; the failing cases of the floorplan, strap, layer and technology checks. About 7 minutes (commit 32b909d). |
| `make sim` | The testbench runs in the simulator |
| `make crossing-sim`, `make crossing-selftest` | The AHB slave alone against resets, with synchronizers that pass a change one edge late at random; the self-test must fail with 3 ns resets |
| `make collector-check`, `make collector-check-selftest` | Every bench run with a check bound into the slice that fails when a collector captures in a cycle in which its bank was not read for it; the same on two patched copies of the RTL, which must fail |
| `make reset-check`, `make reset-check-selftest` | Core resets around a bundle's write, with bank control and issue seeing the reset half a period late; every word must keep its old value or take the whole result, and `alu_valid` must fall at the reset edge; the same on a copy of the RTL whose synchronizer passes the assertion at once, which must fail |
| `make tech` | The seven-layer set-up in `build/tech/`, built from the installed kit and checked |
| `make final` | Every stage from synthesis to the routed, filled and streamed GDS |
| `make handoff` | GDS, abstract LEF, netlist, the SDC of both modes, the pin list, and SPEF and Liberty for SS, TT and FF |
| `make signoff` | `make final`, the feed points from the grid (`make sources`), the sign-off run and the project's own target checks |
| `make check-own-selftest`, `make check-selftest`, `make check-scan-selftest` | Each own check on a bad input, which it must fail |
| `make check-abstract`, `make check-abstract-selftest` | After `make handoff`, the port slacks of each corner's Liberty view against the routed block; the self-test times the SS view at FF, which must fail |
| `make readme-picture` | The picture above, from the final DEF |

Stages are redone when the content of their inputs changes, and the router's
thread count is one of those inputs, so give every make call the same
`PNR_THREADS`. From a clean checkout, `make signoff PNR_THREADS=10
SIGNOFF_CORES=12` took 1 h 21 min on 15 cores in run 29 and 1 h 35 min in
run 28 (peak memory 18.4 GB): about five minutes to the GDS, and the rest in the sign-off run and the
own checks. Start it in the background; run one at a time.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Reference model, testbench, collector capture check, reset spread check, behavioural SRAM and clock-gate models, the four-state check |
| `tests/` | The patches on which the collector capture check and the reset spread check must fail |
| `constraints/` | Functional and scan-shift constraints |
| `tech/` | The script that builds the seven-layer set-up from the installed kit |
| `flow/` | Floorplan, pins, grid, scan, placement, clock tree, routing, repair, finishing and hand-off stages |
| `scripts/` | The project's own target checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools |
