Runs
====

Each row is one run of the flow on the full design, at 8 threads. Setup is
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
     - -71.7 (global route)
     - -544
     - -3.3
     - 0
     - 1
     - 75,878
     - 11,222
     - ``r03_sized_core.rst``
