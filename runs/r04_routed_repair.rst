Run 4: repair on the routed database
====================================

Run 4 added the routed repair stage (rounds of extraction, repair and
routing), high-effort repair, the 150 ps slew target and scan_en timed in the
flow.

.. code-block:: text

   place      WNS  +29.2 ps (ideal clocks)
   clock tree WNS   +5.0 ps  hold +8.0 ps
   global rt  WNS  -31.9 ps  TNS -129 ps     89,903 cells, no overflow
   routed     WNS  +42.0 ps  hold -1.1 ps    (flow extraction, before repair)
   repaired   WNS  +41.8 ps  hold +5.1 ps

Sign-off on this layout:

.. code-block:: text

   setup/func/SS   +0.180 ns     hold/func/FF  +0.0018 ns
   removal/shift/SS -0.023 ns    rst_n to u_core_reset.first_stage
   electrical      fetch_data[5], fetch_valid meet logic with no buffer
   routing         DRT-0233: V9 does not have any vias
   drc, lvs        every cell off its place in the GDS

Three faults came out of sign-off, none of them in timing of the functional
mode:

* The seven-layer LEF kept V9 and the pad layer, which the router's checker
  refuses without vias. Both are now dropped.
* The flow's GDS stream placed flipped rows about the wrong origin, because
  its layer set-up named the technology LEF alone. An own KLayout script now
  reads every cell LEF with the DEF.
* Two inputs had no port buffer, and the removal check from rst_n was never
  repaired. The placement stage now buffers every port, and the flow checks
  hold from rst_n.

The clock check found 93 ps of skew on clk, with the gated collector branches
latest, so the clock stage now evens out the trees (run 5).
