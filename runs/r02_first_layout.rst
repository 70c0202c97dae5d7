Run 2: first layout
===================

The netlist of run 1 went through every stage to GDS, on a core sized from the
synthesized cell area at 47% (162 x 260 um).

.. code-block:: text

   place      WNS  +41.9 ps  (ideal clocks)   utilization 53.7 %
   clock tree WNS  +15.8 ps  hold +8.1 ps     70,700 cells
   global rt  WNS  -38.4 ps  TNS -469 ps      74,500 cells, no overflow
   detailed   18 violations, 11 of them M4 spacing where SRAMs abut

   -38.4  cells 724.7  wires 155.6  u_crossbar.quarter_select[5] -> u_issue.operand_q[736]
   -32.4  cells 768.5  wires 104.1  u_forward.forward_select[7]  -> u_issue.operand_q[760]

Three faults were found, and each got a fix in the next run:

* The core was sized before scan, taps and repair, which grew the cell area
  from 7,194 um2 to 10,122 um2, so placement ran at 53.7% against the 47%
  target. The floorplan now sizes the core from the netlist area times 1.40.
* Each quarter-select flop drove 768 AND gates and each forward-select flop
  320, so most of the 725 ps of cells on the worst paths were buffer trees.
  The RTL now keeps eight copies of the quarter select (one per lane and
  component) and ten of the forward select (one per lane and slot).
* Columns y and z stood 0.02 um apart and the stacked banks touched, which
  left M4 spacing faults between their pins. Abutting macros now stand
  0.54 um apart.

Hold repair inserted about 8,600 buffers, because the delay cells were barred
by the weak-cell pattern. They are now free for hold repair.
