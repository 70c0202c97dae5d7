Run 20: first ECO, saturating illegal-bundle counters on the routed release 1.1 block
====================================================================================

Release 1.2 changes one function of the block: each ``ILLEGAL_w`` counter
stops at 0xFFFF instead of wrapping. The change reaches the routed database
of release 1.1 (run 19) as a functional ECO. The RTL and the flow of release
1.1 stay as they are, and ``make final`` still rebuilds its final DEF byte
for byte. The RTL and bench changes are ``eco/eco1_rtl.patch`` and
``eco/eco1_bench.patch``, which ``make eco1`` applies to a copy of the
sources.

Estimate
--------

The estimate below was written from the output of ``flow/eco_cone.py`` and
the trial runs of the stage on the development build (20a to 20f below), and
before the ECO's first sign-off run. It sets the ceilings of the goals in
``signoff/isu_slice_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Reasoning
   * - Cells added
     - about 700, ceiling 800
     - 609 cells of the counters' new next-state logic, 9 buffers on the
       sources whose drivers lie outside the counters' window, and some 60
       to 80 repair and hold buffers on the new nets
   * - Cells removed
     - about 670
     - The old next-state logic of the 128 counter registers, with its
       repair and hold buffers
   * - Cells resized or moved
     - 0
     - Every start cell is locked and set to don't-touch during the stage
   * - Nets rerouted
     - about 1,700, ceiling 2,000
     - 860 nets whose pins change, and about as many neighbours again,
       which the detailed router reroutes around them (seen in the trials)

The patch
---------

The patched RTL synthesizes to 52,553 cells (release 1.1: 52,435). From the
data input of each of the 128 counter registers, ``flow/eco_cone.py`` walks
back through the new netlist to register outputs and ports. The cone holds
609 cells and ends on 144 register outputs and two ports (``rst_n`` and
``test_mode``, through the core reset's scan bypass). Each of those is taken
from the routed database by name: a register keeps its name through the
flow, and its output net there carries the same signal.

The stage (``flow/eco.tcl``) then works on the routed database of release
1.1. Each source is taken from the copy of its net behind buffers and
inverter pairs that lies nearest the counters' window and has at least
60 ps of setup slack, and a source whose driver lies outside the window gets
one new buffer beside the driver. The data inputs are moved to the new
logic, and every cell that drives nothing afterwards is removed. The new
cells are placed in the window (6 um around the counters) and in 3 um boxes
beside the source drivers, whose fill is taken out, with every start cell
locked. Repair then runs with every start cell and net set to don't-touch,
so it sizes and buffers only the new logic. The fill is put back under its
own names wherever no new cell stands, the changed nets are routed, and the
rest of the rows are filled.

What failed on the way
----------------------

The trials ran the stage on the development build, each to the routed and
extracted database, and were judged by the stage's own timing report (flow
extraction, SS and FF). Release 1.1 reads +29.9 ps setup at SS and +15.1 ps
hold at FF there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - What the reports showed
   * - 20a
     - New cells legalized into the holes of the removed cells, fill kept,
       no repair
     - -266.3
     - -41.4
     - 30 cells moved up to 98.1 um, since the fill left no free site
       nearer. Unsized xp67 cells drive long wires (170 ps for one
       inverter)
   * - 20b
     - Fill taken out of the window; repair on everything
     - -68.8
     - +15.1
     - Repair put a slew buffer on the start net of ``u_intake.phase_q[0]``
       (56.6 ps), which feeds the critical path to
       ``u_forward.forward_select[59]``
   * - 20c
     - Start cells and nets set to don't-touch; buffers on outside sources;
       ``-skip_pin_swap``
     - -89.6
     - +15.1
     - The 16-bit increment is a ripple of 18 levels, which repair could
       only size, and a hold buffer landed on it
   * - 20d
     - Repair free to rebuild the new logic, 50 ps setup and 25 ps hold
       margin
     - -13.4
     - -1.2
     - The extra load on ``_053598_``, the core reset's root, slowed the
       release's own critical path from ``u_core_reset.second_stage``; the
       fast path from ``rst_n`` missed hold by 1.2 ps
   * - 20e
     - Sources taken from the nearest copy with 60 ps of slack
     - +28.1
     - +15.1
     - Timing met, but sign-off's equivalence check failed on the 16
       registers of ``ILLEGAL_0`` (below)
   * - 20f
     - Only register outputs and ports taken from the layout; source
       buffers beside their drivers
     - +10.6
     - +15.1
     - Equivalence and the RTL comparison pass

