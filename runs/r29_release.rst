Runs 28 and 29: release 2.2
===========================

Both runs are ``make signoff PNR_THREADS=10 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 32b909d with an
empty ``build/``, in a folder beside the locked limits, so that sign-off's
lock check compared them. The checkout carries the mend of release 2.2
(commit 145e5d7: the west ready outputs fall one edge before the reset edge,
and each port takes only what its ready output shows) and the testbench that
fails on the release 2.1 RTL (commit 32b909d).

Run 28 exited 0 after 1 h 35 min on 15 cores (peak memory 18.4 GB) with
SIGNOFF PASS and every own check passing. Its output folder was lost when
the machine was replaced, before its further DRC draws were summed up and
this record was written; what is left of it is the figures that it recorded
in ``runs/signoff.csv``. Run 29 ran the same command on the same commit on
the new machine. It exited 0 after 1 h 20 min 37 s (peak memory 18.4 GB),
about five minutes of it to the GDS, and recorded the same 16 figures as run
28, digit for digit. The sign-off and own-check figures of run 28 that
were read from its reports before they were lost (the slacks, drop, power,
clock arrivals, skew and slew, cells, DRC markers and own checks) are the
same in run 29. The figures below are those of run 29. ``make
handoff``, ``make check-abstract`` and ``make readme-picture`` then ran in
run 29's checkout, and further DRC draws ran on its GDS, each with its own
output folder, while and after the sign-off run ran.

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

   placement      utilization 46.6%; setup +75.1 ps at SS; no input port
                  needed its buffer again after setup repair
   global route   setup +16.4 ps at SS, hold +15.1 ps at FF; 2,158 gcell
                  edges over the adjusted capacity by 2,183 tracks, all with
                  free tracks (no overflow)
   routed         0 router DRC violations after five passes, wire 1,164,421 um
   repair         setup +35.2 ps at SS, hold +38.8 ps at SS and +15.3 ps at FF
   cells          91,124 cells, 12,652.8 um2, 7,586 taps, 10 macros
   SRAM clocks    195.9 to 265.3 ps at SS at the tree stage, against an
                  aim of 215.1 ps
   M7 pairs       6 of 30 moved off a keep-out, as in runs 25 and 27

Sign-off figures
----------------

.. code-block:: text

   setup/func/SS     +49.7 ps  fetch_wave[0] to u_intake.ready_q/D
   output_setup/SS   +50.7 ps  rst_n to const_ready (under the 1,000 ps bound)
   setup/shift/SS   +191.9 ps  u_ahb.held_address[9] to u_ahb.response_data[25]
   hold/func/SS      +37.2 ps  u_crossbar.register_select[13][1] to [13][2] (scan path)
   hold/func/FF      +15.5 ps  the same path
   output_hold/FF    +47.0 ps  u_issue.opcode_q[36] to alu_opcode[36]
   drop/VDD          2.6843 % (at most 3), 18.8 mV at clkbuf_0__014644_ (100.386, 195.21)
   drop/VSS          2.78 % (at most 3), 19.5 mV at clkbuf_0__014644_ (100.386, 194.94)
   power             74.07 mW on the workload at TT, 51.64 mW of it in the SRAMs
   clock             clk mean arrival 272.2 ps SS, 212.5 ps TT, 181.3 ps FF;
                     skew 29.0 ps; port registers within 14.0 ps of their mean at SS;
                     slew 26.4 ps at TT (at most 60)
   hclk              mean arrival 92.8 ps SS, 72.5 ps TT, 62.1 ps FF
   electrical        0 pins over slew or capacitance limits; 0 ports on logic
   routing           0 opens, 0 shorts, 0 rule violations
   drc               0 violations on 114 of the die's 570 windows
                     (111,973 markers in 11 rules that stock blocks break too, not judged)
   mutants           100% (30 of 30), control 90% (18 of 20); survivors 100, 105
   size              52,257 logic cells (52,338 synthesized cells with ties)
   die               183.114 x 290.520 um, 53,198 um2 (at most 53,700)

The worst functional setup path runs from the input ``fetch_wave[0]`` to
the intake's ready register, and the bounded path from ``rst_n`` to
``const_ready`` follows it within 1 ps. Mutant 4 (``rst_n`` held at 1 in
the test-mode reset mux), which survived in run 27, is now caught, by
``+test=core_reset``.

The drop fell from 2.81% (run 27) to 2.78% on VSS. Its worst point moved
from a clock buffer at the die's centre (run 27) to one just south of the
north register banks; the grid and the feed points are those of release
2.0.

Own checks
----------

.. code-block:: text

   check_floorplan: core 178.794 x 286.200 um, utilization 46.6 % (target 47, allowed 40 to 55)
   check_floorplan: height over width 1.60 (target 1.6, long edges west and east)
   check_straps: M6: 133 straps, 931 of 4539 tracks taken, 20.5 % (limit 25 %)
   check_straps: M7: 64 straps, 704 of 2861 tracks taken, 24.6 % (limit 25 %)
   check_gds_layers: passed, nothing above M7
   check_vt_share: SLVT 5.0 % (limit 25 %)
   check_scan: passed, 17 chains shift 13467 flops
   check_clock_tree: clock corner registers   min ps  mean ps   max ps   spread   offset limit ps  SRAMs (ps)
   check_clock_tree: clk   slow     13404    282.0    298.0    314.7     32.7     16.7     50.0  10 at 179.8 to 238.5
   check_clock_tree: clk   fast     13404    183.4    196.2    208.7     25.3     12.8     50.0  10 at 102.1 to 156.5
   xcheck: 1661 samples of 7 control outputs, 0 unknown

By the own check the SRAM clocks arrive 60 to 118 ps before the mean register
arrival at SS, against the 60 ps aimed at the tree stage (62 to 99 ps in run
27). Sign-off's setup and hold pass with it.

Hand-off
--------

``make handoff`` wrote every view. ``make check-abstract`` failed: the worst
slack of each port group agrees within 1.6 ps at every corner (the fabric
reset apart, whose bound the model cannot carry), but at four ports the
Liberty view's arc differs from the block by more than the 5 ps tolerance:

.. code-block:: text

   SS  fetch_valid    hold   abstract -126.5, block -121.1, difference -5.4
   SS  res_data[116]  setup  abstract  483.6, block  489.7, difference -6.1
   SS  res_data[70]   setup  abstract  483.4, block  489.3, difference -6.0
   SS  res_data[116]  hold   abstract -150.2, block -156.1, difference  5.8
   SS  res_data[70]   hold   abstract -146.0, block -151.1, difference  5.1
   TT  res_data[70]   setup  abstract  505.1, block  511.1, difference -6.0
   TT  res_data[116]  setup  abstract  507.3, block  513.2, difference -6.0
   TT  res_data[116]  hold   abstract -127.2, block -133.3, difference  6.0
   TT  res_data[70]   hold   abstract -123.6, block -129.6, difference  6.0
   TT  res_data[115]  hold   abstract -128.7, block -133.8, difference  5.1
   FF  res_data[116]  setup  abstract  519.9, block  525.6, difference -5.7
   FF  res_data[70]   setup  abstract  517.6, block  523.1, difference -5.5
   FF  res_data[116]  hold   abstract -120.1, block -125.4, difference  5.2

The difference is abstract less block: in setup the model is pessimistic at
these ports, and in hold it is optimistic at the three ``res_data`` ports by
up to 6.0 ps and pessimistic at ``fetch_valid``. In run 27 three other ports
failed by 5.2 to 5.4 ps. The cause was not traced; the integration notes
tell the top level to time these ports flat or keep 7 ps of hold margin on
them. ``make readme-picture`` drew the same picture, byte for byte, as from
run 28's DEF.

DRC draws
---------

Sign-off's DRC checks 114 of the die's 570 windows of 10 um (19 x 30) in
each run. Beside the sign-off run's own draw, more ran on run 29's GDS,
``signoff run signoff/isu_slice.toml --only drc --seed N -j 3``, each with its
own ``--out``, for seeds 2 to 16, about 23 minutes each, one to four
side by side. Each passed with no judged marker. Which windows each draw
checked was read from the clipped GDS of each window in its output folder:
the M7 straps run the die's height and the M6 straps its width, so the
clipped M7 gives a window's x range and the clipped M6 its y range. Run 28's
own draw, nine more on a GDS of the same geometry (seeds 2 to 10, no judged
marker in any) and four that were still running (seeds 11 to 14) were lost
with its folder and are not counted.

Together the 16 draws (seeds 2 to 16 and the sign-off run's own)
checked 386 of the 570 windows. Of the 184 that no draw checked,
79 lie more than half over an SRAM, 42 partly over one, 9 in
the outer ring along the die edge, and 54 elsewhere. The map shows
the checked windows (``#``), north at the top, with the y of each row's south
edge in um:

.. code-block:: text

   ..........#.....#..  280.8
   ......####.#.......  271.2
   ...####...#...#.#.#  261.5
   .#......###......##  251.8
   ..#.......#.#..##..  242.1
   ..#.####..#...####.  232.4
   .#.#.#############.  222.7
   .#############.###.  213.0
   ##.#.#############.  203.4
   .##################  193.7
   ###################  184.0
   ###################  174.3
   ###################  164.6
   ###################  154.9
   ###################  145.3
   ###################  135.6
   ###################  125.9
   #.#################  116.2
   ##.################  106.5
   .##################   96.8
   #..################   87.2
   ..################.   77.5
   #.##.#########.###.   67.8
   #...#.#..#..#..##..   58.1
   #.#..#.#.......#...   48.4
   ..###.....###..##..   38.7
   .###.#..#..#..##..#   29.1
   ..##.#.#.##....#.#.   19.4
   .........##..#...#.    9.7
   #..##..#...###.##..    0.0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (release 2.1)
     - Run 29 (release 2.2)
   * - Setup at SS, functional and shift
     - +58.3 ps, +130.7 ps
     - +49.7 ps, +191.9 ps
   * - Hold at SS and FF
     - +37.7 ps, +15.8 ps
     - +37.2 ps, +15.5 ps
   * - Drop, VDD and VSS
     - 2.77%, 2.81%
     - 2.68%, 2.78%
   * - Power at TT
     - 74.46 mW
     - 74.07 mW
   * - Cells, cell area
     - 91,202, 12,772.3 um2
     - 91,124, 12,652.8 um2
   * - Synthesized cells
     - 53,089
     - 52,338
   * - Wire
     - 1,161,672 um
     - 1,166,323 um
   * - Clock spread at SS, own check
     - 37.9 ps
     - 32.7 ps
   * - SLVT share
     - 7.3%
     - 5.0%
   * - Mutants, all and control
     - 96.7%, 90%
     - 100%, 90%
   * - Timing model check
     - failed at three ports (5.2 to 5.4 ps)
     - failed at four ports (5.1 to 6.1 ps)
   * - DRC windows checked
     - 361 of 570 (sixteen draws)
     - 386 of 570 (16 draws)
   * - ``make signoff`` time
     - 1 h 34 min
     - 1 h 35 min (run 28), 1 h 21 min (run 29)

What was not checked
--------------------

* DRC of the windows that no draw checked (above).
* The SRAMs have typical-only timing and power views, so the arcs through
  them, the drop and the power are estimates.
* The testbench's new reset case does not cover a handshake at the second
  edge after the fall of ``rst_n``, an item first presented after that
  edge, or a beat queued behind another or held back by a full queue; it
  reaches bundles at those edges only through the model's check that the
  core takes only what the ready outputs show.
