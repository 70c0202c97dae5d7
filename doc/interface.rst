Interface of isu_slice
======================

The slice takes decoded bundles from the sequencer on its west edge, reads their
sources from eight register banks and two constant banks, and presents the
operands and opcodes of both lanes to the ALUs on its east edge. ALU results
return on the east edge and are written back. Texture fetch results and constant
lines arrive on the west edge. An AHB-Lite slave on the north edge, on its own
clock, gives software the per-wavefront register bases, the illegal-bundle
counters and posted debug reads.

Everything in this document can be observed at the ports. Times are counted in
rising edges of ``clk`` unless the text names ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Clock
   * - West
     - ``bundle_valid``, ``bundle_wave``, ``bundle_data``
     - in
     - 1, 3, 448
     - ``clk``
   * - West
     - ``bundle_ready``
     - out
     - 1
     - ``clk``
   * - West
     - ``const_valid``, ``const_addr``, ``const_data``
     - in
     - 1, 8, 128
     - ``clk``
   * - West
     - ``const_ready``
     - out
     - 1
     - ``clk``
   * - West
     - ``fetch_valid``, ``fetch_wave``, ``fetch_reg``, ``fetch_half``,
       ``fetch_qpair``, ``fetch_data``
     - in
     - 1, 3, 5, 1, 1, 256
     - ``clk``
   * - West
     - ``fetch_ready``
     - out
     - 1
     - ``clk``
   * - East
     - ``alu_valid``, ``alu_wave``, ``alu_quarter``, ``alu_illegal``
     - out
     - 1, 3, 2, 1
     - ``clk``
   * - East
     - ``alu_operand``, ``alu_opcode``
     - out
     - 960, 80
     - ``clk``
   * - East
     - ``res_data``
     - in
     - 320
     - ``clk``
   * - North
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
   * - North
     - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
   * - North
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (1.0 GHz) and its reset
   * - North
     - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - fabric clock (400 MHz) and its reset
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 17
     - test
   * - North
     - ``scan_out``
     - out
     - 17
     - test

``clk`` and ``hclk`` are asynchronous to each other. ``rst_n`` may fall and
rise asynchronously. A two-stage synchronizer inside the slice passes both
edges to the core, so ``clk`` must run while ``rst_n`` is low.
``hresetn`` must be released synchronously to ``hclk`` and is used directly.
With ``test_mode`` at 1, ``rst_n`` acts on the core directly, without the
synchronizer, so that a tester controls the reset: the core is in reset
exactly while ``rst_n`` is low.
Each reset must be held asserted for at least 20 ns, in test mode too. The
other side of the register crossing sees a reset through a two-flop
synchronizer and clears its end of the handshake one edge later, which takes
at most three ``clk`` and four ``hclk`` cycles (13 ns) after ``rst_n`` falls.
A shorter reset could be released before the
fabric side has cleared its request, and the core would then repeat the last
access. Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Wavefronts, quarters and frames
-------------------------------

A wavefront of 64 work items runs over four cycles, one quarter of 16 work items
per cycle, and this slice serves two of the 16 lanes, so each quarter gives it
two work items (lane 0 and lane 1). Eight wavefronts (tag 0 to 7) share the
slice, each with 32 registers of four 32-bit components (x, y, z, w).

The slice runs a free-running frame of four cycles. Its counter is cleared while
the core is in reset and counts every cycle after. An edge at which the counter
wraps to 0 is an accepting edge: a bundle is accepted only there. In what
follows E0 is the edge that accepts a bundle, and EN is the edge N cycles
later. Frame position p is the position of an edge within its frame (E0, E4, E8
are position 0, E1 and E17 are position 1).

Bundle format
-------------

A bundle is seven 64-bit words, after the R600 bundle format (Radeon HD 2900
architecture, section "Shader Instructions"): five operation words for the
slots x, y, z, w and t, and two literal words.

.. list-table::
   :header-rows: 1

   * - Bits of ``bundle_data``
     - Contents
   * - [63:0], [127:64], [191:128], [255:192], [319:256]
     - operation words of slots x, y, z, w, t (slot s at [64s+63:64s])
   * - [351:320], [383:352], [415:384], [447:416]
     - literals x, y, z, w

.. list-table:: Operation word
   :header-rows: 1

   * - Bits
     - Field
   * - [14:0], [29:15], [44:30]
     - sources 0, 1, 2 (source k at [15k+14:15k])
   * - [47:45]
     - bank swizzle
   * - [52:48]
     - destination register
   * - [54:53]
     - destination component (0 x, 1 y, 2 z, 3 w)
   * - [55]
     - write enable
   * - [63:56]
     - opcode; 0 marks an empty slot

