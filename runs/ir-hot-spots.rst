Static IR drop and hot spots
============================

The drop limit is 2.4% of 0.63 V (15.1 mV) per rail at the virus power, fed
from the bump array that the plan defines: 20 um pads at a 50 um pitch
centred on the die, VDD and VSS in a checkerboard. On the 227.2 by 129.6 um
die that is eight bumps, four a rail. The virus draws about 147 mW, and the
20 macros take 113 mW of it at the west edge of the die.

Hot spots of the first full-power run
-------------------------------------

The first whole sign-off (layout-1) found one hot spot on each rail, both in
the SRAM block at the west edge, the corner farthest from that rail's bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Hot spot
     - Place (um)
     - Drop before
     - Drop after
   * - VDD
     - distance bank 8, south-west macro
     - (6.6, 36.3)
     - 125 mV (19.8%)
     - 24.1 mV (3.82%)
   * - VSS
     - distance bank 0, north-west macro
     - (6.6, 92.1)
     - 97.4 mV (15.5%)
     - 24.3 mV (3.86%)

"After" is the run of the layout-2 grid (sign-off power and ir on the routed
design). Neither rail meets the limit yet, and the miss is listed as open.

Cause
-----

The first grid fed sign-off through one 1.6 um square on each M9 strap under a
pad, and its M8 and M9 straps were 1.6 um at a 10 um pitch, so nearly all the
drop was the spread of about 60 mA a bump through thin top metal from a point
source. A run of the drop estimate with every top strap as a source (placed
design, vectorless) read only 2.1 mV, so the rails, M5 and the via stacks
below M8 are not the cause.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Estimate on the placed design (VDD)
     - Sign-off on the routed design
   * - 1
     - M8 and M9 at the kit's widest strap (2.0 um, with the 1.0 um spacing
       of long wires, a third of each layer a rail); every strap under a pad
       fed along the pad's 20 um
     - 2.70% with 2.5 mW a macro
     - 3.82% VDD, 3.86% VSS (from 19.8% and 15.5%)
   * - 2
     - attempt 1 with M6 and M7 straps over the macros, 29% of each layer a
       rail
     - 2.42% with 2.5 mW a macro, 4.26% with 5.7 mW
     - not routed: the gain was too small to pay for the tracks
   * - 3
     - attempt 2 with M6 and M7 at a quarter of each layer a rail over the
       whole core
     - 3.75% with 5.7 mW, 3.62% with 41% over the macros
     - not routed: global routing overflowed at the SRAM block's east edge
       with 41% over the macros (GRT-0116), and congestion stopped timing
       repair with 29% (GRT-0232)

The estimate (make ir-estimate at the time, now make ir and make
ir-alignments with scripts/ir_check.tcl) was vectorless at an activity of 0.5. With
5.7 mW a macro, the macros' Liberty read power at one access a cycle plus the
2.5 mW of the target, it reads 175 mW, about 20% above sign-off's power, so it
serves for comparing grids, not as a figure. The grid of attempt 1 is the one built.

What would close it
-------------------

The drop follows from four bumps a rail and from the macros' 113 mW sitting
60 to 80 um from their rail's nearest bump. Metal alone is at the kit's
limits on M8 and M9, and M6 and M7 cannot be taken from the signals at this
density. Moving the SRAM block under the bumps, or more bumps over the block,
would change the floorplan or the bump plan of the specification and needs
the same review as the plan, so neither was made here.

Bump array on the die's centre
------------------------------

The plan's power section changed in two places after a review of the power
plan (Fersmite-VP design review, Review of the power plan). The macros now
take their Liberty power alone, about 3.1 mW each, and the bump array has a
VSS bump on the die's centre and a bump on every site whose pad lies wholly
on the die: 8 VDD and 7 VSS bumps. The grid, the floorplan and the routing
are unchanged.

Sign-off's power and drop checks stop on the new limits ("power.macro_mw:
fakeram7_256x34 must be a macro of the layout, with a power above zero"),
so the drop is judged by make ir (scripts/ir_check.tcl) on the final layout
of layout-5. It takes a vectorless power at an activity of 0.5, 164 mW with
63 mW in the macros. Sign-off's power step gave 96 mW on the workload before
it stopped (63.1 mW in the macros, from its instance table), so these drops
read about 1.7 times high. Before and after are the same analysis on the same
layout, with only the feed points moved.

.. list-table::
   :header-rows: 1

   * - Rail
     - Hot spot
     - Place (um)
     - First plan's bumps
     - 15 bumps
   * - VDD
     - distance bank 8, south-west macro (hot spot of signoff-2)
     - (6.6, 36.3)
     - 21.9 mV (3.47%)
     - 8.2 mV (1.30%)
   * - VSS
     - distance bank 0, north-west macro (hot spot of signoff-2)
     - (6.6, 92.1)
     - 21.9 mV (3.47%)
     - 8.7 mV (1.38%)
   * - VDD
     - worst of ir-1: core_clk leaf buffer in the channel of distance banks
       2 and 3, north end
     - (63.5, 113.7)
     - 13.2 mV (2.09%)
     - 11.6 mV (1.84%)
   * - VSS
     - worst of ir-1: rename input buffer at the north edge
     - (114.6, 126.9)
     - 14.3 mV (2.27%)
     - 11.4 mV (1.81%)

