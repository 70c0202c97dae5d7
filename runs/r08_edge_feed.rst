Run 8: supply fed at the block edges
====================================

A second review of the plan (finding S1 in the design review) showed that the
drop of run 7 rested on a feed along every M7 strap, which the top level
cannot make, because no layer lies above M7. Run 8 is the first layout whose
drop is measured with feed points only at the strap ends on the die edge. Its
grid is that of commit 86098bd with a clearance of 0.5 um between the M6 row
straps and the SRAMs: M7 pairs every 6.08 um from the north to the south
edge, M6 row straps every 4.32 um from the west edge to the first SRAM column,
between the columns and on to the east edge, and the macro grids' own M6
straps over the SRAMs. The RTL, netlist and floorplan are those of run 7.

.. code-block:: text

   straps     M6 20.0 %   M7 22.7 %            (make check-straps)
   global rt  WNS -41.2 ps   TNS -138.9 ps
   routed     14 router violations, all M6 spacing at the east edge of column z
   repaired   WNS +6.0 ps    hold +5.3 ps (FF)   89,253 cells, 12,555 um2

Sign-off on run 8 (``--only ir,drc,routing,grid``):

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          rule/V1.S.3: 17, rule/V0.M1.AUX.3: 5 markers
                      (114 of 570 windows); rule/V5.M5.EN.1 is gone
   OPEN  ir           drop/VDD: 18.984 % (at most 3), 133 mV at u_bank_x_1.u_ram (25.64, 86.64)
                      drop/VSS: 19.272 % (at most 3), 135 mV at rebuffer19568 (85.59, 152.28)

The drop map of ``ir/VDD.voltage.csv`` explains the figure. The west strip
drops under 1 mV and the east region about 20 mV, because their M6 straps run
to the edge. The bank field between x = 17 and 117 um drops 80 to 133 mV. An
M6 row strap there stops short of each SRAM column, and the macro grid's M6
straps over a column lie at other heights, so no M7 strap joins the two. The
field is then fed over M7 alone, from the north and south edges, about
150 um away, and the sheet estimate for M7 alone at this share (0.0103 V / f
with f = 0.089) is 116 mV, close to what was measured.

The 14 router violations lie where the macro grid of column z reached 0.48 um
into the SRAM's halo to meet an M7 strap, 16 nm from the end of a row strap.
Sign-off's routing check leaves spacing between supply wires to drc, whose
sampled windows did not fall on them.

Fix for run 9: the M6 straps run unbroken from edge to edge, over the SRAMs
too, and join the SRAM stripes of their own net that lie under them, through
a second pass of the grid generator with only the macros' connections. The
macro grids' own straps are gone, so nothing stands at the SRAM edges. The V1
blockages around the rails' stacks grow from 12 to 30 nm, because the router
keeps its cuts out of a blockage but no further, and 17 V1.S.3 markers were
left at 12 nm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (feed along the M7 straps)
     - Run 8 (edge feed)
   * - Strap share M6 / M7
     - 1.1% / 12.9%
     - 20.0% / 22.7%
   * - Drop VDD / VSS
     - 3.49% / not reported
     - 18.98% / 19.27%
   * - DRC rules beyond a stock block's (sampled markers)
     - V0.M1.AUX.3 2, V1.S.3 38, V5.M5.EN.1 30
     - V0.M1.AUX.3 5, V1.S.3 17
   * - Setup at the end of the flow
     - +15.1 ps
     - +6.0 ps

Not run on run 8: timing sign-off, the bench on the netlist, LVS and the
remaining checks, because the grid was changed again at once.
