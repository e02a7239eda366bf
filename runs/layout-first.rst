First layout
============

The committed flow (cfcb59b) took the full netlist of 61,808 cells through
floorplan, grid, scan, placement, clock tree, routing and the GDS merge. The
core is 222.9 by 125.3 um (1.78:1) in a die of 227.2 by 129.6 um, and the
placed utilization is 66.6%. Scan stitching made 16 chains of 757 or 758
flops on core_clk and one of 61 flops on apb_clk.

Placement first missed by 96 ps after routing, on the S2 path from the
training queue's head pointer through bank arbitration to a macro enable
(about 29 logic levels). Repair had been run without pin swapping. With pin
swapping allowed, placement read -11.9 ps on the same path, within the 45 ps
allowed at this stage, and the clock tree and routing closed it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement, no pin swap
     - -80
     - n/a
   * - placement
     - -11.9
     - n/a
   * - clock tree
     - +1.0
     - +10.0
   * - detailed route
     - +1.4
     - +24.9

Sign-off timing on this layout first missed hold at the typical and fast
corners by up to 4.8 ps, on vf_load_data inputs into the verify lanes' input
flops, where the port budget gives no hold margin. The flow's hold margin was
raised from 10 to 25 ps, and sign-off then passed setup and hold in every mode
at every corner (63 of 63 items).

Two further faults were met and mended: repair had removed the BIST select
buffer that the mbist mode holds by case analysis, so it is now dont_touch,
and the router left 213 violations on pins at the die's top and bottom edges
until the core was given a 2.16 um margin.
