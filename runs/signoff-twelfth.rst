Twelfth whole sign-off
======================

signoff-12 is `make signoff` in a fresh clone of commit 6d9e689 whose build
folder was empty, alone on the machine but for a CI rehearsal in its first
35 minutes. It built layout-7 and the ECO database, ran the sign-off command
on both configurations (the ECO one with the release bars, as make signoff
now does by default), the production test on the ECO netlist beside them,
and the own checks on the ECO netlist after them. It started at 17:27 and
ended at 20:31 with exit status 0.

layout-7's final DEF and the ECO database's DEF have the same content as
those of the clone of signoff-10, signoff-11 and release-5 (md5 d6435e43...
and c32904af...).

.. code-block:: text

   PASS  slack        87 of 87 items passed, 2484 s
   PASS  clocks       32 of 32 items passed, 5781 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 767 s
   PASS  slack        87 of 87 items passed, 1373 s
   PASS  clocks       32 of 32 items passed, 4501 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration's report.json carries release = true. Both runs'
figures equal the record in runs/signoff.csv (base: setup +42.5 ps, hold
+13.2 ps, power 95.2 mW; ECO: setup +42.3 ps, hold +13.2 ps, power
95.2 mW).

Production test on the ECO netlist:

.. code-block:: text

   test_coverage forced 98.61
   test_coverage_blocked_counted forced 97.84
   patterns forced 5550
   test_coverage held 98.57
   patterns held 5423
   patterns: patterns_forced parallel PASS, 5550 patterns, 68387100 bits compared
   patterns: patterns_held parallel PASS, 5423 patterns, 66062986 bits compared
   patterns: patterns_forced serial PASS, 16 patterns, 197152 bits compared
   mbist classes: 77 classes, 154 runs, 134 detected, 20 not detected, 0 failures
   production test PASS

Own checks on the ECO netlist:

.. code-block:: text

   check: 65 spare flops on no chain, their pins tied
   check: chain lengths 758 758 757 757 758 757 757 758 757 757 757 758 758 757 758 757 63
   check: floorplan and scan pass
   scan: every chain shifts
   capture: every bypass register captured its input fold
   reset: no unknown control output on the netlist or the RTL
   MBIST PASS
   func SS core_clk: insertion max 328.6 mean 307.5 min 293.4 ps, skew 35.1 ps, worst slew 86.7 ps at clkbuf_3_1_0_core_clk/A
   SLVT        13478  17.03%
   FIGURE latency_cycles 6.0 (build/signoff/fersmite_vp_eco/report.json)

This is release 1.3's make signoff from a clean checkout (Fersmite-VP
release 1.3).
