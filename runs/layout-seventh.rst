Capture mode and the seventh layout
===================================

The capture mode (scan_mode 1, scan_en 0, both clocks at 10 ns) times the
paths that exist only in scan test: the macro inputs into the SRAM wrappers'
bypass registers, the bypass registers into the read logic, and the reset
pins into every register through the synchronizers' bypass. Each reset pin is
an input of its own clock there, with the test port budget of 0 to 4 ns.

Capture on layout-6
-------------------

Run capture-1 timed capture on layout-6 with sign-off's timing checks alone
(--only lock,timing,crossings at commit c5c8832). Setup had 5.7 ns to spare
and the crossings check passed, but the removal check of both flops of the
APB reset synchronizer missed at every corner:

.. code-block:: text

   fail removal/capture/SS: -0.021535 ns (at least 0), apb_rst_n to u_apb_reset_sync.stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail removal/capture/TT: -0.018069 ns (at least 0), apb_rst_n to u_apb_reset_sync.stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail removal/capture/FF: -0.018649 ns (at least 0), apb_rst_n to u_apb_reset_sync.stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The pin reaches the synchronizer through one input buffer, 23 ps, while the
synchronizer's clock arrives 13 ps after the mean register arrival that the
budget refers to, and the flop asks 29 ps of removal time. The layout's own
constraints had no hold relation on the reset pins at all, so repair never
saw the path. Every other capture endpoint met hold, the worst by +15.3 ps at
FF.

Fix
---

The layout's constraints (mode flow) now give each reset pin a minimum input
delay of 0 at its own clock, as capture does, and keep the setup bound of
400 ps. scan_mode stays at 0 in the layout, so only the synchronizers' reset
pins gain a hold relation. The new layout also takes the hold repair margin
of 11 ps, the larger of the router-to-sign-off differences read on layout-5
(9.32 ps) and layout-6 (10.55 ps), rounded up. Synthesis and placement are
unchanged from layout-6 (equal synth.v and floorplan).

Layout-7
--------

Layout-7 was built with make gds at commit bafbca8, and run signoff-7 is the
whole sign-off of it at commit 302537b. Every check passed but record, whose
timed-endpoint and exception counts rose with the fourth mode (99,584 timed
endpoints against 73,373, 15 exceptions against 13); those figures were
recorded again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout-6 (signoff-6)
     - Layout-7 (signoff-7)
   * - setup slack at SS, func
     - +39.2 ps
     - +42.5 ps
   * - hold slack at FF, TT, SS
     - +12.4, +18.2, +30.6 ps
     - +13.2, +19.6, +32.2 ps
   * - capture removal at the APB synchronizer, SS
     - -21.5 ps (capture-1)
     - met
   * - hold cells (make hold-audit), on scan inputs, on S2 paths
     - 3,121, 103, none
     - 4,000, 164, none
   * - standard-cell area
     - 11,526 um2
     - 11,608 um2
   * - wire length
     - 868,630 um
     - 873,181 um
   * - mean clock arrival, skew, clock slew (sign-off)
     - 277 ps, 38 ps, 25 ps
     - 286 ps, 38 ps, 27 ps
   * - power on the workload at SS (macros)
     - 94.1 mW (63.1 mW)
     - 95.2 mW (63.1 mW)
   * - static drop, VDD and VSS
     - 0.89%, 1.07%
     - 0.93%, 1.09%
   * - SLVT share (make check-vt)
     - 12.6% of 77,006 cells
     - 17.2% of 78,320 cells

The margin of 11 ps and the removal repair together added 879 hold cells and
82 um2 of cell area. How they split between the two was not measured. The
power recovery after the clock tree moved 7,137 cells to a slower Vt, where
layout-6's moved 9,958 (cts.log, RSZ-0051), so the SLVT share rose to 17.2%,
within the 28% limit, and leakage with it. Why the recovery stopped earlier
was not traced.

Capture timing of signoff-7:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - +590.0 ps
     - +32.2 ps
   * - TT
     - +681.4 ps
     - +19.6 ps
   * - FF
     - +729.9 ps
     - +13.2 ps

The worst capture figures fall on paths that shift and func time as well.
make capture-paths reads the groups that only capture times, with signoff-7's
parasitics:

.. code-block:: text

   capture paths: macro inputs into the bypass registers   setup SS   9141.0 ps at u_tables.g_conf[2].u_bank.bypass[0]$_DFF_P_/D
   capture paths: macro inputs into the bypass registers   hold FF     28.0 ps at u_tables.g_dist[4].u_bank.bypass[26]$_DFF_P_/D
   capture paths: bypass registers into the read logic     setup SS   9218.3 ps at u_train.u_update.tq_wr_data_conf[57]$_DFFE_PP_/D
   capture paths: bypass registers into the read logic     hold FF     43.2 ps at u_train.u_update.tq_wr_data_conf[19]$_DFFE_PP_/D
   capture paths: reset pins into the registers            setup SS   5670.5 ps at u_core_reset_sync.stage2$_DFF_PN0_/RESETN
   capture paths: reset pins into the registers            hold FF     25.7 ps at u_apb_reset_sync.stage2$_DFF_PN0_/RESETN

Units against the planned regions
---------------------------------

The placement of layout-7 equals layout-6's, which only changed the stages
from the clock tree on, and the named cells' centroids (make image, units.txt)
equal those that the fifth layout's record lists. The comparison with the
regions of Fersmite-VP plan, Floorplan, therefore stands as it was: the
window and crossbar, the aligner, the verify lanes and the table wrappers lie
in their regions, and four units lie outside theirs. Rename capture sits east
of the SRAM block at (141, 101) rather than in the north strip, training is
spread over the whole SRAM block around (76, 84), the APB slave and control
sit in the south-west corner at (29, 11), and the MBIST engine in the south
strip and lower channels at (79, 20), rather than in the band between the
macro rows. The four units run on 10 ns paths or are spread by their fan-out,
as the fifth layout's record explains, and signoff-7 meets setup with
+42.5 ps, so no region was added. The comparison was read from the picture
and the centroid table; no path was traced per unit.

Hold margin on layout-7
-----------------------

make hold-margin on layout-7 with signoff-7's parasitics measured the router's
extraction against sign-off at FF. It stays inside the 11 ps margin:

.. code-block:: text

   hold margin build/fersmite_vp/hold_margin/router_func.txt: 18176 endpoints under 60 ps at sign-off; estimate minus sign-off mean +0.76, 99th percentile +3.29, largest +8.06 ps; worst hold +13.74 ps against +13.24 ps at sign-off
   hold margin build/fersmite_vp/hold_margin/router_shift.txt: 19421 endpoints under 60 ps at sign-off; estimate minus sign-off mean +0.74, 99th percentile +3.30, largest +8.06 ps; worst hold +13.74 ps against +13.24 ps at sign-off
