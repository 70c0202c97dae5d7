# isu_slice

`isu_slice` is the lane-pair VLIW issue and register-file slice of a GPU SIMD
engine. It takes decoded five-slot bundles from the sequencer on its west edge,
reads their sources from eight 256x128 register banks and two 256x64 constant
banks, and presents 30 operands per cycle (two lanes, five slots, three
sources) with their opcodes to the ALUs on its east edge. ALU results and
texture fetch returns are written back, and an AHB-Lite slave on the north
edge gives software the register bases, illegal-bundle counters and debug
reads. The block is built for 1.0 GHz in ASAP7 with the metal stack cut to
seven layers (M1 to M7), at about 52,000 synthesized cells and ten SRAM
macros.

![Routed isu_slice](doc/isu_slice_layout.png)

The picture is the routed block of run 4 (178 x 283 um), drawn by
`flow/draw_routing.tcl` and reduced by `make readme-picture`. The bank
columns x, y, z and w stand west of centre, the constant banks under x and y,
and the crossbar and operand registers fill the east third.

## Targets and results

The design is **not signed off**. The table gives the figures of run 4 (flow
at commit bac4274, sign-off with `signoff` 1.6d); `runs/` has every run and
`signoff/pending` every open item with its figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, functional, OCV 5% | slack >= 0 | see below | sign-off, run 4 |
| Hold at SS and FF | slack >= 0 | see below | sign-off, run 4 |
| Bundle-in to first operands-out | fixed, <= 9 cycles | 6 cycles in every run (spread 0) | testbench |
| Throughput | 30 operands per cycle | 30.00 | testbench workload |
| Registered result to operand register | 1 cycle | 1 cycle (PV two frames later) | testbench forward run |
| SLVT share of cells | <= 25% | 7.1% | `make check-vt`, run 3 |
| Utilization after placement | 47% | 47.7% | run 4 placement report |
| Aspect ratio, long edges west and east | about 1.6:1 | 1.60 (173.8 x 278.4 um core) | floorplan report |
| Static IR drop per rail | <= 3% | see below | sign-off |
| Strap share of M6 tracks | <= 25% | 1.3% | `make check-straps` |
| Strap share of M7 tracks | <= 25% | 12.5% | `make check-straps` |
| Shapes above M7 in the GDS | none | none | `make check-gds-layers` |
| Macro area | >= 12,640 um2 | 12,640 | sign-off placement |

## Using the repository

The project needs the machine's tools on `PATH`: the sign-off command
`signoff`, the team's synthesis, place-and-route, simulation and equivalence
tools (named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst)), OpenROAD, KLayout with its Python
module (`PYTHON_EXE`), Verilator and ImageMagick, and the ASAP7 platform under
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, and the test command that `.ci/run` calls: sign-off's lock, design, bench and mutants checks; synthesis and the flow through placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies; equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the floorplan check |
| `make sim` | The twelve testbench runs in the simulator |
| `make final` | Every stage from synthesis to the routed, filled and streamed GDS |
| `make signoff` | `make final`, the whole sign-off run and the project's own target checks |
| `make check-own-selftest`, `make check-selftest`, `make check-scan-selftest` | Each own check on a bad input, which it must fail |

Make `build/` a link to a scratch folder before the first run if you want
the results elsewhere. Stages are redone when the content of their inputs
changes.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Reference model, testbench, behavioural SRAM and clock-gate models, the four-state check |
| `constraints/` | Functional and scan-shift constraints |
| `tech/` | The script that builds the seven-layer set-up from the installed kit |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, repair and finishing stages |
| `scripts/` | The project's own target checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools |
