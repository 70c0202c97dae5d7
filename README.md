# isu_slice

`isu_slice` is the lane-pair VLIW issue and register-file slice of a GPU SIMD
engine. It takes decoded five-slot bundles from the sequencer on its west edge,
reads their sources from eight 256x128 register banks and two 256x64 constant
banks, and presents 30 operands per cycle (two lanes, five slots, three
sources) with their opcodes to the ALUs on its east edge. ALU results and
texture fetch returns are written back, and an AHB-Lite slave on the north
edge gives software the register bases, illegal-bundle counters and debug
reads. The block is built for 1.0 GHz in ASAP7 with the metal stack cut to
seven layers (M1 to M7), at 52,572 synthesized cells and ten SRAM macros.

![Layout of isu_slice](doc/isu_slice_layout.png)

The picture shows the routed block of run 10 (182.9 x 290.5 um), drawn from
its final DEF by `flow/draw_overview.py` through `make readme-picture`. The
dark boxes are the SRAMs. The bank columns x, y, z and w stand west of centre
with quarter pair 0 above pair 1, and the constant banks (c) sit under x and
y. Each standard cell is coloured by the unit whose registers it feeds, and the
thin red and grey lines are the M7 and M6 supply straps.

## Status

The design is **not signed off**. The figures below come from run 10, which
`make signoff` built from a clean checkout at commit 0a19b5c (flow as at
206ee0d, RTL as frozen at aa6e64a): synthesis, every layout stage, the GDS,
the whole sign-off run with `signoff` 1.6d and `--record` (runs/signoff.csv),
and the project's own checks. Every open item stands in `signoff/pending`
with its figure, and `runs/` records each run that decided something.

The run ended with SIGNOFF OPEN: 25 checks passed, and the two that did not
are both listed as open.

The block has no metal above M7, so the top level can join its supply only at
the strap ends on the die edge. The drop is measured with feed points there
alone, and the grid runs M7 straps from the north to the south edge and M6
straps from the west to the east edge, each near the 25% track limit. The 3%
drop target cannot be met this way (specification, section "Power grid").

Closed: setup and hold in both modes at every corner, clock tree and clock
slew, the testbench (12 runs) and the crossing testbench of the AHB slave,
coverage, mutants, gate-level simulation, equivalence, netlist structure,
clock-domain crossings, placement, routing, LVS, electrical limits, power, and
the project's own checks of SLVT share, strap share, layers above M7, scan
shift, unknown control outputs, floorplan and clock skew.

Open: the static drop (11.92% on VDD and 11.29% on VSS against 3%, worst at
the SRAMs of column z), and DRC (34 V1.S.3 markers and 2 V0.M1.AUX.3 markers
in the sampled windows, from vias that the router places by rules that the
technology LEF lacks). Only 114 of the 570 DRC windows are checked in a run.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, functional, OCV 5% | slack >= 0 | +40.9 ps (shift mode +8.94 ns) | sign-off, run 10 |
| Hold at SS and FF | slack >= 0 | +22.0 ps at SS, +5.1 ps at FF (shift +224 ps at FF) | sign-off, run 10 |
| Bundle-in to first operands-out | fixed, at most 9 cycles | 6 cycles in every run, spread 0 | sign-off bench |
| Throughput | 30 operands per cycle | 30.00 | sign-off bench, workload run |
| Registered result to operand register | one cycle | one cycle (PV two frames later) | `+test=forward` |
| SLVT share of cells | at most 25% | 9.5% | `make check-vt`, run 10 |
| Utilization after placement | 47% | 47.2% | run 10 placement report |
| Aspect ratio, long edges west and east | about 1.6:1 | 1.60 (core 178.6 x 286.2 um) | floorplan report |
| Static IR drop per rail, fed at the die edge | at most 3% | VDD 11.92% (83.4 mV), VSS 11.29% (79.0 mV) at worst, VDD 3.0% on average, at 90.7 mW (estimate: typical-only SRAM views) | sign-off, run 10 |
| Strap share of M6 tracks | at most 25% | 20.5% | `make check-straps`, run 10 |
| Strap share of M7 tracks | at most 25% | 22.7% | `make check-straps`, run 10 |
| Shapes above M7 in the GDS | none | none | `make check-gds-layers`, run 10 |
| Macro area | at least 12,640 um2 | 12,640 | sign-off placement |
| Clock skew and insertion, clk | reported | 40.1 ps skew, 285 ps mean at SS (31.6 ps skew at FF) | `make check-clock`, run 10 |

## RTL freeze

The RTL is frozen at commit aa6e64a. The floorplan uses a die of
182.898 x 290.520 um (53,136 um2) with a core of 178.578 x 286.200 um, sized
for 47% utilization after placement. From here on an RTL change needs a
reason from a report, a review or a failing test.

## Using the repository

The project needs the machine's tools on `PATH`: the sign-off command
`signoff`, the team's synthesis, place-and-route, simulation and equivalence
tools (named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst)), OpenROAD, KLayout with its Python
module and numpy (`PYTHON_EXE`), Verilator and ImageMagick, and the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench and mutants checks; the crossing testbench and its failing 3 ns case; synthesis and the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the floorplan check. About 16 minutes. |
| `make sim` | The twelve testbench runs in the simulator |
| `make crossing-sim`, `make crossing-selftest` | The AHB slave alone against resets, with synchronizers that pass a change one edge late at random; the self-test must fail with 3 ns resets |
| `make final` | Every stage from synthesis to the routed, filled and streamed GDS |
| `make handoff` | GDS, abstract LEF, netlist, the SDC of both modes, the pin list, and SPEF and Liberty for SS, TT and FF |
| `make signoff` | `make final`, the feed points from the grid (`make sources`), the whole sign-off run and the project's own target checks |
| `make check-own-selftest`, `make check-selftest`, `make check-scan-selftest` | Each own check on a bad input, which it must fail |
| `make check-abstract`, `make check-abstract-selftest` | After `make handoff`, the port slacks of each corner's Liberty view against the routed block; the self-test times the SS view at FF, which must fail |

Stages are redone when the content of their inputs changes. From a clean checkout,
`make signoff` takes about 1 h 45 min on 15 cores: about 12 minutes to the
GDS with 10 router threads, and 5,160 s for the whole sign-off run at `-j 10`
(run 10).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Reference model, testbench, behavioural SRAM and clock-gate models, the four-state check |
| `constraints/` | Functional and scan-shift constraints |
| `tech/` | The script that builds the seven-layer set-up from the installed kit |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, repair, finishing and hand-off stages |
| `scripts/` | The project's own target checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools |
