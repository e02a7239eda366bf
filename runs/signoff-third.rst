Third whole sign-off
====================

The third whole run (signoff-3) was made on layout-5, with the 15-bump array
and the changed limits, from a working tree whose flow equals commit 0dc09e5
(that commit only adds an empty ECO report when nothing is rerouted), while
the testbench's two new fault cases were still being written. It ended in
SIGNOFF FAIL on one item of the record check, and the power and drop checks
stayed open as tool rows.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 945 s
   OPEN  power        0 of 1 items passed, 1163 s
           error run: power.macro_mw: fakeram7_256x34 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 1163 s
   PASS  routing      6 of 6 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1496 s
   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL fersmite_vp (not signed off): 26 passed; failed: record; open: power, ir

Power and drop
--------------

The changed limits add 0.0 mW to each macro, since the macros' Liberty power
already stands above the specification's 2.5 mW. The power check computes the
power of every instance and then stops, because it takes a power added to a
macro only above zero. The drop check needs that result and stops too. Both
are listed as tool rows in signoff/pending, and make ir stands in (Static IR
drop and hot spots, Bump array on the die's centre). The instance table that
the power step wrote before it stopped sums to 96.3 mW, 63.1 mW of it in the
20 macros.

The record check failed only because runs/signoff.csv still held the power
figure of signoff-2. The table now holds this run's figures without it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup slack, func SS (ps)
     - +14.0
     - +29.6
   * - setup slack, mbist SS (ps)
     - +41.8
     - +31.8
   * - hold slack, FF (ps)
     - +16.7
     - +20.5
   * - clock latency, skew, clock slew (ps)
     - 275, 33, 24
     - 276, 33, 23
   * - DRC classes beyond a stock block
     - M4.S.2 (190)
     - none
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - cell area, wire length
     - 12,927 um2, 850,933 um
     - 12,952 um2, 851,804 um

The worst path of signoff-2 ran from u_capture.s1_store[2] through the lookup
hash and the bank arbiter to distance bank 6's address, with 126 ps of hold
buffers on it (Hold buffers on the macro inputs). With the lookup nets held
during hold repair, the worst path of signoff-3 still ends at distance bank 6,
now from u_capture.s1_load[0] with 84 ps of hold buffers:

.. code-block:: text

   0.2908 ^ u_capture.s1_load[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.9080 v hold20908/Y (BUFx4_ASAP7_75t_L)
   0.9384 v hold20909/Y (BUFx4_ASAP7_75t_L)
   0.9607 v hold41178/Y (BUFx2_ASAP7_75t_L)
   1.0514 v u_tables.g_dist[6].u_bank.u_macro/addr_in[2] (fakeram7_256x34)
   1.0810   data required time
   0.0296   slack (MET)

hold20908 and hold20909 sit at the functional leg of the bank's BIST select,
in the band, and were placed for the training path from
u_train.u_update.tq_wr_row[50] by the second hold pass. hold41178 was added
by the ECO's hold repair. The next worst path, at +31.5 ps, runs from the
training queue's head pointer (u_train.head_onehot[10]) to distance bank 5's
address through 24 levels of logic with little wire and one hold buffer of
48 ps at the pin.

What would widen the margin: the training paths of distance bank 6 delayed
ahead of the arbiter, where the first pass did not reach them, which would
give back up to 84 ps on the worst path; and fewer logic levels between the
queue's head pointer and the arbiter, which is an RTL change that the frozen
RTL does not allow without a failing report.

The project's own checks on the same layout are in the README.
