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
