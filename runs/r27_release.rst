Run 27: release 2.1
===================

``make signoff PNR_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 4e86684 with an empty ``build/``, in a folder
beside the locked limits, so that sign-off's lock check compared them. It
exited 0 after 1 h 33 min 52 s on 15 cores (peak memory 19.8 GB): about
five minutes to the GDS, and the rest in the sign-off run and the own
checks. ``make handoff``, ``make check-abstract`` and ``make readme-picture``
then ran in the same checkout. Further DRC draws ran on the same GDS, each
with its own output folder, while and after the sign-off run ran.

The run carries the two RTL mends of release 2.1 and the port buffer fix
that run 26 called for (``r26_release_attempt.rst``).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS isu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: floorplan (with the east pin order), straps, layers
above M7, scan shift, SLVT share, clock tree and unknown control outputs.
``runs/signoff.csv`` holds the recorded figures.

Flow
----

.. code-block:: text

   placement      utilization 48.2%; hwdata[11], res_data[79], [94] and [95]
                  buffered again after setup repair
   global route   setup +12.4 ps at SS; 745 gcell edges over the adjusted
                  capacity by 908 tracks, all with free tracks (no overflow)
   routed         setup +49.4 ps at SS, hold +39.1 ps at SS and +15.0 ps at FF
                  0 router DRC violations, wire 1,161,672 um
   cells          91,202 cells, 12,772.3 um2, 7,586 taps, 10 macros
   SRAM clocks    201.7 to 254.8 ps at SS at the tree stage, against an
                  aim of 214.0 ps
   M7 pairs       6 of 30 moved off a keep-out, as in run 25

Sign-off figures
----------------

.. code-block:: text

   setup/func/SS     +58.3 ps  rst_n to const_ready (output, under the 1,000 ps bound)
                     +60.2 ps  rst_n to u_intake.illegal_count_q[4][3] (through the test-mode mux)
   setup/shift/SS   +130.7 ps  u_ahb.held_address[1] to u_ahb.response_data[8]
   hold/func/SS      +37.7 ps  u_crossbar.quarter_select[1][3][2] to [1][3][3] (scan path)
   hold/func/FF      +15.8 ps  u_intake.intake_data[174] to u_intake.intake_data[152] (scan path)
   output_hold/FF    +45.5 ps  u_issue.g_lane[0].lane_q[173] to alu_operand[173]
   drop/VDD          2.7683 % (at most 3), 19.4 mV at clkbuf_leaf_2_clk (94.338, 146.07)
   drop/VSS          2.8126 % (at most 3), 19.7 mV at clkbuf_leaf_2_clk (94.338, 145.8)
   power             74.46 mW on the workload at TT, 51.66 mW of it in the SRAMs
   clock             clk mean arrival 269.2 ps SS, 208.6 ps TT, 176.4 ps FF;
                     skew 36.6 ps; port registers within 16.3 ps of their mean at SS;
                     slew 26.4 ps at TT (at most 60)
   hclk              mean arrival 81.9 ps SS, 63.3 ps TT, 53.3 ps FF
   electrical        0 pins over slew or capacitance limits; 0 ports on logic
   routing           0 opens, 0 shorts, 0 rule violations
   drc               0 violations on 114 of the die's 570 windows
   mutants           96.7% (29 of 30), control 90% (18 of 20); survivors 4, 100, 106
   size              52,988 logic cells (53,089 synthesized cells with ties)
   die               183.114 x 290.520 um, 53,198 um2 (at most 53,700)

The worst setup slack in functional mode now lies on ``rst_n``, whose paths
to the ready outputs and, through the test-mode mux, to core registers are
bounded at 1,000 ps, and every other path has more slack.

The drop rose from 2.63% (run 25) to 2.81%, at a leaf buffer of the clock
tree in the middle of the die, where the logic is densest. The grid and the
feed points are those of run 25; the new placement put the buffer there. It
stays under the 3% limit, and the top level's share of the limit falls from
0.37% to 0.19%.

Own checks
----------

.. code-block:: text

   check_straps: M6: 133 straps, 931 of 4539 tracks taken, 20.5 % (limit 25 %)
   check_straps: M7: 64 straps, 704 of 2861 tracks taken, 24.6 % (limit 25 %)
   check_vt_share: SLVT 7.3 % (limit 25 %)
   check_scan: passed, 17 chains shift 13467 flops
   check_clock_tree: clock corner registers   min ps  mean ps   max ps   spread   offset limit ps  SRAMs (ps)
   check_clock_tree: clk   slow     13404    276.7    295.0    314.6     37.9     19.6     50.0  10 at 196.0 to 233.2
   check_clock_tree: clk   fast     13404    178.6    191.3    205.8     27.2     14.5     50.0  10 at 103.0 to 149.9
   xcheck: 1661 samples of 7 control outputs, 0 unknown

