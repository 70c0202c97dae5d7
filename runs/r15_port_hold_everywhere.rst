Run 15: input hold margin in every stage, stopped at global route
=================================================================

Run 15 is ``make signoff`` in a fresh clone at commit 6887c58. It set the
inputs' minimum delay 10 ps early in every stage of the flow, from the
floorplan on, to cover the hold that sign-off read 6 ps worse than the flow
at one input in run 14.

The clock tree stage's hold repair then buffered the inputs' paths as well,
the placement moved, and global routing ended far from timing, so the route
stage stopped before detailed routing, as ``ROUTE_MAX_SETUP_MISS`` (100 ps)
asks:

.. code-block:: text

   slow  setup WNS   -128.9 ps  TNS    -1366.5 ps  hold WNS     35.7 ps
     -128.9  u_crossbar.issue_odd$_DFF_P_/QN -> u_issue.operand_q[172]$_DFF_P_/D
   Error: route.tcl, 35 route: timing after global routing is too far off to route in detail

The worst path is internal to the crossbar and does not touch a port, so the
loss came from the moved placement, not from the inputs' buffers. Run 14 had
-79.1 ps at the same point. Run 16 sets the margin in the routed repair
alone.
