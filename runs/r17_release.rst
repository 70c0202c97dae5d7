Run 17: tighter clock leaves, whole sign-off and hand-off from a clean checkout
================================================================================

Run 17 is ``make signoff PNR_THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``
in a fresh clone at commit ab85e00, followed by ``make handoff`` in the same
clone. It changes one setting against run 16: the registers on one clock leaf
span at most 25 um (``CTS_LEAF_SPAN``, from 40 um), because run 14's tree,
which run 16 shared, broke the clock slew limit at TT at two collector flops
26 um from their leaf buffer in the z-w channel.

.. code-block:: text

   tree built  estimated skew of clk 39.5 ps, slew 37.5 ps (run 14: 46.6 ps, 46.8 ps)
   global rt   WNS -18.4 ps   TNS -85.1 ps
   routed      0 router violations
   repaired    WNS +29.9 ps   hold +15.0 ps (FF)   95,122 cells, 12,918 um2

Sign-off figures (worst endpoint of each mode and corner, ns):

.. code-block:: text

   setup  func/SS  +0.0392   func/TT  +0.1828   func/FF  +0.2607
          shift/SS +0.0677   shift/TT +0.3304   shift/FF +0.4745
   hold   func/SS  +0.0365   func/TT  +0.0251   func/FF  +0.0132 (u_const_zw.u_ram/wd_in[8])
          shift/SS +0.0365   shift/TT +0.0251   shift/FF +0.0132

   OPEN  ir     drop/VDD: 5.9621 % (at most 3), 41.7 mV at clkbuf_1_0__f_clk (91.044, 136.35)
                drop/VSS: 6.061 % (at most 3), 42.4 mV at clkbuf_leaf_4_clk (98.55, 197.64)
   PASS  clocks 16 of 16 items passed (clock slew 26.3 ps at TT, skew 49.9 ps)
   PASS  drc    3 of 3 items passed (111 of 551 windows)
   PASS  slack, corners, electrical, parasitics, placement, power, lvs, grid, macros,
         gatesim, equiv, rtl, mutants, coverage, bench, structure, design, size,
         crossings, sdc, constrained, exceptions, goals

   SIGNOFF OPEN isu_slice (not signed off): 26 passed; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two more draws of DRC windows on the same layout passed, each with neither
V1.S.3 nor V0.M1.AUX.3:

.. code-block:: text

   --seed 2   PASS  drc  3 of 3 items passed (111 of 551 windows)
   --seed 3   PASS  drc  3 of 3 items passed (111 of 551 windows)

The workload drew 77.1 mW: 52.1 mW in the macros, 15.6 mW combinational,
6.1 mW sequential and 3.3 mW in the clock trees (run 10: 90.7 mW, of which
67.4 mW in the macros). The lock check was not applicable in the clone, which
has no locked copy beside it, and ``signoff lock`` passes in the working tree.

The project's own checks on run 17: SLVT 9.2%, strap share 20.5% of M6 and
24.6% of M7, nothing above M7, all 17 scan chains shift in the routed netlist
(13,467 flops), 0 unknown control outputs in 1,661 samples of the four-state
simulation of the RTL and of the netlist, and the floorplan check with the
east pin order. The clock check failed its own bound: clk skew 53.4 ps at SS
(44.0 ps at FF) against 50 ps, with a mean late arrival of 298.8 ps. Run 14
read 54.5 ps there, so the miss came with the SRAM gates and the new grid
and not with the tighter leaves, and it was not diagnosed further. Because
that check failed, ``make signoff`` stopped before the four-state check,
which was then run by hand in the same clone (``make check-xprop``) and
passed.

``make handoff`` wrote the views from the routed database, each Liberty view
in a session of its own corner, and ``make check-abstract`` compared each
with the block: every port group agreed within 1.0 ps at SS, TT and FF, and
the fabric reset's setup differed by 170 to 215 ps, which the integration
notes explain. ``make check-abstract-selftest`` failed, as it must, on the SS
view timed at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 17
   * - Setup, worst endpoint, func/SS
     - +40.9 ps
     - +39.2 ps
   * - Hold, func/FF
     - +5.1 ps
     - +13.2 ps
   * - Clock slew at TT, worst register
     - 29.0 ps
     - 26.3 ps
   * - Worst drop
     - 11.92% (VDD)
     - 6.06% (VSS)
   * - DRC, V1.S.3 and V0.M1.AUX.3
     - 34 and 2 markers
     - none in three draws
   * - Workload power
     - 90.7 mW
     - 77.1 mW
   * - Standard cells
     - 89,269
     - 95,122
