Run 9: M6 straps over the SRAMs, whole sign-off
===============================================

Run 9 is the flow at commit 90e8ad1 on the frozen RTL (aa6e64a). It keeps the
edge feed of run 8 and runs every M6 strap unbroken from the west to the east
edge, over the SRAMs too, where a second pass of the grid generator joins the
SRAM stripes of the strap's net that lie under it. The V1 blockages around
the rails' stacks are 30 nm wide. The whole sign-off run followed with
``--record``.

.. code-block:: text

   straps     M6 20.5 %   M7 22.7 %            (make check-straps)
   global rt  WNS -62.4 ps   TNS -178.9 ps
   routed     0 router violations
   repaired   WNS +27.8 ps    hold +5.4 ps (FF)   89,996 cells, 12,388 um2

Sign-off figures (worst slack of each mode and corner, ns):

.. code-block:: text

   setup  func/SS  +0.0418   func/TT  +0.2101   func/FF  +0.3013
          shift/SS +8.8374   shift/TT +9.0607   shift/FF +9.1857
   hold   func/SS  +0.0240   func/TT  +0.0126   func/FF  +0.0041
          shift/SS +0.4928   shift/TT +0.3373   shift/FF +0.2498

   FAIL  drc          3 of 5 items passed
         rule/V1.S.3: 38 markers, rule/V0.M1.AUX.3: 1 marker (114 of 570 windows)
   OPEN  ir           drop/VDD: 11.958 % (at most 3), 83.7 mV at u_bank_z_1.u_ram (75.86, 86.64)
                      drop/VSS: 11.324 % (at most 3), 79.3 mV at u_bank_z_1.u_ram (75.86, 86.64)
   FAIL  clocks       slew/func/TT and slew/shift/TT: 131.2 ps (at most 60),
                      u_issue.issue_opcode[32]$_DFF_P_/CLK; 5 of 13469 pins over
   PASS  slack, corners, electrical, parasitics, placement, power, lvs, gatesim,
         equiv, rtl, mutants, coverage, bench, structure, design, size, grid,
         routing, macros, crossings, sdc, constrained, exceptions, goals

   SIGNOFF FAIL isu_slice (not signed off): 25 passed; failed: drc, clocks;
   open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop fell from 19% to 12%. The bank field, which run 8 fed over M7 alone,
now drops 50 to 75 mV, and the west and east strips 5 to 20 mV. The worst
points are the SRAMs of column z, where the analysis hangs each macro's 4 mW
on its pins in the middle of the field. The sheet estimate of the
specification (45 mV at the centre, with an even load) is thus a lower bound:
the SRAMs draw 40% of the current at ten points, and the rails and vias add
their part. The average drop on VDD is 21 mV (3.0%).

The clock slew item is new. The leaf buffer of one gated branch of u_issue
stands at (86.6, 136.9) um and drives two flops 41 and 43 um away, at
x = 43.4 and 127.3 um, over one leaf net, which reaches 131.2 ps at TT. Both
this item and V1.S.3 were found in this run and added to ``signoff/pending``
after the run had read it, so the verdict is FAIL and not OPEN.

The shift-mode miss of run 7 (-67 ps from rst_n into the fabric side's view
of the core reset) is gone (+8.84 ns at SS), because the shift constraints now
bound that path like hresetn.

V1.S.3 is back at 38 markers, although the V1 blockage grew from 12 to 30 nm.
At (42.115, 147.97) the marker lies between the last V1 cut of a rail stack
under a VSS M7 strap and a router V1 whose lower edge sits 29.5 nm above that
cut and 5 nm to its right, on the edge of the blockage: the corners stand
29.9 nm apart, for 30 nm. A blockage of 40 nm leaves room for the router's
grid; it is not in this run. V0.M1.AUX.3 fell from 5 markers to 1.

The project's own checks on run 9: SLVT 10.7%, strap share 20.5% of M6 and
22.7% of M7, nothing above M7, all 17 scan chains shift in the routed netlist
(16 of 837 to 838 flops on clk, one of 65 on hclk), and a clk skew of 69.5 ps
at SS (60.9 ps at FF) against the check's 50 ps bound, with a mean insertion
delay of 286 ps. The skew grew from 53.1 ps in run 7; the earliest flops are
in u_issue and u_intake and the latest in the gated previous-result store.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (feed along M7)
     - Run 8 (edge feed)
     - Run 9 (edge feed)
   * - Drop VDD / VSS
     - 3.49% / not reported
     - 18.98% / 19.27%
     - 11.96% / 11.32%
   * - Setup func/SS, sign-off
     - +38.8 ps
     - not timed
     - +41.8 ps
   * - Hold func/FF, sign-off
     - +7.4 ps
     - not timed
     - +4.1 ps
   * - DRC rules beyond a stock block's (sampled markers)
     - V0.M1.AUX.3 2, V1.S.3 38, V5.M5.EN.1 30
     - V0.M1.AUX.3 5, V1.S.3 17
     - V0.M1.AUX.3 1, V1.S.3 38
   * - Clock skew clk at SS (own check)
     - 53.1 ps
     - not run
     - 69.5 ps
