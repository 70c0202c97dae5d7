Run 1: first synthesis
======================

The full RTL (collector depth D = 2 on quarter pair 1 and the constants, one
set on quarter pair 0) was synthesized at the slow corner against the
functional constraints, with every register kept by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 1
   * - Synthesized cells
     - about 45,000
     - 52,398
   * - Registers
     - about 12,500
     - 13,346
   * - Area, macros included (um2)
     - about 23,000 after placement
     - 19,578 (6,937 of cells)
   * - Setup by the synthesis estimate of the layout
     - 
     - met with 5 ps to spare

The count is 16% above the plan's estimate and within the sign-off ceiling of
150,000. The difference has two causes, neither of which is padding. The
crossbar alone is about 23,500 cells, because each operand bit selects from 18
terms (12 bank reads, one constant or literal value, and five PV and PS
values) for 960 operand bits, which the plan left unsized. The bank control
holds 747 flops against the plan's 300: the 128-bit debug word, a registered
copy of the head fetch beat (which takes the data mux off the SRAM write pins)
and the four-frame write pipeline. D stays at 2.

The latest paths at synthesis were the decode of the intake register into
constant-line addresses and bank read addresses (about 900 ps of cells), and
the crossbar select into the operand register.
