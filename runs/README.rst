Runs
====

Each row is one run of the flow on the full design, at 8 to 10 threads. Run 6
was stopped at placement, because it placed at 49.4% and the core was sized
again for run 7. Setup is
the worst slack at SS (0.63 V, 100 C) in functional mode, hold the worst at FF,
both from the flow's own timing at the stage reached unless the row says
sign-off. Area is the standard-cell area (no macros, taps or fill).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 8b98992
     - synthesis
     - (estimate) +5
     - 
     - 
     - 
     - 
     - 52,398
     - 6,937
     - ``r01_first_synthesis.rst``
   * - 2
     - 8b98992
     - detailed route
     - -38.4 (global route)
     - -469
     - +8.6
     - 0
     - 18
     - 74,500
     - 
     - ``r02_first_layout.rst``
   * - 3
     - 3395f7d
     - detailed route
     - -71.7 (global route); +184 (sign-off)
     - -544
     - -3.3; -5.4 (sign-off, FF)
     - 0
     - 1
     - 75,878
     - 11,222
     - ``r03_sized_core.rst``
   * - 4
     - dc23689
     - routed repair, GDS
     - +41.8 (routed); +180 (sign-off)
     - 0
     - +5.1; +1.8 (sign-off, FF); -23 (sign-off, shift removal)
     - 0
     - 1
     - 89,903
     - 12,432
     - ``r04_routed_repair.rst``
   * - 5
     - aa6e64a
     - mutation run only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r05_mutants.rst``
   * - 7
     - 8df1ab0
     - routed repair, GDS
     - +15.1 (routed)
     - 0
     - +7.9
     - 0
     - 13 before the routed repair
     - 92,882
     - 12,768
     - ``r07_final_pass.rst``
   * - 8
     - 86098bd (row straps 0.5 um from the SRAMs)
     - routed repair, GDS
     - -41.2 (global route); +6.0 (routed)
     - -139 (global route); 0
     - +5.3
     - 0
     - 14 router, all M6 at column z
     - 89,253
     - 12,555
     - ``r08_edge_feed.rst``
   * - 9
     - 90e8ad1
     - routed repair, GDS, whole sign-off
     - -62.4 (global route); +27.8 (routed)
     - -179 (global route); 0
     - +5.4
     - 0
     - 0 router
     - 89,996
     - 12,388
     - ``r09_straps_over_srams.rst``
   * - 10
     - 206ee0d
     - routed repair, GDS, whole sign-off from a clean checkout
     - -37.4 (global route); +28.4 (routed)
     - -258 (global route); 0
     - +7.6
     - 0
     - 0 router
     - 89,269
     - 12,288
     - ``r10_leaf_span.rst``
   * - 11
     - daf4829 (trial)
     - routed repair, GDS; sign-off slack and ir
     - -46.7 (global route); +5.4 (routed)
     - -426 (global route); 0
     - +17.2
     - 0
     - 0 router
     - 100,722
     - 13,278
     - ``r11_rail_stacks_and_sram_grid.rst``
   * - 12
     - trial
     - global route, stopped
     - 
     - 
     - 
     - 2,331 nets on 2,162 tracks (z-w channel)
     - 
     - 86,158 (tree)
     - 11,940 (tree)
     - ``r12_dense_m6_straps.rst``
   * - 13a
     - 164e9b7, routed on M1 (trial)
     - routed repair, GDS; sign-off slack, ir, drc and function checks
     - (routed) +9.1
     - 0
     - +16.5
     - 0
     - 0 router; 5 V0.M1.AUX.3 in sign-off
     - 95,260
     - 12,856
     - ``r13_sram_clock_gates.rst``
   * - 13b
     - 164e9b7, taps unbounded (trial)
     - routed repair, GDS; sign-off drc
     - -63.7 (global route); +4.4 (routed)
     - -556 (global route); 0
     - +16.5
     - 0
     - 0 router; 0 V1.S.3 and V0.M1.AUX.3 in sign-off
     - 95,323
     - 12,855
     - ``r13_sram_clock_gates.rst``
   * - 14
     - 7bcf924
     - routed repair, GDS, whole sign-off from a clean checkout (side run)
     - -79.1 (global route); +19.0 (routed)
     - -637 (global route); 0
     - +15.1; sign-off +8.9
     - 0
     - 0 router; sign-off DRC passed in three draws
     - 92,116
     - 12,564
     - ``r14_sram_gate_taps.rst``
   * - 15
     - 6887c58
     - global route, stopped
     - -128.9 (global route)
     - -1,367 (global route)
     - +15.0
     - 0
     - 
     - 
     - 
     - ``r15_port_hold_everywhere.rst``
   * - 16
     - b270f6b
     - routed repair, GDS, sign-off from a clean checkout, stopped before its clock check
     - -79.1 (global route); +19.0 (routed)
     - -637 (global route); 0
     - +15.1; sign-off +10.6
     - 0
     - 0 router; sign-off DRC passed in three draws
     - 92,303
     - 12,579
     - ``r16_port_hold_at_repair.rst``
   * - 17
     - ab85e00
     - routed repair, GDS, whole sign-off and hand-off from a clean checkout
     - -18.4 (global route); +29.9 (routed); sign-off +39.2
     - -85 (global route); 0
     - +15.0; sign-off +13.2
     - 0
     - 0 router; sign-off DRC passed in three draws
     - 95,122
     - 12,918
     - ``r17_release.rst``
   * - 18a-e
     - eb0b369
     - five clock tree settings, each to GDS and the clock check (18a stopped at global route)
     - -105.8 to +4.0 (global route); +21.7 to +29.9 (routed)
     - 
     - +15.0 to +15.1
     - 
     - 
     - 
     - 
     - ``r18_clock_spread.rst``
   * - 19
     - 77ee813
     - routed repair, GDS, whole sign-off, own checks and hand-off from a clean checkout (layout equal to run 17's)
     - -18.4 (global route); +29.9 (routed); sign-off +39.2
     - -85 (global route); 0
     - +15.0; sign-off +13.2
     - 0
     - 0 router; sign-off DRC passed in three draws
     - 95,122
     - 12,918
     - ``r19_release.rst``
   * - 20a-f
     - working tree before 9c5800d
     - ECO trials on the routed release 1.1 database, each to the routed and extracted ECO database (flow timing)
     - -266.3 to +28.1 (routed, ECO)
     - 
     - -41.4 to +15.1
     - 
     - 0 router
     - 
     - 
     - ``r20_eco1.rst``
   * - 20
     - 86049e6
     - whole ``make signoff`` from a clean checkout: release 1.1 (layout equal to run 19's) and the first ECO; release 1.1 signed off, the ECO's sign-off run stopped by the kernel for memory
     - release 1.1 as run 19; ECO +10.6 (routed)
     - 0
     - +15.1 (ECO, routed)
     - 0
     - 0 router; sign-off DRC passed (release 1.1)
     - 95,122
     - 12,918
     - ``r20_eco1.rst``
   * - 20b
     - 86049e6
     - the ECO's whole sign-off run again, alone, in run 20's checkout
     - sign-off +27.6
     - 0
     - sign-off +13.2
     - 0
     - sign-off DRC passed in three draws
     - 95,111
     - 12,912
     - ``r20_eco1.rst``
   * - 21
     - 01fb960
     - whole ``make signoff`` from a clean checkout, the two sign-off runs one after the other: both SIGNOFF OPEN with the drop alone open, in 6 h 37 min
     - as runs 19 and 20b
     - 0
     - as runs 19 and 20b
     - 0
     - as runs 19 and 20b
     - 
     - 
     - ``r21_clean_signoff.rst``
   * - 22
     - b2a1459
     - trial layout with the SRAMs in the corners, routed, with sign-off's power and drop checks: VDD 2.90%, VSS 2.93%
     - +73.8 (routed)
     - 0
     - +17.8
     - 0
     - 0 router
     - 92,185
     - 12,545
     - ``r22_corner_trial.rst``
   * - 23a-d
     - scratch checkouts, 23d at 3b87a7f
     - trial layouts for release 2.0 (placement density, SRAM clock taps), each routed, with sign-off's power and drop checks
     - +29.6 to +49.5 (routed)
     - 0
     - +15.1 to +18.1
     - 0
     - 0 router
     - 92,198 to 93,833
     - 12,836 to 13,007
     - ``r23_release_layout.rst``
   * - 24
     - 812d27c (first attempt at 483c89c, ended by a machine shutdown)
     - release 2.0 candidate, routed; sign-off through DRC, and sign-off's power and drop checks: VDD 3.28%, VSS 3.05% at a row end beside an SRAM's keep-out; stopped
     - +24.3 (routed)
     - 0
     - +15.0
     - 0
     - 0 router, sign-off passed (114 windows)
     - 94,976
     - 13,168
     - ``r24_release_candidate.rst``
   * - 25
     - a4778b9
     - release 2.0: ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passed; drop VDD 2.56%, VSS 2.63%
     - +47.1 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - 0 router; sign-off passed, 322 of 570 windows in eight draws
     - 92,227
     - 13,113
     - ``r25_release.rst``
   * - 26
     - 58a965e (trials in the working tree before it)
     - first release 2.1 run: ``make signoff`` from a clean checkout; sign-off failed one port without a buffer (``hwdata[11]``) in its electrical check and was stopped during the drop analysis
     - +33.9 (routed)
     - 0
     - +15.5 (routed)
     - 0
     - 0 router; sign-off passed, 280 of 570 windows in five draws
     - 91,245
     - 12,856
     - ``r26_release_attempt.rst``
   * - 27
     - 4e86684
     - release 2.1: ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passed; drop VDD 2.77%, VSS 2.81%
     - +58.3 (sign-off)
     - 0
     - +15.8 (sign-off)
     - 0
     - 0 router; sign-off passed, 361 of 570 windows in 16 draws
     - 91,202
     - 12,772
     - ``r27_release.rst``
   * - 28
     - 32b909d
     - release 2.2: ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passed; its output folder was lost when the machine was replaced, and only its recorded figures are left
     - +49.7 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - 0 router; sign-off passed (114 windows)
     - 91,124
     - 12,653
     - ``r29_release.rst``
   * - 29
     - 32b909d
     - release 2.2 again, on the new machine: ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passed, the same recorded figures as run 28; drop VDD 2.68%, VSS 2.78%
     - +49.7 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - 0 router; sign-off passed, 386 of 570 windows in 16 draws
     - 91,124
     - 12,653
     - ``r29_release.rst``
