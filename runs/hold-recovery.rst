Hold buffers and the scan chains
================================

Release 1.0.1 (layout-5) carried 19,541 hold buffers, 14,298 of them on scan
inputs, about one for each of the 12,173 scan flops. This record reads where
that need came from, and follows the changes that removed it from the clock
tree stage to the whole sign-off of layout-6.

Where the need came from
------------------------

make scan-hold classes every chain step of layout-5 by whether its two flops
share a clock net and whether hold buffers lie between them, in shift mode
at FF: on the final layout with signoff-5's parasitics, and on the clock tree
stage with the placement estimate that its repair read, where 18,520 of the
19,541 buffers were placed.

.. code-block:: text

   scan hold paths (final): same clock net, with hold buffers 2693; other clock net, with hold buffers 7651;
                            other clock net, without 906; same clock net, without 911; from a port 17
   scan hold paths (cts):   same clock net, with hold buffers 2674; other clock net, with hold buffers 7575;
                            other clock net, without 982; same clock net, without 930; from a port 17

The chains were stitched by placement before the clock tree existed, so
8,557 of the 12,161 steps between flops crossed clock nets. A typical
buffered step of the final layout shares its leaf net and still carries a
buffer:

.. code-block:: text

   151.39 ^ u_verify.prod_in[196]$_SDFF_PP0_/CLK      (clkbuf_leaf_342_core_clk)
    33.49   QN, 2.51 fF
    13.45   hold37223/Y (BUFx2_ASAP7_75t_L)
   198.39   data arrival time
   176.92 ^ u_verify.load_in[212]$_SDFF_PP0_/CLK      (clkbuf_leaf_342_core_clk)
     8.00   clock uncertainty
   -25.37   clock reconvergence pessimism
     6.30   library hold time
    32.54   slack (MET)

Without the buffer this step has about 19 ps at sign-off, met with room to
spare, but the repair aimed at 25 ps. How little a step on one clock net has
at the tree stage shows on layout-6, whose chains follow the tree: of its
10,803 unbuffered steps on one clock net, make scan-hold reads a median of
22.6 ps (10.6 ps at least, 29.9 ps at the 90th percentile) at the clock tree
stage's estimate, and 7,274 of them read under 25 ps. A clock to QN of 30 to
40 ps at FF, less 8 ps of uncertainty and 4 to 6 ps of hold, leaves about
that much. A step between
branches loses more to the derate of the clock path that the two flops don't
share: the worst scan path of layout-5, without any buffer, shares only
clkbuf_1_0_0_core_clk, and its capture clock arrives 21.1 ps after its launch
clock, of which the reconvergence credit returns 5.3 ps (21.5 ps of slack).
The typical buffered step at the tree stage crosses an ICG branch: 26.6 ps of
skew, 8.7 ps of credit and two BUFx4 of 31.3 ps.

So the factors, in the order in which they made the need:

.. list-table::
   :header-rows: 1

   * - Factor
     - On layout-5
     - Part in the need
   * - repair margin
     - 25 ps at the tree, route and ECO stages
     - the need even on steps within one clock net, which read a median of
       22.6 ps unbuffered at the tree stage
   * - chain order
     - stitched by placement before the tree; 8,557 of 12,161 steps cross
       clock nets
     - the rest of the need: skew and derate on the unshared clock path
   * - derate
     - 5% early on launch, late on capture, on the unshared clock path
     - grows with the unshared clock path, up to about 130 ps on a step
       between top branches, and near nothing on one leaf net
   * - uncertainty
     - 8 ps (specification)
     - fixed
   * - SI hold arc
     - 4.2 to 6.3 ps
     - fixed by the cell
   * - leaf buffers and clock gates
     - 276 ICGs; 1,361 clock nets at the scan flops, 8.9 flops each on
       average
     - the branches that chain order has to respect

make hold-margin then measured how far the flow's own hold slack reads above
sign-off's at FF on layout-5, over the endpoints under 60 ps:

.. code-block:: text

   hold margin placement_func: 18059 endpoints; estimate minus sign-off mean +0.15, 99th percentile +6.23, largest +21.59 ps
   hold margin router_func:    18059 endpoints; estimate minus sign-off mean +0.81, 99th percentile +3.08, largest +9.32 ps
   hold margin placement_shift: 19028 endpoints; estimate minus sign-off mean +0.28, 99th percentile +6.68, largest +24.23 ps
   hold margin router_shift:   19028 endpoints; estimate minus sign-off mean +0.74, 99th percentile +2.94, largest +9.32 ps

The router's extraction, with which the ECO stage makes the last repair, is
never more than 9.3 ps optimistic, so a margin of 10 ps replaces the stock
25 ps (Fersmite-VP plan, Timing budgets). The timer here reads the worst hold
slack with sign-off's parasitics as +21.0 ps, 0.5 ps above sign-off's own
+20.5 ps.

Changes, judged at the clock tree stage
---------------------------------------

Each change was judged on the clock tree stage with make hold-audit's counts
(placement estimate, func mode):

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Hold buffers
     - Scan inputs
     - Macro inputs
     - Other
     - Setup, hold at the estimate
   * - t0: layout-5 (3ac54cd)
     - 18,520
     - 14,069
     - 1,181
     - 3,270
     - +17.3, +20.7 ps
   * - t1: margin 10 ps alone (08ffef8 with the re-stitching taken out)
     - 6,374
     - 3,518
     - 906
     - 1,950
     - +41.5, +5.6 ps
   * - t2: and chains stitched again on the tree (eeafa8a, whose lookup-path
       clean-up removed nothing at this stage)
     - 3,012
     - 14
     - 1,017
     - 1,981
     - +40.6, +6.0 ps
   * - t3: and the kit's hold cells (5e608e3)
     - 1,548
     - 11
     - 613
     - 924
     - +39.9, +6.0 ps

