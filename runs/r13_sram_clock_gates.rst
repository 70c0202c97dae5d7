Run 13: SRAM clock gates, and routing from M2
=============================================

Run 13 is the third attempt at the drop, on the current itself. The
sign-off power report of run 10 split the workload's 90.7 mW as 67.4 mW in
the macros (each 4 mW of the specification's figure plus its own 3.0 mW),
14.2 mW combinational, 6.0 mW sequential and 3.1 mW in the clock trees. Of
each SRAM's own power, 2.70 mW was internal power on its clock pin:

.. code-block:: text

   u_bank_z_1.u_ram  fakeram_256x128  internal 2.700 mW  switching 0.219 mW  leakage 0.129 mW
   u_bank_z_1.u_ram.ce_in  toggle 4.56e+08/s, high 46.7% of the time

The macro's view charges its clock pin on every edge, enabled or not, while
the workload enables a bank in 47% of the cycles and a constant bank in 38%.
Each SRAM wrapper now clocks its macro through a clock gate on its chip
enable (commit 164e9b7). The clock tree stage hangs the gate instead of the
SRAM on the register tree.

The first layout (run 13a, routed on M1 to M7 as before):

.. code-block:: text

   ir     drop/VSS 5.99 % 41.9 mV, drop/VDD 5.84 % 40.9 mV at (90.2, 148.2), the z-w channel
          SRAM pins: u_bank_z_0 39.4 mV, u_bank_y_0 36.7 mV, u_bank_z_1 36.2 mV
          workload power 76.1 mW; each SRAM 1.2 to 1.7 mW of its own
   slack  setup func/SS +0.0231 ns (rst_n to fetch_ready)   hold func/FF +0.0162 ns
   drc    rule/V0.M1.AUX.3: 5 markers; rule/V1.S.3: none (pending row to be removed)
   coverage, mutants, structure, rtl, equiv, crossings: pass

V1.S.3 is gone with the M2 rails of run 11. V0.M1.AUX.3 remained: at
(165.86, 175.90) the router had drawn M1 next to the V0 of an AOI22xp5, so
that the M1 under the V0 was wider than the V0. The kit's own flow routes
from M2 up and never draws M1, and the detailed router now does the same
(commit cf950ce). The second layout (run 13b) routed with no violation, and
its default draw of DRC windows found neither rule:

.. code-block:: text

   FAIL  drc  3 of 5 items passed
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row: remove the row
         fail pending/rule/V1.S.3: nothing fails under the pending row: remove the row
         note: the deck ran on 111 of the die's 551 windows
         note: 120823 markers lie in 11 rules that stock blocks break too, and are not judged

The gates cost setup through the SRAM clocks. Each gate's clock pin was hung
at the root net from up to 165 um away, because no tap near the SRAM was
early enough once the gate's own delay was counted, and the SRAM clocks came
in at 281 to 378 ps against a target of 225 ps. The gate, an ICGx1, also gave
the SRAM's 25 fF clock pin 180 to 200 ps of slew at TT, against 42 to 62 ps
in run 10. Run 14 takes a tap only within 40 um of the gate and sizes the
gate to ICGx4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13a
   * - Workload power
     - 92.7 mW
     - 76.1 mW
   * - Worst drop
     - 7.87% VDD
     - 5.99% VSS
   * - Setup, func/SS
     - +49.0 ps
     - +23.1 ps
   * - Hold, func/FF
     - +16.7 ps
     - +16.2 ps