.. list-table:: Source field
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - index: register in [4:0] (bits [7:5] ignored), constant line, or
       inline constant in [1:0]
   * - [10:8]
     - kind: 0 register, 1 constant, 2 literal, 3 PV, 4 PS, 5 inline,
       6 and 7 read as zero
   * - [12:11]
     - component (0 x, 1 y, 2 z, 3 w)
   * - [13]
     - negate
   * - [14]
     - absolute value

A slot whose opcode is 0 is empty. Its sources are not read and take part in no
legality check, its operands are issued as zero, and it writes nothing.

Operand values
--------------

Each source of each non-empty slot gives one 32-bit operand per lane and
quarter:

.. list-table::
   :header-rows: 1

   * - Kind
     - Value for quarter q and lane l
   * - register
     - component ``component`` of register ``index[4:0]`` of the bundle's
       wavefront, for the work item of quarter q and lane l
   * - constant
     - component ``component`` of constant line ``index``
   * - literal
     - literal ``component`` of the bundle
   * - PV
     - the result of vector slot ``component`` (x, y, z or w) of the previous
       legal bundle of the same wavefront, for quarter q and lane l (see
       "Previous results")
   * - PS
     - the result of slot t of that bundle, for quarter q and lane l
   * - inline
     - ``index[1:0]``: 0 gives 0x00000000, 1 gives 0x3F800000 (1.0), 2 gives
       0x3F000000 (0.5), 3 gives 0x00000001
   * - 6, 7
     - 0x00000000

The absolute value clears bit 31, and negate then inverts bit 31, so a source
with both gives minus the magnitude.

Register banks
--------------

Registers are held in eight banks of 256 words of 128 bits, one for each
component and quarter pair (quarters 0 and 1, or quarters 2 and 3). A bank word
holds one component of one register for the two quarters of its pair and both
lanes:

.. list-table::
   :header-rows: 1

   * - Bits of a bank word
     - Work item
   * - [31:0]
     - first quarter of the pair, lane 0
   * - [63:32]
     - first quarter of the pair, lane 1
   * - [95:64]
     - second quarter of the pair, lane 0
   * - [127:96]
     - second quarter of the pair, lane 1

Register r of wavefront w lives at word ``(BASE_w + r) mod 256`` of each bank,
where ``BASE_w`` is the wavefront's base register (reset value 32w). Bases are
read when the bundle is decoded at E1 and when a fetch beat is written.

Reads and the bank swizzle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is read once in each of three read cycles of a bundle, at E2, E3 and
E4 (read cycles 0, 1 and 2), and written at most once, at a position-1 edge. A
register source of slot s with source index k reads its component's banks in
the read cycle that the slot's bank swizzle gives it:

.. list-table::
   :header-rows: 1

   * - Swizzle
     - Read cycle of sources 0, 1, 2
   * - 0
     - 0, 1, 2
   * - 1
     - 0, 2, 1
   * - 2
     - 1, 0, 2
   * - 3
     - 1, 2, 0
   * - 4
     - 2, 0, 1
   * - 5
     - 2, 1, 0
   * - 6, 7
     - reserved; the bundle is illegal

Two register sources in one read cycle on one component that name the same
register share the read.

Constant lines
~~~~~~~~~~~~~~

The constant buffer has 256 lines of four components. A bundle may name up to
three distinct lines. They are numbered in order of first appearance among the
constant sources of its non-empty slots (slot x source 0, 1, 2, then slot y,
and so on to slot t), and the n-th distinct line is read in read cycle n.

Visibility of writes
~~~~~~~~~~~~~~~~~~~~

A bank has one port, so no read and write meet at one edge, and a read sees
every write at an earlier edge. A legal bundle writes its results at its E17. A
bundle accepted four or more frames after another therefore sees that bundle's
writes, and one accepted two or three frames after it reads the old values.
Because a wavefront's bundles are at least two frames apart, a bundle always
sees the writes of the second-previous bundle of its wavefront, and takes the
previous bundle's results from PV and PS.

Issue
-----

A bundle accepted at E0 is issued one quarter per cycle: the operand register
loads quarter q at E6+q, so quarter q is presented on the east ports in the
cycle that starts at E6+q. Bundle-in to first operands-out is therefore 6
cycles, for every bundle.

