Fifth whole sign-off, from a clean checkout
===========================================

signoff-5 is make signoff at commit 3ac54cd with an empty build folder, the
first run with the corrected limits: the specification's [power] section
now charges each macro its Liberty power and adds nothing, so sign-off's
power and drop checks run, signoff/pending lists nothing, and the project's
own drop check is no longer part of make signoff. It rebuilt every stage
from synthesis to the GDS, ECO included, ran the whole sign-off and then the
project's own checks, and ended with exit status 0. The layout is layout-5,
the layout of release 1.0: the final DEF has the same SHA-256 (12380c28...).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 570 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  gatesim      22 of 22 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1029 s
   PASS  power        4 of 4 items passed, 1197 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  clocks       24 of 24 items passed, 2547 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power and drop, from report.json:

.. code-block:: text

   total     97.95 mW on the run test=workload, mode func, corner SS
   figures   power_mw 97.946, macro_power_mw 63.059, leakage_power_mw 4.470, clock_power_mw 4.596
   drop/VDD  0.88238 % (at most 2.4), 5.56 mV at clkbuf_leaf_99_core_clk (63.45, 113.67)
   drop/VSS  1.1479 % (at most 2.4), 7.23 mV at input12222 (114.453, 126.9)

At 1.25 times the power the drop is 1.10% on VDD and 1.43% on VSS, against
3%. The power figure was first written into runs/signoff.csv by
`signoff run --only power,ir --record` on the same layout (commit 3ac54cd),
since the record check needs it now that the power check runs; signoff-5's
record check then compared all 19 figures.

Every other figure came out as in signoff-4: setup +29.6 ps at SS (func),
+31.8 ps (mbist) and +590 ps (shift), hold +20.5 ps at FF, 62,009
synthesized and 93,332 placed cells, 12,952 um2 of standard cells, clock
latency 276 ps, skew 33 ps and clock slew 23 ps, no DRC marker beyond the
stock classes, 99.3% of lines and 98.1% of branches, and 28 of 30 and 20 of
20 mutants.

The project's own checks on the same layout
-------------------------------------------

.. code-block:: text

   check: floorplan and scan pass
   scan: every chain shifts
   capture: every bypass register captured its input fold
   reset: no unknown control output on the netlist or the RTL
   MBIST PASS
   distance:11:200:33: MBIST fail bit 11 1: distance bank 11
   confidence:2: MBIST fail bit 18 1: confidence bank 2
   mbist: 20 macros, each reached by all 14 passes, see build/checks/mbist/access.txt
   func SS core_clk: insertion max 314.9 mean 297.1 min 280.8 ps, skew 34.1 ps
   SLVT        12789  13.70%
   FIGURE latency_cycles 6.0

The drop maps doc/images/ir_VDD.png and ir_VSS.png were drawn from this
run's maps (make image). The drop at other alignments of the bump array is in
Static IR drop and hot spots, from make signoff-alignments on the same
layout.
