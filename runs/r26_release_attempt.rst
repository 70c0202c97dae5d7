Run 26: first release 2.1 run, stopped on a port without a buffer
=================================================================

Release 2.1 mends two faults of release 2.0's RTL (commit ae996a3):

* A bundle accepted one cycle after a fetch beat of its wavefront lost its
  result to that beat. The intake offered ``bundle_ready`` on a wavefront
  mask built from the queue's valid entries alone, so a beat taken at the
  position-3 edge was missed. With the beat's writes blocked at E1, E5, E9
  and E13 by earlier bundles and the intake held off from E4, the beat was
  written at E21, after the bundle's own write at E17. The mask now also
  marks ``fetch_wave`` while a beat is pushed.
* The core reset synchronizer cleared its stages at once, so ``core_rst_n``
  fell at any point of the cycle and reached about 13,600 synchronous-reset
  bits at spread times. The store's entry select and the bank write enable
  could take the reset one edge apart, and the bank word then took three
  quarters of another wavefront's results. Both stages are now plain flops,
  the core takes the assertion at the third edge at which ``rst_n`` is low,
  and ``rst_n`` gates only the west ready outputs directly.

The testbench's fetch run now fails on the release 2.0 RTL at the bundle's
accepting edge (``bundle_ready 1, expected 0``), and the reset spread check
fails on a copy of the RTL with the old synchronizer with a bank word that
holds neither its old value nor the whole result.

Trials before the run
---------------------

Three layouts ran to the routed GDS in the working tree, each in about four
minutes:

* The mended netlist, 11,431 um2 after the placement scaling, gave a core
  one row taller (178.794 x 286.470 um) than release 2.0's. Commit 37019d2
  holds the outline by the core cell area (11,408 um2), and the floorplan of
  that commit places all 2,352 pins exactly where release 2.0's floorplan
  places them, in a DIEAREA of 183114 x 290520.
* Sign-off's crossing check on that layout found 508 registers reached from
  ``rst_n``: synthesis builds the test-mode reset mux as an OA222 with the
  consensus term (``rst_n`` or ``second_stage``), which case analysis on
  ``test_mode`` cannot cut. Keeping the synchronizer's hierarchy in
  synthesis gave the same cell, so that was dropped, and the crossing entry
  of scheme other for ``rst_n`` stands with that reason (commit 58a965e).
  The check then passed.
* Setup at SS in the flow was +33.9 ps and hold at FF +15.5 ps.

Run
---

``make signoff PNR_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 58a965e, beside the locked limits. The flow
reached the GDS in about four minutes (setup +33.9 ps at SS, hold +15.5 ps
at FF), and sign-off passed lock, size, design, structure, bench (16 runs),
coverage, equivalence, rtl, gatesim, crossings, grid, mutants, LVS,
placement, DRC, power, parasitics, slack, corners and macros. It failed one
item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2172 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[11]

In ``4_place.v`` the port drives two pins of one AO32 gate: setup repair at
placement had taken out the buffer that ``buffer_ports`` put there. The run
was stopped one hour in, during the drop analysis, since it could no longer
pass.

Fix
---

Commit 4e86684 lists the input ports whose loads are all buffers or
inverters after ``buffer_ports`` and, after setup repair, puts a BUFx2 back
on each that lost it. In a trial layout it buffered four ports again
(``hwdata[11]``, ``res_data[79]``, ``res_data[94]`` and ``res_data[95]``);
the final netlist had no input port on logic and a buffer or inverter on
every output, with setup +49.4 ps at SS and hold +15.0 ps at FF in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Trial after the fix
   * - Input ports on logic in the final netlist
     - 1 (``hwdata[11]``)
     - 0
   * - Setup at SS, flow
     - +33.9 ps
     - +49.4 ps
   * - Hold at FF, flow
     - +15.5 ps
     - +15.0 ps

Sign-off's mutation test passed (96.7% on every signal, 85.0% on control)
with one survivor beside the two collector mutants: survivor 4 holds
``rst_n`` at 1 in the test-mode reset mux where it clears the core's view of
the fabric reset. It acts only with ``test_mode`` at 1, where that view then
returns two ``clk`` edges (2 ns) sooner after a core reset. By reasoning, not
by a proof, no request can reach the core in those 2 ns, because the fabric
side's own view of the core returns at least one ``hclk`` period (2.5 ns)
after the release and a request then needs two more ``clk`` edges to cross.
No test was written for it, and it stays listed.

Four DRC draws with seeds 2 to 5 (``--only drc --seed N -j 3``, each with
its own ``--out``, about 25 minutes each) ran on this run's GDS and passed
with no judged marker. With the sign-off run's own they checked 280 of the
570 windows. The layout of the next run differs, so these draws stand for
run 26 alone.