.. list-table::
   :header-rows: 1

   * - Port
     - Contents while ``alu_valid`` is 1
   * - ``alu_valid``
     - 1 for the four quarters of each accepted bundle, 0 otherwise
   * - ``alu_wave``
     - the bundle's wavefront
   * - ``alu_quarter``
     - q
   * - ``alu_illegal``
     - 1 for every quarter of an illegal bundle, 0 otherwise
   * - ``alu_operand[32i+31:32i]``
     - operand i = 15 lane + 3 slot + source, slot 0 to 4 for x, y, z, w, t
   * - ``alu_opcode[8j+7:8j]``
     - opcode of slot j = 5 lane + slot (both lanes carry the same opcodes)

While ``alu_valid`` is 0, ``alu_illegal`` is 0 and the other east outputs keep
their last values, except at the reset edge of a core reset (see "Resets"),
where they can take a quarter of a dropped bundle. The operands of an illegal
bundle are not specified.

In a monitor that samples the ports just before each rising edge, a handshake
seen at edge n is followed by ``alu_valid`` seen at edges n+7 to n+10.

Results
-------

The ALU returns each quarter's results exactly seven cycles after the quarter's
operand register loads: the slice samples ``res_data`` for quarter q at E13+q,
so the ALU drives it in the cycle that starts at E12+q. An ALU model that
samples the east outputs at every edge and passes them through six register
stages, driving ``res_data`` from the last, meets this timing.
``res_data[32j+31:32j]`` is the result of slot j = 5 lane + slot. In cycles
that carry no quarter ``res_data`` is ignored.

A legal bundle writes, at E17, for each slot with write enable set, both bank
words of the destination register and component: the quarter-pair 0 word from
the results of quarters 0 and 1, and the quarter-pair 1 word from quarters 2
and 3, laid out as under "Register banks". Each legal bundle writes at most one
slot per component, so each bank takes at most one write from it.

Previous results
~~~~~~~~~~~~~~~~

PV and PS are the results of the previous legal bundle of the same wavefront.
The slice keeps them in a result register and a previous-result store of two
entries tagged by wavefront:

* The result register takes ``res_data`` for quarter q at E13+q of each bundle.
* The store takes the results of each legal bundle, quarter q at E14+q. At E14
  the bundle takes the entry that is tagged with its wavefront, or else the
  entry that was taken least recently (an empty one first, after reset).
* At E6+q of a bundle, PV and PS for quarter q come from the result register
  if it holds the most recent legal bundle of the same wavefront (that bundle
  was accepted exactly two frames earlier), else from the store entry tagged
  with the wavefront, else they are zero.

So PV and PS of a wavefront are kept while legal bundles of at most one other
wavefront are accepted in between. An illegal bundle changes neither.

Acceptance and flow control
---------------------------

``bundle_ready`` comes from a register, and a core reset closes it one edge
before the reset edge (see "Resets"). It is 1 only in the cycle that ends at an accepting edge, and only
if all of these held at the edge before (position 3):

