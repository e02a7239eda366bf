Second release run
==================

release-2 is `signoff run signoff/fersmite_vp.toml --release` on the layout of
signoff-5 (commit 3ac54cd, layout-5), after make signoff from the same clean
checkout, with its own output folder. A release run takes no open item, and
signoff/pending lists none. It ended in SIGNOFF PASS, with the release bars
applied:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 583 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  power        4 of 4 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  clocks       24 of 24 items passed, 2432 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-5's, and its report.json carries release = true.
This is the sign-off of release 1.0.1 (Fersmite-VP release 1.0.1). make views
ran on the same layout after signoff-5 and read every view back: 139
read-back checks passed, none failed.
