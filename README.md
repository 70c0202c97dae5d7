# isu_slice

`isu_slice` is the lane-pair VLIW issue and register-file slice of a GPU SIMD
engine. It takes decoded five-slot bundles from the sequencer on its west edge,
reads their sources from eight 256x128 register banks and two 256x64 constant
banks, and presents 30 operands per cycle (two lanes, five slots, three
sources) with their opcodes to the ALUs on its east edge. ALU results and
texture fetch returns are written back, and an AHB-Lite slave on the north
edge gives software the register bases, illegal-bundle counters and debug
reads. The block is built for 1.0 GHz in ASAP7 with the metal stack cut to
seven layers (M1 to M7), at 52,435 synthesized cells and ten SRAM macros.

![Layout of isu_slice](doc/isu_slice_layout.png)

The picture shows the routed block of run 17 (182.8 x 290.0 um; run 19 built
the same layout, with an equal final DEF), drawn from
its final DEF by `flow/draw_overview.py` through `make readme-picture`. The
dark boxes are the SRAMs. The bank columns x, y, z and w stand west of centre
with quarter pair 0 above pair 1, and the constant banks (c) sit under x and
y. Each standard cell is coloured by the unit whose registers it feeds, and the
thin red and grey lines are the M7 and M6 supply straps, with the M7 edge
straps in the west and east margins.

## Status

The design is **not signed off**. The figures below come from run 20, which
`make signoff` built from a clean checkout at commit 86049e6 with an empty
`build/`: synthesis, every layout stage and the GDS of release 1.1, the
first ECO on its routed database (release 1.2), the sign-off runs of both
with `signoff` 1.6d and `--record` (runs/signoff.csv), and the project's own
checks on both. Release 1.1's run ended as in run 19, and its layout and
every figure equal run 19's. The ECO's run, side by side with it, was
stopped by the kernel for memory in its routing check, so `make signoff`
exited with 2; it was run again alone in the same checkout (run 20b), and
`make signoff` now runs the two one after the other (commit e18362f).
`make handoff` then wrote the hand-off views of both in that checkout.
Every open item stands in `signoff/pending` with its figure, and `runs/`
records each run that decided something.

Both sign-off runs ended with SIGNOFF OPEN, with the static drop alone
open, and every frozen item of the ECO passed. Every one of the project's
own checks passed on both; the floorplan check reads the placed design,
which the ECO does not have, so on the ECO the frozen check stands in for
it. The timing model check passed on the views of both.

Closed: setup and hold in both modes at every corner, with 13.2 ps of hold at
FF for the top level; clock trees, clock slew and the project's clock check; DRC, with no V1.S.3 or
V0.M1.AUX.3 marker in the default draw of windows or in two others; LVS,
routing, grid, electrical limits, power; the testbench (12 runs, and the
saturation run from release 1.2) and the
crossing testbench of the AHB slave, coverage, mutants, gate-level
simulation, equivalence, netlist structure and clock-domain crossings; and
the project's own checks of SLVT share, strap share, layers above M7, scan
shift, unknown control outputs and floorplan with the east pin order, and
the timing model check of the hand-off views.

Open: the static drop, 6.06% on VSS (42.4 mV) and 5.96% on VDD (41.7 mV)
against 3%, worst in the channel between the z and w bank columns, in both
releases. The block
has no metal above M7, so the top level can join its supply only on M7 at
the block edges, and the 3% target cannot be met within the 25% track limit
(specification, section "Power grid"). Three attempts lowered it from 11.92% in run 10: the SRAMs joined to
the grid along their whole height (run 11, 7.87%), a denser M6 grid, which
failed global routing (run 12), and clock gates on the SRAMs, which took the
workload from 92.7 to 76.1 mW (run 13, 5.99%). The target is missed, and no
share of the 3% is left for the top level. Not bounded and noted: the
spread of `clk` at the registers is 53.4 ps at SS (44.0 ps at FF), from
gated groups whose registers lie across the die behind one clock gate
(run 18). The SRAM clocks are aimed 60 ps before the mean register arrival
of the tree stage (297.7 ps at SS) and arrive at 218.7 to 279.3 ps, except for
`u_bank_z_0.u_ram` at 330.5 ps, on a late tap near its gate; sign-off's
setup and hold pass with it, and it was not worked on (run 19).

## Release 1.2

