Release run
===========

release-1 is `signoff run signoff/fersmite_vp.toml --release` on the layout
of signoff-4 (commit dbc63cf), after make signoff from a clean checkout. It
ended in SIGNOFF FAIL: a release run takes no open item, so the power and
drop checks, which stop on the specification's limits as in every run since
the limits changed, fail here instead of standing open.

.. code-block:: text

   ERROR power        0 of 1 items passed, 1206 s
           error run: power.macro_mw: fakeram7_256x34 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1499 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fersmite_vp (not signed off): 27 passed; failed: power, ir

Every other check passed, with the figures of signoff-4. The release is
therefore not signed off, and its listed misses are in Fersmite-VP release
1.0.
