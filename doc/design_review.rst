Design review of isu_slice
==========================

The plan of the slice was reviewed against the requirements before any design
work. Every finding was shown with a concrete failing case, and the
specification carries each fix. The proposed fix of R9 was first not taken,
and a second review (S1 below) showed that reading to be wrong. No requirement
was eased.

The covering runs of the testbench are named by their plusargs, as listed in
the specification, section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 4 20 24 8 26 18

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Fetch beats could wait in the queue without limit, and a dependent
       bundle then read the stale register.
     - Two wavefronts fill every read and write slot of banks x and y. A
       two-beat fetch for a third wavefront never finds an idle slot and never
       fills the queue, so no hold-off starts, and the next bundle of that
       wavefront reads the old value.
     - serious
     - A bundle whose wavefront has beats queued is held until they are
       written. Intake is held off for a frame when the oldest beat has waited
       a frame. The interface specification states the bound and the
       visibility rule.
     - ``+test=fetch``, checked against the reference model
   * - R2
     - A previous-result store indexed by frame phase gave one wavefront the
       PV and PS of the other after any empty frame.
     - A is accepted in frame 0, B in frame 1, frame 2 is held off, A comes in
       frame 3 and B in frame 4. A's bundle in frame 3 reads B's results.
     - serious
     - The store has two entries tagged by wavefront. PV and PS are kept while
       at most one other wavefront issues in between.
     - ``+test=forward``
   * - R3
     - The plan assumed a six-cycle ALU and needed two register stages from
       result to operand register, against the one-cycle target. With the
       seven cycles that the eight-cycle loop implies, the quarter-pair 1
       write missed the reads of the second-next bundle.
     - With a seven-cycle ALU, quarter 3 lands at E17, the write moves to E21,
       and the second-next bundle reads at E18 to E20.
     - serious
     - The ALU latency is fixed at seven cycles. One crossbar stage leads
       from the collectors to the operand register, with the forwarding mux
       in it, and the result register feeds the operand register directly.
       Operands leave at E6 and the write lands at E17.
     - ``+test=forward`` (PV at exactly eight cycles), ``+test=meet``
       (visibility at two, three and four frames), sign-off timing of the
       forwarding and crossbar paths at placement and after routing
   * - R4
     - A bundle that named a third constant line was legal but got a wrong
       operand.
     - Slots x, y and z read lines C0, C1 and C2, and only two lines were read
       in each frame.
     - moderate
     - The constant banks do three reads and one fill per frame, like the
       component banks. A fourth distinct line makes the bundle illegal.
     - ``+test=illegal`` (three lines used legally, a fourth illegal),
       ``+test=random`` with seeds 1 to 3
   * - R5
     - A debug read held off legal bundles while no fetch return was pending,
       against the throughput target.
     - A debug read of bank x under traffic that fills every slot held off a
       bundle and cost 120 operands.
     - moderate
     - Debug reads are posted and use only read slots that bundles leave
       idle. They never hold off intake.
     - ``+test=workload`` with debug reads posted during the stream, still
       at 30 operands per cycle
   * - R6
     - A toggle handshake reset on one side alone could start a phantom
       transfer or complete a stale one.
     - After an odd number of requests a fabric reset clears the AHB toggle,
       and the core then executes a request that nobody issued.
     - serious
     - Each side clears its end of every handshake while either domain is in
       reset, and sees the other's reset through a synchronizer. An access
       that is waiting when the core reset arrives ends with ERROR.
     - ``+test=core_reset`` and ``+test=fabric_reset``, each reset alone in
       the middle of a handshake, with an access in the first cycle after it
   * - R7
     - A reset synchronizer on ``hresetn`` kept the slave in reset for two
       cycles after ``hresetn`` rose, and the first transfers were lost.
     - A write in the first cycle after reset was answered OKAY and dropped.
     - serious
     - ``hresetn`` is used directly as a synchronous reset and is timed as an
       AHB input.
     - ``+test=fabric_reset``, with a write and a read in the first cycle
       after reset
   * - R8
     - Base registers kept in both domains fell out of step after a reset of
       one domain.
     - A core reset cleared the core's copy while the AHB readback still
       showed the programmed bases.
     - moderate
     - There is one copy, in the core domain, written and read through the
       crossing. A core reset clears it.
     - ``+test=core_reset``, with base readback and traffic after the
       release
   * - R9
     - The drop figure rests on a feed at every point of the M7 straps, and a
       feed at the strap ends cannot meet 3% within the 25% track limit.
     - Sixteen 0.544 um M7 straps over 276 um, fed at both ends, drop about
       12% on the SRAM current alone, and about 5.7% even at the 25% cap.
     - serious
     - Not taken as proposed, because no strap share that the requirements
       allow meets 3% with an end feed. The top level joins the block on M7,
       and this is read as a contact along the whole length of every M7
       strap. Withdrawn after S1: no layer above M7 can make that contact.
     - sign-off drop check (``ir``), and the integration notes
   * - R10
     - The collectors kept storage that the schedule never reads, and the
       cell estimate left out buffers that the plan commits to.
     - Quarter-pair 0 data are last used at E7, when the first read of the
       next bundle lands, so a second set is never read. About 6,000 hold
       buffers on the SRAM inputs come on top of the synthesized count.
     - moderate
     - Quarter-pair 0 collectors hold one bundle, and the others hold two.
       The size is counted at synthesis and the placed count is reported
       beside it. An early SRAM clock tap is preferred to hold buffers.
     - first synthesis cell count and placed count, recorded in ``runs/``
   * - R11
     - The floorplan arithmetic did not close. The channels were too narrow
       for their cells and for tap cells.
     - Four columns west of centre left about 19 um for the west strip and
       both channels together.
     - moderate
     - The core is about 175 x 280 um. The channels and the strip are sized
       from their cell area, and no row beside a macro is narrower than
       14 um.
     - floorplan run and congestion map at global route, and
       ``scripts/check_floorplan.py`` in CI
   * - R12
     - ``bundle_ready`` was a combinational path from ``bundle_wave``, with
       about 170 ps left for it at the slow corner.
     - 1,000 - 400 - 400 - 30 ps leaves 170 ps for the spacing check.
     - moderate
     - ``bundle_ready`` is a register, decided at frame position 3 from the
       bundle then presented. A bundle first presented in the cycle that ends
       at an accepting edge waits a frame.
     - sign-off port budgets, and ``+test=ready``
   * - R13
     - M6 strap pairs over the standard-cell rows cut the rails of the other
       net off from M7, so the planned grid could not be built.
     - A 0.544 um VDD strap on M6 covers the VSS rails beside its own, and
       their via stacks to M7 have nowhere to land along the whole row;
       0.288 um straps centred on their own rail failed the same way.
     - serious
     - M6 strap pairs first stood only over the SRAM columns. After S1 the
       row straps are laid by the grid script, each centred on a rail of its
       own net, which leaves the other net's stacks 0.099 um of clearance.
     - ``check_power_grid`` in the grid stage, sign-off grid and drop checks,
       ``make check-straps``
   * - R14
     - Abutting SRAMs broke the M4 spacing rule between their pins.
     - Columns y and z stood 0.02 um apart and the stacked banks touched; the
       router left 11 M4 spacing faults there.
     - moderate
     - Abutting macros stand 0.54 um apart, and the bank field ends at
       115.0 um in place of about 114 um.
     - detailed routing of runs 3 and later, sign-off routing check

