# isu_slice

`isu_slice` is the lane-pair VLIW issue and register-file slice of a GPU SIMD
engine. It takes decoded five-slot bundles from the sequencer on its west edge,
reads their sources from eight 256x128 register banks and two 256x64 constant
banks, and presents 30 operands per cycle (two lanes, five slots, three
sources) with their opcodes to the ALUs on its east edge. ALU results and
texture fetch returns are written back, and an AHB-Lite slave on the north
edge gives software the register bases, illegal-bundle counters and debug
reads. The block is built for 1.0 GHz in ASAP7 with the metal stack cut to
seven layers (M1 to M7), at 52,582 synthesized cells and ten SRAM macros.

![Routed isu_slice](doc/isu_slice_layout.png)

The picture is the routed block of run 7 (182.9 x 290.5 um), drawn by
`flow/draw_routing.tcl` and reduced by `make readme-picture`. The bank
columns x, y, z and w stand west of centre, the constant banks under x and y,
and the crossbar and operand registers fill the east third.

## Status

The design is **not signed off**. The figures below come from run 7, the flow
at commit 8df1ab0 (RTL as frozen at aa6e64a), and from the whole sign-off run
on it with `signoff` 1.6d. Every open item stands in `signoff/pending` with
its figure, and `runs/` records each run that decided something.

The whole sign-off run on run 7 had reported these checks when this README was
written: lock, design, size, structure, bench, coverage, equiv, mutants,
crossings, rtl, placement, gatesim, lvs, drc, power, electrical, parasitics,
slack, corners and grid, with the drop on VDD from its log. The checks
routing, macros, clocks, sdc, constrained, exceptions, goals, faults, levels
and record had not reported yet; sdc, constrained and exceptions pass in the
early run on the placed design of run 7.

Closed: the testbench (12 runs), coverage, mutants, gate-level simulation,
equivalence of the final netlist with the synthesized one and with the RTL,
netlist structure, clock-domain crossings, placement, LVS, the port and
layer checks of CI, and the project's own checks of SLVT share, strap share,
layers above M7, scan shift and unknown control outputs.

Open: DRC (70 markers in three rules that stock blocks do not break, from grid
and router vias), the static drop on VDD (3.49% against 3%, on short rail
pieces beside one SRAM column), one shift-mode path from rst_n that the
constraints now bound but sign-off has not timed again, the clock skew of the
project's own check (53.1 ps against 50 ps), and whatever else
`signoff/pending` lists with its figure.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, functional, OCV 5% | slack >= 0 | +38.8 ps (shift mode +8.81 ns) | sign-off, run 7 |
| Hold at SS and FF | slack >= 0 | +29.6 ps at SS, +7.4 ps at FF (shift +550 ps at SS) | sign-off, run 7 |
| Bundle-in to first operands-out | fixed, at most 9 cycles | 6 cycles in every run, spread 0 | sign-off bench |
| Throughput | 30 operands per cycle | 30.00 | sign-off bench, workload run |
| Registered result to operand register | one cycle | one cycle (PV two frames later) | `+test=forward` |
| SLVT share of cells | at most 25% | 6.3% | `make check-vt`, run 7 |
| Utilization after placement | 47% | 47.4% | run 7 placement report |
| Aspect ratio, long edges west and east | about 1.6:1 | 1.60 (core 178.6 x 286.2 um) | floorplan report |
| Static IR drop per rail | at most 3% | VDD 3.49% at worst, 0.07% on average, at 90.8 mW (estimate: typical-only SRAM views) | sign-off, run 7 |
| Strap share of M6 tracks | at most 25% | 1.1% | `make check-straps`, run 7 |
| Strap share of M7 tracks | at most 25% | 12.9% | `make check-straps`, run 7 |
| Shapes above M7 in the GDS | none | none | `make check-gds-layers`, run 7 |
| Macro area | at least 12,640 um2 | 12,640 | sign-off placement |
| Clock skew and insertion, clk | reported | 53.1 ps skew, 312 ps mean at SS | `make check-clock`, run 7 |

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
module (`PYTHON_EXE`), Verilator and ImageMagick, and the ASAP7 platform under
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench and mutants checks; synthesis and the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the floorplan check. About 11 minutes. |
| `make sim` | The twelve testbench runs in the simulator |
| `make final` | Every stage from synthesis to the routed, filled and streamed GDS |
| `make handoff` | GDS, abstract LEF, netlist, SDC, and SPEF and Liberty for SS, TT and FF |
| `make signoff` | `make final`, the whole sign-off run and the project's own target checks |
| `make check-own-selftest`, `make check-selftest`, `make check-scan-selftest` | Each own check on a bad input, which it must fail |

Stages are redone when the content of their inputs changes. A whole sign-off
run takes about two hours on this design.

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
