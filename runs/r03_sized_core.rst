Run 3: core sized for placement, selects copied
================================================

Run 3 took the fixes of run 2: the core sized from the placed cell area
(173.8 x 278.4 um), 0.54 um between abutting SRAMs, the delay cells free for
hold, and the quarter and forward selects copied per lane.

.. code-block:: text

   place      WNS  +55.7 ps (ideal clocks)   utilization 47.7 %
   clock tree WNS  +43.3 ps  hold +8.1 ps
   global rt  WNS  -71.7 ps  TNS -544 ps     hold -3.3 ps at FF
   detailed   1 violation (M1 corner spacing)

   -80.7 ps  u_crossbar.quarter_select[1][2][5] -> u_issue.operand_q[879]
             launch clock 338.9 ps, capture clock 282.1 ps
             OR3x1 driving 23 fF: 151 ps, slew 273 ps

Setup repair on the global routes reached +33.7 ps, and the hold repair that
followed (3,616 buffers, mostly on scan inputs) and the incremental route
took it back to -71.7 ps. The worst path also carried 57 ps of clock skew
against it and slews near 270 ps on the register-word nets.

Sign-off timing on this layout (parasitics extracted by sign-off) read quite
differently from the flow's estimate on global routes: setup met at SS with
+184 ps, hold missed by 5.4 ps at FF (ports with no hold repair) and by 25 ps
in shift mode (rst_n into the reset synchronizer), and 30 pins broke the
320 ps slew limit, among them the clock gates' SE pins. The next run therefore
adds a flow-only slew target of 150 ps, times scan_en and hold from rst_n in
the flow, repairs limits before setup, and repairs the routed design on
extracted parasitics.