In 20e the stage still reused gates of the old logic: a gate of the new
netlist whose twin in the release's synthesized netlist had the same cell and
inputs was taken from the layout by name. Sign-off's equivalence check then
failed on all 16 registers of ``ILLEGAL_0``. The layout had kept the gate
``_061440_`` and its output net ``_022536_``, but repair had put an inverter
(``rebuffer2981``) ahead of it, so the net carried the counter bit itself
where the synthesized netlist has its complement. A gate's name says nothing
about its function after repair, so 20f takes only register outputs and
ports from the layout, which keep their signals, and copies every gate of the
cone. The cone grew from 525 to 609 cells, and the two ports ``rst_n`` and
``test_mode`` joined it through the core reset's scan bypass. The extra load
on ``u_core_reset.second_stage`` then cost 60 ps on the release's own
critical path, until each source buffer was placed beside its driver (in a
3 um box whose fill is taken out), and not in the window.

Tests
-----

The saturation run (``+test=saturate``) first drove three wavefronts to the
limit. Sign-off's mutants then left one survivor in the new logic: the
constant 1 of the clear that meets a count, inverted, in the logic of one
counter (``isu_intake.sv:345``). The run had checked that edge on one
counter only, so it was made to check the clear before, at and after a count
on all eight counters, and to take every counter past 0xFFFF. The survivor
is caught since. The run now takes 2.4 million cycles, 22.5 s in Verilator
and 7.1 s in Poppy.

On the release 1.1 RTL, with the patched bench, the run fails at the first
read past the limit (``make eco1-saturate-selftest``, which CI runs):

.. code-block:: text

   BENCH FAIL: ILLEGAL_0 read 0, expected 65535 to 65535 (time 2404309050, cycle 2404309)

The two mutants that survive in the ECO's sign-off are those of release 1.1,
both in the collector's capture enables (``isu_collector.sv:24``), and no
mutant of the new logic survives.

The release run
---------------

Run 20 is ``make signoff PNR_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone at commit 86049e6 with an empty ``build/``. It rebuilt
release 1.1, whose final DEF is byte for byte run 19's, then the ECO, and ran
the two sign-off runs side by side with six cores each. Release 1.1's run
ended as run 19's did, with every figure equal but the simulator's time:

.. code-block:: text

   SIGNOFF OPEN isu_slice (not signed off): 26 passed; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO's run did not end. In its routing check, 1 h 22 min in, the kernel
stopped it for memory (``Out of memory: Killed process 1637 (python3)``,
14.8 GB resident), while release 1.1's run held 10.9 GB and two timing
sessions 18 GB more, and an extra DRC draw (below) ran beside them.
``make signoff`` then ran the project's own checks on both levels, which
all passed, and exited with 2. The ECO's sign-off run was repeated alone in
the same checkout with the same configuration (run 20b,
``signoff run signoff/isu_slice_eco1.toml -j 12 --record``), and
``make signoff`` now runs the two one after the other (commit e18362f). The
generated files that ``make signoff`` rewrites (the feed points, the list of
removed cells and ``runs/signoff.csv``) came out equal to the committed ones.

Run 20b took 1 h 38 min and ended with SIGNOFF OPEN, with every frozen item
and every goal passed:

.. code-block:: text

   setup  func/SS  +0.0276   func/TT  +0.1841   func/FF  +0.2608
          shift/SS +0.0671   shift/TT +0.3280   shift/FF +0.4726
   hold   func/SS  +0.0365   func/TT  +0.0251   func/FF  +0.0132
          shift/SS +0.0365   shift/TT +0.0251   shift/FF +0.0132

   OPEN  ir      drop/VDD: 5.9641 % (at most 3), 41.7 mV at clkbuf_1_0__f_clk (91.044, 136.35)
                 drop/VSS: 6.0626 % (at most 3), 42.4 mV at clkbuf_leaf_4_clk (98.55, 197.64)
   PASS  goals   cells_moved 0 (at most 0), cells_added 661 (at most 800),
                 nets_rerouted 1977 (at most 2000), die_area_um2 53021 (at most 53700)
   PASS  clocks  port registers of clk within 18.9 ps of their mean at SS,
                 clock slew 26.3 ps at TT

   SIGNOFF OPEN isu_slice_eco1 (not signed off): 27 passed; open: ir;
   not applicable: lock, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the bound of 1,000 ps from ``rst_n``, which