The worst drop over the whole die falls from 3.64% (VDD) and 3.79% (VSS) at
the first plan's alignment to 1.84% and 1.81%. Both rails meet 2.4%, and at
1.25 times the power they read 2.30% and 2.27% against 3%. No hot spot of
ir-1 needed a fix. Each new worst place lies over a bump of the other
rail, 50 um from the nearest bumps of its own: the VDD map peaks at the VSS
bump (63.8, 114.8), between the VDD bumps at (13.8, 114.8) and (113.8,
114.8), and the VSS map at the north edge above the VDD bump (113.8, 114.8). The maps are
doc/images/ir_VDD.png and doc/images/ir_VSS.png.

Other alignments of the bump array
----------------------------------

make ir-alignments ran the same analysis on the design with its clock tree
(layout-5's cts stage) for the chip's array moved against the die by 0 to
45 um in 5 um steps in x and y, with either rail at the moved site: 200
alignments and 400 rail figures, reported and not signed off. Three
alignments meet 2.4% on both rails: the signed-off one (1.80% VDD, 1.70% VSS
on this design), the same sites with VDD on the centre (1.68% and 1.82%),
and 25 um off in x with VDD at the site (2.35% and 2.37%). An offset in x
leaves four columns on the die and an offset in y two rows, so most
alignments give the block 8 bumps, 4 a rail.

.. code-block:: text

   ir report x00-y00-VSS VDD 1.80% ...
   ir report x45-y05-VSS VDD 6.41% ...
   ir report x45-y45-VDD VDD 6.47% ...
   ir report x25-y25-VDD VSS 3.69% ...

The first plan's alignment (x25-y25-VDD) and the worst alignment of each
polarity (x45-y05-VSS and x45-y45-VDD) were then run with make ir's analysis
on the final layout with only the feed points moved (Fersmite-VP integration
notes, Power): 3.64% and 3.79%, 6.58% and 4.30%, 6.58% and 4.37% on VDD and
VSS. Sign-off's power and drop checks could not be run at these alignments
either, for the reason given above.

Sign-off's drop on the final layout
-----------------------------------

The corrected limits charge each macro its Liberty power and nothing more, and
sign-off's power and drop checks run again. On layout-5, in the whole run
signoff-5, sign-off's power check gives 97.9 mW on the workload at the slow
corner, 63.1 mW of it in the macros, and its drop check, fed from the 15
bumps' points, gives 0.88% (5.56 mV) on VDD and 1.15% (7.23 mV) on VSS. At 1.25
times the power that is 1.10% and 1.43%, against 3%. This is the final "after"
figure of the hot-spot list (Fersmite-VP plan, Power grid and bumps).

.. code-block:: text

   drop/VDD  0.88238 % (at most 2.4), 5.56 mV at clkbuf_leaf_99_core_clk (63.45, 113.67)
   drop/VSS  1.1479 % (at most 2.4), 7.23 mV at input12222 (114.453, 126.9)

The worst places are those of ir-1: the VDD map peaks at the core_clk leaf
buffer over the VSS bump (63.8, 114.8), and the VSS map at the rename input
buffer on the north edge above the VDD bump (113.8, 114.8). scripts/ir_at.py
reads sign-off's maps at the macro corners of signoff-1: 0.45% on VDD at
distance bank 8 (6.6, 36.3) and 0.64% on VSS at distance bank 0 (6.6, 92.1).
The vectorless estimate of ir-1 read 1.84% and 1.81% on the same layout, about
twice sign-off's figures, since its power was 164 mW.

The first plan's alignment and the worst alignment of each polarity were run
again with sign-off's own power and drop checks (make signoff-alignments, each
`signoff run --only power,ir` in a folder of its own, with only the feed
points moved), in place of the estimate's figures above:

.. code-block:: text

   alignment x25-y25-VDD VDD 2.31% (14.5 mV) at clkbuf_leaf_56_core_clk (4.374, 7.83); 2.88% at 1.25 times the power
   alignment x25-y25-VDD VSS 2.57% (16.2 mV) at clkbuf_leaf_112_core_clk (4.482, 125.28); 3.21% at 1.25 times the power
   alignment x45-y05-VSS VDD 4.03% (25.4 mV) at clkbuf_leaf_118_core_clk (12.636, 112.05); 5.04% at 1.25 times the power
   alignment x45-y05-VSS VSS 2.76% (17.4 mV) at input12558 (3.753, 61.02); 3.45% at 1.25 times the power
   alignment x45-y45-VDD VDD 3.89% (24.5 mV) at u_tables.g_dist[8].u_bank.u_macro (6.625, 36.288); 4.86% at 1.25 times the power
   alignment x45-y45-VDD VSS 2.89% (18.2 mV) at clkbuf_leaf_112_core_clk (4.482, 125.28); 3.62% at 1.25 times the power

In each, the worst point of both rails lies within 13 um of the west edge,
where the SRAM block stands, and no alignment meets 3% at 1.25 times the
power on both rails. The alignment rule of the integration notes stands.
