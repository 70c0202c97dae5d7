Run 11: rails joined as in the kit, M5 over the SRAMs, M7 edge feed
===================================================================

Run 11 is a trial layout built stage by stage in the working tree at 10
router threads, with the grid of commit daf4829 and the hold margins of
8509355, on the frozen RTL. It was judged by sign-off's ``slack``, ``ir`` and
``drc`` checks alone (``--only``), and it answers three findings of run 10.

The V1.S.3 markers came from the rails' via stacks. Each stack began on the
M1 rail with a short M2 pad that ended 2 nm past its V1 cut, and the deck then
wanted 30 nm from that cut to the router's own V1 cuts. The kit's own grids
lay an M2 rail over the M1 rail and join the two along their length, so no
pad end exists. The grid now does the same, and the stacks to M7 start on
the M2 rail. The V1 blockages of runs 9 and 10 are gone.

Run 10 dropped most at u_bank_z_1.u_ram, about twice what the sheet estimate
gives for an even load. An SRAM's supply pins are M4 stripes every 0.768 um,
and an M6 strap joined one only where it lay right over a stripe of its own
net, so each macro's 7 mW entered at a few points. M5 stripes of 0.12 um now
cross each SRAM every 2.16 um, alternating VDD and VSS, and take every M4
stripe of their net up to the M6 straps (7,591 new V4 vias).

The west and east feed had been the M6 strap ends, although the top level
joins the grid on M7. An M7 edge strap of each net now runs the full height
of the west and east die margins, every M6 strap joins the edge strap of its
net, and the edge straps carry the pins and the feed points. The pdngen M7
pairs moved 1.53 um west so that the east margin holds its two edge straps.
The strap check reads 24.6% of the M7 tracks (64 straps, from 60) and 20.5%
of M6.

.. code-block:: text

   ir    drop/VDD  7.87 %  55.1 mV  at (94.6, 167.1), the channel between columns z and w
         drop/VSS  7.83 %  54.8 mV
         SRAM pins: u_bank_z_0 49.1 mV, u_bank_y_0 46.0 mV, u_bank_z_1 45.5 mV
         workload power 92.7 mW
   slack setup func/SS +0.0490 ns   hold func/FF +0.0167 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - VDD drop, worst
     - 11.92% (83.4 mV) at u_bank_z_1.u_ram
     - 7.87% (55.1 mV) in the z-w channel
   * - Setup, func/SS
     - +40.9 ps
     - +49.0 ps
   * - Hold, func/FF
     - +5.1 ps
     - +16.7 ps
   * - Standard cells after the flow
     - 89,269
     - 100,722

With the SRAM current now entering along each macro's height, the worst
place moved from an SRAM pin to the middle of the field, as the sheet
estimate has it. The hold margin of 15 ps at FF took about 9,000 more hold
buffers than the 5 ps of run 10.

Not checked on this layout: DRC. Its ``drc`` pass read a GDS that was copied
before the new one had been written, so its markers belong to an older
layout and are not quoted. Run 13, on the same grid, gives the DRC figures.
