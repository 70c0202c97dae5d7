Run 22: trial layout with the SRAMs in the corners
==================================================

Releases 1.1 and 1.2 drop 6.1% on VSS and 6.0% on VDD against the 3% target.
The ten SRAMs draw about two thirds of the workload's current, and in those
releases they stand in four columns west of centre, so their current crosses
half the die on M6 and M7 to reach the fed edges. Run 22 tries the other
answer: the present netlist laid out with two banks in each corner, flush
with the north or south edge and with the west or east margin, facing one
14 um channel, and the constant banks at the middle of the south and north
edges. The grid, scan, clock trees and every flow setting are release 1.1's.
The pins of the west and east edges move to the stretch between the corner
pairs, on M4 and on M6 between the straps, and the east edge's M6 pins also
stand in front of the east pairs, whose SRAMs block only M1 to M4.

The run is ``make final`` and ``make sources`` at commit b2a1459, with
``PNR_THREADS=10`` and an empty ``build/``, then
``signoff run signoff/isu_slice.toml --only power,ir -j 12`` and the bank
path report ``flow/report_banks.tcl`` of that commit. The next commit
reverts b2a1459, so that main keeps building release 1.2 until the new
floorplan is taken up in one commit.

.. image:: r22_corner_trial.png
   :width: 300

Floorplan
---------

The core and die are release 1.1's (178.5 x 285.7 um inside 182.8 x 290.0 um).

.. code-block:: text

   corner pair       49.640 wide, channel 16.200, banks 84.000 high
   middle band       84.000 to 201.660 (117.660 high)
   u_bank_x_1, u_bank_y_1   south-west   u_bank_x_0, u_bank_y_0   north-west
   u_bank_z_1, u_bank_w_1   south-east   u_bank_z_0, u_bank_w_0   north-east
   u_const_xy  south edge, x = 83.052    u_const_zw  north edge, x = 83.052
   plan_pins: west: 859 pins on 1101 places (M4 503, M6 356)
   plan_pins: east: 1367 pins on 2317 places (M4 410, M6 957)
   plan_pins: north: 126 pins on 431 places (M5 126)

The first east plan, with every pin between the east pairs (M4 at 0.144 um
and M6 at 0.128 um), found 1,293 places for 1,367 pins, so the east M6 pins
were allowed in front of the pairs. The grid stage checks that every M6 pin
keeps 0.1 um from the straps. Its first run stopped on ``alu_operand[29]``,
whose place had been checked against the strap by its centre line only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19, rebuilt here)
     - Run 22
   * - Global route: setup WNS at SS, hold WNS at FF (ps)
     - -18.4, +13.6
     - +55.6, +15.0
   * - Global-route overflow
     - 0
     - 0 (2,520 gcell edges over the adjusted capacity, all with free tracks)
   * - Routed and repaired: setup at SS, hold at FF (ps)
     - +29.9, +15.0
     - +73.8, +17.8
   * - Router DRC after repair
     - 0
     - 0
   * - Wire length
     - 1,307,078 um
     - 1,127,969 um
   * - Cells, area
     - 95,122, 12,918 um2
     - 92,185, 12,545 um2
   * - Workload power at TT
     - 77.06 mW
     - 73.66 mW (51.69 mW in the macros)
   * - Static drop, VDD
     - 5.96% (41.7 mV)
     - 2.90% (20.3 mV) at (109.2, 164.4)
   * - Static drop, VSS
     - 6.06% (42.4 mV)
     - 2.93% (20.5 mV) at (109.3, 164.2)

The timing figures are the flow's own, on its extraction. Sign-off's lines:

.. code-block:: text

   PASS  power        4 of 4 items passed, 552 s
   FAIL  ir           2 of 3 items passed, 1208 s
         fail pending/*: nothing fails under the pending row isu_slice:ir:*: remove the row
   figures: power_mw=73.658

The ir item failed only because the pending row had nothing left to excuse.
Both rails are within 3%.

Bank read paths
---------------

The west banks' read data pass through their collectors in the corner
channels and reach the crossbar in the middle of the die within the existing
stage. Worst setup at SS from each SRAM and from each bank's collector
registers, to register inputs:

.. code-block:: text

   u_bank_x_0.u_ram              280.4 ps  rd_out[123] -> u_bank_ctrl.debug_data[123]
   u_bank_x_1.u_ram              253.2 ps  rd_out[9]   -> u_bank_ctrl.debug_data[9]
   u_bank_y_0.u_ram              274.2 ps  rd_out[123] -> u_bank_ctrl.debug_data[123]
   u_bank_y_1.u_ram              306.3 ps  rd_out[18]  -> u_bank_ctrl.debug_data[18]
   u_bank_z_1.u_ram              237.3 ps  (worst SRAM)
   collector pair0 group 0 (x)   288.1 ps  -> u_issue.operand_q[621]
   collector pair0 group 1 (y)   296.3 ps  -> u_issue.operand_q[191]
   collector pair1 group 0 (x)   295.2 ps  -> u_issue.operand_q[621]
   collector pair1 group 1 (y)   278.5 ps  -> u_issue.operand_q[939]
   collector const group 0       221.0 ps  -> u_issue.operand_q[287] (worst collector)

Where the drop lies
-------------------

Mean drop of VSS in bins of 20 x 19 um, north at the top, in mV:

.. code-block:: text

    3.5   4.0   4.2   4.0   4.1   4.3   4.3   4.2   3.5
    6.5   7.0   8.5   8.3   8.7   8.6   8.7   7.3   6.6
    7.2   7.8  10.6  10.8  11.4  11.1  11.0   8.3   7.4
    7.3   7.9  12.3  12.9  13.5  13.3  12.8   9.2   8.4
    4.1   8.4  13.2  15.3  16.5  16.2  14.7  10.3   5.1
    3.6   9.3  13.4  16.0  17.4  17.0  15.0  11.3   5.7
    3.7   8.9  13.4  16.5  17.4  17.0  14.9  10.9   5.7
    3.6   8.0  12.3  15.7  17.2  16.7  14.8  11.0   5.3
    3.3   7.5  11.2  14.8  16.6  16.5  14.9  11.0   5.5
    3.2   7.2  10.7  14.1  16.1  16.3  14.5  10.9   5.2
    3.5   7.2  10.8  12.6  14.2  14.8  13.9  10.5   4.9
    6.7   7.2  10.8  11.3  12.0  12.2  12.0   8.6   7.9
    6.5   7.1   9.7   9.8  10.5  10.3  10.4   7.9   7.1
    5.9   6.5   7.9   7.8   8.0   8.2   8.4   7.1   6.4
    3.4   3.7   4.0   3.8   4.4   4.1   4.2   4.1   3.5

The drop now lies in the logic at the middle of the die, and no longer in
the SRAM field. Two causes, both of this layout and not of the floorplan,
raise it there:

- The placer packs the logic into the middle band at its density target of
  60%, and leaves the corner channels and the strips beside the constant
  banks almost empty (picture). The collectors, which belong in the channels
  beside their banks, stand in the middle. The logic's 22 mW therefore
  enters the grid where it lies furthest from every fed edge. The bins
  around the worst point average 17.4 mV.
- The peaks, 20.3 and 20.5 mV, sit on a cluster of clock buffers at the die
  centre: ``clkbuf_leaf_0_clk`` (BUFx16f), further leaf and gated-clock root
  buffers, and ``sram_clock_buffer_5`` and ``_7``. They draw 0.13 of the
  0.18 mW within 12 x 12 um of the worst point. The SRAM clock step hung
  five SRAMs on the root net or a leaf at the centre, and their clocks
  arrive at 162 to 429 ps against a 206.8 ps aim. The collectors' gated
  clocks have their roots at the centre as well, because their registers
  were placed there.

Release 2.0's layout removes both: it spreads the logic over the free area
with the collectors beside their banks, aims each SRAM clock from a tap near
its SRAM, and places each clock-gated group near its gate.

Outcome
-------

Both rails stay within 3% (2.90% and 2.93%), above the 2.8% that would pass
outright, and the drop map names the causes above, which the release's
layout removes. The west banks' read paths have more than 250 ps of setup
slack at SS in their existing stage, and global routing has no overflow. The
trial therefore passes its gate, and the respin goes on as release 2.0.

Not run: every other sign-off check. The timing figures come from the flow's
extraction and not from sign-off. The SRAM models are the kit's abstracts,
so the drop is an estimate, as in every earlier run.