By the own check the SRAM clocks arrive 62 to 99 ps before the mean register
arrival at SS, against the 60 ps aimed at the tree stage (81 to 146 ps in run
25).

Hand-off
--------

``make handoff`` wrote every view. ``make check-abstract`` failed: the worst
slack of each port group agrees within 1.9 ps at every corner, but at three
ports the Liberty view's arc is slower than the block by more than the 5 ps
tolerance:

.. code-block:: text

   SS  res_data[209]  setup  abstract 473.0, block 478.4, difference -5.4
   SS  res_data[196]  setup  abstract 478.8, block 484.1, difference -5.4
   SS  res_data[209]  hold   abstract -135.4, block -140.6, difference 5.2
   TT  const_data[24] hold   abstract -120.6, block -125.7, difference 5.2
   TT  res_data[209]  hold   abstract -119.0, block -124.3, difference 5.4
   FF  res_data[209]  setup  abstract 514.8, block 520.0, difference -5.2

In run 25 every group agreed within 1.2 ps. Each of these ports drives one
inverter or buffer that repair put there; the cause of the difference was
not traced, and the integration notes tell the top level to time these
ports flat or keep 6 ps of hold margin on them.

DRC draws
---------

Sign-off's DRC checks 114 of the die's 570 windows of 10 um (19 x 30) in
each run. Beside the sign-off run's own draw, more ran on the same GDS,
``signoff run signoff/isu_slice.toml --only drc --seed N -j 3``, each with its
own ``--out``, for seeds 2 to 16, 25 to 29 minutes each, two to four side
by side. Each passed with no judged marker. Which windows each draw checked
was read from the clipped GDS of each window in its output folder.

Together the sixteen draws (seeds 2 to 16 and the sign-off run's own)
checked 361 of the 570 windows. Of the 209 that no draw checked, 114 lie more
than half over an SRAM, 39 partly over one, 12 in the outer ring along the die
edge, and 44 elsewhere, mostly in the south and north bands beside the
constant banks. The map shows the checked windows (``#``), north at the top,
with the y of each row's south edge in um:

.. code-block:: text

   ...#......#.....#..  280.8
   ......###.##.......  271.2
   ...#.#....#....##..  261.5
   ..#...#.#.#.....#..  251.8
   ..#......#.###.##..  242.1
   ..##..######...##..  232.4
   ...#.#########.##..  222.7
   ..##.#########.##..  213.0
   .###.############..  203.4
   ###################  193.7
   ###################  184.0
   ###################  174.3
   ###################  164.6
   ###################  154.9
   ###################  145.3
   ##################.  135.6
   ##################.  125.9
   #.#################  116.2
   ##################.  106.5
   .##################   96.8
   #..################   87.2
   ..##.#########.###.   77.5
   ..##.#########.##..   67.8
   ..##..#..#..#..##..   58.1
   ..#..#.#.......#...   48.4
   ..##......#.#..##..   38.7
   ..##.#..#..#...##..   29.1
   ..##.#.#..#.....#..   19.4
   ..........#..#.....    9.7
   ..##...#.....#.##..    0.0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (release 2.0)
     - Run 27 (release 2.1)
   * - Setup at SS, functional and shift
     - +47.1 ps, +187.9 ps
     - +58.3 ps, +130.7 ps
   * - Hold at SS and FF
     - +38.1 ps, +15.5 ps
     - +37.7 ps, +15.8 ps
   * - Drop, VDD and VSS
     - 2.56%, 2.63%
     - 2.77%, 2.81%
   * - Power at TT
     - 74.32 mW
     - 74.46 mW
   * - Cells, cell area
     - 92,227, 13,112.8 um2
     - 91,202, 12,772.3 um2
   * - Wire
     - 1,181,916 um
     - 1,161,672 um
   * - Clock spread at SS, own check
     - 40.8 ps
     - 37.9 ps
   * - SLVT share
     - 4.9%
     - 7.3%
   * - Timing model check
     - passed (within 1.2 ps)
     - failed at three ports (5.2 to 5.4 ps)
   * - DRC windows checked
     - 322 of 570 (eight draws)
     - 361 of 570 (sixteen draws)
   * - ``make signoff`` time
     - 2 h 45 min (another machine)
     - 1 h 34 min
