Fifth release run
=================

release-5 is `signoff run signoff/fersmite_vp_eco.toml --release --out
build/signoff/release-5` on the ECO database of signoff-11, in the same clean
clone, brought to commit d1b1a08. Of the files that the command reads, that
commit differs from signoff-11's (719af50) only in runs/signoff.csv, which
now holds the fersmite_vp_eco rows that signoff-11 wrote. The clone's build folder was filled from
empty by make gds and make eco-layout at commit 3832ef6. signoff/pending lists
nothing. The run was alone on the machine, and took 4,605 s.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 728 s
   PASS  equiv        6 of 6 items passed, 729 s
   PASS  rtl          6 of 6 items passed, 843 s
   PASS  slack        87 of 87 items passed, 1293 s
   PASS  bench        16 of 16 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 1795 s
   PASS  power        4 of 4 items passed, 1994 s
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  ir           2 of 2 items passed, 2193 s
   PASS  clocks       32 of 32 items passed, 4603 s
   PASS  exceptions   3 of 3 items passed, 4603 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal signoff-11's (power 95.2 mW, setup +42.3 ps, hold
+13.2 ps, 99,616 timed endpoints), its record check compared them with the
fersmite_vp_eco rows of runs/signoff.csv, and its report.json carries
release = true. The mutant check passed with the two survivors that every
earlier run has had (the test-mode inverter of the APB reset synchronizer,
and bit 4 of the training write age), which make proof shows equal to the
RTL at their modules' ports. This is the release run of release 1.3
(Fersmite-VP release 1.3).
