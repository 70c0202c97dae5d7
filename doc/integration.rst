Integration notes for isu_slice
===============================

``isu_slice`` is delivered as a hard block for the SIMD engines of the GPU,
which hold 96 copies of it. The sequencer abuts its west edge and the ALUs its
east edge, and the fabric reaches it from the north. Port behaviour is
specified in the interface specification, and the design in the
specification.

Outline and pins
----------------

The block is a rectangle of 183.1 x 290.5 um (core 178.8 x 286.2 um), with
its long edges west and east. It uses the metal layers M1 to M7 and has no
shape above M7. The signal pins on the west and east edges are on M4 and M6,
and those on the north edge on M5. The LEF view gives the exact outline and
the position of every pin, and the pin list gives the same positions as a
table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``bundle_*``, ``const_*`` and ``fetch_*``
     - 859
   * - East
     - ``alu_*`` and ``res_data``
     - 1,367
   * - North
     - AHB-Lite slave, ``clk``, ``hclk``, ``rst_n``, ``hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
     - 126

The SRAMs stand in the corners of the block, so the west pins and the east
M4 pins lie between the corner SRAMs, from y = 87.8 to 202.7 um. The east M6
pins run along the whole edge, also in front of the east SRAMs, which block
only M1 to M4. On the west edge the bundle port is northmost (y = 142.2 to
202.7 um), then the fetch return (106.3 to 142.0 um) and the constant fill
(87.9 to 106.2 um).

The east pins follow the ALU's lane and slot order, so that you can route
each ALU slot straight across. Lane 0 takes the north half of the edge
(operands from y = 151.1 to 286.1 um) and lane 1 the south half (11.9 to
144.2 um). Within each lane the slots run from x to t, north to south, and
each slot has its opcode, its three operands and its result, in that order.
Within a field the bits ascend from north to south. The outputs that serve
both lanes (``alu_valid``, ``alu_wave``, ``alu_quarter`` and ``alu_illegal``)
sit between the two halves. M4 and M6 pins alternate
in this order, and no two east pins share a y coordinate.

.. list-table:: East pin order, north to south
   :header-rows: 1

   * - Lane
     - Slot
     - ``alu_opcode``
     - ``alu_operand`` (sources 0, 1, 2)
     - ``res_data``
   * - 0
     - x
     - [7:0]
     - [95:0]
     - [31:0]
   * - 0
     - y
     - [15:8]
     - [191:96]
     - [63:32]
   * - 0
     - z
     - [23:16]
     - [287:192]
     - [95:64]
   * - 0
     - w
     - [31:24]
     - [383:288]
     - [127:96]
   * - 0
     - t
     - [39:32]
     - [479:384]
     - [159:128]
   * - both
     - control
     - ``alu_valid``, ``alu_wave``, ``alu_quarter``, ``alu_illegal``
     -
     -
   * - 1
     - x
     - [47:40]
     - [575:480]
     - [191:160]
   * - 1
     - y
     - [55:48]
     - [671:576]
     - [223:192]
   * - 1
     - z
     - [63:56]
     - [767:672]
     - [255:224]
   * - 1
     - w
     - [71:64]
     - [863:768]
     - [287:256]
   * - 1
     - t
     - [79:72]
     - [959:864]
     - [319:288]

Supply
------

The supply pins are all on M7. The M7 straps run north to south in pairs of
0.544 um straps every 6.08 um, and each ends at the north and south edges in
a pin. Six pairs stand up to 2.05 um off that pitch, beside the SRAMs'
keep-outs; take the places from the LEF view or the pin list. In the west and east die margins an M7 edge strap of each net runs the
full height of the block, and each is one pin along its whole length.

.. list-table::
   :header-rows: 1

   * - Edge strap
     - x (um)
   * - West, VDD
     - 0.200 to 0.744
   * - West, VSS
     - 0.888 to 1.432
   * - East, VDD
     - 181.682 to 182.226
   * - East, VSS
     - 182.370 to 182.914

Every M6 strap of the block runs from the west to the east edge and joins the
edge strap of its net at both ends, so the edge straps carry the current of
the M6 straps. You join the block on M7 alone. At the north and south edges,
abut your own M7 straps to the strap ends. At the west and east edges, lay an
M7 strap of each net over the block's edge strap, along its whole length, and
feed it from the grid of your own beside the block, where the sequencer and
the ALU abut. No layer lies above M7, so you cannot reach the straps inside
the block, and the block's drop figure is measured with feed points at the
M7 strap ends and along the edge straps where the M6 straps meet them
(``signoff/isu_slice.sources.toml``, generated from the grid).

