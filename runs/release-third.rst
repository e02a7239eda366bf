Third release run
=================

release-3 is `signoff run signoff/fersmite_vp.toml --release` on the layout of
signoff-6 (commit 624f4f6, layout-6), after make signoff from the same clean
checkout, with its own output folder. signoff/pending lists nothing. It ended
in SIGNOFF PASS, with the release bars applied:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 589 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  clocks       24 of 24 items passed, 2377 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-6's (power 94.1 mW, setup +39.2 ps, hold +12.4 ps),
and its report.json carries release = true. This is the sign-off of release
1.1 (Fersmite-VP release 1.1).