the constraints set for the core reset, into a counter register: the new
logic takes the reset from its own buffer on the ``rst_n`` tree. The
workload drew 77.07 mW (release 1.1: 77.06 mW).

Before and after
----------------

Release 1.1 is run 19 (equal to run 20's first half), the ECO is run 20b.
Sign-off's worst slack of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Setup, functional, SS / TT / FF
     - +39.2 / +182.8 / +260.7 ps
     - +27.6 / +184.1 / +260.8 ps
   * - Setup, shift, SS / TT / FF
     - +67.7 / +330.4 / +474.5 ps
     - +67.1 / +328.0 / +472.6 ps
   * - Hold, both modes, SS / TT / FF
     - +36.5 / +25.1 / +13.2 ps
     - +36.5 / +25.1 / +13.2 ps
   * - Worst setup path at SS
     - ``u_core_reset.second_stage`` to ``u_bank_ctrl.write_enable_q[0][1]``
     - ``rst_n`` to ``u_intake.illegal_count_q[5][0]``
   * - DRC
     - passed, default draw and seeds 2 and 3
     - passed, default draw and seeds 2 and 3
   * - Cells and cell area
     - 95,122, 12,918.5 um2
     - 95,111, 12,911.7 um2
   * - Static drop, VSS and VDD
     - 6.06% and 5.96%
     - 6.06% and 5.96%

The frozen check compared the ECO's DEF with release 1.1's final DEF:

.. code-block:: text

   PASS  frozen  7 of 7 items passed
         ports, pins, pin_order, outline, clock_tree: 0 changes
         placement: frozen.except allows 672 changes
   figures: cells_added=661 cells_removed=672 cells_resized=0 cells_moved=0 nets_rerouted=1977

Of the 661 cells added, 609 are the new logic and 9 the source buffers, and
43 came from repair (buffers and hold buffers on the new nets). The 672
cells removed are the old logic, with its repair and hold buffers. The fill
cells are not counted: 2,030 of the fill cells that were taken out stay out
under new cells, and the rest went back under their own names. Against the
estimate, cells added came out 661 (ceiling 800) and nets rerouted 1,977
(estimate about 1,700, ceiling 2,000), so the router moved more neighbours
than in the trials' reading.

Hand-off
--------

``make handoff`` wrote the views of both releases in run 20's checkout.
The ECO's pin list equals release 1.1's, line for line below the title, and
so do the ``PIN`` sections of the two LEF views. The compare fails on a pin
list with one pin moved:

.. code-block:: text

   808c808
   < alu_valid,east,M4,182.8020,145.5480
   ---
   > alu_valid,east,M4,181.000,145.5480

``make check-abstract-eco1`` passed at SS, TT and FF, with every group
within 1.0 ps of the routed block, as for release 1.1. The ready outputs'
setup in the views is 8.6 ps smaller at SS than in release 1.1 (6.2 ps at
TT, 5.2 ps at FF), since their worst path runs from ``rst_n`` through the
core reset, which now also feeds the new logic; every other group moved by
0.3 ps at most.

Own checks on the ECO (``make own-checks-eco1``, in run 20):

.. code-block:: text

   check_straps: passed (M6 20.5 %, M7 24.6 %)
   check_gds_layers: passed, nothing above M7
   check_scan: passed, 17 chains shift 13467 flops
   check_vt_share: passed, SLVT 9.3 % (limit 25 %)
   check_clock_tree: clk slow mean 298.8 ps, largest offset 32.4 ps, spread 53.4 ps; passed
   xcheck: pass (patched RTL and the ECO's synthesized netlist)

Not run or not checked
----------------------

The floorplan check is not repeated on the ECO, since it reads the placed
design, which the ECO does not have, and the frozen check holds the pins,
their order, the outline and every placed cell to release 1.1. DRC ran on
the windows of three draws (the default and seeds 2 and 3), each a fifth of
the die, so some windows around the new cells were not checked by the deck;
the router reported no violation. The two collector mutants that survive in
release 1.1 survive here too and were not worked on. The ECO's sign-off run
was not repeated inside a ``make signoff`` that ran the two levels one after
the other.
