SLVT share of layout-7
======================

The SLVT share that make check-vt counts on the final netlist rose from
12.6% on layout-6 to 17.2% on layout-7, against the limit of 28%. Layout-7
takes two changes to the flow, the hold repair margin of 11 ps and a minimum
input delay of 0 on core_rst_n and apb_rst_n at their own clocks (see
Capture mode and the seventh layout). That record put the rise down to the
power recovery after the clock tree, which it did not trace. This record
follows the share through the stages of both layouts, from their kept stage
logs, netlists and databases. No stage was run again. Layout-6 was built at
commit 5e608e3 and layout-7 at bafbca8, whose flow and constraints equal
those of 624f4f6 and f0135af.

Share by stage
--------------

The counts are those of scripts/vt_share.py on each stage's netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Layout-6 SLVT cells
     - Layout-7 SLVT cells
     - Layout-7 less layout-6
   * - synthesis to scan
     - 4,685 of 61,992 (7.56%)
     - 4,685 of 61,992 (7.56%)
     - 0
   * - placement
     - 12,251 of 71,961 (17.02%)
     - 12,031 of 71,581 (16.81%)
     - -220
   * - clock tree
     - 11,564 of 75,145 (15.39%)
     - 11,291 of 76,227 (14.81%)
     - -273
   * - routing
     - 9,725 of 76,167 (12.77%)
     - 13,478 of 78,115 (17.25%)
     - +3,753
   * - ECO and final
     - 9,725 of 77,006 (12.63%)
     - 13,477 of 78,320 (17.21%)
     - +3,752

The netlists are equal up to the scan stage, and the scan databases are
equal byte for byte. The layouts part at placement, but the share stays
within 0.6 points of layout-6's through the clock tree stage, where
layout-7 has the lower count. The whole rise comes at the routing stage.
The ECO adds only LVT cells (842 on layout-6, 219 on layout-7) and moves
one SLVT cell of layout-7 to LVT.

Where the layouts part
----------------------

Placement reads the same scan database and the same script in both
layouts, and the hold margin is read only from the clock tree stage on. The
constraint file is therefore the only input of placement that differs.
Global placement and repair_design came out equal (final HPWL 696,742.15 um
in both), and so did the starting row of the setup repair:

.. code-block:: text

   place.log of both layouts:
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -190.031 |   -43203.4 |    610 | u_train.u_update.counter_drop\[1\]$_SDFF_PP0_/D

The first sizing step resized 6,986 cells on layout-6 and 6,799 on layout-7,
and every later figure differs. The flow repeats itself exactly. The
clean-clone build of signoff-8 redid every stage with layout-7's stage keys,
and its netlists equal layout-7's byte for byte from synthesis to the final
netlist. The parting is thus caused by the reset-pin constraint and not by
the run itself. How a minimum delay on two ports changed the first sizing
step was not traced. The reset paths themselves left placement with the
same cells in both layouts (three BUFx3 SLVT and two BUFx2 LVT buffers on
core_rst_n).

From there on the layouts are different designs. The clock tree of layout-7
has 2,066 buffers and eight levels, where layout-6's has 1,700 and seven.

Clock tree stage
----------------

The hold repair first runs with the nets shared by the lookup path held,
and a second pass with those nets free runs only if the first one leaves
endpoints under the margin. On layout-6 the first pass reached its 10 ps,
and on layout-7 it ended 0.73 ps short of 11 ps:

.. code-block:: text

   cts.log of layout-6:
       final |      98 |    1510 |            0 |    +0.6% |  10.077 |   0.000 | u_capture.s1_preg\[47\]$_SDFF_PP0_/D
   [INFO RSZ-0033] No hold violations found.

   cts.log of layout-7:
       final |     115 |    1781 |            0 |    +0.8% |  10.271 |   0.000 | u_train.u_update.tq_wr_data_conf\[61\]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 100 hold buffers.

One of those 100 buffers, hold23204 (HB1xp67, 91 ps at the slow corner on
the placement estimate), drives addr_in[7] of distance bank 11. It lies on
the worst setup path of layout-7's clock tree stage, an S2 path from the
training leg (u_train.u_update.stage_dist_bank[12]) through the bank
arbiter. The stage ended with a worst setup slack of +15.44 ps against
layout-6's +25.79 ps.

Routing stage
-------------

The routing stage's setup repair runs on the global route estimate. That
view was rebuilt from each clock tree database with the stage's own
global routing, and it reads the same worst slack and TNS as route.log:

.. list-table::
   :header-rows: 1

   * - Route entry, slow corner
     - Layout-6
     - Layout-7
   * - worst setup slack
     - +3.28 ps at g_conf[1] ce_in
     - -6.60 ps at g_dist[11] addr_in[7]
   * - TNS
     - 0
     - -28.2 ps
   * - failing endpoints
     - none
     - 17
   * - failing endpoints with hold23204 taken out
     - none
     - 16, worst -4.28 ps at u_check.lk_dist[16]

Apart from the address pin, layout-7's failing endpoints are the S3
registers of the lookup check (lk_dist and lk_kind). At lk_dist[16] the
capture clock arrives 7.2 ps earlier than on layout-6 (277.85 against
285.00 ps), the reconvergence credit is 6.3 ps smaller (10.91 against
17.25 ps), and the path starts at another bank through other cells. The
clock tree and the repaired logic both differ there.

The repair sizes every cell together before detailed routing, on paths that
met as well as on those that fail. On layout-6, with every endpoint met, it
rebuffered and rebuilt cones and moved the VT flavour down. On layout-7 the
buffering and rebuild steps were taken back, and sizing alone repaired the
17 endpoints, moving the flavour up:

.. code-block:: text

   route.log of layout-6:
   [INFO RSZ-0059] Removed 517 buffers.
   [INFO RSZ-0040] Inserted 834 buffers.
   [INFO RSZ-0051] Resized 13527 instances: 4468 up, 0 up match, 3109 down, 5950 VT

   route.log of layout-7:
   [INFO RSZ-0040] Inserted 16 buffers.
   [INFO RSZ-0051] Resized 7332 instances: 2911 up, 0 up match, 1688 down, 2733 VT

.. list-table::
   :header-rows: 1

   * - Clock tree netlist against routed netlist
     - Layout-6
     - Layout-7
   * - LVT to SLVT
     - 779
     - 2,568
   * - SLVT to LVT
     - 2,669
     - 381
   * - SLVT cells removed and added by rebuilt cones and buffers
     - 960 and 1,011
     - none
   * - median setup slack at route entry of the cells moved to SLVT
     - 80.0 ps
     - 58.0 ps
   * - cells moved to SLVT with under 25 ps of slack at route entry
     - 22
     - 240

The hold repair that follows in the same stage then took hold23204 off the
lookup path, after the setup repair had sized for it:

.. code-block:: text

   route.log of layout-7:
   repair_hold: 4 hold buffers taken off the lookup path, 5250 of its nets held

hold23204 is the only hold buffer of layout-7's clock tree stage that the
routed netlist lacks.

The extra SLVT cells
--------------------

Each of layout-7's 2,568 cells moved to SLVT at routing is classed by the
worst setup path through it at route entry:

.. list-table::
   :header-rows: 1

   * - Worst path through the cell
     - Layout-7, LVT to SLVT
     - Layout-6, SLVT to LVT
   * - S3, macro read into the lookup check
     - 722
     - 412
   * - S3, macro read into other registers
     - 323
     - 81
   * - S2, into the macro pins
     - 326
     - 754
   * - training registers (training queue write data, entries, counters)
     - 657
     - 562
   * - S4 to S6 (aligner, window, crossbar)
     - 161
     - 198
   * - lookup check from other starts, and the rest
     - 379
     - 662

Layout-6's routing repair moved the same path groups the other way. The
most frequent masters moved to SLVT on layout-7 are AO32x1 (741), AO221x1
(228), INVx1 (150), AO332x1 (147), OA222x2 (106) and AND2x2 (101). Most are
and-or gates, of which the selects on these paths are built.

By unit on the final netlists, with unnamed cells traced over their nets as
make image does:

.. list-table::
   :header-rows: 1

   * - Unit
     - Layout-6 SLVT
     - Layout-7 SLVT
     - Difference
   * - training
     - 5,851
     - 8,162
     - +2,311
   * - rename and decode
     - 1,400
     - 2,157
     - +757
   * - lookup check
     - 510
     - 829
     - +319
   * - crossbar
     - 207
     - 414
     - +207
   * - tables and arbitration
     - 889
     - 1,053
     - +164
   * - APB and control, MBIST, aligner
     - 304
     - 424
     - +120
   * - window
     - 450
     - 366
     - -84
   * - verify lanes
     - 23
     - 13
     - -10
   * - repair buffers left without a unit
     - 91
     - 59
     - -32

None of the rise lies in the cells that the two changes add. All 3,121 hold
cells and buffers of layout-6 and all 4,000 of layout-7 are LVT. The buffers
into scan inputs hold 103 SLVT cells on layout-6 and 98 on layout-7. The
buffers from the reset pins to the synchronizers hold 1 SLVT cell on
layout-6 and 4 on layout-7.

Cause
-----

The rise is a divergence of the repair, not a direct effect of either
change. The reset-pin constraint is the only input that differs at
placement, where the layouts part, and from there the placement, the clock
tree and the repaired logic all differ. The step that made the difference
is the setup repair of the routing stage, which swaps the VT flavour of
several thousand cells on paths that met. Layout-6 entered it with every
endpoint met and came out with a net 1,890 cells moved to LVT. Layout-7
entered it with 17 endpoints failing by up to 6.60 ps, had its buffering
and rebuild steps taken back, and came out with a net 2,187 cells moved to
SLVT.

The 11 ps margin has one traced part in this. Layout-7's first hold pass at
the clock tree stage ended at 10.27 ps, short of the margin, and the second
pass put hold23204 on a lookup address pin, which made the worst of the 17
failing endpoints. The 16 S3 endpoints failed without it, by up to 4.28 ps,
so the routing repair would still have started with failing endpoints had
that buffer alone been missing.

The earlier reading does not hold. The flow has no power recovery step, the
VT count of RSZ-0051 counts swaps in both directions, and at the clock tree
stage the SLVT count fell on both layouts (by 687 and 740 cells).

Not checked
-----------

- No stage was run again, so no layout was built with one change alone, and
  the repair's use of the reset-pin delay at placement is not known.
- Which condition turns the routing repair's sizing toward SLVT was not
  isolated. The clock tree stage's repair started with failing endpoints on
  both layouts and lowered the count on both.
- Whether layout-7's routing repair would have moved as many cells with 16
  failing endpoints instead of 17 was not measured. Taking hold23204 out was
  done in the timer only, without a repair.
- The route-entry view comes from the clock tree databases with the stage's
  global routing run again in memory. It matches route.log's worst slack and
  TNS, but the per-cell slacks were not compared with the repair's own.
- The path classes take the worst path through each cell, so a cell on
  several groups counts once. The unit table rests on the net trace of make
  image, which assigns unnamed cells by their neighbours.
- Cells renamed by rebuilt cones count as removed and added, not as moved.
- The repeat that shows the flow to be exact is a single one (signoff-8's
  clean-clone build of layout-7's flow).
