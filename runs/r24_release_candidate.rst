Run 24: the first release 2.0 layout, stopped at the drop
==========================================================

Run 24 was the release run of release 2.0: ``make signoff
PNR_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
checkout with an empty ``build/``. A first attempt at commit 483c89c ended
when its machine was shut down, after the flow and part of sign-off. The
second, at commit 812d27c (the same flow, newer documents), built the same
layout, and beside its sign-off run, sign-off's power and drop checks ran on
the same GDS with an output folder of their own (``--only power,ir -j 3``),
so that the drop was known before the whole run ended. The drop failed, so
the sign-off run was stopped after its DRC check, and the grid changed
(run 25).

Flow
----

.. code-block:: text

   global route   setup +9.8 ps at SS; 868 gcell edges over the adjusted
                  capacity by 902 tracks, all with free tracks (no overflow)
   routed         setup +24.3 ps at SS, hold +43.4 ps at SS and +15.0 ps at FF
                  0 router DRC violations, wire 1,197,641 um
   cells          94,976 cells, 13,168.0 um2, utilization 47.7% after placement
   SRAM clocks    212.0 to 259.2 ps at SS against an aim of 214.9 ps

Sign-off
--------

Passed before the run was stopped: size, design, structure, bench (16 of
16), coverage, equiv, rtl, gatesim (24 of 24), grid, mutants, lvs,
crossings, macros, placement and drc (the default draw of 114 of the die's
570 windows). Lock read N/A, since the checkout stood where the locked
limits were not found; run 25 runs in a checkout beside them. Not run:
timing, clocks, routing, electrical, parasitics, corners and the own checks.

Power, workload at TT: 74.52 mW, of which 51.67 mW in the SRAMs. The drop:

.. code-block:: text

   drop/VDD  3.2803 % (at most 3), 23 mV at clkbuf_0__014644_ (129.384, 209.25)
   drop/VSS  3.0507 % (at most 3), 21.4 mV at clkbuf_0__014644_ (129.384, 209.52)

The worst spots of each rail, at least 6 um apart, from the voltage maps:

.. code-block:: text

   VDD 22.96 mV 3.28%  (129.4, 209.2) clkbuf_0__014644_
   VDD 18.36 mV 2.62%  (129.8,  82.3) rebuffer15888
   VDD 17.94 mV 2.56%  ( 97.1, 184.9) _071856_
   VSS 21.36 mV 3.05%  (129.5, 209.5) FILLER_768_2358
   VSS 18.43 mV 2.63%  (130.0,  82.1) PHY_EDGE_ROW_296_3_Right_3576
   VSS 18.37 mV 2.62%  ( 99.9, 164.7) clkbuf_1_0__f_clk

Cause
-----

The two worst spots lie at the west ends of the rows beside the north-east
and south-east SRAM pairs (``u_bank_z_0`` and ``u_bank_z_1``, whose keep-out
begins at x = 130.126 um). The M7 pairs stand every 6.08 um, and pair 21
fell on that keep-out: its VDD strap (130.18 to 130.72 um) lay over the
keep-out and its VSS strap over the SRAM, so no rail of those rows reached a
stack there. The rows were fed from pair 20 alone, 5.5 um (VDD) and 4.4 um
(VSS) from their ends. The 28 uW root buffer of
``u_forward.g_lane[0].u_result_gate`` (BUFx16f) stood 4.5 um from its VDD
stack at such a row end. Trial 23d showed the same spot. The rest of the die
dropped at most 2.63%.

The same happens wherever a pair falls on a keep-out band beside rows: at
the west and east edges of the constant banks, at the east edge of the west
pairs, and at both ends of the east pairs' channel. The fix (commit after
812d27c) moves each such pair onto the rows, 0.2 um from the band, and
keeps the strap count; six of the 30 pairs move. Its layout, at the same
thread count and in a scratch checkout, routed with setup +38.9 ps at SS and
hold +15.7 ps at FF, and sign-off's power and drop checks on it (``--only
power,ir``) read 74.32 mW and:

.. code-block:: text

   VDD 17.95 mV 2.56%  (102.5, 183.9) FILLER_672_1858
   VDD 17.81 mV 2.54%  (108.8, 179.0) sram_clock_buffer_8
   VSS 18.39 mV 2.63%  (100.3, 184.1) _072122_
   VSS 18.38 mV 2.63%  ( 93.1, 184.1) FILLER_673_1683

The worst drop is back in the middle band, over the logic. The strap check
counts 24.6% of the M7 and 20.5% of the M6 tracks, as before, and the
project's clock check passes (spread 40.8 ps at SS, largest offset 21.8 ps).
Run 25 is the release run of that commit.
