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

The estimate (make ir-estimate) is vectorless at an activity of 0.5. With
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
