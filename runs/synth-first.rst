First synthesis and the window depth
====================================

The whole block was synthesized at the real clock (core_clk 893 ps, slow
corner, LVT first) as soon as every unit had landed, to count cells before
the window depth D was fixed.

.. list-table::
   :header-rows: 1

   * - D
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 192
     - 55,263
     - 10,582
     - 15,399
     - +4
   * - 256
     - 62,047
     - 12,182
     - 16,529
     - +1

The synthesis estimate includes wires, the clock tree and port buffers. The
unbuffered netlist read -190 ps on the S2 path from the S1 capture flops
through the load selection and the training issue to the macro enables,
mostly a single inverter driving 32 loads, which placement buffers.

The planned size is about 76,000 cells, and D may range from 96 to 256. The
top of the range comes nearest, so D was set to 256, and the specification
records the corrected size of about 62,000 cells (Fersmite-VP plan, Sizing of
D). SLVT cells were 7% of the netlist.
