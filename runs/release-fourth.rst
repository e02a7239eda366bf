Fourth release run
==================

release-4 is `signoff run signoff/fersmite_vp.toml --release` on the layout
of signoff-8 (commit f0135af, layout-7), in the same clean clone, with its own
output folder. signoff/pending lists nothing. A first attempt, started beside
make signoff, was ended by the kernel's out-of-memory killer after its
equivalence check, with two sign-off runs, the pattern generator and three
simulations on the machine; it gave no verdict. The run below was started
again alone.

.. code-block:: text

   PASS  slack        87 of 87 items passed, 887 s
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  power        4 of 4 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  exceptions   3 of 3 items passed, 3693 s
   PASS  clocks       32 of 32 items passed, 3693 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-8's (power 95.2 mW, setup +42.5 ps, hold +13.2 ps),
and its report.json carries release = true. This is the sign-off of release
1.2 (Fersmite-VP release 1.2).
