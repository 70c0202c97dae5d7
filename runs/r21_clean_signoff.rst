Run 21: release 1.2's make signoff from a clean checkout
========================================================

Run 21 is ``make signoff PNR_THREADS=10 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh clone at commit 01fb960 with an empty
``build/``, run the way the README tells a new user to. It is the first
complete ``make signoff`` with the two sign-off runs one after the other
(run 20 had them side by side, and the kernel stopped the ECO's).

It exited with 0 after 6 h 37 min, about 3 h 05 min for each sign-off run,
where the README had estimated 3 h 30 min in all from runs 19 and 20b.

.. code-block:: text

   SIGNOFF OPEN isu_slice (not signed off): 27 passed; open: ir
   SIGNOFF OPEN isu_slice_eco1 (not signed off): 28 passed; open: ir

The frozen check passed 7 of 7 items, every own check passed on both
releases, and ``runs/signoff.csv`` came out unchanged, so every recorded
figure equals runs 19 and 20b.

The run's logs were not kept, so this record holds only the lines above.
The README now gives the time of this run.
