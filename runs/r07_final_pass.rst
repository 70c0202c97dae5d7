Run 7: first full pass to sign-off
==================================

Run 7 is the flow at commit 8df1ab0 on the frozen RTL (aa6e64a): the core
sized for 47% after placement with the port buffers in (178.6 x 286.2 um),
every port buffered, the clock trees evened out, scan_en and hold from rst_n
timed in the flow, the routed repair, and the GDS streamed by the project's own
script. The whole sign-off run followed with ``--record``.

.. code-block:: text

   place      utilization 47.4 %   WNS +50.6 ps (ideal clocks)
   clock tree WNS +10.1 ps         hold +8.1 ps
   global rt  WNS -13.6 ps         TNS -21.1 ps
   routed     WNS +16.3 ps         hold +5.6 ps   (flow extraction, before repair)
   repaired   WNS +15.1 ps         hold +7.9 ps   92,882 cells, 12,768 um2

Sign-off figures (worst slack of each mode and corner, ns):

.. code-block:: text

   setup  func/SS  +0.0388   func/FF  +0.2935   shift/SS +8.8137   shift/TT +9.0410
   hold   func/SS  +0.0296   func/FF  +0.0074   shift/SS +0.5505   shift/TT +0.3762

   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 6 items passed
         rule/V0.M1.AUX.3: 2, rule/V1.S.3: 38, rule/V5.M5.EN.1: 30 markers
         (114 of 570 windows sampled; 83,298 markers in 15 rules that stock
         blocks break too are not judged)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants, coverage, bench, equiv, rtl, crossings, structure, placement

The removal miss of run 4 from rst_n into the reset synchronizer is gone in
shift mode (+0.376 ns at TT), because the flow now checks hold from rst_n.
Setup at SS fell from +0.180 ns in run 4 to +0.039 ns, as the core grew by 5%
for the port buffers and the 150 ps slew target.

The three DRC rules come from vias. V5.M5.EN.1 sits at the east and west edges
of the SRAM columns, where the macro grid's via stacks meet the end of the M6
straps, and V1.S.3 beside the M7 straps, where the stacks from the M1 rails
meet the router's V1; the router does not know either rule, which the
technology LEF lacks. They stay open for the next pass on the grid.

The project's own checks on run 7: SLVT 6.3%, strap share 1.1% of M6 and
12.9% of M7, nothing above M7, every scan chain shifts in the routed netlist
(16 chains of 837 to 838 flops on clk, one of 65 on hclk), no control output
unknown after reset, and a clk skew of 53.1 ps at SS (47.8 ps at FF) against
the check's 50 ps bound, with a mean insertion delay of 312 ps.