"Other" counts the MBIST engine's buffers too. The margin alone removed
three quarters of the scan-input buffers; the steps that still needed one
crossed clock nets. flow/restitch.tcl stitches the chains again after clock
tree synthesis in the tree's depth-first order, latest branch first, and
cuts core_clk into the plan's 16 chains of 757 or 758 flops. It found 268
buffers left without a load by the old chains' wires and removed them. The
16 chains then have 36 to 158 steps between clock nets each, and the scan
inputs need 14 buffers.

The hold cells (HB1 to HB4, xp67) are barred from every step but hold repair.
Routed, the buffer variant (t2 with the lookup-path clean-up below) and the
hold-cell variant compare as follows, with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Routed
     - Hold cells
     - Their area
     - Design area
     - Setup, hold
   * - buffers (eeafa8a)
     - 4,594 BUFx2 and BUFx4
     - 401 um2
     - 19,273 um2
     - +33.3, +12.4 ps
   * - hold cells (5e608e3)
     - 3,121, of them 3,066 HB
     - 216 um2
     - 19,085 um2
     - +21.5, +12.5 ps

Setup and hold are the finishing stage's figures. The hold-cell variant's
worst core_clk setup path with the ECO stage's extraction (+26.2 ps, an S2
path into distance bank 2's address) carries no hold cell, so the lower
figure comes from the setup repair's other choices rather than from the
cells. The hold cells were kept.

The S2 paths
------------

The setup repair mends hold misses under zero on its own, without the held
lookup nets. On a trial of the hold cells on 08ffef8, before the clean-up
below, three BUFx2 hold buffers (92 ps) sat on distance bank 6's address, the
block's worst setup path at +14.0 ps; being buffers rather than hold cells,
they did not come from the held repair. repair_hold now takes every hold buffer among the
cells that the lookup path shares with the training rows off before it
repairs with those nets held, and the ECO routes the nets that lost one
again. On that variant it took 5 off at the route stage and 3 at the ECO,
and the audit of the routed layout finds no hold buffer on any S2 path: no
lookup path from the S1 registers into a macro pin carries one, against 13
on layout-5.

Layout-6 and its sign-off
-------------------------

Layout-6 is the layout of these changes, built from a clean checkout of
commit 624f4f6 by make signoff (signoff-6); the same layout came out of every
build of those flow files (final DEF 5c89028b...). The hold audit ran on both
layouts with sign-off's parasitics; the other figures are sign-off's and the
project's own checks in signoff-5 and signoff-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-5 (release 1.0.1)
     - layout-6 (release 1.1)
   * - hold cells in all
     - 19,541
     - 3,121
   * - on scan inputs
     - 14,298
     - 103
   * - on macro inputs
     - 1,434
     - 774
   * - in the MBIST engine
     - 39
     - 1
   * - elsewhere
     - 3,770
     - 2,243
   * - their cell area
     - 1,630 um2 (BUFx2, BUFx3, BUFx4)
     - 216 um2 (3,066 HB1 to HB4, 55 BUFx2 and BUFx4)
   * - S2 paths with a hold buffer
     - 13, up to 84 ps on one path
     - none
   * - standard-cell area
     - 12,952 um2
     - 11,526 um2
   * - power on the workload at SS
     - 97.9 mW (63.1 mW in the macros)
     - 94.1 mW (63.1 mW in the macros)
   * - setup slack at SS (func, mbist, shift)
     - +29.6, +31.8, +590 ps
     - +39.2, +43.5, +592 ps
   * - hold slack at FF, TT, SS (func)
     - +20.5, +32.0, +42.6 ps
     - +12.4, +18.2, +30.6 ps
   * - insertion delay and skew at SS (own check)
     - 314.9 ps, 34.1 ps
     - 320.2 ps, 40.0 ps
   * - mean clock arrival, skew, clock slew (sign-off)
     - 276 ps, 33 ps, 23 ps
     - 277 ps, 38 ps, 25 ps
   * - wire length
     - 851,804 um
     - 868,630 um
   * - static drop, VDD and VSS
     - 0.88%, 1.15%
     - 0.89%, 1.07%

make hold-audit (with sign-off's parasitics) on layout-6:

.. code-block:: text

   hold buffers by what they drive
   category      BUFx2_L  BUFx4_L  HB1xp67_L  HB2xp67_L  HB3xp67_L  HB4xp67_L  total
   macro input   14       13       328        354        58         7          774
   mbist engine  0        0        1          0          0          0          1
   scan          2        3        94         3          1          0          103
   other         12       11       1392       131        472        225        2243

No lookup path from the S1 registers into a macro pin carries a hold cell;
the worst of them has +38.0 ps of setup slack at SS. make scan-hold on
layout-6 counts 10,801 chain steps on one clock net and 1,268 between clock
nets without any hold cell, and 92 steps with one. make hold-margin on
layout-6 finds the router's extraction at most 10.55 ps above sign-off's hold
slack at FF (func; 9.32 ps in shift), 0.55 ps above the margin that layout-5
gave; the worst hold slack is +12.4 ps, so no endpoint came near a miss, but
the margin was not raised and this is listed.