Second review
-------------

A second reading of the plan against the requirements raised the cases below,
after the first layout. Each was run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 20 24 8 26 18

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - The drop was analysed with a feed along every M7 strap, but no layer
       lies above M7, so the top level can join the straps only at the block
       edge.
     - A grid of 12% of M7 passed 3% with a feed along the straps. Fed at the
       strap ends, as in silicon, it drops about 29% by the sheet estimate of
       the specification, section "Power grid".
     - serious
     - Sign-off now feeds each net only where the top level can join it on
       M7: the strap ends at the north and south edges and the edge straps
       at the west and east edges (S5). Both strap layers are sized near the
       25% limit. The drop stays above 3%, since meeting it this way needs
       about 41% of M7 and 50% of M6, and it is listed as open with the
       figure of the last run.
     - sign-off drop check (``ir``) with the generated feed points,
       ``make check-straps``
   * - S2
     - A reset of one domain clears the handshake toggles, which can look
       like a completed transfer or start a repeated one.
     - A core reset clears the acknowledge while a read waits, and the
       acknowledge crosses one ``hclk`` edge ahead of the reset view, so the
       read ends with OKAY and stale data. A 3 ns core reset is released
       before the fabric side clears its request, and the core repeats the
       last access.
     - serious
     - Already handled. The fabric side acts on the acknowledge one edge
       after its synchronizer, so the reset view always arrives first. Each
       reset must be held for 20 ns, which covers the 10 ns that the fabric
       side takes to clear its request. The specification derives both.
     - crossing testbench with random synchronizer delay
       (``make crossing-sim``), which fails with a 3 ns reset
       (``make crossing-selftest``), and ``+test=core_reset``
   * - S3
     - A base change that the rule allowed sent a pending fetch beat to
       another wavefront's registers.
     - Wavefront 2 at base 0x40 has a beat for register 5 waiting for a write
       slot. Software writes base 0x80, and the beat lands at 0x85.
     - moderate
     - The rule now also forbids a base change while a fetch of the
       wavefront is outstanding or queued, and the specification says that
       the base is added when a beat is written. The design was not changed.
     - ``+test=fetch``, and a testbench assertion on its own base writes
   * - S4
     - A posted debug read had no defined outcome when the core alone was
       reset.
     - A debug read waits behind a stream that fills its bank's read slots
       when the core is reset, after the AHB write has ended with OKAY.
     - moderate
     - Already handled, now stated. The reset clears ``DBG_STATUS`` and the
       data, and a status with neither pending nor done after a posted read
       tells software that the read was dropped.
     - ``+test=core_reset``
   * - S5
     - The west and east feed was the M6 strap ends, which the top level
       cannot join on M7 as the requirements say, and half of the drop was
       local to the SRAMs.
     - Run 10 dropped 83.4 mV at u_bank_z_1.u_ram against about 45 mV for an
       even load by the sheet estimate. An M6 strap joined an SRAM's M4
       supply stripes only where it lay over one of its own net, and each
       SRAM's 7 mW, 2.7 mW of it on a clock pin that is charged in every
       cycle, entered at a few points.
     - serious
     - An M7 edge strap of each net in the west and east margins joins every
       M6 strap and carries the pins and feed points there. M5 stripes over
       each SRAM take every M4 stripe. Each SRAM is clocked through a gate on
       its chip enable, which took the workload from 92.7 to 76.1 mW. The
       drop fell from 11.92% to 7.87% (run 11) and to 5.99% (run 13), and
       stays open.
     - sign-off drop and power checks (``ir``, ``power``), runs 11 to 14

