Run 23: layout trials for release 2.0
=====================================

Run 22 dropped 2.90% on VDD and 2.93% on VSS with the SRAMs in the
corners, 0.5 mV under the limit. Its peaks sat on clock buffers at the
centre of the die, over logic that the placer had packed into the middle
band at its density target of 60%. Run 23 tried the changes that the run 22
record names, one or two at a time, each through routing, with sign-off's
power and drop checks (``--only power,ir``, each with its own ``--out``).
The trials ran in scratch checkouts at 6 or 7 router threads, so their
layouts are not the release's. Trials 23b to 23d already have release 2.0's
RTL (counters that hold at 0xFFFF, a clock gate per lane on the operand and
result registers).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run 22
     - Setup at SS, routed (flow, ps)
     - Worst drop, VDD and VSS
     - Worst bin (20 x 19 um), VSS
   * - 22
     - none
     - +73.8
     - 2.90%, 2.93%
     - 17.45 mV
   * - 23a
     - placement density 0.42
     - +35.6
     - 2.90%, 3.07% (21.5 mV at ``sram_clock_buffer_6``)
     - 16.40 mV
   * - 23b
     - 23a, and each SRAM buffer 15 um from its tap towards its SRAM
     - +29.6
     - 2.66%, 2.63% (feed points of the old outline)
     - 16.86 mV
   * - 23c
     - 23b at density 0.50
     - +49.5
     - 2.61%, 2.69% (feed points of the old outline)
     - 17.05 mV
   * - 23d
     - commit 3b87a7f: 23c with the widened tap search and delay cells
     - +31.9
     - 3.27%, 3.13% (22.9 mV at ``clkbuf_0__014644_``)
     - 16.84 mV

The lower density spreads the logic beyond the middle band and lowers the
background by about 1 mV. In 23a it also moved the SRAM buffers: the tap
search put eight of them on one first-level tree net in the middle of the
die, side by side, and the drop there rose 5 mV over the surroundings. With
the buffers moved towards their SRAMs (23b, 23c) the peaks fell to about
2 mV over the background. Trials 23b and 23c kept the feed points of the
previous outline, because the release RTL's larger netlist had grown the
die from 182.844 x 289.980 um to 183.114 x 290.520 um, which put the east
edge's points 0.3 um off its edge straps. Their figures lack the east feed
and read high. Trial 23d, with the feed points written for its outline,
dropped 16.8 mV in its worst bin but 22.9 mV at one cell: the root buffer
(BUFx16f, 28 uW) of ``u_forward.g_lane[0].u_result_gate`` stands at the end
of a row beside the north-east pair's west bank, where the nearest stack
from the rails to M7 is 4 um away and no rail continues to the east.

.. code-block:: text

   23d  VDD: worst 22.87 mV at (129.4, 209.2) clkbuf_0__014644_, worst bin mean 16.46 mV
        VSS: worst 21.88 mV at (129.4, 209.5) FILLER_768_2356,   worst bin mean 16.84 mV

SRAM clocks
-----------

The tap rule was tried four ways on 23d's placement, clock tree stage only
(SS, against a target 60 ps before the mean register arrival of 274.9 ps):

.. list-table::
   :header-rows: 1

   * - Rule
     - SRAM clocks (ps)
   * - Nearest net within 10 ps of the aim, widening to 160 um, HB4xp67 padding
     - 225.8 to 249.8
   * - The same with HB2xp67
     - 199.4 to 247.5
   * - The latest early net anywhere
     - 199.7 to 258.2
   * - The root for every SRAM, buffer half way, HB2xp67 padding
     - 206.3 to 259.2

The release takes the last: every SRAM buffer leaves the middle of the
die, and the north and middle SRAMs land within 5 ps of the target. The
south banks stay up to 44 ps late, 160 um from the root.

Clock gates
-----------

A report of every clock gate's registers on 23a's layout showed the
largest groups spread over most of the die height:

.. code-block:: text

   u_issue.u_operand_gate.u_icg     1005 regs  120.3 x 206.0 um
   u_forward.u_result_gate.u_icg     320 regs   74.8 x 239.8 um
   u_collector_pair1...g_cycle[2]    128 regs   53.0 x 193.6 um

Each lane's operand and result registers stand beside its own half of the
east edge, so the RTL now gives each lane a gate of its own (commit
18dca18). The collectors were left as they are.

Not run: every other sign-off check on the trials. Trials 23b and 23c read
high on the drop for the reason above.
