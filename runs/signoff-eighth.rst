Eighth whole sign-off, from a clean checkout
============================================

signoff-8 is make signoff in a clean clone with an empty build folder. The
clone was made at commit fcebebb, where make gds rebuilt every stage from
synthesis to the GDS, ECO included. It was then brought to commit f0135af,
which changes only documents, pictures and runs/signoff.csv, and make signoff
ran there with no stage redone (every stage key was unchanged). The layout
is layout-7: the final DEF has the same SHA-256 (660522fa...) as the first
build of the same flow files.

make signoff ran the production test beside the sign-off command and the
project's own checks after it, and ended with exit status 0.

.. code-block:: text

   PASS  slack        87 of 87 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  power        4 of 4 items passed, 1387 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  exceptions   3 of 3 items passed, 2745 s
   PASS  clocks       32 of 32 items passed, 2746 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From report.json:

.. code-block:: text

   setup_slack_func_SS_ns 0.042499, mbist 0.045604, shift 0.589996, capture 0.589996
   hold_slack_func_FF_ns 0.013248, TT 0.019555, SS 0.032198, the same in every mode
   power_mw 95.201, macro_power_mw 63.059, leakage_power_mw 4.335
   cell_area_um2 11608.0, wire_length_um 873181, timed_endpoints 99584
   clock_latency_ns 0.286, clock_skew_ns 0.0375, clock_slew_ps 27.2
   drop/VDD 0.92571 % (at most 2.4), 5.83 mV at _081554_ (41.607, 81.27)
   drop/VSS 1.0854 % (at most 2.4), 6.84 mV at input12244 (114.669, 126.9)

Its figures equal signoff-7's on the same layout. runs/signoff.csv holds
the timed endpoints and exceptions of layout-7 (recorded with
`signoff run --only constrained,exceptions --record`) and signoff-6's other
figures, which lie within the record check's 2% of these.

The production test on the same final netlist
---------------------------------------------

The pattern generator wrote pattern files equal to those of atpg-2, line for
line below the header, in 1,080 s while the two sign-off runs shared the
machine.

.. code-block:: text

   fault_coverage forced 91.77
   test_coverage forced 98.70
   fault_coverage held 89.34
   test_coverage held 96.08
   patterns: patterns_forced parallel PASS, 5571 patterns, 68623578 bits compared (779940 output, 67843638 flop, 0 shifted out) in 396 s, 3 runs
   patterns: patterns_held parallel PASS, 5461 patterns, 66504058 bits compared (0 output, 66504058 flop, 0 shifted out) in 432 s, 3 runs
   patterns: patterns_forced serial PASS, 16 patterns, 197088 bits compared (2240 output, 0 flop, 194848 shifted out) in 6 s, 1 runs
   pattern faults: 20 faulty copies, 40 of 40 parallel runs failed as they must, 1 of 1 serial runs failed as they must
   mbist classes: 77 classes, 154 runs, 134 detected, 20 not detected, 0 failures, see build/checks/mbist_classes/table.txt
   production test PASS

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
   func SS core_clk: insertion max 328.6 mean 307.5 min 293.4 ps, skew 35.1 ps
   SLVT        13477  17.21%
   FIGURE latency_cycles 6.0

The clock check now reads capture as well, and its figures in capture equal
shift's. make image drew the pictures from signoff-7, whose drop maps give
the same worst points, and make views on layout-7 read back 140 checks, none
failing.
