Run 12: M6 straps every 3.78 um, stopped at global routing
==========================================================

Run 12 tried the strap geometry as the second attempt at the drop. Each M6
strap must stay 0.288 um wide and centred on a rail of its own net, since a
wider one covers the other net's rails and their stacks, so the only way to
more M6 metal is a shorter pitch. The pitch went from 4.32 to 3.78 um (the
next multiple of the 0.54 um rail pitch), which takes the M6 share from 20.5%
to 23.4% of the tracks and adds 14% of M6 metal. Everything else was run 11.

Global routing failed:

.. code-block:: text

   [WARNING GRT-1285] 2331 nets must cross the edge of the area from (83.2, 107.7)
   to (100.9, 149.9) um, but at these settings the router counts 2162 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the channel between the z and w bank columns, at the height
where the two quarter pairs meet, which the bank read buses cross on M6. The
pitch was not kept. M7 is at 24.6% and its straps are already at the widest
width that the layer allows (0.544 um), so no further strap metal fits on
either layer.
