Run 10: bounded clock leaves, whole sign-off from a clean checkout
==================================================================

Run 10 is the flow at commit 206ee0d on the frozen RTL (aa6e64a), built by
``make signoff`` in a fresh clone with 10 router threads, and judged by the
whole sign-off run that the same command started (``--record``). It changes
two settings against run 9.

The clock tree builder now gets ``-sink_clustering_max_diameter 40``
(``CTS_LEAF_SPAN``). In run 9 one leaf buffer of a gated branch of u_issue
stood at (86.6, 136.9) um and drove two flops at x = 43.4 and 127.3 um, and
their clock slew at TT reached 131.2 ps against the 60 ps limit. Two flops of
u_intake on another leaf read 89 ps. With the span bounded, no register lies
more than 61 um from its leaf buffer, and the tree's own skew fell.

.. code-block:: text

   tree built   run 9: latency 252.7 - 285.1 ps, skew 32.3 ps, slew 45.1 ps
                run 10: latency 257.9 - 280.0 ps, skew 22.2 ps, slew 37.5 ps
   global rt    WNS -37.4 ps   TNS -258.1 ps
   routed       0 router violations
   repaired     WNS +28.4 ps    hold +7.6 ps (FF)   89,269 cells, 12,288 um2

A first attempt, not kept, left the builder alone and gave each register more
than 30 um from its leaf a copy of the leaf buffer, placed next to it on the
leaf's input net. It made 166 copies, and the own clock check read 171.5 ps of
skew at SS: one copy stood 80 um from the clock gate of its branch, and its
flop, u_issue.absolute[13], was clocked at 436 ps against a mean of 293 ps.

The V1 blockage around the rails' via stacks grew from 30 to 40 nm, and the
V1.S.3 markers stayed at 38 in a DRC-only pass on a trial layout of this run
(34 in the whole run below).
The marker at (41.62, 152.80) shows why. The stack's M2 pad runs from
x = 41.627 to 42.117 um, 2 nm past its outer cut, and the router's V1 on the
next M2 track down sits 13 nm to the left of that cut and 27 nm below it,
inside the blockage, so the router does not hold its cuts out of a V1
blockage. With an M2 end cap of more than 5 nm the deck would count the stack's
cut as capped and ask 27 nm instead of 30 nm. A trial that drew M2 to 8 nm
past the outer cuts at both ends of every pad (22,779 stacks) failed global
routing with an overflow near the bank columns, so the caps are not in this
run.

``make signoff`` ran in a fresh clone at commit 0a19b5c, whose flow files are
those of 206ee0d. It rebuilt synthesis, every layout stage and the GDS, wrote
the feed points, ran the whole sign-off and then the project's own checks. The
sign-off part took 5,160 s at ``-j 10``. The layout that it built is the same,
byte for byte, as the one built stage by stage in the working tree.

Sign-off figures (worst slack of each mode and corner, ns):

.. code-block:: text

   setup  func/SS  +0.0409   func/TT  +0.2194   func/FF  +0.3103
          shift/SS +8.9421   shift/TT +9.1354   shift/FF +9.2424
   hold   func/SS  +0.0220   func/TT  +0.0131   func/FF  +0.0051
          shift/SS +0.4441   shift/TT +0.3033   shift/FF +0.2237

   OPEN  drc          3 of 5 items passed
         rule/V0.M1.AUX.3: 2 markers, rule/V1.S.3: 34 markers (114 of 570 windows)
   OPEN  ir           drop/VDD: 11.921 % (at most 3), 83.4 mV at u_bank_z_1.u_ram (75.86, 86.64)
                      drop/VSS: 11.29 % (at most 3), 79 mV at u_bank_z_1.u_ram (75.86, 86.64)
   PASS  clocks       16 of 16 items passed
   PASS  slack, corners, electrical, parasitics, placement, power, lvs, gatesim,
         equiv, rtl, mutants, coverage, bench, structure, design, size, grid,
         routing, macros, crossings, sdc, constrained, exceptions, goals

   SIGNOFF OPEN isu_slice (not signed off): 25 passed; open: ir, drc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it to compare with. ``signoff lock`` in the working tree
passes.

The project's own checks, run by the same command on run 10: SLVT 9.5%, strap
share 20.5% of M6 and 22.7% of M7, nothing above M7, all 17 scan chains shift
in the routed netlist (13,467 flops), 0 unknown control outputs in 1,661
samples of the four-state simulation, the floorplan check, and a clk skew of
40.1 ps at SS and 31.6 ps at FF against the check's 50 ps bound, with a mean
insertion delay of 284.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Setup func/SS, sign-off
     - +41.8 ps
     - +40.9 ps
   * - Hold func/FF, sign-off
     - +4.1 ps
     - +5.1 ps
   * - Clock slew at TT, worst flop
     - 131.2 ps (5 pins over 60 ps)
     - 29.0 ps (u_forward), none over 60 ps
   * - Clock skew clk at SS / FF (own check)
     - 69.5 / 60.9 ps
     - 40.1 / 31.6 ps
   * - DRC rules beyond a stock block's (sampled markers)
     - V0.M1.AUX.3 1, V1.S.3 38
     - V0.M1.AUX.3 2, V1.S.3 34
   * - Drop VDD / VSS
     - 11.96% / 11.32%
     - 11.92% / 11.29%
   * - Cells, cell area
     - 89,996, 12,388 um2
     - 89,269, 12,288 um2
   * - Verdict
     - SIGNOFF FAIL (drc, clocks failed; ir open)
     - SIGNOFF OPEN (drc, ir open)

Not done in this run: the V1.S.3 and V0.M1.AUX.3 markers remain, and only the
sampled windows (114 of 570) were checked. A DRC-only pass on the same layout
with another draw of windows (``--seed 2``) found 25 V1.S.3 and 5
V0.M1.AUX.3 markers, so both rules are broken across the die and not in one
spot. The drop stays four times its
target, for the reason that the specification gives under "Power grid". The
hand-off views (``make handoff``) were written from this layout in the same
clone, one corner per session.