The limit of 3% per rail applies to the whole path from the chip supply to a
cell, and the drops of the two levels add. It is shared between the levels as
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share of the 3% limit
   * - Block
     - From the strap ends at the block edge to every cell and macro
     - The block's own measured drop, with a target of at most 3%
   * - Top
     - From the chip supply to the strap ends at the block edge
     - 3% less the block's measured drop

Sign-off measured 2.68% on VDD (18.8 mV) and 2.78% on VSS (19.5 mV) at
worst in run 29 (release 2.2), at a clock buffer just south of the north
register banks, with the feed on M7 at the places above. That leaves 0.22%
of the 3% on VSS (0.32% on VDD), about 1.5 mV, for your path from the chip
supply to the block's strap ends. The
analysis counts 4 mW for each of the eight 256x128 macros and 2.5 mW for
each of the two 256x64 macros, beside the power of the workload run (the
macros' own power included), so the figure is an estimate.

The straps take 24.6% of the M7 tracks (64 straps, the edge straps included)
and 20.5% of the M6 tracks (133 straps), against 25% on each.

Timing
------

``clk`` is the core clock at 1.0 GHz. ``hclk`` is the fabric clock at 400 MHz
and is asynchronous to ``clk``, so you need no phase relation between them.
Both are needed in every mode.

The block was closed with the delays below outside it. Your path from the
launching register to an input pin, or from an output pin to the capturing
register with its setup time, must fit in the outside delay at the slow
corner (SS, 0.63 V, 100 C). The delays count from the mean clock arrival at
the block's registers. The minimum outside delay is 0 at every port, and the
block meets hold on its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``bundle_*``, ``const_*`` and ``fetch_*`` inputs
     - ``clk``
     - 400 ps
   * - ``bundle_ready``, ``const_ready`` and ``fetch_ready``
     - ``clk``
     - 400 ps
   * - ``alu_*`` outputs
     - ``clk``
     - 450 ps
   * - ``res_data``
     - ``clk``
     - 500 ps
   * - AHB inputs, ``hresetn``
     - ``hclk``
     - 1,000 ps
   * - AHB outputs
     - ``hclk``
     - 1,000 ps

Each input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and each output to
carry 4 fF. A weaker driver or a larger load comes out of the outside delay.

The ``*_ready`` outputs come from registers through an AND gate with the
synchronized core reset, which closes them one edge before the reset edge.
The sequencer uses them in the same cycle, and its logic behind them has
400 ps.

The block's own clock trees give these mean arrivals at its registers, from
the clock pins and midway between early and late, in sign-off of run 29
(release 2.2):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``hclk`` mean arrival
   * - SS 0.63 V 100 C
     - 272.2 ps
     - 92.8 ps
   * - TT 0.7 V 25 C
     - 212.5 ps
     - 72.5 ps
   * - FF 0.77 V 0 C
     - 181.3 ps
     - 62.1 ps

The skew of ``clk`` over its registers is 29.0 ps in sign-off, whose port
registers lie within 14.0 ps of their mean arrival at SS. By the project's
clock check every register lies within 16.7 ps of the mean at SS (12.8 ps at
FF), against 50 ps, and the arrivals spread over 32.7 ps at SS and 25.3 ps
at FF (run 29). The worst clock slew at a register is 26.4 ps at TT. The
SRAMs are clocked through gates of their own, with late arrivals between
179.8 and 238.5 ps at SS by the same check, against 282.0 to 314.7 ps at the
registers.

The block keeps at least 10 ps of hold slack at FF on its own (+15.5 ps in
run 29), because a top level's flat timing reads a block's hold 4 to 6 ps
worse than the block alone.

The ALU must return each quarter's results exactly seven cycles after the
block's operand register loads it, as the interface specification describes in
section "Results". This latency is fixed by the issue schedule, and the block
cannot absorb a different one.

Resets
------

Each reset acts on its own domain alone, and each must be held asserted for
at least 20 ns. ``rst_n`` may be asserted and released asynchronously, since
both edges pass through a synchronizer inside the block, and ``clk`` must run
while it is low. ``hresetn`` must be
released synchronously to ``hclk``, as AMBA requires, because the block uses
it directly. What each reset does at the ports is given in the interface
specification, section "Resets".

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains on ``clk``, of 837 or 838 flops each (run 29)
   * - ``scan_in[16]``, ``scan_out[16]``
     - One chain on ``hclk``
   * - ``scan_en``
     - Shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - Bypasses the reset synchronizer with the raw ``rst_n``

No chain crosses a clock domain. Shifting runs at 100 MHz on both clocks, with
``scan_en`` and ``test_mode`` at 1. The scan ports have the outside delay of
the other ports of their clock, 400 ps on the ``clk`` chains and 1,000 ps on
the ``hclk`` chain. Hold ``scan_en`` and ``test_mode`` at 0 in functional
operation.

Views
-----

``make handoff`` builds every view from the routed database and writes it to
``build/isu_slice/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``isu_slice.gds``
     - Merged layout of the block on M1 to M7
   * - LEF
     - ``isu_slice.lef``
     - Outline, signal pins, obstructions, and the ``VDD`` and ``VSS`` pins
       on the M7 straps and the M7 edge straps
   * - Liberty
     - ``isu_slice_SS.lib``, ``isu_slice_TT.lib``, ``isu_slice_FF.lib``
     - One timing model for each corner: SS 0.63 V 100 C, TT 0.7 V 25 C and
       FF 0.77 V 0 C
   * - Netlist
     - ``isu_slice.v``
     - Verilog of the routed block, with scan
   * - SPEF
     - ``isu_slice_SS.spef``, ``isu_slice_TT.spef``, ``isu_slice_FF.spef``
     - Parasitics of the routed block, from the single extraction set of the
       kit, which serves every corner
   * - SDC
     - ``isu_slice_func.sdc``, ``isu_slice_shift.sdc``
     - Constraints of the functional and shift modes, as the block was closed
   * - Pin list
     - ``isu_slice_pins.csv``
     - Name, edge, layer and centre (x and y in um) of every signal pin and
       of every supply pin

The Liberty arcs count from the ``clk`` and ``hclk`` pins and include the
block's own clock tree and its extracted wires. Each model is written in a
session that loads its own corner alone, from the functional constraints
without their driving cells. No driver is counted on ``clk``, ``hclk`` or any
other input, so you time your clock drivers at the top. The models leave out
the exceptions that name an end point, which are those between ``clk`` and
``hclk`` and the bound from ``hresetn`` to the core, so their checks on those
paths can be tighter than the block's own timing. The SRAM macros inside have
a typical-only model, so the block's figures that rest on it, and the arcs
through it, are estimates.

``make check-abstract`` loads each corner's Liberty view in place of the
block, applies the functional constraints to its ports, and compares the
worst setup and hold slack of each port group with the routed block's own at
the same corner, with the block's SPEF. Both views count the port delays
from the clock edge at the block's pins, so the slacks themselves are not the
budgets above, and the SDC's 5% derates stay on in both, so apply the same
derates to the model's arcs at the top level. On the views of run 29 the
worst slack of every port group agrees within 1.6 ps at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup difference
     - Largest hold difference
     - Fabric reset setup difference
   * - SS
     - -0.7 ps (AHB inputs)
     - +1.3 ps (east inputs)
     - +241.2 ps
   * - TT
     - -0.7 ps (AHB inputs)
     - +1.4 ps (east inputs)
     - +190.3 ps
   * - FF
     - -0.8 ps (AHB inputs)
     - +1.6 ps (east inputs)
     - +163.9 ps

Port by port, the check fails at four ports, where the model's arc differs
from the block by more than its 5 ps tolerance. In setup the model gives
``res_data[116]`` and ``res_data[70]`` 5.5 to 6.1 ps less slack than the
block at every corner. In hold it gives ``res_data[116]`` (every corner),
``res_data[70]`` (SS and TT) and ``res_data[115]`` (TT) 5.1 to 6.0 ps more
slack than the block, and ``fetch_valid`` 5.4 ps less at SS. Time the three
``res_data`` ports flat at the top level or keep 7 ps of hold margin on them
there. The cause was not traced.

The fabric reset is shown apart. Its bound into ``clk`` is set with
``-ignore_clock_latency``, which a Liberty arc cannot carry, because the arc
holds the clock tree, so the model reads its setup late by the tree's early
arrival at the synchronizer (164 to 241 ps). The path has more than 700 ps of
slack in the block. The check fails when the SS view is timed at FF
(``make check-abstract-selftest``).

The SDC views keep the driving cell and load of every port. Their input and
output delays refer to the register nearest the mean clock arrival of the
routed tree at SS (``-reference_pin``), as the outside delays in section
"Timing" do.

The pin list is written from the routed DEF, and every row in it is found in
the LEF on the same layer. Its supply rows are the M7 pins where you join
the grid: the strap ends at the north and south edges and the edge straps at
the west and east edges.

Release 2.2
-----------

Release 2.2 mends a fault of release 2.1's RTL and keeps its floorplan.
For you it changes:

* The west ready outputs at a core reset. ``bundle_ready``, ``const_ready``
  and ``fetch_ready`` fall after the second ``clk`` edge at which ``rst_n``
  is low, one edge before the reset edge, where release 2.1 closed them as
  soon as ``rst_n`` fell and still took items at those two edges. A
  handshake at the first two edges is now a real one, and no port takes an
  item that its ready output did not show (section "Resets" of the interface
  specification, which also states what the outputs do after power-up).
* The netlist and the timing views. The outline, every pin and the outside
  delays of section "Timing" are those of release 2.0.

Release 2.1
-----------

Release 2.1 mends two faults of release 2.0's RTL and keeps its floorplan.
For you it changes:

* Acceptance. A bundle is also held while a fetch beat of its wavefront is
  taken at the position-3 edge, so a bundle that follows a beat by one cycle
  no longer loses its result to the beat (interface specification, section
  "Acceptance and flow control").
* The core reset. Both edges of ``rst_n`` pass through the synchronizer, so
  the core takes the reset at the third ``clk`` edge at which ``rst_n`` is
  low, and ``clk`` must run while ``rst_n`` is low.
* The netlist and the timing views. The outline, every pin and the outside
  delays of section "Timing" are those of release 2.0.

Release 2.0
-----------

Release 2.0 is a respin with the SRAMs in the corners of the block, which
brings the static drop under 3%. For you it changes:

* The function of the illegal-bundle counters, as in release 1.2: each
  ``ILLEGAL_w`` holds at 0xFFFF until software clears it. Nothing else
  changes at the ports. The latency, the bank schedule and the outside
  delays of section "Timing" are unchanged.
* The outline, 183.1 x 290.5 um (53,198 um2) in place of 182.8 x 290.0 um,
  because the netlist grew by the counters' logic and the per-lane clock
  gates, and the core is sized from it.
* Every signal pin. The sequencer's pins now lie between the west SRAMs,
  on M4 and M6, from y = 87.8 to 202.7 um, with the bundle port, the fetch
  return and the constant fill in the same order from the north as before.
  The ALU's pins keep the lane and slot order from north to south, but the
  east edge now holds M4 pins between the east SRAMs and M6 pins along its
  whole length. The north pins lie outside the north SRAMs, from
  x = 20.5 to 162.0 um. Take the positions from the new LEF view or pin
  list, as before.
* The east edge straps, which moved with the outline (section "Supply").
  The M7 straps keep their pitch and their x positions from the west edge,
  except six pairs beside the SRAMs' keep-outs, which stand up to 2.05 um
  off the pitch.

Releases 1.1 and 1.2 build from commit 01fb960, with their ECO stage and
views.

Releases 1.1 and 1.2 were not signed off: both missed the static drop,
6.06% on VSS (42.4 mV) and 5.96% on VDD against 3%, with the SRAMs in four
columns west of centre (runs 19 and 20b), which left the top level no
share of the limit.

Sign-off
--------

Release 2.2 is signed off: ``make signoff`` from a clean checkout ended
with SIGNOFF PASS, and every one of the project's own checks passed (run
29). DRC found no marker in any window that it checked: each sign-off run
checks 114 of the die's 570 windows of 10 um, and 16 draws on the GDS of
run 29 checked 386 of the 570 windows together. Of the 184
windows that no draw checked, 121 lie wholly or partly over an SRAM,
9 along the die edge, and 54 elsewhere.

Open items
----------

* DRC of the windows that no draw checked (above).
* The timing model check fails at four ports by up to 1.1 ps beyond its
  5 ps tolerance (section "Views").
* The SRAMs have typical-only timing and power views, so the arcs through
  them, the drop and the power are estimates.
* By the project's clock check on the routed wires, the SRAM clocks arrive
  60 to 118 ps before the mean register arrival at SS, where the tree aimed
  at 60 ps; sign-off's setup and hold pass with it.
