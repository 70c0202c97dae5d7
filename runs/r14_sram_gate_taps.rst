Run 14: whole sign-off with the SRAM gates, hold short at one input
===================================================================

Run 14 is ``make signoff`` in a fresh clone at commit 7bcf924, at 10 router
threads, with ``--record``. Against run 13b it bounds the SRAM gates' taps to
40 um and sizes the gates to ICGx4. Its layout is the same, byte for byte in
the DEF, as the one built stage by stage in the working tree.

The SRAM clocks now come from leaf and mid-level nets near each gate, 228 to
300 ps against a mean register arrival of 285 ps at SS, and u_bank_z_0 at
366 ps, whose only tap within 40 um was a mid-level net.

.. code-block:: text

   global rt  WNS -79.1 ps   TNS -637.3 ps
   routed     0 router violations
   repaired   WNS +19.0 ps   hold +15.1 ps (FF)   92,116 cells, 12,564 um2

   setup  func/SS  +0.0366 ns (rst_n to const_ready)
   hold   func/SS  +0.0309   func/FF  +0.0089 ns (scan_in[14] to u_forward.result_q[257]/SI)
          shift/FF +0.0089
   PASS   drc  3 of 3 items passed (111 of 551 windows)
   PASS   design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
          crossings, grid, placement, lvs

The DRC pass found neither V1.S.3 nor V0.M1.AUX.3. Two other draws of
windows on the same layout (``--seed 2`` and ``--seed 3``) are recorded below.

One endpoint missed the 10 ps of hold that the top level needs: the path from
``scan_in[14]`` to the scan input of u_forward.result_q[257] read +8.9 ps in
sign-off at FF, where the flow had repaired it to at least 15 ps. The next
endpoint read +10.1 ps. The outside delays of the ports count from the
register nearest the mean clock arrival (``at_mean_arrival``). Sign-off picks
that register at each corner alone, and here it took
u_crossbar.register_select[5][9], clocked at 158.7 ps at FF, 19.8 ps before
the capturing flop. The flow loads both corners at once and picks the
register that is nearest the mean at both, so it read the same input's hold
about 6 ps better. Runs 15 and 16 time every input's hold 10 ps early in the
flow (``FLOW_PORT_HOLD_MARGIN``), against the register that each session
picks.

A second draw of DRC windows on this layout (``--seed 2``) passed as well. A
third (``--seed 3``) was stopped unfinished when run 16 superseded the
layout. The rest of this sign-off run (drop, clocks, power) was left to run
on the side and is not quoted here.
