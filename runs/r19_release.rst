Run 19: whole sign-off and hand-off from a clean checkout, with the clock check read as its rule
================================================================================================

Run 19 is ``make signoff PNR_THREADS=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``
in a fresh clone at commit 77ee813 with an empty ``build/``, followed by
``make handoff``, ``make check-abstract``, ``make check-abstract-selftest``
and ``make check-own-selftest`` in the same clone. Against run 17 it changes
only the project's clock check, which now bounds each register's offset from
the mean arrival and reports the spread (run 18 gives the reason), and the
pending list, which lost the clock check's row. The flow is unchanged, so
the layout repeats run 17's: the final DEF and every hand-off view but the
GDS are byte for byte equal to run 17's, and the GDS differs only in the
time stamps of its records (1,704 bytes of 275,301,788).

``make signoff`` took 1 h 55 min and exited with 0.

.. code-block:: text

   repaired    WNS +29.9 ps   hold +15.0 ps (FF)   (flow, as run 17)

Sign-off figures (worst endpoint of each mode and corner, ns):

.. code-block:: text

   setup  func/SS  +0.0392   func/TT  +0.1828   func/FF  +0.2607
          shift/SS +0.0677   shift/TT +0.3304   shift/FF +0.4745
   hold   func/SS  +0.0365   func/TT  +0.0251   func/FF  +0.0132
          shift/SS +0.0365   shift/TT +0.0251   shift/FF +0.0132

   OPEN  ir     drop/VDD: 5.9621 % (at most 3), 41.7 mV at clkbuf_1_0__f_clk (91.044, 136.35)
                drop/VSS: 6.061 % (at most 3), 42.4 mV at clkbuf_leaf_4_clk (98.55, 197.64)
                average drop 15.1 mV (VDD) and 15.4 mV (VSS)
   PASS  clocks port registers of clk within 18.9 ps of their mean at SS (at most 50),
                clock slew 26.3 ps at TT (at most 60), skew figure 49.9 ps
   PASS  drc    3 of 3 items passed
   PASS  slack, corners, electrical, parasitics, placement, power, lvs, grid, macros,
         gatesim, equiv, rtl, mutants, coverage, bench, structure, design, size,
         crossings, sdc, constrained, exceptions, goals

   SIGNOFF OPEN isu_slice (not signed off): 26 passed; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two more draws of DRC windows on the run's own GDS passed, each with no
V1.S.3 or V0.M1.AUX.3 marker:

.. code-block:: text

   --seed 2   PASS  drc  3 of 3 items passed (111 of 551 windows)
   --seed 3   PASS  drc  3 of 3 items passed (111 of 551 windows)

The workload drew 77.06 mW: 52.06 mW in the macros, 15.61 mW combinational,
6.10 mW sequential and 3.29 mW in the clock trees. The recorded figures
(``runs/signoff.csv``) equal run 17's. The lock check was not applicable in
the clone, which has no locked copy beside it; ``signoff lock`` passes in the
working tree.

The project's own checks, all run by ``make signoff`` and all passed:

.. code-block:: text

   check_floorplan: passed (pins, east pin order, routing layers)
   check_straps: M6 133 straps, 20.5 % (limit 25 %); M7 64 straps, 24.6 % (limit 25 %)
   check_gds_layers: passed, nothing above M7
   check_scan: passed, 17 chains shift 13467 flops
   check_vt_share: passed, SLVT 9.2 % (limit 25 %)
   check_clock_tree: clock corner registers   min ps  mean ps   max ps   spread   offset limit ps  SRAMs (ps)
   check_clock_tree: clk   slow     13404    277.7    298.8    331.1     53.4     32.4     50.0  10 at 218.7 to 330.5
   check_clock_tree: clk   fast     13404    178.5    193.3    222.4     44.0     29.2     50.0  10 at 134.4 to 205.4
   check_clock_tree: hclk  slow        65     75.2     75.8     76.5      1.3      0.8    125.0  -
   check_clock_tree: hclk  fast        65     43.2     43.8     44.5      1.3      0.7    125.0  -
   check_clock_tree: passed
   xcheck: 1661 samples of 7 control outputs, 0 unknown (RTL and routed netlist)

``make check-abstract`` passed at SS, TT and FF (tolerance 5.0 ps): every
port group of the Liberty view came within 1.0 ps of the routed block at SS,
0.9 ps at TT and 0.7 ps at FF, and the fabric reset's setup stood apart as in
run 17 (1003.4 against 788.6 ps at SS, 1064.3 against 894.3 ps at FF). Each own check failed on its bad case
(``make check-own-selftest``: SLVT, clock with a 1 ps bound, four-state,
timing model), and ``make check-abstract-selftest`` failed on the SS view
timed at FF, as it must.
