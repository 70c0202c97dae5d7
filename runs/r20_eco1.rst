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
