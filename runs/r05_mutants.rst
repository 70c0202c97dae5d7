Run 5: mutants
==============

The first mutation run read the RTL through Yosys and failed every testbench
run with no mutant on: Yosys wrote the shift behind a write at a variable
index (``base[8*wave +: 8] <= ...`` and the intake's write schedule) as a
part-select that starts below bit 0, which Verilator fills at random where
Yosys means zeros. The simulator passed the same netlist. Those writes now loop
over the index, which gives plain selects.

.. code-block:: text

   PASS  mutants  2 of 2 items passed, 332 s
   survivor 4 (all): rtl/isu_reset_sync.sv:25: u_core_reset.rst_n stuck at 1
             in 'test_mode ? rst_n : second_stage'
   survivor 99 (control): rtl/isu_collector.sv:24: read_enable[6] stuck at 1
             in the capture enable of u_collector_pair0 ... g_group[2].g_cycle[0]
   survivor 104 (control): rtl/isu_collector.sv:24: stage_odd_q[0] stuck at 1
             in the capture enable of u_collector_pair1.g_set[1] ... g_cycle[2]

Survivor 4 showed that no run drove ``test_mode``. The interface now states
that ``test_mode`` passes ``rst_n`` straight to the core, and the
``core_reset`` run ends with a phase in test mode that checks the ready
outputs fall with ``rst_n`` and rise with it. A copy of the RTL with this
mutant fails that phase ("a ready output stayed high while rst_n was low").

Survivors 99 and 104 make a collector capture in a cycle where its bank was
not read for it. No output can show either. A quarter-pair 0 collector is last
read at the edge where the next bundle's read data arrive, so an extra
capture there lands as the old value is taken. The late set-1 capture of
survivor 104 comes at E5 of the even bundle, the edge at which the odd bundle
takes its last quarter from that set. Both only cost power, and no test is
added for them.

Sign-off's testbench may not reach inside the design, and its mutation runs
build the testbench around a flattened netlist, in which the collectors'
capture enables have no names. Survivors 99 and 104 therefore stay in
sign-off's tally, and its testbench is unchanged.

A check of the project's own covers them. ``make collector-check`` repeats
every run of the testbench with a checker module bound into ``isu_slice``.
The checker takes the accepted bundles from the slice's bundle port and the
core reset from its synchronized reset, and it sees the capture enable of
every register group in ``u_collector_pair0``, ``u_collector_pair1`` and
``u_collector_const`` and the chip and write enables of the ten SRAM
wrappers. A group that captures read cycle n must do so at E3+n of a bundle
that reads its bank in that cycle (interface specification, sections "Reads
and the bank swizzle" and "Constant lines"), and the bank must have been
read, with write enable low, at the edge before. In the two-set collectors
all reads of a bundle go to one set, and the bundle of the next frame takes
the other.

All twelve runs pass with the check on the RTL.
``make collector-check-selftest`` applies each survivor as a patch to a copy
of the RTL and runs ``+test=random +seed=1`` with the check, which must fail
at the capture that the survivor adds.

.. code-block:: text

   $ make collector-check-selftest
   BENCH FAIL: u_collector_pair0.g_set[0].g_group[2].g_cycle[0] captured with no bundle
   reading its bank in read cycle 0 (time 34500, cycle 35)
   collector-check-selftest: the check failed on the m99 copy of the RTL
   BENCH FAIL: u_collector_pair1.g_set[1].g_group[3].g_cycle[2] captured reads of a bundle
   that set 0 holds (time 716500, cycle 717)
   collector-check-selftest: the check failed on the m104 copy of the RTL

Sign-off's lock, design, bench and mutants levels give the verdict they gave
before the check was written.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 218 s
           note: survivor 99 (control): rtl/isu_collector.sv:24: u_collector_pair0.read_enable[6] stuck at 1 ...
           note: survivor 104 (control): rtl/isu_collector.sv:24: u_intake.stage_odd_q[0] stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Sources
     - Testbench alone
     - Testbench with the collector check
   * - RTL
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - Copy with survivor 99
     - 12 of 12 runs pass
     - 12 of 12 runs fail
   * - Copy with survivor 104
     - 12 of 12 runs pass
     - 11 of 12 runs fail, the workload run passes

None of the workload run's 600 bundles reads component w in read cycle 2, so
that run cannot show survivor 104. The make targets run the check in the
simulator. A Verilator build of the same sources passes the workload,
``random`` seed 1 and ``core_reset`` runs on the RTL and fails ``random``
seed 1 on both copies. Coverage and the gate-level runs do not include the
check.