* ``bundle_valid`` was 1;
* the bundle accepted at the previous accepting edge, if any, was of another
  wavefront (so a wavefront's bundles are at least two frames apart);
* no fetch beat of ``bundle_wave`` was in the fetch queue or taken at that
  edge;
* intake was not held off (see "Fetch return");
* the core was out of reset.

A bundle is accepted at an edge where ``bundle_valid`` and ``bundle_ready``
are both 1. Once ``bundle_valid`` is 1, the sequencer must hold it and the
payload stable until the bundle is accepted. A bundle first presented in the
cycle that ends at an accepting edge is not seen at position 3, so it waits
one frame. With two wavefronts alternating and no fetch return pending, one
bundle is accepted in every frame and the slice issues 30 operands every cycle.

Illegal bundles
---------------

A bundle is illegal if its non-empty slots

* have two register sources on one component in one read cycle that name
  different registers,
* name more than three distinct constant lines,
* have two slots with write enable set and the same destination component, or
* have a bank swizzle of 6 or 7.

An illegal bundle is accepted and issued in its frame with ``alu_illegal`` set,
writes nothing, changes neither PV nor PS, and adds 1 to ``ILLEGAL_w`` of its
wavefront at its E2. ``ILLEGAL_w`` stops at 0xFFFF and holds there until software
clears it, so a read never returns less than an earlier read since the last
clear (from release 1.2; in release 1.1 the counter wraps from 0xFFFF to 0).

Fetch return
------------

A fetch beat carries two components of one register for one quarter pair:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``fetch_wave``, ``fetch_reg``
     - wavefront and register
   * - ``fetch_qpair``
     - quarter pair 0 (quarters 0, 1) or 1 (quarters 2, 3)
   * - ``fetch_half``
     - 0 for components x and y, 1 for z and w
   * - ``fetch_data[127:0]``
     - bank word of the first component (x or z)
   * - ``fetch_data[255:128]``
     - bank word of the second component (y or w)

A beat is taken at an edge where ``fetch_valid`` and ``fetch_ready`` are both
1, into a queue of four beats. ``fetch_ready`` comes from a register. It is
1 while the queue has room after the current edge and the core is out of
reset, and a core reset closes it one edge before the reset edge.

Beats are written in order of arrival. At each position-1 edge after a beat's
arrival edge, the oldest beat is written to both of its banks if no legal
bundle writes either of those banks at that edge. Intake is held off for a
frame (no bundle is accepted at the next accepting edge) when, at position 3,
the queue is full or the oldest beat was already in the queue at the last
position-1 edge (a beat taken at that edge does not count). A held-off frame leaves every write slot four frames later
idle, so each beat is written within six frames of reaching the head of the
queue.

A bundle whose wavefront has beats in the queue, or one taken at its
position-3 edge, is not accepted until they are written. A bundle accepted
after a beat's handshake therefore sees the beat's data, and its own writes
stand over the beat's. For a beat taken at the accepting edge itself, whether
the bundle sees it and which of the two writes stands are not specified.
``fetch_valid`` may fall, and the payload change, before the handshake.

Constant fill
-------------

A fill writes constant line ``const_addr``: components x to w are
``const_data[31:0]`` to ``const_data[127:96]``. It is taken at an edge where
``const_valid`` and ``const_ready`` are both 1 into a one-line buffer, and
written at the next position-1 edge. ``const_ready`` comes from a register.
It is 1 while the buffer is empty after the current edge and the core is out
of reset, and a core reset closes it one edge before the reset edge. One line
can be filled in every frame. ``const_valid`` may fall, and the payload
change, before the handshake.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two sources of a bundle read the same register in one read cycle
     - one read, both sources get the value
   * - A bank read and a write of the same word (bundle, fetch or debug read)
     - cannot meet at one edge; a read sees every earlier write
   * - An ALU write and a fetch write of the same word
     - applied at different position-1 edges; the later one stands
   * - Two fetch beats to the same word
     - written in order of arrival; the later one stands
   * - A constant fill and a read of the same line
     - a read sees a fill written at an earlier edge
   * - A debug read and a write of the same word
     - the debug read sees writes at edges before its read slot
   * - A bundle of a wavefront that has beats queued, or one taken at its
       position-3 edge
     - held until the beats are written (see "Fetch return")
   * - Two slots writing one component, or a read-cycle conflict
     - the bundle is illegal
   * - ``BASE_w`` written while the wavefront has bundles in flight, beats
       queued or a fetch outstanding
     - not allowed; software changes a base only while the wavefront is idle
       and has no fetch requested from memory that has not returned
   * - An illegal bundle counted in the cycle that ``ILLEGAL_w`` is cleared
     - the count becomes 1, also from 0xFFFF
   * - A write to ``DBG_ADDR`` while a debug read is pending
     - ignored

AHB-Lite slave
--------------

The slave is 32-bit and answers every transfer with NONSEQ or SEQ in
``htrans`` while ``hsel`` and ``hready`` are 1. IDLE and BUSY transfers get a
zero-wait OKAY. Only word transfers are supported: ``hsize`` and
``haddr[1:0]`` are ignored. ``hburst``, ``hprot`` and ``hmastlock`` are not
ports.

Every register lives in the core domain, so each transfer crosses to ``clk``
and back. The slave holds ``hreadyout`` low until the core has answered.
``hreadyout`` is low for at most 10 ``hclk`` cycles of a transfer while both
domains are out of reset. Write data are sampled in the first cycle of the
data phase. A transfer ends with an
ERROR response (two cycles, as AHB-Lite requires) if the core is in reset at
its address phase, or if the core reset arrives before the core has answered
it. A transfer that the core answered just before the reset can still end
with OKAY, and a read then returns the value from before the reset. A write
that ends with ERROR may have taken effect before the reset, which then
clears it. Addresses that the map does not name read as zero and ignore
writes. Bits that the map does not name read as 0, and writes to
``DBG_STATUS`` and ``DBG_DATA_i`` are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000 + 4w (w = 0 to 7)
     - ``BASE_w``
     - read, write
     - [7:0] base word of wavefront w
     - 32w
   * - 0x020 + 4w
     - ``ILLEGAL_w``
     - read; a write clears it
     - [15:0] illegal bundles of wavefront w, holding at 0xFFFF
     - 0
   * - 0x040
     - ``DBG_ADDR``
     - read, write
     - [7:0] word, [11:8] bank
     - 0
   * - 0x044
     - ``DBG_STATUS``
     - read
     - [0] pending, [1] done
     - 0
   * - 0x050 + 4i (i = 0 to 3)
     - ``DBG_DATA_i``
     - read
     - bits [32i+31:32i] of the word read
     - 0

A base write takes effect for bundles accepted after the transfer completes.
The base is added to a fetch beat's register when the beat is written, not
when it is accepted, so a beat that arrives after the change is written at the
new base. This is why a base must not change while a fetch of its wavefront is
outstanding or queued.

Debug reads
~~~~~~~~~~~

A write to ``DBG_ADDR`` posts a read of one word of one bank: banks 0 to 3 are
components x to w of quarter pair 0, banks 4 to 7 the same for quarter pair 1,
bank 8 the x and y half of the constant buffer and bank 9 its z and w half.
Banks 10 to 15 read as zero. The write sets ``pending`` and clears ``done``.
The read takes the first read slot (an edge at position 2, 3 or 0) of its bank
that no bundle uses (a slot that an illegal bundle names counts as used), so it
never holds off intake, and under a stream that
fills every read slot of that bank it waits. When the word is captured,
``DBG_DATA_0`` to ``DBG_DATA_3`` take it (a constant bank gives x or z in bits
[31:0], y or w in bits [63:32], and zeros above), ``pending`` clears and
``done`` sets. Software polls ``DBG_STATUS`` and then reads the data.

A core reset drops a pending debug read. ``DBG_STATUS`` then reads 0, with
neither ``pending`` nor ``done`` set, and ``DBG_DATA_0`` to ``DBG_DATA_3`` read
0. Once a read has been posted, this status arises only from a core reset, so
software that sees it knows that the read was dropped and posts it again.

Resets
------

Each reset acts on its own domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` (core)
     - The core takes the reset at the third ``clk`` edge at which ``rst_n``
       is low (the reset edge), and an edge within a setup time of the fall
       may or may not count. ``bundle_ready``, ``const_ready`` and
       ``fetch_ready`` fall after the second of these edges and stay low until
       the core is out of reset, so no port takes anything at the reset edge
       or during the reset. At the two edges before the reset edge the core
       runs on: quarters issue, writes land, and the ports take bundles,
       beats and lines by the usual handshake. A bundle taken there is
       dropped at the reset edge. A beat or line taken there is written by
       the rules of "Fetch return" and "Constant fill" if its write falls at
       or before the reset edge, and is cleared with the queue or the buffer
       otherwise. At the reset edge the bundles in flight are dropped (no
       further issue or write), and the fetch queue, the fill buffer, PV and
       PS, the pending debug read and ``DBG_*`` are cleared. ``BASE_w``
       return to 32w and ``ILLEGAL_w`` to 0. ``alu_valid`` and
       ``alu_illegal`` are 0 from the reset edge. Bank and constant contents
       are kept, except that a write due at the reset edge or at one of the
       two edges before it lands, whole. An AHB transfer that waits or starts
       while the core is in reset ends with ERROR.
   * - ``hresetn`` (fabric)
     - the slave returns to idle with ``hreadyout`` 1 and ``hresp`` OKAY; a
       transfer in progress is dropped (a write that has reached the core may
       have taken effect); the core, its registers and the bundle stream are
       unaffected.

After power-up the outputs are defined from the first reset edge. Keep
``bundle_valid``, ``fetch_valid`` and ``const_valid`` at 0 until then.

After ``rst_n`` rises the core leaves reset two edges later and its frame
starts. ``const_ready`` and ``fetch_ready`` rise at the edge at which the core
leaves reset. The first bundle can be accepted at the fourth edge after that
or later. A bundle presented from the first cycle is accepted at the first
accepting edge, unless a condition of the acceptance list holds it. A transfer
whose address phase is sampled at the first ``hclk`` edge after ``rst_n``
rises still ends with ERROR, and one sampled at the sixth edge or later
completes normally. After ``hresetn`` rises, a transfer in the first ``hclk``
cycle completes normally.

Crossings
---------

Register transfers cross between ``hclk`` and ``clk`` through toggle
handshakes with two-flop synchronizers, and the address and data that they
qualify are held stable while they cross. Each side clears its end of every
handshake while either domain is in reset, seeing the other's reset through a
synchronizer, so a reset of one side can neither start a phantom transfer nor
complete a stale one. The fabric side compares the acknowledge one ``hclk``
edge after its synchronizer, so that its view of a core reset, which passes
through a synchronizer of its own, is never later than an acknowledge that
the reset has cleared. A transfer that waits when the core reset arrives
therefore ends with ERROR, never with OKAY and stale data.
