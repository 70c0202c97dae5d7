Run 16: input hold margin at the routed repair, stopped before the clock check
==============================================================================

Run 16 is ``make signoff`` in a fresh clone at commit b270f6b. It sets the
inputs' hold 10 ps early in the routed repair alone (``FLOW_PORT_HOLD_MARGIN``).
Its layout up to detailed routing is the same, byte for byte in the DEF, as
run 14's, and the routed repair then added 187 cells for the inputs.

.. code-block:: text

   before repair  fast  hold WNS   2.6 ps (with the inputs' margin)
   repaired       slow  setup WNS +19.0 ps   fast hold WNS +15.1 ps   92,303 cells

   worst endpoint of each mode and corner (ns)
   setup  func/SS  +0.0366   func/TT  +0.1985   func/FF  +0.2765
          shift/SS +0.0763   shift/TT +0.3483   shift/FF +0.4998
   hold   func/SS  +0.0309   func/TT  +0.0231   func/FF  +0.0106
          shift/SS +0.0309   shift/TT +0.0231   shift/FF +0.0106
   OPEN   ir  drop/VDD 6.1197 %, 42.8 mV at clkbuf_1_0__f_clk (90.342, 148.23)
              drop/VSS 6.0659 %, 42.5 mV at clkbuf_1_0__f_clk (90.342, 148.5)
   PASS   drc (default draw, 111 of 551 windows), and --seed 2 and --seed 3
   PASS   design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
          crossings, placement, grid, lvs, power, macros, electrical, parasitics,
          slack, corners

Hold at FF is now +10.6 ps, from +8.9 ps in run 14. The run was stopped
before its clock check finished, because run 14's clock tree, which this run
shares, had failed the clock slew limit at TT (71.3 ps at two collector flops
in the z-w channel, against 60 ps). Run 17 bounds the clock leaves more
tightly. The drop map's worst places are the z-w channel at the height where
the quarter pairs meet, as in runs 11 and 13.
