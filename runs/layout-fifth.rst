Fifth layout
============

Layout-5 is the flow of commit 0dc09e5 with the changes that followed the
second whole sign-off: hold repair kept off the lookup path, the ECO stage,
the fakeram macros streamed as empty cells and the 15-bump array. The
floorplan, grid and placement settings are those of signoff-2.

ECO stage
---------

The ECO reads the routed wires' extraction into both corners, repairs at a
setup and a hold margin of 10 ps, and routes the changed nets again.

.. code-block:: text

   worst slack max 10.08
   worst slack min 19.56
   repair_hold: 5300 nets of the lookup path held
   [INFO RSZ-0032] Inserted 243 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 284 cells changed, 566 nets routed again
   worst slack max 9.82
   worst slack min 20.55

It added 249 cells and resized 35 (build/fersmite_vp/eco_changes.rpt), and
the router found no violation in the nets that it routed again. Setup repair
at the ECO's margin made some hold paths shorter, and the hold buffers that
mended them cost 0.3 ps of setup in the router's own extraction. On the
signoff-2 database the same stage had raised setup from +7.9 to +13.3 ps.

DRC rule M4.S.2
---------------

Every one of the 190 markers of signoff-2 lay inside a fakeram macro, between
the inner edge of a signal pin (0 to 24 nm from the macro edge) and the macro's
own M4 supply pin, which starts 48 nm from the edge. Only the 21 of the 79
signal pins of each macro whose height meets a supply pin showed it, and each
of them did. The router's wire ended on the pin's inner edge, and its
technology LEF allows it: M4's end-of-line rule asks 24 nm from a wide edge,
and 40 nm only end to end. The deck asks 40 nm between any two facing M4 edges.

No pin access can meet the deck there, since the pin itself ends 24 nm from the
supply pin. The markers came from the GDS merge, which drew the LEF pins into
the macro cells, where the deck reads them as metal. The macros have no
layout, and the kit's own flow streams them as empty cells. The merge now does
the same.

.. list-table::
   :header-rows: 1

   * - Run
     - M4.S.2 markers
     - LVS
   * - signoff-2 (cf04b70)
     - 190
     - pass
   * - drc and lvs alone on the signoff-2 database, empty macro cells
     - 0
     - pass, "black boxes with no layout, taken as their LEF pins"
   * - signoff-3 (layout-5)
     - 0
     - pass

The router's wires still end 24 nm from the abstract's supply pins at those
21 pins a macro. That is legal under the technology LEF, and sign-off's
routing check passes, but a real SRAM's layout must be checked against the
block's wires when the chip is assembled.

Placement of the units
----------------------

doc/images/units.png shows the placed cells coloured by unit (make image).
Only about 12,500 cells keep a unit's name, mostly registers. The rest take
the unit of most of their neighbours over the nets, which is a guess.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned region
     - Placed (centroid of named cells, um)
     - In its region
   * - window and crossbar
     - east, about 80 um by the full height
     - (190, 70) and (187, 73), x from 137
     - yes
   * - aligner and bank-to-lane select
     - east side of the SRAM block
     - (153, 83), most at x 143 to 166
     - yes, 16 to 40 um east of the block's edge
   * - verify lanes
     - south strip, full width
     - (148, 7), x 109 to 187
     - yes, over the east half only
   * - rename capture and decode
     - north strip above the SRAM block
     - (141, 101), east of the block
     - no
   * - tables and arbitration
     - channels and north strip
     - (66, 55)
     - yes for the wrappers; the arbiter keeps no names
   * - training
     - band between the macro rows
     - (76, 84), over the channels, band and north strip
     - no
   * - APB and control, reset synchronizers
     - band between the macro rows
     - (29, 11), south-west corner
     - no
   * - MBIST engine
     - band between the macro rows
     - (79, 20), south strip and lower channels
     - no

None of the four misplaced units has a cost that a region would remove. The
APB slave, the control registers and the MBIST engine run on 10 ns paths or
off the functional paths. The training queue writes every macro, so it is
drawn over the whole SRAM block. The worst setup path of signoff-3 starts in
the training queue and ends at distance bank 5's address, and its delay is
24 levels of logic with 0.3 to 2.1 ps of wire a stage. The rename capture
registers sit between their pins on the north edge and the window that takes
most of their fan-out.

The pins are on their planned edges (make check), but the pin placer puts mm_*
at x 116.8 to 117.8 um, at the west end of the verify pins (x 107.8 to 195.2
um), rather than at their centre, and rn_pc at x 111 to 125 um, above the east
end of the SRAM block rather than above the hashes. Neither costs the port
budgets, whose timing models read back with +191 ps (mm_*) and +156 ps (rn_*)
of setup margin at SS, and neither was moved.

Global routing ended with 407 gcell edges over their adjusted capacity by 426
tracks in all, each within its layer's real tracks:

.. code-block:: text

   [INFO GRT-9010] 407 gcell edges exceed the adjusted capacity by 426 tracks; all have free tracks.

The 380 places of the congestion report lie mostly at the SRAM block's east
edge (x 110 to 130 um, y 60 to 100 um) and in the band, where the confidence
macros, the aligner and the training queue meet. The detailed router
finished there without a violation, so no region or blockage was added.