Release 1.2 makes each illegal-bundle counter `ILLEGAL_w` hold at 0xFFFF
until software clears it, where release 1.1 wraps to 0. Nothing else
changes. It is the first ECO on the routed database of release 1.1, built
by the `make signoff` of run 20 at commit 86049e6 and signed off in run 20b
in the same checkout. The RTL and
bench changes are the patches in `eco/`, which make applies to a copy of the
sources; the RTL and flow of release 1.1 are unchanged, and `make final`
still rebuilds its final DEF byte for byte. The stage, `make eco1`,
synthesizes the patched RTL, builds the counters' new next-state logic into
the routed database with every start cell locked, removes the logic left
without a load, repairs the new logic alone, routes the changed nets and
fills (specification, section "Functional ECOs"; runs/r20_eco1.rst).
The later commits change the order of the two sign-off runs in `make
signoff`, the pin-list compare of `make handoff` (which skips the list's
title line, as it did in run 20's checkout), the picture script, one unused
line of the ECO stage (its final DEF stays equal to run 20's) and documents.

![The counters' window after the ECO](doc/isu_slice_eco1_window.png)

The picture shows the window of the ECO (x 26 to 56 um, y 167 to 211 um)
between the bank columns x and y, drawn from the ECO's final DEF by
`flow/draw_eco.py` (`make eco1-readme-picture`): the new cells in red, the
128 counter registers in blue and the other cells of release 1.1 in grey,
with the SRAMs at either side. Every grey and blue cell stands where it
stood in release 1.1.

| Figure | Release 1.2 (ECO) | Release 1.1 |
|---|---|---|
| Cells added, removed, resized, moved | 661, 672, 0, 0 (goals: at most 800 added, none moved) | |
| Nets rerouted | 1,977 (goal: at most 2,000) | |
| Setup at SS, functional | +27.6 ps (`rst_n` to `u_intake.illegal_count_q[5][0]`) | +39.2 ps |
| Hold at FF | +13.2 ps | +13.2 ps |
| Cells and cell area | 95,111, 12,911.7 um2 | 95,122, 12,918.5 um2 |
| Power, workload at TT | 77.07 mW | 77.06 mW |
| Static drop, VSS and VDD | 6.06% (42.4 mV), 5.96% (41.7 mV) | 6.06%, 5.96% |
| DRC | passed in the default draw and seeds 2 and 3 | passed in three draws |
| Pins and outline | equal to release 1.1 (frozen check and pin list) | |

Closed in release 1.2: every check but the drop, with the frozen ports,
pins, pin order, outline, clock tree and placement of release 1.1, and the
saturation test, which drives over 65,536 illegal bundles of every
wavefront through the bundle port and fails on the release 1.1 RTL
(`make eco1-saturate-selftest`). Open: the static drop, which the ECO leaves
as it was (`isu_slice_eco1:ir:*` in `signoff/pending`).

## Release 1.1

Release 1.1 is the hand-off of run 19, at commit 77ee813, whose `make
signoff` and `make handoff` ran from a clean checkout with an empty `build/`.
Its layout and views equal those of release 1.0 (run 17, commit ab85e00);
what changed between them is the project's clock check and the records.
The block is not signed off: the static drop is open at 6.06% (VSS) against 3%, as above. DRC,
timing, the clock checks, LVS, the function checks and every own check are
closed. The hand-off views
(GDS, abstract LEF, netlist, the SDC of both modes, SPEF and Liberty for SS,
TT and FF, and the pin list) are described in
[doc/integration.rst](doc/integration.rst), with the check of each Liberty view
against the routed block.

## Targets and results

The table gives release 1.1 as run 20 measured it (every figure equal to run
19's); the ECO's figures are under "Release 1.2".

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes, OCV 5% | slack >= 0 | +39.2 ps functional (shift +67.7 ps) | sign-off, run 20 |
| Hold at SS and FF | slack >= 0 | +36.5 ps at SS, +13.2 ps at FF, both modes | sign-off, run 20 |
| Bundle-in to first operands-out | fixed, at most 9 cycles | 6 cycles in every run, spread 0 | sign-off bench |
| Throughput | 30 operands per cycle | 30.00 | sign-off bench, workload run |
| Registered result to operand register | one cycle | one cycle (PV two frames later) | `+test=forward` |
| SLVT share of cells | at most 25% | 9.2% | `make check-vt`, run 20 |
| Utilization after placement | 47% | 47.3% | run 20 placement report |
| Aspect ratio, long edges west and east | about 1.6:1 | 1.60 (core 178.5 x 285.7 um) | floorplan report |
| Die area (outline goal) | at most 53,700 um2 | 53,021 um2 | sign-off, run 20 |
| Static IR drop per rail, fed on M7 at the die edge | at most 3% | VSS 6.06% (42.4 mV), VDD 5.96% (41.7 mV) at worst, 2.2% on average, at 77.1 mW (estimate: typical-only SRAM views) | sign-off, run 20 |
| Strap share of M6 tracks | at most 25% | 20.5% | `make check-straps`, run 20 |
| Strap share of M7 tracks | at most 25% | 24.6% | `make check-straps`, run 20 |
| Shapes above M7 in the GDS | none | none | `make check-gds-layers`, run 20 |
| Macro area | at least 12,640 um2 | 12,640 | sign-off placement |
| Clock skew and insertion, clk | reported; own check: each register within 50 ps of the mean | sign-off 49.9 ps skew, port registers within 18.9 ps of their 277.2 ps mean at SS; own check: mean 298.8 ps, largest offset 32.4 ps, spread 53.4 ps at SS (29.2 and 44.0 ps at FF) | sign-off and `make check-clock`, run 20 |
| Clock slew at registers | at most 60 ps at TT | 26.3 ps | sign-off, run 20 |

## RTL freeze

The RTL was frozen at commit aa6e64a. One change followed, with its reason
from the sign-off power report of run 10: each SRAM wrapper clocks its macro
through a clock gate on its chip enable (commit 164e9b7), because the macro's
view charged 2.7 mW on every SRAM's clock pin while the banks were enabled in
47% of the cycles. The floorplan uses a die of 182.844 x 289.980 um
(53,021 um2, against the outline goal of at most 53,700 um2) with a core of
178.524 x 285.660 um, sized for 47% utilization after placement.

## Using the repository

The project needs the machine's tools on `PATH`: the sign-off command
`signoff`, the team's synthesis, place-and-route, simulation and equivalence
tools (named, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst)), OpenROAD, KLayout with its Python
module and numpy (`PYTHON_EXE`), Verilator and ImageMagick, and the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutants checks of release 1.1 and of the ECO (release 1.2); the ECO's bench runs and the saturation test, and that test's failure on the release 1.1 RTL; the crossing testbench and its failing 3 ns case; synthesis and the flow through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the floorplan check with the east pin order; the failing cases of the floorplan, strap, layer and technology checks. About 9 minutes. |
| `make sim` | The twelve testbench runs in the simulator |
| `make crossing-sim`, `make crossing-selftest` | The AHB slave alone against resets, with synchronizers that pass a change one edge late at random; the self-test must fail with 3 ns resets |
| `make tech` | The seven-layer set-up in `build/tech/`, built from the installed kit and checked |
| `make final` | Every stage from synthesis to the routed, filled and streamed GDS |
| `make eco1` | The ECO of release 1.2 on the routed database of `make final`, to its GDS |
| `make eco1-sim`, `make eco1-saturate-selftest` | The thirteen bench runs on the ECO's patched RTL; the saturation run on the release 1.1 RTL, which must fail |
| `make handoff` | GDS, abstract LEF, netlist, the SDC of both modes, the pin list, and SPEF and Liberty for SS, TT and FF, of both releases, and the compare of the ECO's pins with release 1.1's |
| `make signoff` | `make final`, `make eco1`, the feed points from the grid (`make sources`), the sign-off runs of both releases, one after the other, and the project's own target checks on both |
| `make check-own-selftest`, `make check-selftest`, `make check-scan-selftest` | Each own check on a bad input, which it must fail |
| `make check-abstract`, `make check-abstract-eco1`, `make check-abstract-selftest` | After `make handoff`, the port slacks of each corner's Liberty view against the routed block, of either release; the self-test times the SS view at FF, which must fail |
| `make readme-picture` | The picture above, from the final DEF |

Stages are redone when the content of their inputs changes, and the router's
thread count is one of those inputs, so give every make call the same
`PNR_THREADS`. From a clean checkout, `make signoff PNR_THREADS=10
SIGNOFF_CORES=12` takes about 3 h 30 min on 15 cores: about 15 minutes to
the two GDS files, and the rest in the two sign-off runs, one after the
other (1 h 55 min for release 1.1 in run 19, 1 h 38 min for the ECO in run 20b).
Side by side they need more than 47 GB of memory.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | The RTL and bench changes of release 1.2, as patches on a copy of the sources |
| `tb/` | Reference model, testbench, behavioural SRAM and clock-gate models, the four-state check |
| `constraints/` | Functional and scan-shift constraints |
| `tech/` | The script that builds the seven-layer set-up from the installed kit |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, repair, finishing and hand-off stages |
| `scripts/` | The project's own target checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools |
