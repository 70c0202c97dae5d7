Run 25: release 2.0
===================

``make signoff PNR_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit a4778b9 with an empty ``build/``, in a folder
beside the locked limits, so that sign-off's lock check compared them. It
exited 0 after 2 h 45 min 10 s on 15 cores (peak memory 18.4 GB): about
10 minutes to the GDS, and the rest in the sign-off run and the own checks.
``make handoff``, ``make check-abstract`` and ``make readme-picture`` then
ran in the same checkout. Further DRC draws ran on the same GDS, each with
its own output folder, while and after the sign-off run ran.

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

   placement      utilization 47.5%
   global route   setup +14.8 ps at SS; 771 gcell edges over the adjusted
                  capacity by 794 tracks, all with free tracks (no overflow)
   routed         setup +38.9 ps at SS, hold +38.6 ps at SS and +15.7 ps at FF
                  0 router DRC violations, wire 1,181,916 um
   cells          92,227 cells, 13,112.8 um2, 7,586 taps, 10 macros
   SRAM clocks    211.8 to 255.6 ps at SS at the tree stage, against an
                  aim of 226.8 ps (60 ps before the mean register arrival)
   M7 pairs       6 of 30 moved off a keep-out, by -1.904 to +2.050 um

Sign-off figures
----------------

.. code-block:: text

   setup/func/SS     +47.1 ps  fetch_wave[1] to u_bank_ctrl.fetch_address[6]
   setup/shift/SS   +187.9 ps
   hold/func/SS      +38.1 ps  u_intake.intake_data[132] to u_intake.intake_data[92] (scan path)
   hold/func/FF      +15.5 ps  the same path
   output_hold/FF    +50.2 ps  u_issue.g_lane[1].lane_q[25] to alu_operand[505]
   drop/VDD          2.5641 % (at most 3), 17.9 mV at clkbuf_2_1__f__014653_ (102.492, 183.87)
   drop/VSS          2.627 % (at most 3), 18.4 mV at _072122_ (100.305, 184.14)
   power             74.32 mW on the workload at TT, 51.66 mW of it in the SRAMs
   clock             clk mean arrival 293.8 ps SS, 229.3 ps TT, 194.8 ps FF;
                     skew 36.5 ps; port registers within 15.1 ps of their mean at SS;
                     slew 25.4 ps at TT (at most 60)
   hclk              mean arrival 90.2 ps SS, 69.8 ps TT, 58.7 ps FF
   electrical        0 pins over slew or capacitance limits
   routing           0 opens, 0 shorts, 0 rule violations
   drc               0 violations on 114 of the die's 570 windows
   size              53,224 logic cells (53,319 synthesized cells with ties)
   die               183.114 x 290.520 um, 53,198 um2 (at most 53,700)

Own checks
----------

.. code-block:: text

   check_straps: M6: 133 straps, 931 of 4539 tracks taken, 20.5 % (limit 25 %)
   check_straps: M7: 64 straps, 704 of 2861 tracks taken, 24.6 % (limit 25 %)
   check_vt_share: SLVT 4.9 % (limit 25 %)
   check_scan: passed, 17 chains shift 13467 flops
   check_clock_tree: clock corner registers   min ps  mean ps   max ps   spread   offset limit ps  SRAMs (ps)
   check_clock_tree: clk   slow     13404    301.1    320.0    341.9     40.8     21.8     50.0  10 at 174.4 to 238.8
   check_clock_tree: clk   fast     13404    196.3    209.6    222.6     26.3     13.3     50.0  10 at 101.1 to 155.7

The spread of ``clk`` at the registers fell from 53.4 ps (release 1.1) to
40.8 ps at SS, with a gate per lane on the operand and result registers.
By the own check, on its own extraction of the routed wires, the SRAM
clocks arrive 81 to 146 ps before the mean register arrival at SS, against
the 60 ps aimed at the tree stage, where they stood at 211.8 to 255.6 ps
against a mean of 286.8 ps. The own check's mean (320.0 ps) reads 26 ps
above sign-off's (293.8 ps), so part of the gap lies in the two
extractions; the rest was not traced. Sign-off's setup and hold pass with
it, and no stage re-aims the SRAM clocks on the routed wires.

Hand-off
--------

``make handoff`` wrote every view, and ``make check-abstract`` passed: each
port group of each corner's Liberty view agrees with the routed block within
1.2 ps in setup and 0.8 ps in hold, the fabric reset aside (+173.0 to
+244.1 ps, as the integration notes explain).

DRC draws
---------

Sign-off's DRC checks 114 of the die's 570 windows of 10 um (19 x 30) in
each run. Beside the sign-off run's own draw, seven more ran on the same
GDS, ``signoff run signoff/isu_slice.toml --only drc --seed N`` at ``-j 3``
or ``-j 4``, each with its own ``--out``, for seeds 2, 3, 4, 5, 8, 9 and
10, and each passed with no marker (44 to 56 minutes each, side by side
with the sign-off run). A draw of seed 6 was stopped unfinished. Which
windows each draw checked was read from the clipped GDS of each window in
its output folder. Together the eight draws checked 322 of the 570
windows. The map shows them (``#``), north at the top, with the y of each
row's south edge in um:

.. code-block:: text

   ...................  280.8
   .......#.#.........  271.2
   ...##.....#...#.#.#  261.5
   .........#........#  251.8
   ...........##..##..  242.1
   ..#...#...##....##.  232.4
   ...#.#########.###.  222.7
   .#..##########.##..  213.0
   #....#.###########.  203.4
   ..#################  193.7
   ###################  184.0
   #################.#  174.3
   #.######.##########  164.6
   ##########.########  154.9
   #####.#############  145.3
   .#################.  135.6
   .##.##############.  125.9
   #..###############.  116.2
   ##.#.#############.  106.5
   ..#################   96.8
   #..###############.   87.2
   ..##..########.###.   77.5
   #..#.#########.###.   67.8
   #...#.#..##.#..##..   58.1
   ..#..#.........#...   48.4
   ..#.......#.#..##..   38.7
   .#...#..#..#...#...   29.1
   ...#.....#.......#.   19.4
   .........#.......#.    9.7
   ...##..#.....#.#...    0.0

Of the 248 windows that no draw checked, 94 lie more than half over an
SRAM, 60 partly over one, 20 in the outer ring of windows along the die
edge, and 74 elsewhere, mostly in the channels between the paired banks of
each corner (columns 3 and 17 from the west) and in the middle column
beside the constant banks. The draws fell mostly on the logic.
