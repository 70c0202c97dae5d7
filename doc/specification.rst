Specification of isu_slice
==========================

``isu_slice`` is one lane-pair slice of the issue and register-file stage of a
GPU SIMD engine. Each slice serves two of the 16 lanes of an engine, and the
integrated GPU with 12 engines of eight slices holds 96 copies of the block.
The slice takes decoded VLIW bundles from the sequencer on its west edge,
reads their sources from eight register banks and two constant banks, and
presents the operands and opcodes of both lanes to the ALUs on its east edge.
ALU results come back on the east edge and are written into the banks.
Texture fetch results and constant lines arrive on the west edge, and an
AHB-Lite slave on the north edge gives software the register bases, the
illegal-bundle counters and debug reads.

The block is closed at 1.0 GHz in ASAP7 with the metal stack cut to seven
layers (M1 to M7). It has about 50,000 cells and ten SRAM macros, and it is
implemented flat as a single level. At this size a partition gains nothing,
so there is no flat timing across levels to check.

What you see at the ports and registers is specified in the interface
specification. This document refers to its sections by name and does not
repeat its tables.

Operation
---------

A bundle holds up to five 64-bit operation words, one for each of the slots
x, y, z, w and t, and two 64-bit literal words. This follows the ALU
instruction of the R600 family, which has one to seven 64-bit words
("Radeon HD 2900 unified shader architecture", section "Shader
Instructions"), and its split into four vector units and one unit that also
handles transcendental operations (same document, section "Shader Processing
Units (SPU)").

A wavefront has 64 work items and runs over four cycles, one quarter of 16
work items in each cycle. The slice sees two work items of each quarter, one
for each lane. Two wavefronts alternate on the engine to hide the ALU
latency, in the way the dispatch processor of the earlier generation
interleaves threads ("R520 ultra-threaded dispatch processor", section "Ultra
Threaded Dispatch Processor"). A wavefront therefore issues its next bundle
eight cycles after its last one at the earliest.

In each cycle the slice issues one quarter of one bundle. That is 2 lanes x
5 slots x 3 sources = 30 operands per cycle, or 120 operands for each bundle.
Legal bundles issue at this rate without a stall while no fetch return is
pending.

Issue frame
~~~~~~~~~~~

The slice runs a free-running frame of four cycles, which starts when the
core reset is released. A bundle is accepted only at the edge that starts a
frame (position 0), and at least two frames after the previous bundle of the
same wavefront. Every read, issue and write then happens at a fixed offset
from the accepting edge E0, and the latency is the same for every bundle. The
acceptance rules and ``bundle_ready`` are described in the interface
specification, section "Acceptance and flow control".

.. list-table:: Frame schedule of one bundle
   :header-rows: 1

   * - Edge
     - Position
     - Step
   * - E0
     - 0
     - The bundle is captured in the intake register.
   * - E1
     - 1
     - The bundle is decoded into its read schedule, legality flags, opcodes
       and operand selects. The wavefront base is read.
   * - E2, E3, E4
     - 2, 3, 0
     - Read cycles 0 to 2. Each of the eight banks reads one register and
       each constant bank reads one line. The SRAM samples the address at
       the edge.
   * - E3, E4, E5
     - 3, 0, 1
     - The read data are captured in the collectors.
   * - E6
     - 2
     - The operand register loads quarter 0 in one stage from the
       collectors, through the quarter select, operand select, forwarding,
       negate and absolute value.
   * - E7, E8, E9
     - 3, 0, 1
     - The operand register loads quarters 1, 2 and 3.
   * - E13 to E16
     - 1, 2, 3, 0
     - The results of quarter q are captured in the result register at
       E13 + q, seven cycles after its operands.
   * - E14 to E17
     - 2, 3, 0, 1
     - The previous-result store takes quarter q at E14 + q.
   * - E17
     - 1
     - Both quarter-pair words of each written component are written, one
       write per bank.

The latency from bundle in to first operands out is 6 cycles (E0 to E6),
against a limit of 9. The 3 cycles of margin cannot be spent, because the
schedule has no spare cycle between the reads and the issue. The ALU returns
a quarter seven cycles after its operand register loads (interface
specification, section "Results"). Quarter 3 comes back at E9 + 7 = E16, and
the write can take place at E17 at the earliest. The second-next bundle of
the same wavefront is accepted at E16 or later and reads from E18 on, one
cycle after the write. A stage added anywhere before the operand register
would move the write to E18, where that bundle already reads. The crossbar
must therefore fit in one cycle.

Forwarding and visibility
~~~~~~~~~~~~~~~~~~~~~~~~~

The next bundle of a wavefront is accepted at E8 at the earliest, and its
operand register loads quarter q at E14 + q. The result register captures
quarter q at E13 + q and feeds that bundle directly. A registered result
thus reaches the operand register in one cycle. When the next bundle comes
later, the results wait in the previous-result store and reach the operand
register from there, also in one cycle. The store has two entries tagged by
wavefront. PV and PS of a wavefront survive while legal bundles of at most
one other wavefront are accepted in between. The exact rules are in the
interface specification, section "Previous results".

A bank write lands at E17. A bundle accepted four or more frames later reads
at E18 or after and sees it. A bundle accepted two or three frames later reads
at E10 to E16 and gets the old value. Because bundles of one wavefront are at
least two frames apart, the second-next bundle always sees the writes, and the
next one must take the results from PV and PS. The testbench checks this rule
at two, three and four frames.

Collector depth
~~~~~~~~~~~~~~~

The next bundle can be accepted at E4, and its read data then arrive at E7, E8
and E9. Quarter-pair 0 data (quarters 0 and 1) are last used at E7, when the
operand register loads quarter 1. A flop loaded at that edge still gives its
old value to the operand register, so one bundle of quarter-pair 0 collectors
is enough.
Quarter-pair 1 data and the constants are used until E9, after the next
bundle's first data have arrived. Those collectors hold D bundles.

With D = 2 every legal bundle issues without a stall. With D = 1 a bundle that
fills every read slot waits one frame at intake, which breaks the throughput
target. D = 3 adds storage that the schedule never reads. D is therefore 2.
If the first synthesis is far from 50,000 cells, the planned size is
corrected, and the count and its cause are recorded in ``runs/``.

Units
-----

Each module is in its own file. The flop counts are estimates for D = 2.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Flops
   * - ``isu_intake``
     - Valid/ready intake, frame counter, same-wavefront spacing, fetch
       interlock, decode, legality check and illegal-bundle counters
     - 1,000
   * - ``isu_bank_ctrl``
     - Read and write slots of every bank, register base add, fetch and debug
       slot use, and the hold-off
     - 300
   * - ``isu_collector``
     - Three reads for each quarter pair and component, and three constant
       lines
     - 5,400
   * - ``isu_crossbar``
     - 30 operand selects from 12 bank reads, 12 constant components,
       4 literals, PV, PS and the inline constants, and the literals held
       from E4 to E9
     - 300
   * - ``isu_forward``
     - Result register, previous-result store with wavefront tags, and the
       write-back words
     - 2,900
   * - ``isu_issue``
     - Operand register, negate, absolute value and aligned opcodes
     - 1,300
   * - ``isu_fetch_buffer``
     - Four-beat fetch-return queue and its hold-off
     - 1,100
   * - ``isu_ahb``
     - AHB-Lite slave, register map, base registers, and the debug-read and
       counter requests
     - 500
   * - Wrappers
     - ``isu_sram_256x128``, ``isu_sram_256x64``, ``isu_clock_gate``,
       ``isu_sync`` and ``isu_reset_sync``
     - none

The collector figure follows from the read widths. Quarter pair 0 holds
4 components x 3 reads x 128 bits = 1,536 flops, quarter pair 1 holds twice
that for D = 2 (3,072 flops), and the constants hold 3 lines x 128 bits x 2 =
768 flops, which is 5,376 in all. The forwarding unit holds a 320-bit result
register and two store entries of 4 quarters x 320 bits, which is 2,880 flops.

The total is about 12,500 flops and 45,000 synthesized cells with scan and
clock gates. The size of the design is counted in synthesized cells at the
first synthesis. The placed count is higher, because the clock tree, the port
buffers and the hold buffers come on top, and it is reported beside the
synthesized one. The fakeram inputs need about 50 ps of hold at every corner,
which costs about five buffers on each of the 1,252 SRAM inputs (about 6,000
cells) unless the SRAM clock is tapped early.

The crossbar is the hardest unit for timing and the bank control the hardest
for function. Both are written first.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Component x, y, z or w of quarter pair 0 (quarters 0 and 1) or quarter
       pair 1 (quarters 2 and 3)
   * - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Constant lines, components x and y in one and z and w in the other

A bank word holds one component of one register for two quarters and both
lanes, which is 2 x 2 x 32 = 128 bits. The address is the wavefront base plus
the register number, and 8 wavefronts x 32 registers fill the 256 words. The
layout of a word and the base rule are in the interface specification,
section "Register banks". The macro area is 8 x 16.72 x 84 + 2 x 16.72 x 42 =
12,640 um2.

Both macros are single-port, with no write mask and with their pins on one
long edge on M4. Their Liberty view is typical-only, which puts a 10% derate on
their timing and makes every figure that rests on it an estimate.

Each bank does three reads and one write per frame. A bundle that fills its
slots uses every cycle of every bank, and the fetch return and the debug reads
take only the slots that bundles leave idle:

* Writes are whole words. A quarter-pair word is written only when both of
  its quarters are known.
* A fetch beat of 256 bits carries two components of one register for one
  quarter pair and fills two bank words without a merge. It is written in a
  write slot that no bundle uses. Intake is held off for a frame when the
  queue is full or its oldest beat has waited a frame, which leaves the write
  slots four frames later idle. This bounds the time a beat waits, and a
  bundle whose wavefront has beats queued is held until they are written.
* A debug read is posted and takes a read slot that no bundle uses. It never
  holds off intake, so under a stream that fills every read slot of its bank
  it waits.
* The constant banks also do three reads (one line each) and one fill per
  frame. A bundle may therefore name up to three distinct lines.

The rules that you see at the ports are in the interface specification,
sections "Fetch return", "Constant fill" and "Debug reads".

Where requests meet
-------------------

The outcome of every case where two requests meet on one word, line or
resource is given in the interface specification, section "Where requests
meet", and the testbench checks each one. In the design they follow from two
facts. A bank has one port. A read and a write never meet at one edge, and the
order of the slots decides what a read sees. The per-wavefront bases live in
the core domain alone. AHB reads and writes them through the crossing, and a
base write takes effect for bundles accepted after the crossing has
completed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk``
     - 1,000 ps
     - 10 ns
     - 30 ps
     - 8 ps
   * - Fabric
     - ``hclk``
     - 2,500 ps
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous to each other in both modes. The functional
mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The shift mode
``shift`` holds both at 1 and shifts the chains at 100 MHz.

Setup is met at the slow corner (SS, 0.63 V, 100 C) in both modes, and hold at
the slow and the fast corner (FF, 0.77 V, 0 C). Timing uses extracted
parasitics and a 5% derate, early and late, on cells and nets. SLVT cells may
be at most 25% of all cells, and LVT cells are not limited.

Port budgets
~~~~~~~~~~~~

The delays outside the block are given for the slow corner and count from the
mean clock arrival at the registers. The budget inside the block is the period
minus the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``bundle_*``, ``const_*`` and ``fetch_*`` inputs
     - ``clk``
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - ``bundle_ready``, ``const_ready``, ``fetch_ready``
     - ``clk``
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - ``alu_*`` outputs
     - ``clk``
     - 450 ps
     - 1,000 - 450 - 30 = 520 ps
   * - ``res_data``
     - ``clk``
     - 500 ps
     - 1,000 - 500 - 30 = 470 ps
   * - AHB inputs and ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 2,500 - 1,000 - 75 = 1,425 ps
   * - AHB outputs
     - ``hclk``
     - 1,000 ps
     - 2,500 - 1,000 - 75 = 1,425 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 400 ps
     - 10,000 - 400 - 30 = 9,570 ps in shift mode
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 1,000 ps
     - 10,000 - 1,000 - 75 = 8,925 ps in shift mode

The minimum outside delay of every port is 0, and each port register must
meet hold, with the 8 ps uncertainty, on the delay inside the block alone.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.

The sequencer abuts the west edge and uses the ``*_ready`` outputs in the same
cycle. They come straight from registers. A ready decided from
``bundle_wave`` in the same cycle would leave 1,000 - 400 - 400 - 30 = 170 ps
for the spacing check, which is why ``bundle_ready`` is decided one cycle
early, at position 3. The AHB ports and ``hresetn`` have 1,425 ps each way,
which the slave meets without special care.

Resets
~~~~~~

Each clock domain has its own reset, and each reset acts on its own domain
alone. Registers use a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset. ``rst_n`` passes through the two-stage reset
synchronizer ``isu_reset_sync`` for both its assertion and its release, so the
reset reaches every core register as a signal timed on ``clk``, and all of them
take it at the same edge. If the assertion passed at once instead, a bank
write could take its enable and its data from registers that had taken the
reset one edge apart. The west ``*_ready`` outputs are gated by the
synchronized reset, so they fall one edge before the reset edge, and each
port takes an item only where its ready output is 1. They are not gated by
``rst_n`` itself, because the core takes items on ``clk``-timed signals up to
its reset edge, and a port that closed at once would refuse items that the
core still takes. ``hresetn`` is released synchronously to
``hclk``, as AMBA requires. It is used directly and timed as an AHB input.
An AHB transfer in the first cycle after ``hresetn`` rises is therefore
taken. While the core is in reset its ports accept nothing, and the
``*_ready`` outputs are low. The effect of each reset is specified in the
interface specification, section "Resets".

Crossings
~~~~~~~~~

The core domain holds everything except the AHB slave, and every register of
the map lives in the core domain. AHB transfers cross to ``clk`` and back
through toggle handshakes with two-flop synchronizers (``isu_sync``). The
address and data that a toggle qualifies are held stable while they cross, so
they need no synchronizer of their own.

Each side clears its end of every handshake while either domain is in reset,
seeing the other's reset through a synchronizer. A reset of one side can
therefore neither start a phantom transfer nor complete a stale one. An AHB
access that needs the core while the core is in reset, or that is waiting when
the core reset arrives, ends with an ERROR response.

Every crossing path, and every path from ``rst_n`` in functional mode (to the
reset synchronizer, and through the test-mode reset mux to the core registers
and the ready outputs), is bounded by a maximum delay of
one core period (1,000 ps) with the clock latency ignored, and has no hold
check. ``hresetn`` is bounded into ``clk`` by 2,000 ps in both modes, and
``rst_n`` into ``hclk`` by 2,000 ps in shift mode. Each such constraint carries its
reason in the constraint file.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every group of registers that shares an enable (collector sets, store entries,
fetch entries and the operand register) is clocked through an ``ICGx*`` cell
behind ``isu_clock_gate``, with its test enable on ``scan_en``. The operand
register and the result register have a gate for each lane, because each
lane's registers stand beside its own half of the east edge. With one gate
for both lanes, the operand register's 1,005 registers spread over 206 um
behind a single gate in run 23. Each SRAM is
clocked the same way through a gate in its wrapper, enabled by its chip
enable. The macro's view charges 2.7 pJ on every clock edge pair whether the
macro is enabled or not, which was 27 mW of the block's 90.7 mW in run 10,
while the workload enables a bank in 47% of the cycles and a constant bank in
38%.

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. There are 16 chains on ``clk`` (``scan_in[15:0]``
to ``scan_out[15:0]``) and one on ``hclk`` (``scan_in[16]`` to
``scan_out[16]``). No chain crosses a clock domain, and no chain ends on the
first stage of a synchronizer. The reset synchronizer stays out of the chains,
and ``test_mode`` selects the raw ``rst_n`` in its place. A core chain holds
about 12,000 / 16 = 750 flops, and one load takes about 7.5 us at 100 MHz.

Clock trees
~~~~~~~~~~~

Each clock gets one buffered tree from its north-edge port, built after
placement with the clock wires priced as M5. The registers on one leaf buffer
span at most 25 um. A leaf drove two flops 84 um apart in run 9, and with a
bound of 40 um one drove flops 26 um from its buffer across the z-w channel
in run 14, and in both the routed clock slew at TT broke the 60 ps limit.
The clock pins of the SRAMs' gates are taken off the net while the tree is
built, and each gate is then hung on the register tree through a buffer of
its own, aimed 60 ps before the mean register arrival at SS, which covers
part of the SRAMs' 50 ps input hold time. Every SRAM is tapped at the root of its tree, because the nets
near an SRAM in a corner are leaves and the levels of the tree lie 60 to
90 ps apart. Its buffer stands half way from the root driver to the SRAM, and
delay cells (``HB2xp67``) at the SRAM bring its clock up to the aim, each
kept only if it takes the clock closer to it. The clock tree stage reports
each SRAM's clock against its aim (``reports/5_cts_sram_taps.rpt``).
In run 22, taps on nets of the closest latency anywhere put five SRAM
buffers at the root in the middle of the die, and in run 23 ten buffers
side by side at one tap raised the drop there by 5 mV over its
surroundings. The banks of the south corners lie about 160 um from the
root. In release 2.2 (run 29) the SRAM clocks stood at 195.9 to 265.3 ps at
the tree stage against an aim of 215.1 ps, up to 50 ps after it and still
before the mean register arrival. On the routed wires the project's clock
check reads them 60 to 118 ps before the mean register arrival at SS, as
much as or more than the 60 ps aimed at; no stage re-aims them after routing, and
sign-off's setup and hold pass with them.
The gate is sized up to ``ICGx4`` for the SRAM's 25 fF clock pin.
``scan_en`` is timed as a core input in the flow, so it gets its own buffer
tree.

The project's clock check (``make check-clock``) reads the late arrival of
the rising edge at every register clock pin of each clock, at SS and FF, on
the routed wires. It reports the least, mean and latest arrival, the spread
(latest less earliest) and the largest offset of a register from the mean,
with the SRAMs shown apart. It fails where a register lies further from the
mean than sign-off allows a port register on ASAP7: 5% of the period or
30 ps, the larger, so 50 ps for ``clk`` and 125 ps for ``hclk``. The SRAMs
are clocked early on purpose and are judged against their own aim, which the
clock tree stage reports for each SRAM (``reports/5_cts_sram_taps.rpt``),
and not against this limit. Up to run 17
the check held the spread to that figure, which is twice as strict as the
rule that it names; run 17 has a spread of 53.4 ps and a largest offset of
32.4 ps at SS (``u_crossbar.g_literal[0].held[0]``, in a gated group whose
registers lie across the die, behind one clock gate).

Floorplan
---------

The plan estimated about 23,000 um2 of cells and macros, of which the macros
take 12,640 um2. Synthesis gives 7,265 um2 of cells in release 2.0 (7,213 um2
in release 1.1), which scan flops, taps, port buffers and repair take to
about 11,400 um2 in placement. The floorplan therefore sizes the core from
the synthesized cell area times 1.57, so that utilization is 47% after
placement: (7,265 x 1.57 + 12,640) / 0.47 = 51,162 um2, a core of
178.8 x 286.2 um (aspect 1.60) inside a die of 183.1 x 290.5 um (53,198 um2,
against the outline goal of at most 53,700 um2). The long edges face west
and east. Release 2.1 synthesizes to 7,281 um2, which would add one row, and
release 2.2 to 7,217 um2; both floorplans take 11,408 um2 in place of the
scaled area and keep the outline and pins of release 2.0, where chip
integration has placed them.

The SRAMs draw about two thirds of the supply current (52 of 77 mW in the
workload), and the top level feeds the grid only at the block's edges, so
the SRAMs stand against the edges. Two banks stand in each corner of the
core, flush with the north or south edge and with the west or east edge,
and face one logic channel with their pins. The two constant banks stand at
the middle of the south and north edges. The logic fills the cross-shaped
rest of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South-west and north-west corners
     - Banks x and y of quarter pair 1 (south) and quarter pair 0 (north),
       with a channel between them
   * - South-east and north-east corners
     - Banks z and w of quarter pair 1 (south) and quarter pair 0 (north),
       with a channel between them
   * - Middle of the south and north edges
     - The constant banks ``u_const_xy`` (south) and ``u_const_zw`` (north)
   * - Middle band, 84 to 202.2 um
     - Intake, decode and fetch queue towards the west edge, the collectors,
       the crossbar, the previous-result store and the operand register
       towards the east edge
   * - Middle column, 49.7 to 129.0 um
     - The AHB slave and the core reset near the north edge, and logic that
       the placer spreads there

The macros have their pins on their west edge. In each corner pair the
west bank is mirrored (MY), so that both pin edges face the channel. The x
and z banks are therefore mirrored and the y and w banks are not. The
constant banks are mirrored too, which turns their pins to the east.

Every macro has a keep-out of 1.08 um, and no row beside a macro is narrower
than 14 um, so that every row gets its tap cells. The rows in a channel are
cut to whole sites of 0.054 um at both macro edges, which can cost a site at
each end, so a channel is 14 + 2 x 1.08 + 2 x 0.054 = 16.268 um, 16.308 um on
the site grid, and a corner pair 2 x 16.72 + 16.308 = 49.748 um. The banks
are 84 um high, which leaves a middle band of 286.2 - 2 x 84 = 118.2 um
between the south and north pairs, and a middle column of
178.794 - 2 x 49.748 = 79.3 um between the west and east pairs. A constant
bank at the middle of that column leaves 31.3 um on each side of it, and
29.1 um of rows between the keep-outs.

The macros block M1 to M4, which leaves M6 as the only horizontal routing
layer over a bank. The read data leave each corner through its channel and
over the inner bank on M6, to the collectors and the crossbar in the middle
band. The placer takes the collectors close to the crossbar, because each
collector feeds the crossbar with three times as many nets as its bank
feeds the collector. The read paths from the west banks to the crossbar are
about as long as those of the x column in releases 1.1 and 1.2, and no
register stage can be added on them, because the write would then come
after the second-next bundle of the same wavefront has read (section "Issue
frame"). The trial layout of run 22 had more than 250 ps of setup slack at SS
on every bank read path.

Pins
~~~~

The west and east pins stand between the corner pairs, on M4 at a step of
0.144 um (three tracks) and, between the M6 straps, on M6. The east edge has
too many pins for that stretch, so its M6 pins also stand in front of the
east pairs, whose SRAMs block only M1 to M4, at a step of 0.128 um (two
tracks). The north pins are on M5 at 0.192 um, outside the north banks. The
pin script counts the places of each edge by one rule: every track at the
step, from the core's south (or west) end, that keeps 1.58 um (the keep-out
and 0.5 um) from a macro against that edge, except on the layers that may
stand in front of a macro, and on M6 keeps 0.26 um from the centre line of
each strap (half its width, half a pin and 0.1 um). The grid stage checks
the M6 pins against the straps again. The pins of each edge are spread
evenly over its places, in order, and the script stops when an edge has
fewer places than pins.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Places
     - Layers
   * - West
     - 859
     - 1,106 between the west pairs
     - M4 at 0.144 um, M6 at 0.192 um
   * - East
     - 1,367
     - 2,322
     - M4 at 0.144 um between the east pairs, M6 at 0.128 um along the edge
   * - North
     - 126
     - 432 outside the north banks
     - M5 at 0.192 um

On the east edge, ``alu_operand``, ``alu_opcode`` and ``res_data`` follow
the ALU's lane and slot order from north to south, so that each lane forms
one run. Lane 0 is in the north half and lane 1 in the south half. Within a
lane each slot, from x to t, has its opcode, its three operands and then its
result. ``alu_valid``, ``alu_wave``, ``alu_quarter`` and ``alu_illegal``
serve both lanes and are placed between the two runs. On the west edge the
bundle port comes first from the north, then the fetch return and the
constant fill.

Power grid
----------

The product has no layer above M7, so the top level can join the block's
grid only on M7 at the block's edges. At the north and south edges it takes
the ends of the vertical M7 straps. At the west and east edges, where the
sequencer and the ALU abut, it takes an M7 edge strap of each net that runs
the full height of the die margin. The horizontal M6 straps run from edge to
edge, over the SRAMs too, and every M6 strap joins each M7 strap of its net
that it crosses, the edge straps included. M6 and M7 therefore form one mesh.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - M7
     - Pairs of VDD and VSS straps, 0.544 um wide and 0.544 um apart, every
       6.08 um from x = 2.5 um, except that a pair that would lie on a
       macro's keep-out beside rows moves onto those rows; and one edge
       strap of each net in each of the west and east die margins
     - The north and south edges, the M6 straps, and the rails by stacks
   * - M6
     - Pairs of 0.288 um straps every 4.32 um, each centred on a rail of its
       own net
     - The M7 straps, and the M5 stripes over the SRAMs
   * - M5
     - Stripes of 0.12 um every 2.16 um across each SRAM, alternating VDD
       and VSS
     - Every M4 supply stripe of the SRAM and every M6 strap of their net
   * - M2 and M1
     - A rail of 18 nm on each row boundary, the M2 rail over the M1 rail and
       joined to it along its length
     - The M7 straps, by stacks from M2 to M7 where a strap crosses a rail of
       its net

A rail joins M7 only where a strap of its net crosses it. Where a pair of
M7 straps falls on a macro's keep-out, the rows that end at the keep-out are
fed from one side only, over up to a whole pitch: in the first release 2.0
layout a 28 uW clock buffer at such a row end, 4.5 um from its VDD stack
beside the north-east SRAM pair, dropped 23.0 mV (3.28%) on VDD and 3.05% on
VSS, where the rest of the die dropped at most 2.63% (run 24). The grid
script therefore moves each pair that would cover a keep-out band beside
rows onto those rows, 0.2 um from the band. Six of the 30 pairs move, by
0.62 to 2.05 um, at the SRAMs' edges that face rows; the strap count, and
with it the track share, stays as it was.

The rails are joined as in the kit's own grids. A stack that started on the
M1 rail with a short M2 pad left the pad's end 2 nm past its V1 cut, and the
deck then asked 30 nm from that cut to the router's V1 cuts (V1.S.3), which
the technology LEF does not tell the router. A V1 blockage around the stacks
did not keep the router out. With the M2 rail there is no pad end.

Each M6 strap is centred on a rail of its own net, which keeps the other
net's stacks on the neighbouring rails 0.099 um from it, more than the
0.072 um that M6 needs. A wider strap, or one between two rails, would cover
the other net's rails and cut them off from M7. The M6 straps are laid by the
grid script, because the grid generator finds no room for the other net's
stacks beside an M6 strap.

An SRAM's supply pins are horizontal M4 stripes every 0.768 um. An M6 strap
joins such a stripe only where it lies right over one of its own net, which
was a third of the straps over an SRAM in run 10, and the macro's current
then entered at a few points. The M5 stripes take every M4 stripe instead, so
the current enters along the macro's whole height. They close about 13% of the
M5 tracks over the SRAMs, and none elsewhere.

The straps may take at most 25% of the tracks of each layer. M6 and M7 both
have a track pitch of 0.064 um. A minimum-width wire must keep the wide-metal
spacing of 0.072 um from a strap, so a 0.544 um strap closes a window of
0.544 + 2 x (0.072 + 0.016) = 0.72 um, about 11 tracks, and a 0.288 um strap
one of 0.464 um, about 7 tracks. The strap check counts 24.6% of the M7
tracks (64 straps) and 20.5% of the M6 tracks (133 straps). M6 straps every
3.78 um would take 23.4%, but the channel between the z and w columns then
lacked 169 of the 2,331 tracks that its nets need, and global routing failed
(run 12).

The static drop is at most 3% of the supply on each rail at the typical
corner (0.7 V), which is 21 mV. The drop analysis feeds each net only where
the top level can join it, on M7 at the strap ends on the north and south
edges and along the edge straps where the M6 straps meet them. It adds 4 mW
for each ``fakeram_256x128`` and 2.5 mW for each ``fakeram_256x64`` to the
power of the workload run, in which each SRAM draws 1.2 to 1.7 mW of its own
with its clock gated (2.9 to 3.1 mW in run 10, when it was clocked in every
cycle).

The load is not even. In the workload the ten SRAMs draw about 52 mW and
the logic about 22 to 25 mW, so the drop follows the SRAMs' places more than
the grid. Treat M6 and M7 as one sheet with a conductance of f / R on each
layer, where f is the share of the layer's width that one net's straps take
(0.067 on M6 and 0.089 on M7) and R is about 0.4 ohm per square, fed on all
four edges. Spread each SRAM's current (4 or 2.5 mW plus its own 1.2 to
1.7 mW) over its footprint and the logic's over the rest of the core. For
the four bank columns west of centre of releases 1.1 and 1.2 the sheet drops
55 mV, against the 42.4 mV that sign-off measured with the rails and vias, so
the sheet reads 1.3 times high. Scaled by 0.77, it gives:

.. list-table::
   :header-rows: 1

   * - SRAM placement
     - Estimated worst drop
   * - Four columns west of centre (releases 1.1 and 1.2)
     - 42 mV, 6.1%
   * - Bands of four banks along the north and south edges
     - 25 mV, 3.6%
   * - Two banks in each corner, facing one channel, with the constant
       banks at the middle of the north and south edges
     - 19 mV, 2.7%

An even load of the same total would drop about 45 mV at the centre, and
meeting 21 mV with it would need 41% of the M7 tracks and 50% of the M6
tracks, which the 25% limit rules out. Only the corner placement comes near
the target, so the banks stand in the corners (section "Floorplan").

The trial layout of run 22, with the corner placement and the grid above,
dropped 20.3 mV (2.90%) on VDD and 20.5 mV (2.93%) on VSS. The worst drop
moved from the SRAM field into the logic in the middle of the die, where two
things of that layout raised it. The placer had packed the logic into the
middle band at its density target of 60%, and the peaks sat on a cluster of
clock buffers at the centre, among them the buffers of five SRAM clocks
hung at the root. The release therefore places the logic at a density of
50% in place of 60%, which spreads it beyond the middle band, and stands
each SRAM's clock buffer half way to its SRAM (section "Clock trees"). With
both, trials 23b and 23c dropped at most 2.69%, with the feed points of
the previous outline (run 23). Trial 23d and the first release layout (run
24), with the feed points of their own outline, dropped 3.28% at one clock
buffer at the end of a row beside an SRAM's keep-out, which the moved M7
pairs above remove; the rest of those dies
dropped at most 2.63%. The figures of the release are in the README.

Technology set-up and flow
--------------------------

The seven-layer set-up is built by ``tech/make_tech.py`` from the ASAP7
platform that the flow installation holds (``$FLOW_HOME/platforms/asap7``).
``make tech`` writes it to ``build/tech/``, and every layout stage depends on
it, so you never build it by hand. It reads seven kit files and removes only
whole items from them:

.. list-table::
   :header-rows: 1

   * - Kit file
     - Written as
     - Removed
   * - Technology LEF
     - ``asap7_tech_7m.lef``
     - The layers M8, M9, V7, V8, V9 and Pad, and every via and via rule that
       uses one of them
   * - KLayout technology and layer properties
     - ``asap7_7m.lyt``, ``asap7_7m.lyp``
     - The layer map entries of GDS layers 75, 80, 85, 90 and 95
   * - KLayout DRC deck
     - ``asap7_7m.lydrc``
     - The rules of M8, M9, V7, V8 and V9, and those layers in the list of
       drawn layers
   * - Track, RC and global-route settings
     - ``make_tracks.tcl``, ``setRC.tcl``, ``fastroute.tcl``
     - The lines that name a removed layer

V7 and Pad go too, because nothing can reach them once M8 and M9 are gone,
and the router's checker refuses a cut layer without vias. The LEF, track and
RC files keep every other line unchanged. The two KLayout files are written
back as XML with the same entries less the removed ones, and the technology
file points at the LEF and layer properties in ``build/tech/``. In the
global-route settings the kit's layer variables are written out as the ranges
M2 to M7 (M4 to M7 for clocks), with the kit's adjustment of 0.25 kept. The
script then checks its own output: no
removed name may remain in any file, the LEF must keep every other layer of
the kit's LEF in order, and the router must load it. It prints each item that
it removed (111 in all). ``make check-selftest``, which CI runs, shows the check
fail on the kit's own nine-layer LEF. Sign-off reads the set-up as the
platform variant, and no shape above M7 may appear in the final GDS. The kit
files themselves are never copied into the repository.

The flow is a sequence of Tcl stages under make (synthesis, floorplan,
placement, clock tree, routing and finish), each of which saves its database.
Floorplan, pin and ECO work are written in Python. The tools that run each
step are listed in ``tools/README.rst``.

Releases
~~~~~~~~

Release 1.1 was the first hand-off layout, and release 1.2 a functional
ECO on its routed database that made the illegal-bundle counters hold at
0xFFFF. Both build from commit 01fb960 (``make final`` and ``make eco1``
there). Release 2.0 is a respin with the SRAMs in the corners
(section "Floorplan"). It takes release 1.2's change into the RTL and its
saturation run into the testbench, so it needs no ECO stage.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup, both modes, SS 0.63 V 100 C, 5% OCV
     - slack at least 0
     - sign-off
   * - Hold, both modes, SS and FF
     - slack at least 0
     - sign-off
   * - Operands per cycle in the workload run
     - at least 30
     - sign-off, from the testbench
   * - Bundle in to first operands out
     - at most 9 cycles, equal for every bundle (design value 6)
     - sign-off, from the testbench
   * - Result register to operand register
     - one cycle
     - testbench and sign-off timing
   * - Macro area
     - at least 12,640 um2
     - sign-off
   * - Cells
     - about 50,000, below the sign-off ceiling of 100,000
     - sign-off
   * - Static IR drop, each rail
     - at most 3%
     - sign-off
   * - SLVT share of cells
     - at most 25%
     - project script
   * - Strap share of M6 and of M7 tracks
     - at most 25% each
     - project script
   * - Shapes above M7 in the GDS
     - none
     - project script
   * - Utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers
     - as in this document
     - ``scripts/check_floorplan.py`` in CI
   * - Clock skew and insertion delay
     - reported; each register within 5% of the period (at least 30 ps) of
       the mean arrival
     - project script
   * - Scan shift through every chain
     - passes
     - project script
   * - Control outputs (``bundle_ready``, ``const_ready``, ``fetch_ready``,
       ``alu_valid``, ``alu_illegal``, ``hreadyout`` and ``hresp``) after reset
       in a four-state simulation
     - never unknown
     - project script

Measured figures are kept in ``runs/`` and in the README, beside these
targets.

Verification
------------

The specification and a reference model come first. The RTL and a
self-checking testbench are then written from it, the testbench by someone
other than the RTL's author, and it checks the ports against the model. Each
run is selected by a plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - A sustained stream of legal bundles from two alternating wavefronts,
       with no fetch return pending and debug reads posted during the stream.
       It prints ``FIGURE operands_per_cycle N`` (operands issued, divided by
       the cycles from the first to the last issue) and
       ``FIGURE issue_latency_cycles N``, and its activity is used for power.
   * - ``+test=random`` (seeds 1 to 3)
     - Random traffic on every port, checked against the reference model
   * - ``+test=forward``
     - PV and PS chains with gaps, hold-offs and replacement of a store entry
   * - ``+test=fetch``
     - Fetch pressure, the hold-off and a dependent bundle, a base change
       after a queued beat is written, and a bundle offered one cycle after a
       beat of its wavefront whose write is blocked for four frames, which
       must be held and whose own result must stand
   * - ``+test=illegal``
     - Every illegal kind, the counters, and three constant lines used
       legally
   * - ``+test=meet``
     - Every case where requests meet, and visibility at two, three and four
       frames
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic, with an access in the first cycle
       after it, a posted debug read that the reset drops, and a fetch beat
       and a constant line presented as ``rst_n`` falls, at each frame
       position
   * - ``+test=fabric_reset``
     - Fabric reset alone in mid-transfer, with a write and a read in the
       first cycle after it
   * - ``+test=ahb``
     - The register map and debug reads
   * - ``+test=ready``
     - A bundle first presented in the cycle that ends at an accepting edge,
       and the spacing of bundles

The bench has one more run, ``+test=saturate``, which sign-off takes as an
extra bench, since a bench has at most twelve runs. It
checks the exact edge at which a clear meets a count on every counter, then
drives over 65,536 illegal bundles of each of the eight wavefronts through
the bundle port, taking turns and with legal bundles between them, and
compares every counter with the model at each 16,384. It reads each counter
at 0xFFFF while more illegal bundles arrive, clears two counters at the
limit and counts again, clears two more in the edge that counts an illegal
bundle (which leaves 1), and resets the core with the other four at the
limit. The run takes 2.4 million cycles, about 8 s in the simulator, and
It failed on the release 1.1 RTL at the read one past the limit (run 20).

The testbench also fails a run in which it breaks a rule of the interface
itself: a reset held for less than 20 ns, or a base written while its
wavefront has a bundle in flight or a fetch beat queued or on its way.

A checker bound into the slice beside the testbench (``make collector-check``)
repeats every run and fails it when an operand collector captures in a cycle
in which its bank was not read for the bundle that it holds. It stays out of
sign-off's testbench, because it watches signals inside the design. It must
fail on two patched copies of the RTL whose collectors capture once too often
(``make collector-check-selftest``).

A reset spread check (``make reset-check``) has a top of its own, because it
reaches inside the design. It lets bank control and issue see the core reset
half a period later than the rest of the core, as the far end of the reset
net can, and lets ``rst_n`` fall before each edge around the write of a
bundle whose results come from both the result register and the store. Each
word that the bundle writes must then hold its old value or the whole result,
and ``alu_valid`` must fall at the reset edge. It must fail on a patched copy
of the RTL whose synchronizer passes the assertion at once
(``make reset-check-selftest``).

A second testbench runs the AHB slave alone against resets of either clock
domain at random times (``make crossing-sim``). In it each synchronizer is
replaced by a model that lets a changed input arrive one edge late at
random, as a metastable first stage can. It checks that every read that ends
with OKAY returns a value that the register held, that every write takes
effect at most once and exactly once if it ends with OKAY, and that no access
starts without a transfer. With 3 ns resets it must fail
(``make crossing-selftest``).

Risks
-----

* The crossbar has one cycle, and no stage can be added, because the schedule
  has no spare cycle between the reads and the issue.
* Eight 128-bit read buses converge on a crossbar as wide as the east edge,
  and the read data of each corner cross its inner bank on M6, which the
  straps share.
* The fakeram pins need about 50 ps of hold at every corner. An early tap of
  the SRAM clock, where setup allows, costs less than the five hold buffers
  that each of the 1,252 SRAM inputs would otherwise need.
* The drop comes within 0.5 mV of its target in the trial layout (run 22),
  because the logic's current enters the grid in the middle of the die,
  furthest from every fed edge. The top level can feed the grid only at the
  block's edges, and the track limit bounds the straps.