Review of the corner floorplan
------------------------------

The move of the SRAMs to the corners (release 2.0) changed the architecture,
so the changed plan was reviewed twice. Findings R13 to R16 come from the
review of the proposal, before the trial layout. Findings V1 to V11 come
from a reviewer who saw only the requirements and the changed plan, after
the trial had passed its gate. Nothing in the requirements was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 20 24 8 26 18

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R13
     - The best corner placement of the first estimate cannot be built.
     - Two banks back to back and flush with the margin leave the outer
       bank's pins facing the die edge.
     - serious
     - A buildable pair faces one channel with both pin edges. The
       estimate with the floorplan's rules rose from 2.5% to 2.7 to 3.0%,
       and the trial decided.
     - run 22 (sign-off's power and drop checks on the trial layout)
   * - R14
     - A register stage on the west banks' read data breaks the bank
       schedule.
     - With the stage, the write of quarter 3 comes after the second-next
       bundle of the same wavefront has read, which then takes stale
       operands.
     - serious
     - No stage. The read paths must fit the existing stage.
     - run 22 (over 250 ps of setup slack at SS on every bank read path),
       and sign-off timing of the release (run 25)
   * - R15
     - The east pins do not fit between the east pairs at the steps first
       named.
     - About 115 um of edge holds about 1,280 of the 1,367 pins on M4 at
       0.144 um and M6 at 0.192 um.
     - moderate
     - M6 pins at 0.128 um, which also stand in front of the east pairs.
       The pin script stops when an edge has fewer places than pins.
     - run 22 (1,367 pins on 2,317 places), the floorplan check in CI
   * - R16
     - A trial floorplan kept on main as a build option would be a second
       design in the repository.
     - While the gate was open, main would have built the block with either
       floorplan.
     - minor
     - The trial landed in commit b2a1459, which the next commit reverted.
       The floorplan became main's in one commit after the gate.
     - runs 22 and 25
   * - V1
     - The tap rule aimed the tap net and not the SRAM's clock pin, so the
       buffer, the gate and the wire came on top.
     - With 40 to 60 ps of branch delay, an SRAM tapped 60 ps before the
       mean lands 0 to 20 ps before it and gains little against its 50 ps
       input hold.
     - moderate
     - Every SRAM is now tapped at the root, the earliest net, and delay
       cells at the SRAM bring its clock pin up to the aim, each kept only
       if it takes the clock closer to it. The stage reports each SRAM's
       clock against its aim.
     - ``reports/5_cts_sram_taps.rpt`` and ``make check-clock`` (SRAMs at
       SS and FF) in run 25, with sign-off hold at FF
   * - V2
     - The widening tap search can still put the taps at the root in the
       middle of the die.
     - The die centre lies 81 to 160 um from every corner bank's pin edge,
       inside the 160 um reach.
     - moderate
     - Fixed another way. The taps stay at the root, which is the only
       net early enough, and each SRAM's buffer stands half way from the
       root driver to its SRAM, so that no two buffers of different corners
       stand together. A branch of its own for each corner was not built.
     - sign-off drop map of run 25
   * - V3
     - The 2.7% estimate spreads the logic over the whole cross-shaped
       region, which is the best case. With the logic in the middle band the
       same sheet gives 3.1 to 3.4%.
     - Run 22 dropped 20.5 mV, 0.5 mV under the limit, with the logic
       packed into the middle band.
     - moderate
     - The specification now takes run 22 as the baseline, and the release
       places the logic at a lower density, so that it spreads beyond the
       middle band. A denser M6 grid over the middle band was not tried,
       because a denser M6 grid failed global routing in run 12. The stale
       risk line is corrected.
     - sign-off drop of run 25
   * - V4
     - The M7 share of 24.6% holds only for one alignment of the straps to
       the M7 tracks.
     - A 0.72 um window spans 11.25 track pitches and blocks 11 or 12
       tracks, 24.6% or 26.8%.
     - minor
     - No change. The strap check counts the tracks that each strap of the
       routed DEF blocks on the real track grid, so it would fail an
       alignment that blocks 12.
     - ``make check-straps`` in run 25
   * - V5
     - The channel rows came out 13.986 um wide.
     - The channel edges are off the site grid, and the rows lose a site at
       each end.
     - minor
     - The channel takes two more sites (16.308 um).
     - the floorplan check in CI
   * - V6
     - The clock check's 50 ps limit and the SRAMs' 60 ps lead contradict.
     - An SRAM 70 ps early would fail a limit that it is not meant to meet.
     - minor
     - The specification says that the SRAMs are judged against their own
       aim, as the check already did.
     - ``make check-clock``
   * - V7
     - ``scan_en`` has no timing budget in either mode.
     - Both modes hold it constant.
     - minor
     - No change. The flow times it as a core input so that it gets a
       buffer tree, and sign-off holds it by case analysis in each mode, as
       its modes are defined.
     - sign-off's electrical check (slew and fanout of the ``scan_en``
       tree)
   * - V8
     - The grid uses M2 rails and M5 stripes, which the requirements do not
       list.
     - The requirements name M1 rails and straps on M6 and M7.
     - minor
     - No change. The M2 rail and the M5 stripes carry no strap current of
       their own and serve the M1 rails and the SRAMs' M4 pins, and the
       specification gives the reason for each.
     - sign-off grid and drop checks
   * - V9
     - The pin places per edge could not be reproduced from the stated
       geometry.
     - The reviewer counted about 1,250 west places against 1,101.
     - minor
     - The specification now gives the counting rule, and the pin script
       prints its counts for the netlist in hand.
     - ``2_floorplan`` log, the floorplan check in CI
   * - V10
     - The flop table left out the held literals of the crossbar.
     - Two sets of 128 literal bits are held from E4 to E9.
     - minor
     - Added to the table.
     - none needed
   * - V11
     - A risk line still spoke of two macro columns.
     - Each corner's read data cross only its inner bank.
     - minor
     - Corrected.
     - none needed
